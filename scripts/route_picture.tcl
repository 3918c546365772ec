# DEF and route guides of a globally routed stage, for scripts/route_picture.py.
# STAGE (default 5_1_grt), writes build/LEVEL/reports/STAGE.def and STAGE.guide
source flow/load.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_1_grt"}]
read_db $out/$stage.odb
if {![grt::have_routes]} {
  error "route_picture: $stage.odb holds no global route"
}
write_def $out/reports/$stage.def
write_guides $out/reports/$stage.guide
puts "route_picture: wrote $out/reports/$stage.def and $out/reports/$stage.guide"
