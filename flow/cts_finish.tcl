source $::env(IECC_FLOW_DIR)/port_clock.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

namespace eval iecc_tree {
  proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
  }

  proc is_clock_buffer {inst} {
    return [regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    error "clock tree: [$net getName] has no driver"
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  # nets below a clock net through buffers alone, so without a clock gate
  proc ungated_nets {root} {
    set found [list $root]
    for {set index 0} {$index < [llength $found]} {incr index} {
      foreach iterm [[lindex $found $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_clock_buffer $inst]} {
          set net [output_net $inst]
          if {$net ne "NULL"} {
            lappend found $net
          }
        }
      }
    }
    return $found
  }

  # registers within a few cells of a macro's data pins, before and after it
  proc partners {inst} {
    set registers {}
    set seen {}
    set frontier {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend frontier [list [$iterm getNet] [$iterm isOutputSignal]]
      }
    }
    for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach item $frontier {
        lassign $item net forward
        if {[dict exists $seen [$net getName]] || [$net isSpecial]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          if {$other eq $inst || [[$other getMaster] isBlock]} {
            continue
          }
          if {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            if {[is_register $other]} {
              lappend registers $other
              continue
            }
            foreach pin [$other getITerms] {
              if {[$pin getNet] ne "NULL" && ($forward ? [$pin isOutputSignal] : [$pin isInputSignal])} {
                lappend next [list [$pin getNet] $forward]
              }
            }
          }
        }
      }
      set frontier $next
    }
    return $registers
  }
}

# Each SRAM clock pin goes onto an ungated clock net whose driver lies within
# reach and whose arrival comes closest to 90 ps (slow corner) before the
# earliest register around the macro. The macro then meets its 50 ps hold
# time and the hold uncertainty without buffers on its 256-bit data inputs,
# and the read paths out of the macro start earlier too. Hung on the nearest
# leaf, the macros were clocked 25 to 75 ps after the mean register, and hold
# repair ran out of buffers on their inputs (run route-2).
set ::clock_tree_built 1
read_sdc $::env(IECC_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set lead 90.0
set reach [expr {60.0 * $dbu}]
dict for {name root_name} $::iecc_macro_clocks {
  set inst [$block findInst $name]
  set pin [get_pins -of_objects [get_cells $name] -filter is_clock]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set registers [iecc_tree::partners $inst]
  if {[llength $registers] == 0} {
    error "clock tree: $name has no register near its data pins"
  }
  set earliest ""
  foreach register $registers {
    set arrival [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  set target [expr {$earliest - $lead}]

  # cost: ps from the target, plus half a ps for each um of wire to the pin
  set best ""
  foreach net [iecc_tree::ungated_nets [$block findNet $root_name]] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [iecc_tree::driver $net]
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$distance > $reach} {
      continue
    }
    set arrival [get_property [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"] arrival_max_rise]
    set cost [expr {abs($arrival - $target) + 0.5 * $distance / $dbu}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $distance]
    }
  }
  if {$best eq ""} {
    error "clock tree: no clock buffer within reach of $name"
  }
  lassign $best cost net arrival distance
  $iterm connect $net
  utl::info FLW 911 [format "%s clocked from %s at %.1f ps, %.1f ps before its earliest register, %.1f um from the buffer" \
    $name [$net getName] $arrival [expr {$earliest - $arrival}] [expr {$distance / double($dbu)}]]
}

# Chains were stitched by location before the tree existed, so neighbours on
# a chain often sit on different leaves, and the shift path between them
# missed hold by the skew. Each chain keeps its flops and its last flop, and
# flops of one clock net now follow each other, in their earlier order.
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set head [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set flops {}
  set net $head
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }

  set groups {}
  foreach flop [lrange $flops 0 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [concat {*}[dict values $groups] [list [lindex $flops end]]]
  set previous $head
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  utl::info FLW 913 "scan chain $chain: [llength $order] flops on [dict size $groups] clock nets"
}

# timing again with the macros and the chains in place
estimate_parasitics -placement

# setup repair capped; hold at both corners, and the stage goes on when
# the repair reaches its buffer limit, so that the misses show at sign-off
source $::env(IECC_FLOW_DIR)/clock_network.tcl
clock_network_dont_touch 1
repair_timing_helper -setup -max_iterations $::env(IECC_SETUP_MOVES)
clock_network_dont_touch 0
if {[catch {repair_timing -hold -hold_margin $::env(IECC_HOLD_MARGIN) -verbose} message]} {
  utl::warn FLW 912 "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
