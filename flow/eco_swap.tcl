source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_route.odb 6_1_fill.sdc
set block [ord::get_db_block]

source $::env(IECC_FLOW_DIR)/eco_figures.tcl

# The parasitics are extracted from the routed ECO in a session of its own
# (flow/eco_extract.tcl), so the wires of this database are never re-encoded.
read_parasitics $::env(IECC_SWAP_SPEF)
set_propagated_clock [all_clocks]
report_figures "routed ECO, before the threshold-voltage swaps"

# A swap of master calls back into the global router, which stops on
# SIGSEGV without its grid. The incremental start builds the grid. Its end
# is never called, so no wire is taken off.
global_route -start_incremental -allow_congestion

proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr count
    }
  }
  return $count
}
set unrouted [unrouted_nets $block]

proc worst_hold {} {
  return [expr {min([sta::time_sta_ui [sta::worst_slack_scene slow min]], \
    [sta::time_sta_ui [sta::worst_slack_scene fast min]])}]
}
set hold_before [worst_hold]

# setup by threshold-voltage swap on the routed parasitics
# The timing ECO before routing repairs on the extraction of the old wires,
# and a net that it changes is routed afterwards on a path it cannot time.
# An LVT cell and its SLVT twin share one footprint and one pin layout, so a
# swap keeps every wire and this repair is exact. Each step takes the worst
# failing endpoint and swaps the cell on its path that gains it most.
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      break
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[lsearch -exact $cells $inst] < 0 && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
    if {[$pin port_name] in {CLK clk}} {
      break
    }
  }
  return $cells
}

set margin $::env(IECC_SWAP_MARGIN)
set swaps {}
set stuck {}
while {[llength $swaps] < $::env(IECC_SWAP_LIMIT)} {
  set target ""
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    if {[lsearch -exact $stuck [get_full_name [$path_end pin]]] < 0} {
      set target $path_end
      break
    }
  }
  if {$target eq ""} {
    break
  }
  set endpoint [$target pin]
  set slack [sta::time_sta_ui [$target slack]]
  set best ""
  set best_slack $slack
  foreach inst [path_cells $target] {
    set master [$inst getMaster]
    set twin [slvt_twin $master]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    set trial [get_property $endpoint slack_max]
    $inst swapMaster $master
    if {$trial > $best_slack + 0.05} {
      set best $inst
      set best_slack $trial
    }
  }
  if {$best eq ""} {
    lappend stuck [get_full_name $endpoint]
    utl::warn FLW 962 [format "no swap on the path to %s gains setup (%.2f ps)" [get_full_name $endpoint] $slack]
    continue
  }
  set from [[$best getMaster] getName]
  $best swapMaster [slvt_twin [$best getMaster]]
  lappend swaps [$best getName]
  utl::info FLW 963 [format "%s %s to %s, %s from %.2f to %.2f ps" [$best getName] $from \
    [[$best getMaster] getName] [get_full_name $endpoint] $slack $best_slack]
}
utl::info FLW 964 "[llength $swaps] cells swapped to SLVT, [llength $stuck] endpoints left as they were"
report_figures "routed ECO, after the threshold-voltage swaps"

# A faster cell also shortens the hold paths through it.
set hold_after [worst_hold]
if {$hold_after < 0 && $hold_after < $hold_before} {
  utl::error FLW 965 [format "hold went from %.2f to %.2f ps with the swaps" $hold_before $hold_after]
}
if {[unrouted_nets $block] != $unrouted} {
  utl::error FLW 966 "signal nets without wires went from $unrouted to [unrouted_nets $block] with the swaps"
}

foreach pin [slow_clock_pins $clock_slew_limit] {
  utl::warn FLW 967 [format "clock slew at %s is %.1f ps at the slow corner, over %s ps" \
    [get_full_name $pin] [pin_slew $pin slow] $clock_slew_limit]
}

orfs_write_db $::env(IECC_SWAP_ODB)
