# After global placement: SRAM output registers, the spare cells, and tie cells where set

source [file join [file dirname [info script]] sram_registers.tcl]
source [file join [file dirname [info script]] spares.tcl]

# Revision 4 puts each tie cell beside its pin
if { [info exists ::env(TIE_TO_LOAD)] && $::env(TIE_TO_LOAD) } {
  source [file join [file dirname [info script]] tie_cells.tcl]
}
