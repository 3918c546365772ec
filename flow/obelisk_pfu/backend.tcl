# CLOCK TREE
# The trunk and the lane branches are placed by flow/obelisk_pfu/clock.tcl. The tree builder builds the nets below
# the trunk's taps and behind the clock gates.
source flow/obelisk_pfu/clock.tcl
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# With clusters of 40 um the tree builder strung the index distributor's registers, which lie along the strip's
# lowest rows, on leaf nets up to 120 um long, and their clock pins saw 94 ps of slew at TT. Clusters of 20 um gave
# 54.4 ps with 20 sinks on the first placement and 53.3 ps with 12 on the second (runs/R016), on placement
# parasitics and close to the limit of 60 ps for a routed tree.
set cts_sink_cluster_size 12
set cts_sink_cluster_diameter 20

# LATENCY
# The aclk tree serves the register block alone. Delay cells at its root bring its mean latency up to that of clk at
# the clk registers that exchange data with the block, in either direction (flow/obelisk_pfu/clock.tcl).
set delay_cells {HB4xp67_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# TIMING REPAIR
set setup_margin 10
set hold_margin 10
set hold_buffer_percent 25
# repair_design crashed in the session that built the trunk and restitched the chains (runs/R016), so the
# tree's timing is repaired in a session of its own from 4_1_cts_tree.odb.
set cts_repair separate

# GLOBAL ROUTE
# The router keeps 30% of M2 and 10% of M4 for the cells' pin access. At 45% and 20% the strip overflowed
# horizontally by one track a gcell at x = 140 to 220 um, where the fill broadcast, its repeaters and the tag
# tracker's own wiring cross, although the strip's cells fill at most 38% of its area there. Fifteen overflow
# iterations did not clear it, while the shares below routed the same tree without overflow (runs/R016).
set layer_adjustments {M2 0.3 M3 0.25 M4 0.1 M5 0.2 M6 0.15 M7 0.15}
# The route is allowed to end with overflow so that the stage always writes a database whose overflow can be read
# and judged. Five overflow iterations bound its time.
set grt_extra_args {-allow_congestion -congestion_iterations 5}
# With overflow left, the router takes the double spacing of the tree's nets away one net a round, and restarts its
# overflow iterations each time (four rounds and 18 nets in 27 minutes), so the rules go before the route.
set grt_drop_ndr 1
# The legalizer after repair crashed in the global router's incremental update (grt::GlobalRouter::addDirtyNet,
# runs/R008), so the top repairs in a session of its own, started from the saved global route, and routes every net
# again after legalization. With R008's 13,000 overflows, setup repair on the global route's parasitics stayed in its
# first iteration for over 35 minutes. On this floorplan's first route it took setup from -223 to -89 ps in 20
# minutes, while repair on placement parasitics had left 612 slew misses up to 950 ps and setup at -246 ps that only
# the route's parasitics show (runs/R016).
set grt_repair_parasitics global_routing
set grt_repair separate
# The route after repair lost part of it: setup -35.0 ps on the first route's parasitics, -57.7 ps on the second
# route's (runs/R017). A second round repairs on the second route's parasitics and routes again only what it touched
# (flow/route.tcl, runs/R021).
set grt_repair_rounds 2
# A cell that drives an output port alone moves next to the port when it lies farther than this (um), so that its
# long wire becomes an internal net that repair buffers (runs/R017: scan_out[34] at 745 ps of slew).
set max_port_driver_distance 20

# DETAILED ROUTE
# Five passes (iterations 0 to 4), as the lane's, on a global route without overflow; the repair stage then routes
# the nets of what is left up to its own last iteration. R008's one pass over an overflowing route had reached 80%
# with 19,307 markers after 55 minutes on six threads.
set route_end_iteration 4

# FILL
# Each threshold voltage has fillers of its own, since a filler must continue its neighbours' implant.
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# GDS
# Each lane's layout comes from its own routed run. Its memories are black boxes without a layout.
set extra_gds build/pfu_lane/6_final.gds
set gds_empty_cells {fake(ram|regfile).*}

# LANE CLOCK BRANCHES
# The lanes' clock pins are taken off the clock net before the tree is built. The trunk in flow/obelisk_pfu/clock.tcl
# gives each of them its branch.
set block_masters {pfu_lane}
set macro_clock_pins {clk}
set branch_buffer BUFx12_ASAP7_75t_L
