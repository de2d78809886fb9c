# Liberty timing model and SPEF of the block at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] views_common.tcl]

# Each corner is written in a session of its own. With several corners loaded, write_timing_model
# gave the fast model the slow corner's clock-to-output times, which hid hold misses at the top.
set timing_corner $::env(CORNERS)
if { [llength $timing_corner] != 1 } {
  error "one corner per session, not '$timing_corner'"
}
lassign [views_revision] revision
set views $::env(VIEWS_DIR)
file mkdir $views
set lib [file join $views coboconk_rrg.$timing_corner.lib]
set spef [file join $views coboconk_rrg.$timing_corner.spef]
file delete $lib $spef

# Corner libraries and the database
# This is load_design without its SDC, because the flow's copy of the constraints sets driving
# cells, and a driving cell can't be taken off a port again.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Functional constraints with ideal input edges
# write_timing_model counts a port's driving cell into every arc from that port, the clock ports
# included, and the top adds its own driver again. OpenSTA keeps a driving cell under a later
# set_input_transition, so we read the SDC with set_driving_cell ignored.
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell { args } { }
read_sdc $::env(FUNC_SDC)
rename set_driving_cell ""
rename views_set_driving_cell set_driving_cell
set_input_transition 0 [all_inputs]

# Parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
# VIEWS_ESTIMATE=1 lets a test write the views from a placed database, with estimated parasitics
if { !$routed && [env_var_equals VIEWS_ESTIMATE 1] } {
  puts "VIEWS the database has no routing: the $timing_corner parasitics and SPEF are placement estimates"
  estimate_parasitics -placement -spef_file $spef
} else {
  # The kit has one set of nominal extraction rules. Sign-off scales their capacitance by 1.12 at the
  # slow corner and 0.88 at the fast one, and the views follow it, so that a top reads the block's
  # parasitics as sign-off judged them.
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $timing_corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $spef
  if { ![file exists $spef] } {
    error "extraction found no routing in $::env(VIEWS_ODB)"
  }
  file delete $::env(DESIGN_NAME).totCap
  read_spef $spef
}

# Timing model
write_timing_model -library_name coboconk_rrg_$timing_corner -cell_name coboconk_rrg $lib

foreach view [list $lib $spef] {
  if { ![file exists $view] || [file size $view] == 0 } {
    error "$view is missing or empty"
  }
}

# Revision and corner in each file's first line
set corner_name [dict get $views_corner_names $timing_corner]
views_header $lib "/* Coboconk-RRG $revision, timing model at the $corner_name */"
views_header $spef "// Coboconk-RRG $revision, parasitics at the $corner_name"
