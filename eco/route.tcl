source flow/load.tcl
source flow/backend.tcl
source eco/common.tcl
source flow/route_stop.tcl

# DETAILED ROUTE OF THE OPENED NETS
# Only the nets that lost their wires keep guides here (guide_opened_nets_only), so the flow's route stage, which wants
# a guide on every net, cannot take this database. The router's settings are the level's own.
load_stage $out/eco_placed.odb
apply_flow_constraints
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# A detailed route on a routed database can stop on a pin of a net that it did not open (DRT-1231, no access point),
# and a route run on in the same session keeps the stopped route's wiring (the flow's repair stage, runs/R015). So
# the route stops instead, names the pin in the file UNWIRE_FILE, and flow/fix_loop.sh (the repair stage's loop,
# which make runs here too) starts it again from eco_placed.odb, with the named pins' nets unwired; eco_placed.odb
# keeps the guides of every net.
# flow/<level>/fix_unwire.txt lists the pins that the level's repair stage found without access; the ECO's route met
# the first of them too (R025), so their nets are opened from the start.
set unwire_file $::env(UNWIRE_FILE)
set unwire {}
set lines {}
foreach path [list flow/$level/fix_unwire.txt $unwire_file] {
  if {![file exists $path]} continue
  set stream [open $path]
  foreach line [split [string trim [read $stream]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend lines $line
    }
  }
  close $stream
}
if {[llength $lines]} {
  foreach line $lines {
    if {[regexp {^NET (\S+)$} $line -> name]} {
      set net [marker_net $block $name "eco route"]
    } else {
      set net [pin_net $block $line "eco route"]
    }
    if {$net ni $unwire} {
      lappend unwire $net
    }
  }
}
foreach net $unwire {
  puts "eco route: [$net getName] routed again, named by an earlier route's stop or markers"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# SCOPE OF THE ROUTE
# ECO_ROUTE_SCOPE=opened (the default) routes the nets opened above and by the ECO, every other net keeping its frozen
# wires; the lane's route so took 14,451 s on six threads to one marker (R028), where the level's own detailed route
# takes about 43 minutes on eight (R023). ECO_ROUTE_SCOPE=all takes the wires off every signal net and routes them all
# in the guides that eco_placed.odb keeps: the frozen nets' guides are the frozen global route's, and only the ECO's
# nets were routed again globally (eco/eco.tcl), so the global route stays incremental while the detailed route is
# made again in full.
set eco_route_scope [expr {[info exists ::env(ECO_ROUTE_SCOPE)] ? $::env(ECO_ROUTE_SCOPE) : "opened"}]
if {$eco_route_scope ni {opened all}} {
  error "eco route: ECO_ROUTE_SCOPE is $eco_route_scope, not opened or all"
}
if {$eco_route_scope eq "all"} {
  set all_opened 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr all_opened
  }
  puts "eco route: scope all, the wires of $all_opened more nets taken off"
}

# CLOCK NETS WITH A NON-DEFAULT RULE
# The tree's nets carry its double-spacing rule. Kept as frozen wires, the router measures their pin vias against the
# M1 and M2 rails with that rule and cannot move them: the lane's ECO route of R025 stalled at 400 markers, 287 of them
# between such a net and VDD or VSS (clknet_0_u_slot_table.g_slot[42].count_clock: a VIA12 22 nm below the VSS rail,
# 36 nm asked), most of the rest between one and an opened signal net. The frozen route made those vias itself, with
# no marker. So every wired net with a non-default rule is routed again here, under its rule, from the guides that
# eco_placed.odb keeps.
set ndr_opened 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr ndr_opened
}
puts "eco route: $ndr_opened nets with a non-default rule routed again"
guide_opened_nets_only
check_guides

# Nets that keep their frozen wires carry no guides (eco/common.tcl), and the router cannot move them.
set fixed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![llength [$net getGuides]]} {
    dict set fixed [$net getName] 1
  }
}
puts "eco route: [dict size $fixed] nets keep their frozen wires"

# The route runs up to the repair stage's last iteration (flow/fix.tcl), past the level's own: its late iterations
# touch only the windows with markers.
set eco_route_end_iteration 8
route_or_stop $unwire_file "eco route" -output_drc $out/reports/eco_route.drc.rpt \
  -output_maze $out/logs/eco_route.maze.log -droute_end_iter $eco_route_end_iteration -drc_report_iter_step 1 -verbose 1

set antennas [check_antennas -report_file $out/reports/eco_route.antenna.txt]
set stream [open $out/reports/eco_route.drc.rpt]
set report [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type:} $report]
puts "eco route: $violations router violations, $antennas antenna violations"

# MARKERS ON FROZEN WIRES
# A marker that names a net which kept its frozen wires cannot be cleared by this route. The route stops with status
# 3, as on a pin without access, and flow/fix_loop.sh starts it again from eco_placed.odb with those nets opened too.
set frozen_marker_nets {}
foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
  foreach source [regexp -all -inline {net:\S+} $sources] {
    # the router's name, else without its escapes, as the database holds it
    set name [string range $source 4 end]
    if {![dict exists $fixed $name]} {
      set name [string map {\\ {}} $name]
    }
    if {[dict exists $fixed $name] && $name ni $frozen_marker_nets} {
      lappend frozen_marker_nets $name
    }
  }
}
if {$violations > 0 && [llength $frozen_marker_nets]} {
  set stream [open $unwire_file a]
  foreach name $frozen_marker_nets {
    puts $stream "NET $name"
  }
  close $stream
  puts "eco route: [llength $frozen_marker_nets] nets with frozen wires stand in markers; the route starts again with\
    them opened"
  exit 3
}
write_db $out/eco_routed.odb
puts "eco route: [elapsed]"
