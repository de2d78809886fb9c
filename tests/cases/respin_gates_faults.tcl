# Bad respin: 31 spare gates taken, one existing NAND moved onto other nets, and one inverter put behind a
# taken spare, which the check must accept

read_db $::env(ODB)
set block [ord::get_db_block]

proc first_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc move { iterm net } {
  set inst [$iterm getInst]
  set locked [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $locked
}

# Two existing NANDs, one to move and one whose nets it takes
set nands {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]]
       && [[$inst getMaster] getName] == "sg13g2_nand2_1"
       && [[$inst findITerm A] getNet] != "NULL" && [[$inst findITerm B] getNet] != "NULL" } {
    set nets [list [[$inst findITerm A] getNet] [[$inst findITerm B] getNet]]
    if { [llength $nands] == 0 || ([lindex $nets 0] ni $first_nets && [lindex $nets 1] ni $first_nets) } {
      lappend nands $inst
      set first_nets $nets
    }
  }
  if { [llength $nands] == 2 } {
    break
  }
}
if { [llength $nands] != 2 } {
  error "respin_gates_faults: two connected NAND gates expected, [llength $nands] found"
}
lassign $nands moved donor
set tapped [[$moved findITerm A] getNet]
foreach pin {A B} {
  move [$moved findITerm $pin] [[$donor findITerm $pin] getNet]
}
puts "Moved [$moved getName] onto the inputs of [$donor getName]"

# Free spare gates, output open and first input on a tie cell, each tapping the NAND's old input
set taken {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_\d+_\d+$} [$inst getName]] || [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set input [first_input $inst]
  if { [[output_pin $inst] getNet] != "NULL" || $input == "NULL" || [$input getNet] == "NULL"
       || ![string match spare_*_tie* [[$input getNet] getName]] } {
    continue
  }
  move $input $tapped
  lappend taken $inst
  if { [llength $taken] == 31 } {
    break
  }
}
if { [llength $taken] != 31 } {
  error "respin_gates_faults: 31 free spare gates expected, [llength $taken] found"
}
puts "Spare gates taken: [llength $taken]"

# An inverter fed by the first taken spare instead of its old input
set spare [lindex $taken 0]
set spare_net [odb::dbNet_create $block respin_fault_spare_out]
move [output_pin $spare] $spare_net
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] && [[$inst getMaster] getName] == "sg13g2_inv_1"
       && [[$inst findITerm A] getNet] != "NULL" } {
    move [$inst findITerm A] $spare_net
    puts "Inverter [$inst getName] behind [$spare getName]"
    break
  }
}

write_db $::env(BAD_ODB)
