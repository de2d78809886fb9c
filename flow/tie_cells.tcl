# Tie cells moved to the pins they hold

# The floorplan gives each tied pin a tie cell of its own before anything is placed, and global placement
# left some of them hundreds of microns from their pin: 7 of the 33 nets that took antenna diodes in
# revision 3's detailed routing were such wires, from a tie cell to an SRAM's test pin or a flop's reset
# pin (make antenna-nets). Each tie cell goes beside its pin here, outside the pin halo of an SRAM, and
# detailed placement legalizes it there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr { round(12.0 * $dbu) }]
set moved 0
set farthest 0.0

foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]] } {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
  if { $output == "" || [$output getNet] == "NULL" } {
    continue
  }
  set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  if { [llength $loads] != 1 } {
    continue
  }
  set load [lindex $loads 0]
  set target [$load getInst]
  set pin [$load getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  if { [[$target getMaster] getType] == "BLOCK" } {
    set box [$target getBBox]
    set to_bottom [expr { $y - [$box yMin] }]
    set to_top [expr { [$box yMax] - $y }]
    set to_left [expr { $x - [$box xMin] }]
    set to_right [expr { [$box xMax] - $x }]
    set nearest [tcl::mathfunc::min $to_bottom $to_top $to_left $to_right]
    if { $nearest == $to_bottom } {
      set y [expr { [$box yMin] - $clearance }]
    } elseif { $nearest == $to_top } {
      set y [expr { [$box yMax] + $clearance }]
    } elseif { $nearest == $to_left } {
      set x [expr { [$box xMin] - $clearance }]
    } else {
      set x [expr { [$box xMax] + $clearance }]
    }
  }
  lassign [$inst getLocation] old_x old_y
  set distance [expr { (abs($old_x - $x) + abs($old_y - $y)) / double($dbu) }]
  set farthest [expr { max($farthest, $distance) }]
  $inst setLocation $x $y
  incr moved
}
puts [format "Tie cells moved to their pins: %d, the farthest from %.0f um" $moved $farthest]
