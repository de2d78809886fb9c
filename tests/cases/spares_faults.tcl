# Bad spare cells: every cluster west of x = 1000 um removed, one spare flop off its clock, and the
# control clock's spare flops on the core clock

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set removed 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [[$inst getBBox] xMin] < 1000 * $dbu } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Removed $removed spare cells"

foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    [$inst findITerm CLK] disconnect
    puts "Clock removed from [$inst getName]"
    break
  }
}

# Every spare flop of the control clock moved to the core clock's port net
source [file join [file dirname [info script]] .. .. scripts check_common.tcl]
set moved 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]
       && [clock_port [$inst findITerm CLK]] == "clk_ctrl" } {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [[$block findBTerm clk_core] getNet]
    incr moved
  }
}
puts "Spare flops moved from clk_ctrl to clk_core: $moved"

write_db $::env(BAD_ODB)
