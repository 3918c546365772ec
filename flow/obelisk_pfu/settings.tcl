# SYNTHESIS
set top obelisk_pfu
set synth_blackboxes {pfu_lane}
set synth_block_parameters {pfu_lane WINDOW_DEPTH}
set synth_clock_period 1000                ;# ABC target in ps, below 1176 to leave room for wires and derates

# FLOORPLAN
# The strip takes the height that the 2:1 outline leaves above the north row (21.6 um at 28 um), less a 12 um edge
# margin: at 28 um its top rows overflowed under the south-row lanes (runs/R005). A whole number of row pairs.
set strip_height 36.72                     ;# top logic along the south edge
set channel 12.0                           ;# between lane columns and rows
set edge_margin 12.0
set core_margin 1.08
set macro_halo 1.08
set south_pin_layer M5
set west_pin_layer M4

# ROUTING LAYERS
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# PLACEMENT
set place_density 0.55
set place_pad 1

# SCAN
set scan_chains {clk 3 aclk 1}
set scan_port_offset 32
