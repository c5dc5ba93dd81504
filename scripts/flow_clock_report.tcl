# Runs in the flow's environment ('make run') on FLOW_CLOCK_ODB with its SDC
# (FLOW_CLOCK_SDC) at one corner (FLOW_CLOCK_CORNER): insertion delay of
# each clock, arrival spread at the port registers, clock gates and macros,
# and utilization. A routed database takes 6_final.spef, an earlier one the
# placement estimate with clock wires on M5.
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
set corner $::env(FLOW_CLOCK_CORNER)
foreach liberty $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(RESULTS_DIR)/$::env(FLOW_CLOCK_ODB)
read_sdc $::env(RESULTS_DIR)/$::env(FLOW_CLOCK_SDC)
set_propagated_clock [all_clocks]
set routed [file exists $::env(RESULTS_DIR)/6_final.spef]
if {$routed && [string match 6_* $::env(FLOW_CLOCK_ODB)]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set parasitics "extracted (6_final.spef)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}

namespace eval iecc_clock {
  proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
  }

  proc clock_pin {cell} {
    return [get_pins -quiet -of_objects $cell -filter is_clock]
  }

  # count, minimum, mean, maximum and largest distance from the mean
  proc spread {values} {
    if {[llength $values] == 0} {
      return "none"
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    return [format "%6d  %7.1f  %7.1f  %7.1f  %7.1f" [llength $values] $low $mean $high \
      [expr {max($high - $mean, $mean - $low)}]]
  }
}

set block [ord::get_db_block]
set stem [file rootname $::env(FLOW_CLOCK_ODB)]
set report [open $::env(REPORTS_DIR)/${stem}_clock_$corner.rpt w]
puts $report "$::env(FLOW_CLOCK_ODB), $corner corner, $parasitics; arrivals of the rising edge in ps, late"
puts $report ""

# insertion delay at every register
puts $report [format "%-34s  %6s  %7s  %7s  %7s  %7s" "registers" "count" "min" "mean" "max" "spread"]
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    lappend arrivals [iecc_clock::arrival $pin]
  }
  puts $report [format "%-34s  %s" "all on [get_name $clock]" [iecc_clock::spread $arrivals]]
}

source $::env(IECC_FLOW_DIR)/port_registers.tcl

# the wide interfaces together, whose balance the port budgets assume
set west {}
foreach {group pattern} {scheduler sch_* phy phy_* register reg_* scan scan_*} {
  set by_clock {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || $name in {reg_clk reg_rst_n scan_en}} {
      continue
    }
    foreach register [port_registers $bterm] {
      set pin [iecc_clock::clock_pin [get_cells $register]]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] > 0} {
        dict set by_clock [get_name [lindex $clocks 0]] $register [iecc_clock::arrival $pin]
      }
    }
  }
  dict for {clock registers} $by_clock {
    puts $report [format "%-34s  %s" "$group port registers on $clock" [iecc_clock::spread [dict values $registers]]]
    if {$group in {scheduler phy}} {
      dict set west $clock [dict merge [expr {[dict exists $west $clock] ? [dict get $west $clock] : {}}] $registers]
    }
  }
}
dict for {clock registers} $west {
  puts $report [format "%-34s  %s" "west edge port registers on $clock" [iecc_clock::spread [dict values $registers]]]
}

# clock gates and macro clock pins
set arrivals {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend arrivals [iecc_clock::arrival [get_pins -of_objects $gate -filter "name == CLK"]]
}
puts $report [format "%-34s  %s" "clock gate inputs" [iecc_clock::spread $arrivals]]
puts $report ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [iecc_clock::clock_pin [get_cells [$inst getName]]]
    puts $report [format "macro %-52s  %7.1f" [get_full_name $pin] [iecc_clock::arrival $pin]]
  }
}
puts $report ""

# utilization over the core, with macros and taps counted
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set areas {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
    dict set areas fill [expr {[dict get $areas fill] + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
  }
}
dict with areas {
  puts $report [format "core %.0f um2, macros %.0f um2, cells %.0f um2, taps %.0f um2, fill %.0f um2" \
    $core_area $macros $cells $taps $fill]
  puts $report [format "utilization %.1f%% (cells, taps and macros over the core), %.1f%% of the core beside the macros" \
    [expr {100.0 * ($cells + $taps + $macros) / $core_area}] \
    [expr {100.0 * ($cells + $taps) / ($core_area - $macros)}]]
}
close $report
