# port budgets from the routed tree
# The constraints written after the tree keep the reference register that
# was at the mean arrival then (error_counter.lookup_row[7] in run route-5),
# while sign-off takes the register at the mean of the routed tree. From
# here on the reference is measured again on global-route parasitics, so
# that hold repair of the ports and of the scan inputs sees sign-off's
# reference.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(IECC_CTS_SDC)
set_propagated_clock [all_clocks]

# Slew and capacitance are repaired with a margin of 30%, because on the
# routed wires of run route-3 the scan_en tree and the clock-gate enables
# came out up to 17% over the limit that they had met here, and on those of
# run route-7, with a margin of 20%, 56 pins came out up to 28% over it
# (411 ps against 320 ps at SS, on broadcast nets into the read tracker). Long nets are
# bounded by the flow constraints' fanout limit alone. Cutting every wire at
# 40 um as well had repair_design buffer one net in three, slower with every
# round: after 50 minutes it had added 3,384 buffers (2.2% of the area) and
# had half of the nets still to go (run route-6, stopped).
# The clock gates stay free here: marked, they stopped repair_design from
# buffering the scan_en net up to their test enables (RSZ-3006, run route-6).
estimate_parasitics -global_routing
source $::env(IECC_FLOW_DIR)/clock_network.tcl
clock_network_dont_touch 1 0
repair_design -slew_margin 30 -cap_margin 30 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Setup and hold are repaired again on global-route parasitics. After the
# tree they were repaired on placement estimates, and run route-4 then
# missed setup by 74.4 ps here and by 50.9 ps at sign-off, and hold at the
# fast corner by 11.2 ps here and by 16.6 ps at sign-off. The misses were
# about a hundred endpoints each, so the incremental rerouting that each
# move brings stays short.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing_helper -setup -max_iterations $::env(IECC_SETUP_MOVES)
clock_network_dont_touch 0 0
if {[catch {log_cmd repair_timing -hold -hold_margin $::env(IECC_HOLD_MARGIN) -verbose} message]} {
  utl::warn FLW 951 "hold repair after global routing stopped: $message"
}

# The timing repair adds buffers and resizes cells after the slew repair, so
# slew and capacitance are repaired once more before the wires are rebuilt.
estimate_parasitics -global_routing
clock_network_dont_touch 1 0
repair_design -slew_margin 30 -cap_margin 30 -verbose
clock_network_dont_touch 0 0

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
