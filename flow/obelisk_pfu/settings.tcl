# SYNTHESIS
set top obelisk_pfu
set synth_blackboxes {pfu_lane}
set synth_block_parameters {pfu_lane WINDOW_DEPTH}
set synth_clock_period 1000                ;# ABC target in ps, below 1176 to leave room for wires and derates

# FLOORPLAN
# The strip must carry about 1,600 signals across each column boundary (doc/plan.rst, Cut-line capacity): at
# 36.72 um it overflowed under the south row (runs/R008), so it now takes the whole height below the lane rows.
set strip_height 48.6                      ;# top logic along the south edge, at least
set channel 12.0                           ;# between lane columns and rows, at most
# The drop analysis feeds each lane supply pin at its middle, so the row pitch is a whole number of M6 strap pitches
# and a strap pair crosses the pins of both rows at their middle (doc/plan.rst, IR budget).
set m6_strap_pitch 8.64
set edge_margin 12.0                       ;# west and east of the lane columns
set pin_band 2.16                          ;# below each lane's halo, without rows or M5 straps, for the pin escapes
set core_margin 1.08
set macro_halo 1.08
set south_pin_layer M5
set west_pin_layer M4

# ROUTING LAYERS
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# PLACEMENT
# At 0.55 the tag tracker and the coalescer packed tightly enough to overflow the strip's routing around them
# (runs/R013), so the placer also spreads cells where its congestion estimate is high. At 0.45 the global route still
# overflowed horizontally over both of them, where they filled 45 to 55% of the strip's area while its east third
# stood nearly empty (runs/R016).
set place_density 0.35
set place_pad 1
set place_routability_driven 1

# SCAN
set scan_chains {clk 3 aclk 1}
set scan_port_offset 32
