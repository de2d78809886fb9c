# Timing ECO on the routed database
# Setup and hold are repaired against extracted parasitics, and only the nets
# of moved, resized or new cells are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(TREE_SDC)
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

proc extracted_timing { label } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner {slow fast} {
    puts [format "%s, %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

proc cell_state { block } {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

extracted_timing "Before the ECO"

# Repair
set block [ord::get_db_block]
remove_fillers
set before [cell_state $block]
global_route -start_incremental

# test_mode is constant in the functional mode, so the repairs skipped its net, which reaches every clock
# gate and reset synchronizer (5.9 ns of slew on the first routed run). Its drive is repaired with the
# constant lifted.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement {*}$::env(PLACEMENT_REACH)

# Wires of every net on a changed cell are taken out, so that the router lays them again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Routing, antenna repair and fill, as in the flow's own stages
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extracted_timing "After the ECO"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
