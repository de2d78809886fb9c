# Open nets of the ECO's route laid again from their global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set f [open $::env(RESULTS_DIR)/6_1_open_nets.txt]
set names [split [string trim [read $f]] "\n"]
close $f
# The script is sourced at the top level, where a return would stop it with an error: the rest of
# the stage sits in the else branch
if { $names == {} } {
  puts "ECO: no open net"
} else {
  remove_fillers
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "eco_reroute: no net $name"
    }
    $net setNonDefaultRule NULL
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_1_reroute_congestion.rpt

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_1_reroute_drc.rpt -verbose 1]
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
  check_antennas -report_file $::env(REPORTS_DIR)/6_1_reroute_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "ECO: [llength $names] open nets laid again: $names"
}
