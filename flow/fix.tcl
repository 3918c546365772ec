source flow/load.tcl
source flow/backend.tcl
source flow/route_stop.tcl

set ::clock_tree_built 1
load_stage $out/5_2_route.odb
apply_flow_constraints
set block [ord::get_db_block]
# Nets named like an instance are renamed as the route's extraction named them (flow/names.tcl).
source flow/names.tcl
rename_nets_apart fix
set start [clock seconds]

# MARGINS
# Setup is repaired to the sign-off margin of both levels (25 ps at SS, doc/plan.rst) plus 5 ps, and hold to 10 ps at
# FF, since a lane path reads 4 to 6 ps worse in the top's flat view than alone.
set fix_setup_margin 30
set fix_hold_margin 10
set fix_hold_buffer_percent 2

proc worst_slack {corner type} {
  sta::worst_slack_scene [sta::find_scene $corner] $type
}

# PARASITICS
# From the route's own extraction, made in a session of its own: extract_parasitics rewrites the wires of the
# database that it reads, and a route so rewritten and routed again showed several hundred thousand markers.
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_2_route.spef
}
report_timing_summary 5_3_fix_routed

# MARKER NETS
# Every net named in a marker of the detailed route loses its wires and is routed again below.
set reroute {}
set stream [open $out/reports/5_2_route.drc.rpt]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set net [marker_net $block [string range $source 4 end] fix]
    if {[$net getSigType] ni {POWER GROUND} && $net ni $reroute} {
      lappend reroute $net
    }
  }
}
close $stream
puts "fix: [llength $reroute] nets in the detailed route's markers"

# The router's incremental mode is opened ahead of any change to a cell: without it the first threshold-voltage swap
# on a routed database crashed in the router's callback (Signal 11 in grt::GlobalRouter::addDirtyNet).
global_route -start_incremental

# M1 MARKERS BETWEEN ABUTTING CELLS
# An M1 spacing marker between the pins of two abutting cells came back after every route of their nets (R009, R015:
# _15223_ and _17134_ where a MAJIxp5 meets a NAND5xp2). The eastern cell moves one site east where that site is
# free, else the western one one site west, and every net of the moved cell is routed again.
proc site_is_free {block x0 x1 y0 y1} {
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 0
    }
  }
  return 1
}

set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set stream [open $out/reports/5_2_route.drc.rpt]
set markers [read $stream]
close $stream
set pattern {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer M1\M}
foreach {match sources x0 y0 x1 y1} [regexp -all -inline $pattern $markers] {
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set cells {}
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set net [marker_net $block [string range $source 4 end] fix]
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {[$box xMin] - $site_width <= $x1 && [$box xMax] + $site_width >= $x0 && [$box yMin] <= $y0 \
        && [$box yMax] >= $y1 && $inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  if {[llength $cells] != 2} continue
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $cells] west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west_box xMax] != [$east_box xMin]} continue
  if {[site_is_free $block [$east_box xMax] [expr {[$east_box xMax] + $site_width}] [$east_box yMin] [$east_box yMax]]} {
    set moved $east
    set step $site_width
  } elseif {[site_is_free $block [expr {[$west_box xMin] - $site_width}] [$west_box xMin] [$west_box yMin] \
    [$west_box yMax]]} {
    set moved $west
    set step [expr {-$site_width}]
  } else {
    puts "fix: no free site beside [$west getName] and [$east getName] at an M1 marker"
    continue
  }
  lassign [$moved getLocation] x y
  $moved setLocation [expr {$x + $step}] $y
  puts "fix: [$moved getName] moved [expr {double($step) / $dbu}] um, off an M1 marker with [[expr {$moved eq $east ? $west : $east}] getName]"
  foreach iterm [$moved getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $reroute} {
      lappend reroute $net
    }
  }
}

# MEMORY CLOCK ROOT AT A ROW STUB
# The memories' clock root is placed amid their clock pins when the tree is built (flow/backend.tcl). In the lane
# that point fell on the last 4 um of a row west of the pending-queue memory, past the row's last M5 strap: the
# root's current (19.4 uW, the largest of any standard cell in sign-off's power) ran along the M1 and M2 rails to
# that strap, and sign-off read 0.528% VSS drop there against 0.5% (R015, R018). A root whose row has no strap on
# one side of it moves to the free site of its row nearest the row's last strap on the other side, and its nets are
# routed again.
proc supply_straps {block} {
  set xs {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $xs]
}

proc row_at {block inst} {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area yMin] == [$box yMin] && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]} {
      return $row
    }
  }
  error "fix: [$inst getName] lies on no row"
}

set straps [supply_straps $block]
foreach inst [$block getInsts] {
  if {![string match *_memory_root [$inst getName]]} continue
  set box [$inst getBBox]
  set row [row_at $block $inst]
  set area [$row getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set west {}
  set east {}
  foreach x $straps {
    if {$x < [$area xMin] || $x > [$area xMax]} continue
    if {$x <= $centre} { set west $x } elseif {$east eq ""} { set east $x }
  }
  if {$west ne "" && $east ne ""} continue
  if {$west eq "" && $east eq ""} {
    error "fix: the row of [$inst getName] meets no M5 strap"
  }
  set target [expr {$west eq "" ? $east : $west}]
  set width [expr {[$box xMax] - [$box xMin]}]
  set sites {}
  for {set x [$area xMin]} {$x + $width <= [$area xMax]} {incr x $site_width} {
    set distance [expr {abs($x + $width / 2 - $target)}]
    if {$distance < abs($centre - $target)} {
      lappend sites [list $x $distance]
    }
  }
  set best {}
  foreach site [lsort -integer -index 1 $sites] {
    set x [lindex $site 0]
    if {[site_is_free $block $x [expr {$x + $width}] [$box yMin] [$box yMax]]} {
      set best $site
      break
    }
  }
  if {$best eq ""} {
    puts "fix: no free site nearer a strap for [$inst getName]"
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [lindex $best 0] $y
  puts [format "fix: %s moved %.3f um to %.3f um, %.3f um from the strap at %.3f um; its row ends %.3f um past it" \
    [$inst getName] [expr {double([lindex $best 0] - $x) / $dbu}] [expr {double([lindex $best 0]) / $dbu}] \
    [expr {double([lindex $best 1]) / $dbu}] [expr {double($target) / $dbu}] \
    [expr {double($west eq "" ? $target - [$area xMin] : [$area xMax] - $target) / $dbu}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $reroute} {
      lappend reroute $net
    }
  }
}

# SETUP
# Threshold-voltage swaps keep each cell's footprint and pins, so no wire moves. The repair also sizes cells up within
# the Liberty footprint, which can widen a cell (the top's routed database: 110 up, BUFx5 to BUFx6f among them, which
# then overlapped their locked neighbours, runs/R027). A cell whose width changes here is legalized with the hold
# buffers below, and its nets are routed again.
set routed_widths [dict create]
foreach inst [$block getInsts] {
  dict set routed_widths [$inst getName] [[$inst getMaster] getWidth]
}
repair_timing -setup -setup_margin $fix_setup_margin -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -repair_tns 100

# SLEW
# The route can leave a net over the slew limit that the repair at global route had met on its estimate (R009:
# _17173_, a NAND4xp25 driving 27 um, 367 ps at SS against 320). repair_design cannot run here: it rebuilds each
# net from global routes, which the routed nets no longer have in the router's incremental mode (RSZ-0074). The SLVT
# cell of the driver's own footprint met the limit on the route that it was chosen on, but the stage's own route
# then took the net to 341 ps at sign-off (R019). So the driver takes the next larger drive of its function, in
# SLVT, outside the don't-use list; it is legalized with the hold buffers below, and its nets are routed again.
proc slew_violations {} {
  set pins {}
  with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc drive_strength {drive} {
  if {[regexp {^xp(\d+)$} $drive -> digits]} {
    return [expr {double("0.$digits")}]
  }
  return [string range $drive 1 end]
}

# The next larger drive of a master's function in SLVT, or "" where the kit has none
proc stronger_master {master banned} {
  if {![regexp {^([A-Z0-9]+?)(xp\d+|x\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> function drive suffix]} {
    return ""
  }
  set own [drive_strength $drive]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}(xp\\d+|x\\d+)f?_ASAP7_75t_SL\$" $name -> other] || $name in $banned} continue
      set strength [drive_strength $other]
      if {$strength <= $own} continue
      if {$best eq "" || $strength < [lindex $best 1]} {
        set best [list $candidate $strength]
      }
    }
  }
  return [lindex $best 0]
}

set stream [open $::env(DONT_USE)]
set banned [split [string trim [read $stream]] "\n"]
close $stream
set slew_resized {}
foreach pin [slew_violations] {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {$inst in $slew_resized} continue
    set master [[$inst getMaster] getName]
    set stronger [stronger_master $master $banned]
    if {$stronger eq ""} {
      puts "fix: no stronger cell than $master for the slew at $pin"
      continue
    }
    if {![$inst swapMaster $stronger]} {
      error "fix: [$inst getName] cannot take [$stronger getName]"
    }
    lappend slew_resized $inst
    puts "fix: [$inst getName] $master to [$stronger getName] for the slew at $pin"
  }
}
foreach pin [slew_violations] {
  puts "fix: slew still over the limit at $pin"
}

set widened {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_widths $name] && [dict get $routed_widths $name] != [[$inst getMaster] getWidth] \
      && $inst ni $slew_resized} {
    lappend widened $inst
  }
}
puts "fix: [llength $widened] cells widened by the setup repair"

# HOLD
# Every placed cell is locked first, so that legalization moves only the new buffers. Their nets and the nets that
# they split are routed again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
if {[worst_slack fast min] < $fix_hold_margin * 1e-12} {
  repair_timing -hold -hold_margin $fix_hold_margin -max_buffer_percent $fix_hold_buffer_percent
}
set added {}
set resized [concat $slew_resized $widened]
foreach inst $resized {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    $inst setPlacementStatus PLACED
  }
}
puts "fix: [llength $added] hold buffers, [llength $resized] cells resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $reroute} {
      lappend reroute $net
    }
  }
}
check_placement -verbose

# NEIGHBOURS OF THE NEW BUFFERS
# The first run of this stage stopped in its detailed route on a pin whose own net it had not touched (DRT-1231, no
# access point). The nets of every cell within a micron of a new buffer are routed again too.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$dbu * 1}]
foreach inst [concat $added $resized] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
    if {[[$other getMaster] isBlock]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $reroute} {
        lappend reroute $net
      }
    }
  }
}

# PINS WITHOUT ACCESS
# The route of this stage can stop on a pin of a cell that it did not touch (DRT-1231, no access point); a route run
# on in the same session after that stop keeps the stopped route's wiring (R009: 1,164 markers carried into the next
# attempt). So the stage stops instead, names the pin in $out/5_3_fix.unwire, and flow/fix_loop.sh starts it again
# from the routed database, with the named pins' nets unwired up front. flow/<level>/fix_unwire.txt holds the pins
# that earlier runs of the same inputs found, so that a rebuild need not stop on them again.
proc read_pin_list {path} {
  set pins {}
  if {[file exists $path]} {
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string match #* $line]} continue
      lappend pins $line
    }
    close $stream
  }
  return $pins
}

set unwire_file $out/5_3_fix.unwire
foreach pin [concat [read_pin_list flow/$level/fix_unwire.txt] [read_pin_list $unwire_file]] {
  set net [pin_net $block $pin fix]
  puts "fix: $pin had no access point in an earlier route, its net [$net getName] is routed again"
  if {$net ni $reroute} {
    lappend reroute $net
  }
}

# ROUTE AGAIN
# The stage runs the router up to its own last iteration, past the level's, since it starts from a nearly clean route
# and its late iterations touch only the windows with markers.
set fix_route_end_iteration 8
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

destroy_wires $reroute
puts "fix: [llength $reroute] nets routed again"
global_route -end_incremental
route_or_stop $unwire_file fix -output_drc $out/reports/5_3_fix.drc.rpt -droute_end_iter $fix_route_end_iteration \
  -verbose 1
global_connect

set antennas [check_antennas -report_file $out/reports/5_3_fix.antenna.txt]
set stream [open $out/reports/5_3_fix.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "fix: $violations router violations, $antennas antenna violations"

write_db $out/5_3_fix.odb
puts "fix: [expr {[clock seconds] - $start}] s"

# REPORTS
# Extraction comes last, since it rewrites the wires that it reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/5_3_fix.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_3_fix.spef
}
report_timing_summary 5_3_fix
foreach corner {slow fast} {
  puts "fix: $corner setup [sta::format_time [worst_slack $corner max] 1] hold [sta::format_time [worst_slack $corner min] 1]"
}
