source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

source $::env(IECC_FLOW_DIR)/eco_figures.tcl
read_parasitics $::env(RESULTS_DIR)/6_final.spef

# port delays from the register at the routed tree's mean, as sign-off takes it
set ::clock_tree_built 1
read_sdc $::env(IECC_CTS_SDC)
set_propagated_clock [all_clocks]

# port registers back to the mean
# Routing left a few ungated port registers up to 82 ps after the mean
# arrival of the port registers (run route-3), because their leaves sit at
# the bottom of the register tree's longest branch. Each ungated port
# register more than 25 ps from the mean moves to the nearby ungated leaf
# whose arrival comes closest to the mean, if that is within 20 ps, and
# each leaf takes at most three. Gated port registers stay under their clock
# gate.
source $::env(IECC_FLOW_DIR)/port_registers.tcl

proc iecc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc iecc_output_arrival {inst} {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] arrival_max_rise]
}

set port_registers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(sch|phy)_} [$bterm getName]]} {
    foreach name [port_registers $bterm] {
      dict set port_registers $name [$block findInst $name]
    }
  }
}
set total 0.0
dict for {name inst} $port_registers {
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  dict set port_arrivals $name $arrival
  set total [expr {$total + $arrival}]
}
set port_mean [expr {$total / [dict size $port_registers]}]

# ungated leaves: nets below clk through buffers alone
set ungated [list [[$block findBTerm clk] getNet]]
for {set index 0} {$index < [llength $ungated]} {incr index} {
  foreach iterm [[lindex $ungated $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend ungated [$pin getNet]
        }
      }
    }
  }
}
# Only nets that feed no buffer are leaves. A register hung on a net of the
# trunk sees the slew of a long wire (run route-11: 74.7 ps at TT on
# command_arbiter.skid_addr[8], moved to clknet_5_26_0_clk_regs).
set leaves {}
foreach net [lrange $ungated 1 end] {
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 1
    }
  }
  if {$trunk} {
    continue
  }
  set driver [iecc_driver $net]
  dict set leaves [$net getName] [list $net $driver [iecc_output_arrival $driver] 0]
}

# The latest registers choose first. In run route-12 the leaves near the
# command links were taken by registers 25 to 35 ps late, and the four
# latest (441 to 444 ps against a mean of 387.4 ps) stayed where they were.
# A register more than 40 ps from the mean, near sign-off's bar, looks on to
# 60 um where every leaf within 40 um is late. In run route-12
# write_buffer.skid_valid and write_buffer.out_valid sat 0.8 um from their
# leaf's driver at 441 ps, and the nearest leaves near the mean were 40 to
# 55 um away. Registers closer to the mean keep to 40 um, because on a test
# of route-12's database three that went 45 to 60 um had 62 to 66 ps of
# clock slew at SS.
set dbu [$block getDbUnitsPerMicron]
set order {}
dict for {name arrival} $port_arrivals {
  lappend order [list $name [expr {abs($arrival - $port_mean)}]]
}

# Each register is planned from the arrivals of the routed tree. A move
# hangs a new branch on its leaf, whose own sinks sit within 10 um of the
# driver. In run route-14 branches of 30 to 60 um came out of routing with
# 27 to 67.1 ps of clock slew at SS, and command_arbiter.skid_addr[25] had
# 61.1 ps at TT, over sign-off's 60 ps. Their routed slew was 0.88 to 1.31
# times the estimate from placement, and the two over 60 ps at SS had the
# two highest estimates. After each round of moves the leaves are therefore
# estimated, and the round's moves on a leaf are taken back where a moved
# register estimates over 50 ps at the slow corner (65.5 ps at SS at 1.31
# times, about 60 ps at TT). Those registers look for other leaves in the
# next round.
proc plan_move {name} {
  global block dbu leaves port_registers port_arrivals port_mean forbidden
  set inst [dict get $port_registers $name]
  set arrival [dict get $port_arrivals $name]
  set current [[$inst findITerm CLK] getNet]
  if {abs($arrival - $port_mean) <= 25.0 || ![dict exists $leaves [$current getName]]} {
    return ""
  }
  set wire_delay [expr {$arrival - [lindex [dict get $leaves [$current getName]] 2]}]
  set box [$inst getBBox]
  set best ""
  set reaches [list [expr {40.0 * $dbu}]]
  if {abs($arrival - $port_mean) > 40.0} {
    lappend reaches [expr {60.0 * $dbu}]
  }
  foreach reach $reaches {
    dict for {leaf item} $leaves {
      lassign $item net driver driver_arrival added
      if {[dict exists $forbidden $name $leaf]} {
        continue
      }
      set driver_box [$driver getBBox]
      set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
      if {$distance > $reach || $added >= 3 || abs($driver_arrival + $wire_delay - $port_mean) > 20.0} {
        continue
      }
      set cost [expr {abs($driver_arrival + $wire_delay - $port_mean) + 0.2 * $distance / $dbu}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $leaf [expr {$driver_arrival + $wire_delay}]]
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [list [$current getName] [lindex $best 1] [lindex $best 2]]
}

proc leaf_count {leaf change} {
  global leaves
  dict set leaves $leaf [lreplace [dict get $leaves $leaf] 3 3 [expr {[lindex [dict get $leaves $leaf] 3] + $change}]]
}

proc hang {name net_name} {
  global block port_registers
  set iterm [[dict get $port_registers $name] findITerm CLK]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}

set slew_bound 50.0
set forbidden {}
set moves {}
set pending {}
foreach entry [lsort -real -decreasing -index 1 $order] {
  lappend pending [lindex $entry 0]
}
for {set round 1} {$round <= 4 && [llength $pending] > 0} {incr round} {
  set placed {}
  foreach name $pending {
    set plan [plan_move $name]
    if {$plan eq ""} {
      continue
    }
    lassign $plan from leaf estimate
    hang $name $leaf
    leaf_count $leaf 1
    dict set moves $name [list $from $leaf $estimate]
    dict set placed $name $leaf
  }
  log_cmd estimate_parasitics -placement
  set crowded {}
  dict for {name move} $moves {
    set slew [pin_slew [get_pins $name/CLK] slow]
    dict set moves $name [list {*}[lrange $move 0 2] $slew]
    if {$slew > $slew_bound} {
      dict set crowded [lindex $move 1] 1
    }
  }
  # the moves of this round on a leaf over the bound are taken back
  set pending {}
  dict for {name leaf} $placed {
    if {![dict exists $crowded $leaf]} {
      continue
    }
    set from [lindex [dict get $moves $name] 0]
    hang $name $from
    leaf_count $leaf -1
    dict unset moves $name
    dict set forbidden $name $leaf 1
    lappend pending $name
    utl::info FLW 968 "round $round: $name taken back from $leaf, whose moved registers estimate over $slew_bound ps of clock slew"
  }
}

set plan [open $::env(IECC_MOVES) w]
dict for {name move} $moves {
  lassign $move from leaf estimate slew
  puts $plan "$name\t$leaf"
  utl::info FLW 922 [format "%s moved from %s to %s, %.1f ps to about %.1f ps (port mean %.1f ps), clock slew %.1f ps estimated" \
    $name $from $leaf [dict get $port_arrivals $name] $estimate $port_mean $slew]
}
close $plan
utl::info FLW 969 "[dict size $moves] port registers moved, [llength $pending] left where they were after four rounds"
