set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

namespace eval iecc_port_clock {
  variable count 0
  variable master BUFx12_ASAP7_75t_L

  proc add_buffer {name x y} {
    variable master
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
  }

  # nodes in two halves by count, across the longer side of their spread
  proc halves {nodes} {
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set nodes [lsort -integer -index $index $nodes]
    set half [expr {([llength $nodes] + 1) / 2}]
    return [list [lrange $nodes 0 [expr {$half - 1}]] [lrange $nodes $half end]]
  }

  # four-way trunk, every tap at one depth
  proc trunk {nodes levels} {
    variable count
    set children {}
    if {$levels == 1} {
      set children $nodes
    } else {
      foreach half [halves $nodes] {
        if {[llength $half] == 0} {
          continue
        }
        foreach quarter [halves $half] {
          if {[llength $quarter] > 0} {
            lappend children [trunk $quarter [expr {$levels - 1}]]
          }
        }
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap child $children {lindex $child 1}]] / [llength $children]}]
    set y [expr {[tcl::mathop::+ {*}[lmap child $children {lindex $child 2}]] / [llength $children]}]
    set buffer [add_buffer "port_clock_trunk_[incr count]" $x $y]
    foreach child $children {
      [[lindex $child 0] findITerm A] connect [[$buffer findITerm Y] getNet]
    }
    return [list $buffer $x $y]
  }

  # levels of a four-way trunk over this many taps
  proc levels {count} {
    set levels 1
    while {4 ** $levels < $count} {
      incr levels
    }
    return $levels
  }

  # one buffer more ahead of a pin
  proc delay {iterm} {
    variable count
    set net [$iterm getNet]
    set box [[$iterm getInst] getBBox]
    set buffer [add_buffer "port_clock_delay_[incr count]" [$box xMin] [$box yMin]]
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
    [$buffer findITerm A] connect $net
  }

  proc arrival {name} {
    return [get_property [get_pins -of_objects [get_cells $name] -filter is_clock] arrival_max_rise]
  }

  proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
}

# taps by byte lane and by 15 um square
# Gates and ungated registers get taps of their own, since a gate adds a
# stage.
set band_edge [expr {[$core xMin] + 40 * $dbu}]
set lane_height [expr {[$core dy] / 32.0}]
set square [expr {15 * $dbu}]
set groups {}
dict for {name unused} $::iecc_port_sinks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "register"}]
  if {[$box xMin] < $band_edge} {
    set key "$kind lane [expr {int(([$box yMin] - [$core yMin]) / $lane_height)}]"
  } else {
    set key "$kind core [expr {[$box xMin] / $square}] [expr {[$box yMin] / $square}]"
  }
  dict lappend groups $key [$inst findITerm CLK]
}

set taps {gate {} register {}}
set tap_registers {}
dict for {key pins} $groups {
  set sum_x 0
  set sum_y 0
  set registers {}
  foreach pin $pins {
    set inst [$pin getInst]
    set box [$inst getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend registers [[$iterm getInst] getName]
        }
      }
    } else {
      lappend registers [$inst getName]
    }
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set tap [iecc_port_clock::add_buffer "port_clock_tap_[dict size $tap_registers]" $x $y]
  foreach pin $pins {
    $pin connect [[$tap findITerm Y] getNet]
  }
  dict lappend taps [lindex $key 0] [list $tap $x $y]
  dict set tap_registers [$tap getName] $registers
}

# trunks from the clock port
# Gated and ungated taps get a trunk each, so that the stage of the gates is
# made up once, ahead of the register trunk. The root buffer drives up to
# 120 um of wire, since every repeater adds a stage that the rest of the
# tree doesn't have.
set tops {}
dict for {kind nodes} $taps {
  dict set tops $kind [iecc_port_clock::trunk $nodes [iecc_port_clock::levels [llength $nodes]]]
}
set top_x [expr {([lindex [dict get $tops gate] 1] + [lindex [dict get $tops register] 1]) / 2}]
set top_y [expr {([lindex [dict get $tops gate] 2] + [lindex [dict get $tops register] 2]) / 2}]
set root [$block findNet $::iecc_port_root]
lassign [[lindex [$root getBTerms] 0] getFirstPinLocation] found port_x port_y
set repeaters [expr {int((abs($port_x - $top_x) + abs($port_y - $top_y)) / (120.0 * $dbu))}]
set driver $root
for {set i 0} {$i <= $repeaters} {incr i} {
  set x [expr {$port_x + ($top_x - $port_x) * $i / ($repeaters + 1.0)}]
  set y [expr {$port_y + ($top_y - $port_y) * $i / ($repeaters + 1.0)}]
  set buffer [iecc_port_clock::add_buffer "port_clock_root_$i" $x $y]
  if {$i == 0} {
    set port_buffer $buffer
  }
  [$buffer findITerm A] connect $driver
  set driver [[$buffer findITerm Y] getNet]
}
dict for {kind top} $tops {
  [[lindex $top 0] findITerm A] connect $driver
}
utl::info FLW 917 "port clock: [llength [dict get $taps gate]] gate taps,\
  [llength [dict get $taps register]] register taps, $iecc_port_clock::count trunk buffers"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register trunk delay
# One buffer driving the next adds about 22 ps at the slow corner.
set step 22.0
set means {}
dict for {tap registers} $tap_registers {
  dict set means $tap [iecc_port_clock::mean [lmap name $registers {iecc_port_clock::arrival $name}]]
}
set kind_means {}
dict for {kind nodes} $taps {
  dict set kind_means $kind [iecc_port_clock::mean [lmap node $nodes {dict get $means [[lindex $node 0] getName]}]]
}
set count [expr {int(([dict get $kind_means gate] - [dict get $kind_means register]) / $step + 0.5)}]
for {set i 0} {$i < $count} {incr i} {
  iecc_port_clock::delay [[lindex [dict get $tops register] 0] findITerm A]
}
utl::info FLW 918 [format "port clock: gated taps at %.1f ps, ungated at %.1f ps, %d buffers ahead of the register trunk" \
  [dict get $kind_means gate] [dict get $kind_means register] $count]
detailed_placement
estimate_parasitics -placement

# other registers on the clock
# The port budgets take their mean as the reference, so the port registers
# are balanced to it and not to the latest tap.
set clock [lindex [get_property [get_pins -of_objects [get_cells [lindex [dict keys $::iecc_port_registers] 0]] -filter is_clock] clocks] 0]
set other_arrivals {}
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
  if {![dict exists $::iecc_port_registers [get_full_name [get_cells -of_objects $pin]]]} {
    lappend other_arrivals [get_property $pin arrival_max_rise]
  }
}
set target [iecc_port_clock::mean $other_arrivals]

# tap balance
for {set round 1} {$round <= 2} {incr round} {
  set means {}
  dict for {tap registers} $tap_registers {
    dict set means $tap [iecc_port_clock::mean [lmap name $registers {iecc_port_clock::arrival $name}]]
  }
  set added 0
  dict for {tap mean} $means {
    for {set i 0} {$i < int(($target - $mean) / $step + 0.5)} {incr i} {
      iecc_port_clock::delay [[$block findInst $tap] findITerm A]
      incr added
    }
  }
  utl::info FLW 919 [format "port clock round %d: taps from %.1f to %.1f ps against %.1f ps, %d buffers added" \
    $round [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target $added]
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# register tree delay
# Port registers that still come late move the rest of the tree with them.
set port_mean [iecc_port_clock::mean [lmap name [dict keys $::iecc_port_registers] {iecc_port_clock::arrival $name}]]
set count [expr {int(($port_mean - $target) / $step + 0.5)}]
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$port_buffer getName]} {
    for {set i 0} {$i < $count} {incr i} {
      iecc_port_clock::delay $iterm
    }
  }
}
if {$count > 0} {
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 920 [format "port clock: port registers at %.1f ps, other registers at %.1f ps, %d buffers ahead of the register tree" \
  $port_mean $target [expr {max($count, 0)}]]
