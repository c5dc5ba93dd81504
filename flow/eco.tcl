source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

source $::env(IECC_FLOW_DIR)/eco_figures.tcl

# The parasitics are those of the flow's final report. An extraction in this
# session would re-encode the wires that detailed routing must keep.
read_parasitics $::env(RESULTS_DIR)/6_final.spef

# port delays from the register at the routed tree's mean, as sign-off takes it
set ::clock_tree_built 1
read_sdc $::env(IECC_CTS_SDC)
set_propagated_clock [all_clocks]
report_figures "routed database, before the ECO"

# The incremental global router can see overflow on the routed database and
# then stops on GRT-0116 (run eco-2). Congestion is allowed, because
# detailed routing works on the real wires and is checked to zero violations.
remove_fillers
global_route -start_incremental -allow_congestion

# cells as they stand, to find what the ECO adds, changes or moves
# A threshold-voltage swap keeps the cell's footprint. The three variants of
# a cell differ only in their implant layers, so their pins and the wires on
# them stay as they are, and the repair's timing of them holds after
# routing. Run route-12 routed the nets of its 13 swapped cells again.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {} name
  return $name
}

proc signature {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient] $pins]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [signature $inst]
}

# port registers back to the mean, on leaves chosen in a session of its own
# (flow/eco_moves.tcl), which estimates their clock slew
set plan [open $::env(IECC_MOVES)]
while {[gets $plan line] >= 0} {
  lassign [split $line "\t"] name leaf
  set iterm [[$block findInst $name] findITerm CLK]
  set from [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [$block findNet $leaf]
  utl::info FLW 922 "$name moved from $from to $leaf"
}
close $plan

# clock slew
# The ECO leaves the clock network as the flow routed it. It used to move a
# leaf buffer to the middle of its registers where the wire alone made the
# clock slew miss its limit. In run route-7 the ten moved buffers' nets were
# routed again with detours (the input net of one leaf grew from 14 to 181
# um of wire), the latest register clock on the read tracker's gated leaves
# moved from 492 to 544 ps at SS, and clock slew rose to 120.8 ps at TT.
# Such leaves are now split or moved after the tree, before routing
# (flow/cts_finish.tcl), and what remains is reported here.
foreach pin [slow_clock_pins $clock_slew_limit] {
  utl::warn FLW 941 [format "clock slew at %s is %.1f ps at the slow corner, over %s ps; the ECO leaves the clock network as it is" \
    [get_full_name $pin] [pin_slew $pin slow] $clock_slew_limit]
}

# slew and capacitance, then setup and hold, with the clock buffers kept
# The parasitics are extracted from the routed wires, so slew and
# capacitance are repaired without the margin that the estimates before
# routing need. With a margin of 20% the repair buffered 18 nets that met
# both limits, and the new nets, which have no parasitics in this session,
# came out of routing with slews up to 698 ps and setup at -122 ps (run eco-3).
source $::env(IECC_FLOW_DIR)/clock_network.tcl
clock_network_dont_touch 1 0
log_cmd repair_design -slew_margin 0 -cap_margin 0 -verbose
# Setup is repaired to 10 ps. Sign-off's worst path of run route-9, the late
# lookup into the queue head's set select, met by 1.4 ps in the flow's
# extraction as well, so a margin of zero left it alone. On route-9's
# database the margin takes the worst slack before routing from +0.8 to
# +10.5 ps with 33 resized cells. Buffer removal is left out, because at
# this margin it crashed in its slew estimate (Resizer::stitchTrees).
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(SKIP_BUFFER_REMOVAL) 1
# A pin swap moves nets between pins, so they are routed again, and the
# repair times them on estimates. In run route-12 and on a test of its
# database the repair swapped the B and C inputs of AOI211x1 _106816_ on the
# read tracker's clock-gate enables, saw +10.2 ps, and routing gave -4.9 and
# -5.6 ps (133.5 ps on that stage against 121.6 ps with the swap of
# threshold voltage alone on the kept wire).
set ::env(SKIP_PIN_SWAP) 1
# Setup is repaired by threshold-voltage swaps and upsizing alone. Both keep
# every net's pins, so the repair times them on the extracted wires. A
# buffer or a copied gate makes a net that has no parasitics in this
# session. In run route-14 the repair copied the AO33 that drives the read
# tracker's slot enables, saw +10.57 ps on the new nets without wires, and
# once they were routed the gate enables missed by 20.23 ps, where the
# routed database before the ECO had them at -3.5 ps.
set ::env(SETUP_MOVE_SEQUENCE) "vt_swap,sizeup"
# The repair can stop on a net whose global route it cannot rebuild
# (RSZ-0074, on the ECO of run route-8 after 40 moves); the moves made up
# to then stand, and hold repair follows.
if {[catch {repair_timing_helper -setup -max_iterations $::env(IECC_SETUP_MOVES)} message]} {
  utl::warn FLW 958 "setup repair stopped: $message"
}
clock_network_dont_touch 0 0
if {[catch {log_cmd repair_timing -hold -hold_margin $::env(IECC_HOLD_MARGIN) -verbose} message]} {
  utl::warn FLW 943 "hold repair stopped: $message"
}

# Only new, resized and moved cells may move: every other cell is locked
# through the legalization and released after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location
  if {$master eq [footprint [$inst getMaster]] && $location eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a new, resized or moved cell is routed again, and on other
# cells only the nets that gained or lost a pin.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [signature $inst]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {$was eq $now} {
      continue
    }
    if {[lrange $was 0 2] eq [lrange $now 0 2]} {
      dict for {pin net} [lindex $was 3] {
        if {![dict exists [lindex $now 3] $pin] || [dict get [lindex $now 3] $pin] ne $net} {
          dict set nets $net 1
        }
      }
      dict for {pin net} [lindex $now 3] {
        if {![dict exists [lindex $was 3] $pin] || [dict get [lindex $was 3] $pin] ne $net} {
          dict set nets $net 1
        }
      }
      continue
    }
  }
  incr changed
  dict for {pin net} [lindex $now 3] {
    dict set nets $net 1
  }
}
set destroyed 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 944 "$changed cells new, resized or moved, wires of $destroyed nets removed"
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The repair's own incremental global routing has already removed the wires
# of every net that it touched, so the nets left to detailed routing are
# counted here.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
utl::info FLW 945 "$unrouted signal nets without wires left to detailed routing"

# detailed routing follows in a session of its own (flow/eco_route.tcl)
orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
