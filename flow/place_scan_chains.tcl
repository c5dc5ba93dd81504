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
  # enable, as the synchronized resets do. A $_SDFFCE_ flop clears only when
  # enabled, and an active-high clear is functional logic: in run route-4,
  # chain 2 ended on check_cache.job_line[2][4]$_SDFFE_PP0P_, which the
  # reset leaves unknown.
  proc reset_flop {inst} {
    set name [$inst getName]
    return [expr {[string match {*$_SDFF_PN*} $name] || [string match {*$_SDFFE_PN*} $name]}]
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

# A chain must not end on a synchronizer's first stage, whose output would
# then also drive a port, and must end on a flop that either reset clears,
# so that scan_out is known after reset in functional mode. The last flop in
# chain order that meets both moves to the end.
set ordered {}
foreach flops $chains {
  set end [expr {[llength $flops] - 1}]
  while {$end >= 0 && ([iecc_scan::first_stage [lindex $flops $end 2]] \
      || ![iecc_scan::reset_flop [lindex $flops $end 2]])} {
    incr end -1
  }
  if {$end < 0} {
    error "scan chains: chain [llength $ordered] has no flop with a synchronous reset to end on"
  }
  set flops [concat [lrange $flops 0 [expr {$end - 1}]] [lrange $flops [expr {$end + 1}] end] [list [lindex $flops $end]]]
  lappend ordered $flops
}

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
