# Procedures shared by the ECO stages

proc report_eco_timing { label } {
  foreach corner {slow fast} {
    puts [format "%s, %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  # (sta::max_fanout_violation_count crashed OpenROAD here, in CheckFanouts::check)
  puts [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Each cell's master and place, and each net's pins, so that the nets that the repairs touch are found
proc cell_states { } {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
proc net_states { } {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set states [$net getName] [net_pins $net]
    }
  }
  return $states
}

# Pins that sign-off's slew or capacitance check would fail
proc violating_pins { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name] } {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# A buffer beside a pin: for a load, between it and its net; for a driver, ahead of all its loads
proc buffer_at_pin { pin name } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
  set net [[$iterm getNet] getName]
  if { [$pin is_driver] } {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location -buffer_name $name -net_name ${name}_net
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins [list $pin] -location $location \
      -buffer_name $name -net_name ${name}_net
  }
  return 1
}


# Detailed routing of the nets left without wires, antenna repair, fill and the database
proc eco_detailed_route { stem } {
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
  if { [info exists ::env(OR_SEED)] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  set rounds 0
  while { [check_antennas] && $rounds < 3 } {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
