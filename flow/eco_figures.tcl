# Both corners read one extraction, each with its own read_spef, as the
# final report does. A single read for both left fast-corner hold a few ps
# off.
proc read_parasitics {spef} {
  log_cmd read_spef -corner slow $spef
  log_cmd read_spef -corner fast $spef
}

# Extraction re-encodes the wire of every net, and the detailed router reads
# such wires back with violations at almost every shape. It therefore runs
# only on a database that has been written and is not routed again.
proc read_extracted_parasitics {spef} {
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  read_parasitics $spef
}

proc pin_slew {pin scene} {
  sta::redirect_string_begin
  report_slews -scenes $scene $pin
  regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} [sta::redirect_string_end] -> rise fall
  return [expr {max($rise, $fall)}]
}

# Sign-off holds register clock pins to 60 ps at the typical corner. The
# slow corner, which bounds it, is checked here. SRAM clock pins are left
# out, as in sign-off: their clocks hang on chosen nets ahead of the
# registers.
set clock_slew_limit 60

proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    if {[pin_slew $pin slow] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_figures {title} {
  puts "\n$title"
  foreach scene {slow fast} {
    puts [format "%s corner: setup wns %s tns %s, hold wns %s tns %s" $scene \
      [sta::format_time [sta::worst_slack_scene $scene max] 2] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 2] \
      [sta::format_time [sta::worst_slack_scene $scene min] 2] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 2]]
  }
  report_worst_slack -max
  report_worst_slack -min
  puts "max slew violations [sta::max_slew_violation_count],\
    max capacitance violations [sta::max_capacitance_violation_count]"
  report_check_types -max_slew -max_capacitance -violators -max_count 20
  foreach pin [slow_clock_pins $::clock_slew_limit] {
    puts [format "clock pin %s slew %.1f ps slow, %.1f ps fast" [get_full_name $pin] \
      [pin_slew $pin slow] [pin_slew $pin fast]]
  }
}

define_process_corner -ext_model_index 0 X
