# Delay cells that eco_hold_find.tcl chose, put in front of their pins and routed
# With no pin listed the database stays as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set f [open $::env(RESULTS_DIR)/6_2_hold_cells.txt]
set choices [lmap line [split [string trim [read $f]] "\n"] { split $line "\t" }]
close $f

if { $choices == {} } {
  puts "ECO hold: nothing to mend, the database stays as it is"
} else {
  remove_fillers
  global_route -start_incremental
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
  }
  set changed_nets {}
  set index 0
  foreach choice $choices {
    lassign $choice name cell
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    lappend changed_nets [$net getName]
    incr index
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list $pin] \
      -location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]] \
      -buffer_name holdfix_eco_$index -net_name holdnet_eco_$index
    lappend changed_nets [[[sta::sta_to_db_pin $pin] getNet] getName]
    puts "ECO hold: $cell before $name"
  }

  # Only the new cells move while the placement is legalised
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$::env(PLACEMENT_REACH)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    $net setNonDefaultRule NULL
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO hold: [llength $choices] delay cells, [llength [lsort -unique $changed_nets]] nets to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_2_hold_congestion.rpt

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_2_hold_drc.rpt -verbose 1]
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
  check_antennas -report_file $::env(REPORTS_DIR)/6_2_hold_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "ECO hold: written; eco_hold_find.tcl run again reads the routed result"
}
