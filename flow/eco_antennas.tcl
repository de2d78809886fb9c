# Antenna repair and fill of the ECO's routed database in a session of its own, then the database and its
# extraction as the timing ECO writes them (revision 4, ECO_ANTENNAS_APART)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_routed.odb 6_0_eco_routed.sdc
set ::clock_tree_built 1
source $::env(TREE_SDC)
define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_spef.tcl]

set report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set route_args [list -output_drc $report -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
repair_antennas_ruled $route_args $report 5
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written ahead of the last extraction, which drops the router's patches: written after
# it, the third ECO run showed 9,800 minimum-area markers at sign-off's routing check
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
foreach { corner factor } { slow 1.12 fast 0.88 } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(RESULTS_DIR)/6_1_eco_$corner.spef
  eco_read_spef $::env(RESULTS_DIR)/6_1_eco_$corner.spef -corner $corner
}
file delete $::env(DESIGN_NAME).totCap
report_eco_timing "After the ECO"
