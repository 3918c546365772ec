# DEF and route guides of a routed stage, for scripts/route_picture.py.
# STAGE (default 5_1_grt), writes build/LEVEL/reports/STAGE.def and STAGE.guide. A globally routed stage must hold
# its global route; a detailed route (STAGE 5_2_route and later) is drawn from its wires, with an empty guide file.
source flow/load.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_1_grt"}]
read_db $out/$stage.odb
write_def $out/reports/$stage.def
if {[string match 5_1_* $stage]} {
  if {![grt::have_routes]} {
    error "route_picture: $stage.odb holds no global route"
  }
  write_guides $out/reports/$stage.guide
} else {
  close [open $out/reports/$stage.guide w]
}
puts "route_picture: wrote $out/reports/$stage.def and $out/reports/$stage.guide"
