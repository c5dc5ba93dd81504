# Runs in the flow's environment ('make run') on the database FLOW_CHECK_ODB
# with the constraints of one mode (FLOW_CHECK_MODE), at the slow corner.
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
foreach liberty $::env(SLOW_LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(RESULTS_DIR)/$::env(FLOW_CHECK_ODB)
set mode $::env(FLOW_CHECK_MODE)
set sdc [file dirname $::env(IECC_FUNC_SDC)]/iecc_$mode.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# the layout checks once, with the functional mode
if {$mode eq "func"} {
  # Every supply pin on its net, and each net one connected grid. Cells that
  # placement adds are joined by the stored global connection rules, as the
  # later stages do; a pin that no rule reaches stays on no net.
  global_connect
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
        if {$floating <= 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
      }
    }
  }
  if {$floating > 0} {
    lappend failures "$floating supply pins on no net"
  }
  # Before detailed placement only the fixed cells stand on rows, so the others
  # are left out of the grid check.
  set legal [expr {[info exists ::env(FLOW_CHECK_LEGAL)] && $::env(FLOW_CHECK_LEGAL)}]
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options -error_file $::env(REPORTS_DIR)/check_grid_$net.rpt} message]} {
      lappend failures "power grid $net: $message"
    }
  }

  # macros: placed, fixed, inside the core, on the grid, apart
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    if {[$inst getOrient] ne "R0"} {
      lappend failures "macro $name is turned to [$inst getOrient], so its pins do not face west"
    }
    if {[$box yMin] % round(0.048 * $dbu) != 0} {
      lappend failures "macro $name is off the M4 track pitch"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 10} {
    lappend failures "[llength $macros] macros, not 10"
  }
}

# Every name in the constraints must match: a pattern that selects nothing
# stops the read.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command check_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [check_COMMAND {*}$args]
    if {"-of_objects" ni $args && [llength $args] > 0} {
      foreach pattern [lindex $args end] {
        if {[llength [check_COMMAND -quiet {*}[lrange $args 0 end-1] $pattern]] == 0} {
          error "COMMAND $pattern matches nothing"
        }
      }
    }
    if {[llength $found] == 0} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $sdc} message]} {
  lappend failures "[file tail $sdc]: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename check_$command $command
}

# no unconstrained endpoint, and no input without a delay
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay
set report [sta::redirect_string_end]
puts $report
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> count]} {
  lappend failures "[file tail $sdc]: $count unconstrained endpoints"
}
if {[regexp {There (?:is|are) (\d+) input ports? missing set_input_delay} $report -> count]} {
  lappend failures "[file tail $sdc]: $count inputs without a delay"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "flow check of $::env(FLOW_CHECK_ODB) in $mode mode: [llength $failures] failures"
}
puts "flow check of $::env(FLOW_CHECK_ODB) in $mode mode: passed"
