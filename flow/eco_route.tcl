source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]
set_thread_count $::env(IECC_ROUTE_THREADS)

set ::clock_tree_built 1
read_sdc $::env(IECC_CTS_SDC)
set_propagated_clock [all_clocks]
source $::env(IECC_FLOW_DIR)/eco_figures.tcl

# kept wires that the first pass cannot read
# The first pass takes a kept net's pins from where its wire ends on them,
# and stops on DRT-1231 if that point lies in another 7 x 7 gcell window than
# every access point of the pin (run eco-2, on scan-enable pins that span a
# window edge). The wire of every net that ends on a pin outside the window
# of the pin's preferred access point is therefore removed, and the net is
# routed again from its guide.
set gcells_x [[$block getGCellGrid] getGridX]
set gcells_y [[$block getGCellGrid] getGridY]
set window_x [expr {7 * ([lindex $gcells_x 1] - [lindex $gcells_x 0])}]
set window_y [expr {7 * ([lindex $gcells_y 1] - [lindex $gcells_y 0])}]
proc windows {coordinate size} {
  set result [list [expr {$coordinate / $size}]]
  if {$coordinate % $size == 0 && $coordinate > 0} {
    lappend result [expr {$coordinate / $size - 1}]
  }
  return $result
}

set suspect {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set last [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y extension
      set last [list $x $y]
      if {$extension == 0} {
        lappend points $last
      }
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend points $last
    }
  }
  $decoder -delete
  foreach iterm [$net getITerms] {
    set access [lindex [$iterm getPrefAccessPoints] 0]
    if {$access eq ""} {
      continue
    }
    set box [$iterm getBBox]
    lassign [$access getPoint] access_x access_y
    lassign [[$iterm getInst] getLocation] x0 y0
    set access_x [expr {$access_x + $x0}]
    set access_y [expr {$access_y + $y0}]
    foreach point $points {
      lassign $point x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      foreach index [windows $x $window_x] {
        if {$index ni [windows $access_x $window_x]} {
          dict set suspect [$net getName] $net
        }
      }
      foreach index [windows $y $window_y] {
        if {$index ni [windows $access_y $window_y]} {
          dict set suspect [$net getName] $net
        }
      }
    }
  }
}
dict for {name net} $suspect {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 948 "wires of [dict size $suspect] kept nets removed, since they end on a pin outside its access window"

# pins that an earlier attempt found without an access point
# A kept net gets no access points for its pins, so when a later pass rips
# it up near a violation the router stops on DRT-1231 (run route-7, on the
# scan input of a register that the ECO did not touch). The make recipe
# collects those pins from the log and runs this stage again, and the wires
# of their nets are removed here so that the first pass routes them.
set released 0
if {[file exists $::env(IECC_ECO_PINS)]} {
  set pins_file [open $::env(IECC_ECO_PINS)]
  foreach pin [split [string trim [read $pins_file]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
      utl::error FLW 952 "pin $pin of an earlier attempt is not in the database"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  close $pins_file
}
utl::info FLW 953 "wires of $released kept nets removed for pins without an access point in an earlier attempt"

# violations that the flow's routing or an earlier attempt left
# Routed again from the same guide, a net tends to take the same track
# beside the same supply shape (net23318 beside a VSS via-stack pad on M3 in
# runs route-10 to route-12). The wires of the signal nets named in those
# violations are removed, and each violation against a supply net gets a
# routing obstruction on its layer over the supply shapes that it touches,
# grown by one track pitch on each side, so that the signal wire must leave
# both tracks beside the pad. In run route-12 an obstruction of the
# violation's box alone moved net23318 to the pad's other side, where it
# shorted, and only the third attempt routed clean. The list starts with
# the flow's own routing report. Wires of other nets that cross such a box
# become violations and are ripped up by the router. The obstructions are
# removed before the database is written.
proc supply_shapes {net layer box} {
  set result {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
        foreach via [list [$sbox getTechVia] [$sbox getBlockVia]] {
          if {$via eq "NULL"} {
            continue
          }
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] eq $layer} {
              lappend result [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
            }
          }
        }
      } elseif {[$sbox getTechLayer] eq $layer} {
        lappend result [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  lassign $box x1 y1 x2 y2
  set touching {}
  foreach shape $result {
    lassign $shape a b c d
    if {$c >= $x1 && $a <= $x2 && $d >= $y1 && $b <= $y2} {
      lappend touching $shape
    }
  }
  return $touching
}

set keepouts {}
set removed 0
if {[file exists $::env(IECC_ECO_VIOLATIONS)]} {
  set report [open $::env(IECC_ECO_VIOLATIONS)]
  set text [read $report]
  close $report
  set dbu [$block getDbUnitsPerMicron]
  set pattern {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {match sources x1 y1 x2 y2 layer_name} [regexp -all -inline $pattern $text] {
    set supply {}
    foreach {source_match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 960 "net $name of an earlier violation is not in the database"
      }
      if {[$net isSpecial]} {
        lappend supply $net
      } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {![llength $supply] || $layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    set grow [$layer getPitch]
    set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    foreach net $supply {
      foreach shape [supply_shapes $net $layer $box] {
        lassign $shape a b c d
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($a, $x1)}] [expr {min($b, $y1)}] [expr {max($c, $x2)}] [expr {max($d, $y2)}]]
      }
    }
    lassign $box x1 y1 x2 y2
    lappend keepouts [odb::dbObstruction_create $block $layer \
      [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    utl::info FLW 962 [format "routing obstruction on %s at (%.3f, %.3f) - (%.3f, %.3f) grown by %.3f um, over the supply shapes beside (%s)" \
      $layer_name [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] \
      [expr {double($grow) / $dbu}] [string trim $sources]]
  }
}
utl::info FLW 961 "wires of $removed kept nets removed and [llength $keepouts] routing obstructions set for earlier violations"

# only the nets without wires, from the guides in the database
# Every net that keeps its wire counts as routed, so the router leaves it in
# its first three passes and moves it later only where it meets a violation.
# Those wires must come unchanged from the flow's detailed routing: once
# extracted in the ECO's session (run eco-1), they read back with about
# 1.75 million violations in a quarter of the first pass.
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5

# violations that the router could not clear
# A violation between two signal wires can go once their wires are removed
# and routed again from their guides, at most twice in this session. A
# violation against a supply shape goes to a new attempt instead: the router
# keeps its design between calls in one session and does not see an
# obstruction added after its first call, and in run route-11 the violation
# between net23318 and a VSS via-stack pad on M3 came back in the first round
# with the obstruction of the new attempt already in the database.
set violations [detailed_route_num_drvs]
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
  set report [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
  set text [read $report]
  close $report
  set nets {}
  set supply 0
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net isSpecial]} {
      set supply 1
    } elseif {[$net getWire] ne "NULL"} {
      dict set nets $name $net
    }
  }
  if {$supply || [dict size $nets] == 0} {
    break
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  utl::warn FLW 957 "$violations violations left; wires of [dict size $nets] nets named in them removed, routing again (round $round)"
  file rename -force $::env(REPORTS_DIR)/6_0_eco_drc.rpt $::env(REPORTS_DIR)/6_0_eco_drc_round$round.rpt
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
  set violations [detailed_route_num_drvs]
}
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
utl::info FLW 959 "[llength $keepouts] routing obstructions removed"
if {$violations > 0} {
  utl::error FLW 946 "detailed routing of the ECO left $violations violations"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log] > 0} {
  utl::error FLW 947 "antenna violations after the ECO"
}
if {![design_is_routed]} {
  utl::error FLW 949 "the ECO left unrouted nets"
}

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

read_extracted_parasitics $::env(OBJECTS_DIR)/6_0_eco_repaired.spef
report_figures "after the ECO"
