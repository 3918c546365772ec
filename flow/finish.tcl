source flow/load.tcl
source flow/backend.tcl

set ::clock_tree_built 1
# The final stage reads the level's last routed stage: the closure stage (flow/close.tcl) where make names one in
# FINISH_FROM, else the repair stage.
set finish_from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_3_fix"}]
load_stage $out/$finish_from.odb
apply_flow_constraints
set start [clock seconds]

# FILL
# Filler cells carry only the M1 rails, so they go in after routing without touching a wire.
filler_placement $fill_cells
global_connect
check_placement -verbose

# NAMES
# Nets named like an instance are renamed apart (flow/names.tcl); after the repair stage there should be none.
source flow/names.tcl
rename_nets_apart finish

# A net named like a port that it does not connect would be read as that port's second driver in Verilog.
foreach net [[ord::get_db_block] getNets] {
  set port [[ord::get_db_block] findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    error "finish: net [$net getName] carries the name of a port that it does not connect"
  }
}

# FINAL DATABASE AND NETLIST
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v

# EXTRACTION
# One set of rules serves every corner, and the SPEF is read once per corner so that both corners see it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
report_timing_summary 6_final
report_clock_skew_summary 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_final.drv.txt

# GDS
# The streaming reads the design's LEF views from absolute paths, so the DEF may sit anywhere.
set lefs [concat $::env(TECH_LEF) $::env(STD_LEFS) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)]
set gds_files $extra_gds
foreach flavor {L R SL} {
  lappend gds_files $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
exec klayout -zz -rd design=$top -rd def_file=$out/6_final.def -rd lefs=[join $lefs ,] -rd gds_files=[join $gds_files ,] \
  -rd tech=$::env(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty_cells=$gds_empty_cells -rd output=$out/6_final.gds \
  -r flow/stream_gds.py >@ stdout 2>@ stderr
exec klayout -zz -rd gds=$out/6_final.gds -rd layers=$::env(PLATFORM_DIR)/KLayout/asap7.lyp \
  -rd output=$out/6_final.png -r flow/layout_image.py >@ stdout 2>@ stderr

puts "finish: [expr {[clock seconds] - $start}] s"
