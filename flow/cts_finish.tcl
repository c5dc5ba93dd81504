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

# Leaf buffers apart from their registers
# A few leaf buffers of the tree builder stand 20 to 50 um from the centre
# of their registers, or drive registers spread over 40 um or more, and the
# wire then sets the registers' clock slew. After the tree of run route-7,
# 16 of 1,431 leaves stood over 20 um from their registers (the median was
# 2 um), among them the leaves below the read tracker's line gates and the
# write buffer's beat gates whose registers reached 108 ps of slew at SS in
# the flow's extraction of the routed layout, where sign-off allows 60 ps at
# TT. The timing ECO's moves of such buffers on the routed layout brought
# detours of up to 180 um on their input nets. Before routing, a leaf whose
# registers spread over 40 um is split in two across the longer side, each
# half with a buffer of the leaf's size at its centre and driven by the
# leaf's input, and a leaf buffer more than 10 um from the centre of its
# registers moves there.
set leaf_span [expr {int(40.0 * $dbu)}]
set leaf_distance [expr {int(10.0 * $dbu)}]
set split_leaves 0
set moved_leaves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match clkbuf_* [$buffer getName]] || ![iecc_tree::is_clock_buffer $buffer]} {
    continue
  }
  set loads {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {![iecc_tree::is_register [$iterm getInst]]} {
        set registers_only 0
      }
    }
  }
  if {[llength $loads] < 2 || !$registers_only} {
    continue
  }
  set xs [lmap iterm $loads {[[$iterm getInst] getBBox] xMin}]
  set ys [lmap iterm $loads {[[$iterm getInst] getBBox] yMin}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span_x + $span_y > $leaf_span && [llength $loads] >= 4} {
    set index [expr {$span_x >= $span_y ? 1 : 2}]
    set keyed [lsort -integer -index $index [lmap iterm $loads x $xs y $ys {list $iterm $x $y}]]
    set half [expr {[llength $keyed] / 2}]
    set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split"]
    set copy_net [odb::dbNet_create $block "[$net getName]_split"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach group [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] inst [list $buffer $copy] {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        incr sum_x $x
        incr sum_y $y
        if {$inst eq $copy} {
          $iterm disconnect
          $iterm connect $copy_net
        }
      }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
    }
    incr split_leaves
    utl::info FLW 954 [format "leaf %s split: %d registers over %.1f um" [$net getName] [llength $loads] \
      [expr {($span_x + $span_y) / double($dbu)}]]
    continue
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$buffer getBBox]
  set distance [expr {abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y)}]
  if {$distance > $leaf_distance} {
    $buffer setLocation $centre_x $centre_y
    incr moved_leaves
    utl::info FLW 956 [format "leaf buffer %s moved %.1f um to the centre of its %d registers" [$buffer getName] \
      [expr {$distance / double($dbu)}] [llength $loads]]
  }
}
utl::info FLW 955 "$split_leaves leaves with registers over 40 um split in two, $moved_leaves leaf buffers moved to their registers"
detailed_placement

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
