# Runs in the flow's environment ('make run') with the routed database
# (HANDOFF_ODB), sign-off's parasitics of one corner (HANDOFF_SPEF,
# HANDOFF_CORNER) and one mode's constraints (HANDOFF_MODE), into
# HANDOFF_REPORT.
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
set corner $::env(HANDOFF_CORNER)
set kit_corner [dict get {SS WC TT TC FF BC} $corner]
foreach liberty [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $liberty
}
read_db $::env(HANDOFF_ODB)

# parasitics before the constraints for the mean clock arrivals, and again
# after them because set_load changes the port loads
set spef $::env(HANDOFF_SPEF)
set sdc [file dirname $::env(IECC_FUNC_SDC)]/iecc_$::env(HANDOFF_MODE).sdc
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

set report $::env(HANDOFF_REPORT)
set handle [open $report w]
puts $handle "Port groups of iecc, run $::env(HANDOFF_RUN), mode $::env(HANDOFF_MODE), corner $corner"
puts $handle ""
puts $handle "database     $::env(HANDOFF_ODB)"
puts $handle "parasitics   $spef"
puts $handle "constraints  $sdc"
puts $handle "Liberty      the platform's ${kit_corner}_NLDM_LIB_FILES and the SRAM macros' views"
puts $handle ""
puts $handle "Each section holds the worst path of each path group from the group's inputs"
puts $handle "or to its outputs. The port budgets are the external delays of the constraints."
puts $handle "Slacks are the timer's own, and MET or VIOLATED gives only their sign."
close $handle

proc section {report title} {
  set handle [open $report a]
  puts $handle "\n\n$title\n"
  close $handle
}

# clocks and resets stay out of the register group
set groups {
  scheduler {sch_*}
  PHY {phy_*}
  register {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*] reg_error reg_irq}
  scan {scan_*}
}
foreach {group patterns} $groups {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "port group $group ($patterns) lacks inputs or outputs"
  }
  foreach {side option ports} [list into -from $inputs "out of" -to $outputs] {
    foreach {check delay} {setup max hold min} {
      section $report "$group ports, $check, $side the block ([llength $ports] ports)"
      sta::redirect_file_append_begin $report
      report_checks $option $ports -path_delay $delay -format full_clock_expanded \
        -fields {fanout cap slew input_pins} -digits 3
      sta::redirect_file_end
    }
  }
}

set handle [open $report a]
puts $handle "\n\nEnd of report"
close $handle
puts "port groups: $report"
