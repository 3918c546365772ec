set check_name port_budgets
source [file join [file dirname [info script]] check_items.tcl]

foreach name {CORNER LIBS LANE_VIEW TOP TOP_NETLIST TOP_SPEF SDC BUDGET_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(LIBS) $::env(LANE_VIEW) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC)] {
  if {![file isfile $path]} {
    puts "FAIL inputs: $path is missing"
    exit 1
  }
}

foreach lib [concat $::env(LIBS) $::env(LANE_VIEW)] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
if {![link_design $::env(TOP)]} {
  item link false "$::env(TOP) does not link over the lane's timing view"
  finish
}
read_spef $::env(TOP_SPEF)
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
# PORT BUDGETS
# Over the flat netlist the SDC's mean clock arrival takes in the lanes' own registers, 100 ps later than the top's
# (runs/R030), whereas sign-off reads the top over the lanes' views. So the SDC is read here as sign-off reads it, one
# corner a session, and written out with the reference registers that it chose, for the flat session to read.
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(BUDGET_SDC)

# With the tree built, every port delay of the written file names its reference register, a register of the top.
set stream [open $::env(BUDGET_SDC)]
set text [read $stream]
close $stream
set delays [regexp -all -line {^set_(input|output)_delay } $text]
set referenced [regexp -all -inline -line {^set_(?:input|output)_delay .*-reference_pin \[get_pins \{([^\}]*)\}\]} $text]
set pins [lsort -unique [lmap {match pin} $referenced {set pin}]]
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  set inside [lmap pin $pins {expr {[string match u_lane*/* $pin] ? $pin : [continue]}}]
  item budgets [expr {$delays > 0 && [llength $referenced] / 2 == $delays && ![llength $inside]}] \
    "$delays port delays, [expr {[llength $referenced] / 2}] with a reference pin, at [join $pins {, }]"
} else {
  item budgets [expr {$delays > 0}] "$delays port delays, ideal clocks"
}
finish
