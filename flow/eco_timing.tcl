# Timing ECO on the routed database
# Setup, hold and electrical misses are repaired against extracted parasitics
# as sign-off takes them, and the repaired placement is routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(TREE_SDC)
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

# Parasitics at each corner as sign-off takes them: the kit's extraction rules are nominal, and
# sign-off scales their capacitance by 1.12 for the slow corner and by 0.88 for the fast one.
proc extracted_timing { label } {
  foreach { corner factor } { slow 1.12 fast 0.88 } {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $factor -gndc_factor $factor
    set spef $::env(RESULTS_DIR)/6_0_eco_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
  file delete $::env(DESIGN_NAME).totCap
  foreach corner {slow fast} {
    puts [format "%s, %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# The first route's antenna diodes go, since every wire is laid again and the router adds its own. Left
# in, they counted as loads, and the design repair buffered 10 nets for fanout with the smallest buffer,
# which cost 4.5 ns of setup once routed (first ECO run).
set block [ord::get_db_block]
set diodes 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_antennanp" } {
    odb::dbInst_destroy $inst
    incr diodes
  }
}
puts "ECO: $diodes antenna diodes of the first route removed"

extracted_timing "Before the ECO"

# Repair
remove_fillers

# test_mode is constant in the functional mode, so the repairs skipped its net, which reaches every clock
# gate and reset synchronizer (5.9 ns of slew on the first routed run). Its drive is repaired with the
# constant lifted.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# Clock pins with a slow edge
# Sign-off allows 150 ps of clock-pin slew at typical. A few spare flops and one FIFO SRAM hung on long
# upper nets of the tree with up to 183 ps at typical on the first routed run, so each pin over 130 ps at
# slow gets a buffer of its own beside it. On these wire-bound edges typical came to only 1.0 to 1.25
# times less than slow, and a threshold of 160 ps left one pin at 156 ps (first ECO run).
set slow_pins 0
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] <= 0.13 } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [[$iterm getNet] getName] -load_pins [list $pin] \
    -location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]] \
    -buffer_name clkbuf_eco -net_name clknet_eco
  incr slow_pins
}
puts "ECO: $slow_pins clock pins with a slow edge buffered"

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement {*}$::env(PLACEMENT_REACH)

# Routing from the repaired placement
# Every signal wire is laid again. Read back into the router, some wires of the first route counted as
# non-orthogonal (DRT-1010) and stopped an incremental route, so the ECO routes from its own global route.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
repair_antennas -iterations 5
detailed_placement {*}$::env(PLACEMENT_REACH)

# Detailed routing, antenna repair and fill, as in the flow's own stages
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < 5 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written ahead of the last extraction, which drops the router's patches: written after
# it, the third ECO run showed 9,800 minimum-area markers at sign-off's routing check
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
extracted_timing "After the ECO"
