set check_name flat_timing
source [file join [file dirname [info script]] check_items.tcl]

foreach name {CORNER CHECKS LIBS TOP TOP_NETLIST TOP_SPEF LANE LANE_NETLIST LANE_SPEF SDC PARASITICS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(LIBS) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(LANE_NETLIST) $::env(LANE_SPEF) $::env(SDC)] {
  if {![file isfile $path]} {
    puts "FAIL inputs: $path is missing"
    exit 1
  }
}
puts "flat_timing $::env(CORNER): $::env(PARASITICS)"

# READ AND LINK
# The lane is linked from its own netlist, never from its timing view, so that paths inside every copy are timed.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design $::env(TOP)]} {
  item link false "$::env(TOP) does not link"
  finish
}
set copies [lsort [lmap cell [get_cells -quiet *] {
  expr {[get_property $cell ref_name] eq $::env(LANE) ? [get_full_name $cell] : [continue]}
}]]
set flat [lmap copy $copies {expr {[get_property [get_cells $copy] is_hierarchical] ? $copy : [continue]}}]
item link [expr {[llength $copies] == 8 && [llength $flat] == 8}] \
  "[llength $flat] of [llength $copies] copies of $::env(LANE) linked from its netlist, 8 expected"
if {[llength $flat] != 8} {
  finish
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach copy $flat {
  read_spef -path $copy $::env(LANE_SPEF)
}

# CONSTRAINTS
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# PARASITIC ANNOTATION
# Drivers of nets that nothing loads (spare memory outputs, unused address bits) have no parasitics to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  item annotation false "report_parasitic_annotation could not be read:\n$annotation"
  finish
}
set bare {}
set listed 0
foreach line [split $annotation "\n"] {
  if {[string match "Found *" $line]} {
    set listed [string match "Found * unannotated drivers*" $line]
    continue
  }
  set name [string trim $line]
  if {!$listed || $name eq ""} continue
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    item annotation false "unannotated driver $name cannot be found"
    finish
  }
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs]} {
    lappend bare $name
  }
}
item annotation [expr {[llength $bare] == 0}] \
  "[llength $bare] loaded nets without parasitics ($count unannotated drivers, the others load nothing)[expr {[llength $bare] ? ": [join [lrange $bare 0 4] {, }]" : {}}]"

# SLACK
# Setup is judged at the slow corner, hold at both, as the specification asks.
close [open $::env(REPORT) w]
foreach check $::env(CHECKS) {
  set side [dict get {setup max hold min} $check]
  set slack [sta::worst_slack_cmd $side]
  if {![string is double -strict $slack] || $slack > 1e20} {
    item $check/$::env(CORNER) false "no constrained path was timed"
    continue
  }
  set tns [sta::total_negative_slack_cmd $side]
  item $check/$::env(CORNER) [expr {$slack >= 0}] \
    "worst [sta::format_time $slack 1] ps, total negative [sta::format_time $tns 1] ps"
  report_checks -path_delay $side -group_path_count 10 -format end >> $::env(REPORT)
  report_checks -path_delay $side -fields {fanout capacitance slew} -digits 1 >> $::env(REPORT)
}
finish
