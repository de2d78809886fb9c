# Open nets of the ECO's route laid again from their global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] eco_common.tcl]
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
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_1_reroute_congestion.rpt
  release_ruled_wires {} $names

  eco_detailed_route [expr { [info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "6_1_eco_reroute" }]
  puts "ECO: [llength $names] open nets laid again: $names"
}
