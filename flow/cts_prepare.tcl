# clock wires are estimated on M5, where global routing puts them
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a tree of their own, clocked well
# apart from their registers, so their clock pins leave the net until the
# register tree is built and are then hung on it.
set ::iecc_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  dict set ::iecc_macro_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
utl::info FLW 910 "[dict size $::iecc_macro_clocks] macro clock pins taken off the clock nets"

# A clock gate over a few hundred flops gets a gated tree of about 200 ps
# below it, so its clock pin is reached that much earlier than the flops and
# its enable loses as much of the cycle: after the tree of run route-2, 95
# enables missed setup by up to 150 ps and no other endpoint by more than
# 25 ps. Each gate over 32 flops is therefore copied, one copy for each group
# of 12 to 24 flops, split by location and placed at the group's centre.
# Groups of 6 to 12 did worse (setup -86 ps against -63 ps after repair),
# because each enable then fans out to twice as many copies. Every copy takes
# the same enable and test enable, so each flop still sees exactly the clock
# that the RTL gives it.
namespace eval iecc_gates {
  proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
          && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend found $iterm
      }
    }
    return $found
  }

  # groups of at most 'size' clock pins, halved across the longer side
  proc split {pins size} {
    if {[llength $pins] <= $size} {
      return [list $pins]
    }
    set xs {}
    set ys {}
    foreach pin $pins {
      set box [[$pin getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach pin $pins x $xs y $ys {
      lappend keyed [list [expr {$index == 0 ? $x : $y}] $pin]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
    set high [lmap item [lrange $keyed $half end] {lindex $item 1}]
    return [concat [split $low $size] [split $high $size]]
  }
}

set block [ord::get_db_block]
set gate_limit 32
set group_size 24
set copies 0
set split_gates 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set pins [iecc_gates::registers_below $gated_net]
  if {[llength $pins] <= $gate_limit} {
    continue
  }
  set groups [iecc_gates::split $pins $group_size]
  incr split_gates
  for {set part 1} {$part < [llength $groups]} {incr part} {
    set name "[$gate getName]_part_$part"
    set copy [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    foreach term {CLK ENA SE} {
      [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach pin [lindex $groups $part] {
      $pin disconnect
      $pin connect $net
      set box [[$pin getInst] getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
    set count [llength [lindex $groups $part]]
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  set sum_x 0
  set sum_y 0
  foreach pin [lindex $groups 0] {
    set box [[$pin getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
  }
  set count [llength [lindex $groups 0]]
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
utl::info FLW 914 "$split_gates clock gates over $gate_limit flops split into $copies more copies"

# the enables now reach several copies each
global_connect
estimate_parasitics -placement
repair_design
detailed_placement

