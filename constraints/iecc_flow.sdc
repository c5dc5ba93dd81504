# the implementation flow reads the functional constraints with scan_en left
# free, so that repair sees the shift paths as well
set ::iecc_scan_free 1
source $::env(IECC_FUNC_SDC)
