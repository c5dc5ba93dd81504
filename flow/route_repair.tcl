# Repair of slew and capacitance on global-route parasitics. Timing repair is
# left out while the RTL misses the period: hold was repaired after the tree,
# and here each hold buffer reroutes incrementally, about 25 a minute for
# 7,126 endpoints.
# Slew and capacitance are repaired with a margin of 20%, because on the
# routed wires of run route-3 the scan_en tree and the clock-gate enables
# came out up to 17% over the limit that they had met here.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
