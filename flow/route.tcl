source flow/load.tcl
source flow/backend.tcl

set step $::env(ROUTE_STEP)
set ::clock_tree_built 1
set start [clock seconds]

proc route_globally {congestion_report args} {
  global layer_adjustments grt_extra_args
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route -congestion_report_file $congestion_report {*}$args {*}$grt_extra_args
}

proc repair_route_antennas {} {
  global out
  # The kit has no diode cell, so a violating net can only be moved up a layer with a jumper.
  set antennas [check_antennas -report_file $out/reports/5_1_grt.antenna.txt]
  if {$antennas > 0} {
    repair_antennas -jumper_only -iterations 3
    set antennas [check_antennas -report_file $out/reports/5_1_grt.antenna.txt]
  }
  puts "route: $antennas antenna violations after global route"
}

if {$step eq "global"} {
  load_stage $out/4_cts.odb
  apply_flow_constraints

  # GLOBAL ROUTE
  # A level may take the tree's non-default rules off, which the router would otherwise drop one net a round.
  if {$grt_drop_ndr} {
    set dropped 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr dropped
      }
    }
    puts "route: non-default rules taken off $dropped nets"
  }
  # PORT DRIVERS
  # An output port's own buffer stays where the placer left it, beside the logic that feeds it, and repair_design
  # does not buffer a port's net: the top's scan_out[34] net ran 745 ps of slew at global route (runs/R017). In a
  # level that sets max_port_driver_distance (um), a cell that drives an output port and nothing else, farther from
  # it than that, moves to the port's nearest point of the core before the global route, and the repair after the
  # route buffers the internal net that feeds it. Moved after the route, the cells' nets lost their routes and
  # repair_design stopped (RSZ-0074).
  if {[info exists max_port_driver_distance]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
      set net [$bterm getNet]
      if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] != 1} continue
      set iterm [lindex [$net getITerms] 0]
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set pins [$bterm getBPins]
      if {![llength $pins]} continue
      set box [lindex [[lindex $pins 0] getBoxes] 0]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [$inst getLocation] x y
      if {hypot($px - $x, $py - $y) <= $max_port_driver_distance * $dbu} continue
      set master [$inst getMaster]
      set tx [expr {min(max($px, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set ty [expr {min(max($py, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $tx $ty
      incr moved
    }
    puts "route: $moved port drivers moved to their ports"
    if {$moved} {
      detailed_placement
      check_placement -verbose
    }
  }

  route_globally $out/reports/5_1_grt.congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_timing_summary 5_1_grt_before_repair

  # A level that repairs in a process of its own hands the route over unrepaired.
  if {$grt_repair eq "separate"} {
    write_db $out/5_1_grt_unrepaired.odb
    puts "global route: [expr {[clock seconds] - $start}] s"
    exit
  }

  # TIMING REPAIR
  # Each repair moves cells, and only the nets that the legalizer touched are routed again.
  if {$grt_repair} {
    estimate_parasitics -$grt_repair_parasitics
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/reports/5_1_grt.repair_congestion.rpt {*}$grt_extra_args
  }
  check_placement -verbose
  global_connect

  # ANTENNAS
  repair_route_antennas

  write_db $out/5_1_grt.odb
  puts "global route: [expr {[clock seconds] - $start}] s"

  estimate_parasitics -global_routing
  report_timing_summary 5_1_grt
} elseif {$step eq "repair"} {
  if {$grt_repair ne "separate"} {
    puts "route: no separate repair for $level"
    exit
  }
  load_stage $out/5_1_grt_unrepaired.odb
  apply_flow_constraints

  # Settings of this step that a level may leave out
  if {![info exists grt_repair_rounds]} { set grt_repair_rounds 1 }

  # TIMING REPAIR
  # Repair in a fresh session, without the router's incremental mode, then route every net again. With the top's
  # overflow, the incremental update after legalization crashed (grt::GlobalRouter::addDirtyNet), and repair on the
  # global route's parasitics stayed in its first iteration for over 35 minutes (runs/R008).
  estimate_parasitics -$grt_repair_parasitics
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  check_placement -verbose
  puts "route: repair round 1 [expr {[clock seconds] - $start}] s"

  # GLOBAL ROUTE
  route_globally $out/reports/5_1_grt.repair_congestion.rpt -verbose

  # LATER ROUNDS
  # The full route after the repair undoes part of it: on the top, -54.9 ps at SS after a repair to +10.0 ps, and a
  # second repair with a third full route again ended at -53.1 ps (runs/R021). A later round repairs on the new
  # route's parasitics in the router's incremental mode, so that only the nets that it touched are routed again: on
  # R021's third route (13 overflows) the incremental update did not crash, took 104 s and kept the repair's timing.
  set congestion_report $out/reports/5_1_grt.repair_congestion.rpt
  for {set round 2} {$round <= $grt_repair_rounds} {incr round} {
    estimate_parasitics -global_routing
    report_timing_summary 5_1_grt_round$round
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    detailed_placement
    check_placement -verbose
    # The router writes the report only where a gcell is over capacity.
    file delete $congestion_report
    global_route -end_incremental -congestion_report_file $congestion_report {*}$grt_extra_args
    set over 0
    if {[file exists $congestion_report]} {
      set stream [open $congestion_report]
      set over [regexp -all -line {^\s*violation type:} [read $stream]]
      close $stream
    }
    puts "route: repair round $round [expr {[clock seconds] - $start}] s, $over gcell layers over capacity"
  }
  global_connect

  # ANTENNAS
  repair_route_antennas

  write_db $out/5_1_grt.odb
  puts "global route after repair: [expr {[clock seconds] - $start}] s"

  estimate_parasitics -global_routing
  report_timing_summary 5_1_grt
} else {
  load_stage $out/5_1_grt.odb
  apply_flow_constraints
  if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
  }

  # DETAILED ROUTE
  detailed_route -output_drc $out/reports/5_2_route.drc.rpt -output_maze $out/logs/5_2_route.maze.log \
    -droute_end_iter $route_end_iteration -drc_report_iter_step 1 -verbose 1

  set antennas [check_antennas -report_file $out/reports/5_2_route.antenna.txt]
  set stream [open $out/reports/5_2_route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  puts "route: $violations router violations, $antennas antenna violations"

  write_db $out/5_2_route.odb
  puts "detailed route: [expr {[clock seconds] - $start}] s"
  report_design_area
}
