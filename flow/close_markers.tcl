# A route of the closure stage that ends with router markers (R030: one M2 short in the lane's ECO after eight passes)
# is routed again here: the wires of the nets that the markers name are taken out and the router runs on, with
# every other wire kept.
source flow/load.tcl
source flow/backend.tcl
source flow/route_stop.tcl

set ::clock_tree_built 1
set to [expr {[info exists ::env(CLOSE_TO)] ? $::env(CLOSE_TO) : "5_4_close_route"}]
set tag [regsub {_route$} $to {}]
set start [clock seconds]

# MARKED NETS
set report $out/reports/$tag.drc.rpt
set stream [open $report]
set text [read $stream]
close $stream
set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
set markers [regexp -all -line {^\s*violation type:} $text]
puts "close: $markers router markers on [llength $names] nets"
if {!$markers} {
  exit
}
if {![llength $names]} {
  error "close: $markers markers name no net in $report"
}

load_stage $out/$to.odb
set block [ord::get_db_block]
global_route -start_incremental
foreach name $names {
  set net [marker_net $block [string range $name 4 end] close]
  puts "close: [$net getName] routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ROUTE AGAIN
route_or_stop $out/$tag.unwire close -output_drc $report -droute_end_iter 8 -verbose 1
global_connect
set antennas [check_antennas -report_file $out/reports/$tag.antenna.txt]
set stream [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "close: $violations router violations, $antennas antenna violations"
write_db $out/$to.odb
puts "close: [expr {[clock seconds] - $start}] s"
