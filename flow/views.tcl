source flow/load.tcl

set stage $::env(VIEW_STAGE)
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# ABSTRACT
if {$view eq "lef"} {
  read_db $out/$stage.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  exit
}

# TIMING VIEW
# One corner a session: with several loaded, every view would get the slow corner's clock-to-output. The flow's SDC
# leaves the clock pin without a driver, which write_timing_model would otherwise add into every arc. The data inputs'
# driving cells are left out too: the check tables (flow/view_checks.tcl) set each input's slew themselves, which
# OpenSTA ignores on a port with a driving cell.
source flow/view_checks.tcl
rename set_driving_cell {}
proc set_driving_cell {args} {}
define_corners $view
foreach lib [concat $::env([dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $view]) $::env(MACRO_LIBS)] {
  read_liberty -corner $view $lib
}

# A level with hardened blocks reads their view of the same corner.
foreach lib $::env(EXTRA_LIBS) {
  if {[string match *.$view.lib $lib]} {
    read_liberty -corner $view $lib
  }
}
read_db $out/$stage.odb
apply_dont_use
set_parasitics
set_layers

# A stage after the clock tree is timed with its tree: the final stage with the flow's extraction, an earlier one with
# the global route's estimate. A placed stage has ideal clocks and placement estimates.
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$stage eq "6_final"} {
  read_spef $out/6_final.spef
} elseif {[string match 3_* $stage]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
report_checks -path_delay min_max -format end -group_path_count 5
write_timing_model -library_name ${top}_$view -cell_name $top $view_dir/$top.$view.model.lib
write_view_checks $view_dir/$top.$view.checks.tsv
