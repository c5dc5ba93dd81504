# IECC_SYNTH_DB=build/flow/results/asap7/iecc/base/1_synth.odb openroad -exit scripts/outline_size.tcl
# flops count at the size of their scan twins, macros at their LEF size
set utilization [expr {[info exists ::env(IECC_UTILIZATION)] ? $::env(IECC_UTILIZATION) : 0.52}]
read_db $::env(IECC_SYNTH_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cells 0
set flops 0
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
    incr flops
    set twin [$db findMaster "SDF$edge$drive$suffix"]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  } elseif {[string match DFF* [$master getName]]} {
    incr flops
  }
  set scan_area [expr {$scan_area + $area}]
}

set core_area [expr {($scan_area + $macro_area) / $utilization}]
set row 0.27
set site 0.054
set width [expr {ceil(sqrt($core_area / 2.0) / $site) * $site}]
set height [expr {ceil(2.0 * $width / $row) * $row}]
set margin 1.08
puts [format "cells %d, flops %d" $cells $flops]
puts [format "cell area %.0f um2, with scan flops %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]
puts [format "core %.2f x %.2f um at %.0f%% utilization" $width $height [expr {100 * $utilization}]]
puts [format "export DIE_AREA = 0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts [format "export CORE_AREA = %.2f %.2f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
