source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]
set_thread_count $::env(IECC_ROUTE_THREADS)

set ::clock_tree_built 1
read_sdc $::env(IECC_CTS_SDC)
set_propagated_clock [all_clocks]
source $::env(IECC_FLOW_DIR)/eco_figures.tcl

# every signal net routed again from its guide
# Kept wires failed the router on run route-4's ECO in every form that was
# tried. With the guides of every net it laid track-assigned wires over the
# kept ones (2.8 million violations in its first pass, run route-3). With
# guides on the rerouted nets alone it stopped on a pin without access point
# of a kept net (DRT-1231), and, once that net was rerouted too, counted
# 1,753,080 violations at 30% of its first pass, in the same session as in
# a new one. So only the placement of the ECO is kept.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
utl::info FLW 948 "wires of $removed signal nets removed"
read_guides $::env(RESULTS_DIR)/6_0_eco.guide

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

report_figures "after the ECO" $::env(OBJECTS_DIR)/6_0_eco_repaired.spef
