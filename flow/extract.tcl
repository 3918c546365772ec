source flow/load.tcl

# Extraction rewrites the wires that it reads, so it runs in a session of its own that writes no database.
set stage $::env(STAGE)
load_stage $out/$stage.odb
# The SPEF's names are those that the next stage gives the database (flow/names.tcl).
source flow/names.tcl
rename_nets_apart extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$stage.spef
