# the implementation flow reads the functional constraints with scan_en left
# free, so that repair sees the shift paths as well
set ::iecc_scan_free 1
source $::env(IECC_FUNC_SDC)

# Sign-off holds scan_en low in func. In shift it holds the scan flops' SE
# pins instead and times scan_en only into the clock gates' test enables, at
# the 10 ns shift period. Here it would be timed against the core period and
# would take the setup repair for its 21,000 loads.
set_false_path -from [get_ports scan_en] ;# only shift-period paths in sign-off

# Repair splits every net over 24 loads while cells can still move. A net of
# 32 loads over 48 um met the slew limit on its estimate and missed it once
# routed (net9314, run route-5).
set_max_fanout 24 [current_design]
