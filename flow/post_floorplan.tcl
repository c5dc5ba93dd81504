source $::env(IECC_FLOW_DIR)/pins.tcl
source $::env(IECC_FLOW_DIR)/scan_swap.tcl
