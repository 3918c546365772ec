# PINS NAMED BY THE ROUTER
# The repair stage, the closure stage and the ECO's route unwire the net of each pin that a detailed route stopped on
# without an access point (DRT-1231), looked up by pin_net (flow/route_stop.tcl) from the name as the router wrote
# it, and reroute the nets that a marker names, looked up by marker_net from the name as the router wrote it, which
# is the name as the database holds it. This check looks up every pin of a list with pin_net, and every net on the
# pins of that pin's cell (its clock net among them, whose name holds escaped brackets) with marker_net: each must
# be found. Environment: ODB (database), PINS (list, one pin a line, # for comments), ROUTE_STOP (the file that
# defines both procedures; default flow/route_stop.tcl). Items: setup, list, lookup/PIN, net/NET.
foreach name {ODB PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set route_stop [expr {[info exists ::env(ROUTE_STOP)] ? $::env(ROUTE_STOP) : "flow/route_stop.tcl"}]
foreach path [list $::env(ODB) $::env(PINS) $route_stop] {
  if {![file isfile $path]} {
    puts "FAIL setup: $path is missing"
    exit 1
  }
}
source $route_stop
read_db $::env(ODB)
set block [ord::get_db_block]

set pins {}
set stream [open $::env(PINS)]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  lappend pins $line
}
close $stream
if {![llength $pins]} {
  puts "FAIL list: $::env(PINS) names no pin"
  exit 1
}

set failed 0
foreach pin $pins {
  if {[catch {pin_net $block $pin check} net]} {
    puts "FAIL lookup/$pin: $net"
    incr failed
  } else {
    puts "pass lookup/$pin: net [$net getName]"
  }
}
set nets {}
foreach pin $pins {
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ni $nets} {
      lappend nets [[$iterm getNet] getName]
    }
  }
}
set nets_failed 0
foreach name $nets {
  if {[catch {marker_net $block $name check} net]} {
    puts "FAIL net/$name: $net"
    incr nets_failed
  } elseif {[$net getName] ne $name} {
    puts "FAIL net/$name: marker_net gave [$net getName]"
    incr nets_failed
  } else {
    puts "pass net/$name: found"
  }
}
puts "check_pin_lookup: [expr {[llength $pins] - $failed}] of [llength $pins] pins and\
  [expr {[llength $nets] - $nets_failed}] of [llength $nets] nets of their cells found in $::env(ODB)"
incr failed $nets_failed
exit [expr {$failed ? 1 : 0}]
