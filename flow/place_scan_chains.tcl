set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

namespace eval iecc_scan {
  variable column 4.0

  # port that a clock net comes from, through clock gates and buffers
  proc clock_port {net} {
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }

  # flops as {x y inst}, in columns that alternate north and south, taken
  # from east to west or from west to east
  proc columns {flops direction} {
    variable column
    set buckets {}
    foreach flop $flops {
      dict lappend buckets [expr {int(floor([lindex $flop 0] / $column))}] $flop
    }
    set keys [lsort -integer [dict keys $buckets]]
    if {$direction eq "west"} {
      set keys [lreverse $keys]
    }
    set order {}
    set north 1
    foreach key $keys {
      set stack [lsort -real -index 1 [dict get $buckets $key]]
      if {!$north} {
        set stack [lreverse $stack]
      }
      lappend order {*}$stack
      set north [expr {!$north}]
    }
    return $order
  }

  # west through the southern half of the flops and back east through the
  # northern half, so that both ends lie near the scan ports on the east edge
  proc chain_order {flops} {
    set flops [lsort -real -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    return [concat [columns [lrange $flops 0 [expr {$half - 1}]] west] [columns [lrange $flops $half end] east]]
  }

  proc first_stage {inst} {
    return [string match {*sync.first_stage*} [$inst getName]]
  }

  # Yosys names each flop after the cell it was inferred as. $_SDFF_PN and
  # $_SDFFE_PN flops are cleared by an active-low signal whatever the
  # enable, as the synchronized resets do.
  proc reset_flop {inst} {
    set name [$inst getName]
    return [expr {[string match {*$_SDFF_PN*} $name] || [string match {*$_SDFFE_PN*} $name]}]
  }

  # the scan flops in the logic in front of a port, up to the first flops
  proc flops_behind {bterm} {
    set found {}
    set stack [list [$bterm getNet]]
    set seen {}
    while {[llength $stack] > 0} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
          dict set found [$driver getName] $driver
        } elseif {![regexp {^DFF} $master]} {
          foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
              lappend stack [$pin getNet]
            }
          }
        }
      }
    }
    return [dict values $found]
  }
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [iecc_scan::clock_port [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend domains $port [list $x $y $inst]
}
foreach port [dict keys $domains] {
  if {$port ni {clk reg_clk}} {
    error "scan chains: [llength [dict get $domains $port]] scan flops are clocked from '$port'"
  }
}

# seven bands of equal count on clk, then the reg_clk chain
set core_flops [lsort -real -index 1 [dict get $domains clk]]
set core_chains 7
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [iecc_scan::chain_order [lrange $core_flops $first $last]]
}
lappend chains [iecc_scan::chain_order [dict get $domains reg_clk]]

# Chain ends
# A chain ends on the register behind a control output, the only scan flop
# in front of that port, so scan_out is known after a reset exactly when the
# output is, and the four-state check requires that of the output. Clearing
# by reset is not enough: in run route-5 chain 0 ended on
# request_pipeline.head_spare[4], which is cleared but later loads a spare
# index read from the indirection macros, and scan_out[0] went unknown. A
# rule over the whole fan-in of a flop finds no flop at all, because control
# flops also read payload registers that only a valid qualifies. Registers
# that reset clears come first, and the ends go to the chains from south to
# north. A chain that gives up its end flop takes in exchange the flop of
# the receiving chain nearest to it, so the chains keep their lengths.
set control_ports {
  clk {sch_req_ready sch_wdata_ready sch_rdata_valid phy_cmd_valid phy_wdata_valid phy_rdata_ready
    sch_rdata_error[0] sch_rdata_error[1] sch_rdata_error[2] sch_rdata_error[3]}
  reg_clk {reg_ack reg_error reg_irq}
}
set ends {}
dict for {clock ports} $control_ports {
  set cleared {}
  set others {}
  foreach port $ports {
    set flops [iecc_scan::flops_behind [$block findBTerm $port]]
    if {[llength $flops] != 1 || [iecc_scan::first_stage [lindex $flops 0]]} {
      continue
    }
    set flop [lindex $flops 0]
    if {[iecc_scan::reset_flop $flop]} {
      lappend cleared $flop
    } else {
      lappend others $flop
    }
  }
  dict set ends $clock [concat $cleared $others]
}
set core_ends [lrange [dict get $ends clk] 0 [expr {$core_chains - 1}]]
set register_ends [lrange [dict get $ends reg_clk] 0 0]
if {[llength $core_ends] < $core_chains || [llength $register_ends] < 1} {
  error "scan chains: [llength $core_ends] clk and [llength $register_ends] reg_clk registers behind control outputs to end on"
}
set core_ends [lmap flop $core_ends {
  list [expr {[[$flop getBBox] yMin] / double($dbu)}] $flop
}]
set chain_ends [concat [lmap item [lsort -real -index 0 $core_ends] {lindex $item 1}] $register_ends]

proc chain_index {chains inst} {
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set index [lsearch -exact -index 2 [lindex $chains $chain] $inst]
    if {$index >= 0} {
      return [list $chain $index]
    }
  }
  error "scan chains: [$inst getName] is on no chain"
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set end [lindex $chain_ends $chain]
  lassign [chain_index $chains $end] owner index
  set item [lindex $chains $owner $index]
  set flops [lindex $chains $owner]
  set flops [lreplace $flops $index $index]
  if {$owner != $chain} {
    set receiving [lindex $chains $chain]
    set nearest ""
    foreach candidate [lrange $receiving 0 end-1] {
      if {[lindex $candidate 2] in $chain_ends} {
        continue
      }
      set distance [expr {abs([lindex $candidate 0] - [lindex $item 0]) + abs([lindex $candidate 1] - [lindex $item 1])}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $candidate]
      }
    }
    set swapped [lindex $nearest 1]
    set flops [linsert $flops $index $swapped]
    set at [lsearch -exact $receiving $swapped]
    lset chains $chain [lreplace $receiving $at $at]
  }
  lset chains $owner $flops
  lset chains $chain [concat [lindex $chains $chain] [list $item]]
}
set ordered $chains

# stitch: a port buffer, each SI from the QN before it, and the last QN
# through a port buffer to scan_out
set chain 0
foreach flops $ordered {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head [odb::dbNet_create $block "scan_chain_${chain}_head"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $head
  set first_flop [lindex $flops 0 2]
  $buffer setLocation [[$first_flop getBBox] xMin] [[$first_flop getBBox] yMin]
  $buffer setPlacementStatus PLACED

  set previous $head
  set length 0.0
  set last_place [lrange [lindex $flops 0] 0 1]
  foreach flop $flops {
    lassign $flop x y inst
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set length [expr {$length + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
    set last_place [list $x $y]
  }

  # the RTL ties scan_out low: its tie cell gives way to a port buffer
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan chains: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last_flop [lindex $flops end 2]
  $buffer setLocation [[$last_flop getBBox] xMin] [[$last_flop getBBox] yMin]
  $buffer setPlacementStatus PLACED

  utl::info FLW 906 [format "scan chain %d: %d flops on %s, %s to %s, %.0f um between flops" $chain \
    [llength $flops] [iecc_scan::clock_port [[$first_flop findITerm CLK] getNet]] \
    [$first_flop getName] [$last_flop getName] $length]
  incr chain
}
