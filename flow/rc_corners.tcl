# Wire parasitics at each corner as sign-off extracts them
# Sign-off scales the kit's nominal extraction by 1.12 in capacitance at the slow corner and by 0.88 at
# the fast one. The platform's estimates are nominal, one set for every corner, and the flow repaired
# against them: its routed database had +0.036 ns of setup with the nominal extraction and -0.449 ns at
# sign-off (run middle rows). Every stage that repairs timing sources this file after the platform's, so
# that its estimates carry the same scaling at each corner. Resistance stays nominal, as in sign-off.

proc ::corner_rc { {clock_layers {}} } {
  set f [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $f] "\n"]
  close $f
  set count 0
  foreach { corner factor } { slow 1.12 fast 0.88 } {
    foreach line $lines {
      if { ![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments] } {
        continue
      }
      set index [lsearch -exact $arguments -capacitance]
      if { $index >= 0 } {
        lset arguments [expr { $index + 1 }] [expr { [lindex $arguments [expr { $index + 1 }]] * $factor }]
      }
      $command -corner $corner {*}$arguments
      incr count
    }
    # Values fitted to sign-off's extraction, where the revision's settings name them (RC_FITTED), replace
    # the scaled platform values of the routing layers, their vias and the placement estimate
    if { [info exists ::env(RC_FITTED)] && $::env(RC_FITTED) != "" } {
      set fitted 0
      set f [open $::env(RC_FITTED)]
      foreach line [split [read $f] "\n"] {
        if { [regexp {^\s*(set_layer_rc|set_wire_rc)\s+-corner\s+(\S+)\s+(.*)$} $line -> command name arguments] \
          && $name == $corner } {
          $command -corner $corner {*}$arguments
          incr fitted
        }
      }
      close $f
      if { $fitted == 0 } {
        error "corner_rc: no fitted value for the $corner corner in $::env(RC_FITTED)"
      }
      puts "corner_rc: $fitted fitted settings at $corner from [file tail $::env(RC_FITTED)]"
    }
    # A clock estimate from the routing layers follows the scaled layer values
    if { $clock_layers != {} } {
      set_wire_rc -clock -layers $clock_layers -corner $corner
    }
  }
  if { $count == 0 } {
    error "corner_rc: no set_layer_rc or set_wire_rc line read from the platform's setRC.tcl"
  }
  puts "corner_rc: $count settings at slow (capacitance x1.12) and fast (x0.88)"
}
