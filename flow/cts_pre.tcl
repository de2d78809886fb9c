# Before the tree: scan chains, clock wire estimate, SRAM clock pins held apart

source [file join [file dirname [info script]] scan_stitch.tcl]

# Estimates scaled per corner as sign-off extracts, with the trunk on Metal4 and Metal5, not the
# platform's clock estimate
source [file join [file dirname [info script]] rc_corners.tcl]
::corner_rc {Metal4 Metal5}

# The tree builder gives macros a tree of their own. We take the SRAM clock pins
# off their nets here and hang each on the leaf buffer of its own output
# registers once the tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins held apart: [llength $::sram_clock_pins]"
