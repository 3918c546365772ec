source flow/load.tcl
source flow/backend.tcl
source eco/common.tcl
source flow/route_stop.tcl

# DETAILED ROUTE OF THE OPENED NETS
# Only the nets that lost their wires carry guides, so the flow's route stage, which wants a guide on every net,
# cannot take this database. The router's settings are the level's own.
load_stage $out/eco_placed.odb
apply_flow_constraints
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# A detailed route on a routed database can stop on a pin of a net that it did not open (DRT-1231, no access point),
# and a route run on in the same session keeps the stopped route's wiring (the flow's repair stage, runs/R015). So
# the route stops instead, names the pin in the file UNWIRE_FILE, and flow/fix_loop.sh (the repair stage's loop,
# which make runs here too) starts it again from eco_placed.odb, with the named pins' nets unwired and given guides.
set unwire_file $::env(UNWIRE_FILE)
set unwire {}
if {[file exists $unwire_file]} {
  set stream [open $unwire_file]
  foreach pin [split [string trim [read $stream]] "\n"] {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco route: no net on $pin, which had no access point"
    }
    if {[$iterm getNet] ni $unwire} {
      lappend unwire [$iterm getNet]
    }
  }
  close $stream
}
if {[llength $unwire]} {
  global_route -start_incremental
  foreach net $unwire {
    puts "eco route: [$net getName] routed again, one of its pins had no access point"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental {*}$grt_extra_args
}

route_or_stop $unwire_file "eco route" -output_drc $out/reports/eco_route.drc.rpt \
  -output_maze $out/logs/eco_route.maze.log -droute_end_iter $route_end_iteration -drc_report_iter_step 1 -verbose 1

set antennas [check_antennas -report_file $out/reports/eco_route.antenna.txt]
set stream [open $out/reports/eco_route.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "eco route: $violations router violations, $antennas antenna violations"
write_db $out/eco_routed.odb
puts "eco route: [elapsed]"
