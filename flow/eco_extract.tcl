source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_route.odb 6_1_fill.sdc

# The database is not written from this session, because extraction
# re-encodes its wires.
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(IECC_EXTRACT_SPEF)
