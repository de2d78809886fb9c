# Cells, area and timing of a placement stage at slow and fast, by placement estimate

source $::env(SCRIPTS_DIR)/load.tcl
set stem [file rootname [file tail $::env(REPORT_ODB)]]
load_design $stem.odb 3_place.sdc
source [file join [file dirname [info script]] rc_corners.tcl]
::corner_rc
estimate_parasitics -placement

set cells 0
set buffers 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [string match sg13g2_fill* [$master getName]] } {
    continue
  }
  incr cells
  if { [regexp {^sg13g2_(buf|dlygate)} [$master getName]] } {
    incr buffers
  }
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
puts [format "PLACE %s %s: %d cells (%d buffers), %.0f um2, setup slow %.3f ns (total %.1f), hold fast %.3f ns" \
  $::env(FLOW_VARIANT) $stem $cells $buffers $area [worst_slack -corner slow -max] \
  [total_negative_slack -corner slow -max] [worst_slack -corner fast -min]]
report_checks -path_delay max -corner slow -format end -group_path_count 5
