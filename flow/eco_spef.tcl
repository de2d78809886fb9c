# SPEF of a routed database whose route may have left a net open
# A net whose wires reach none of its pins is written with an empty connection section, which
# read_spef rejects (STA-1670): the clk_core port net after one timing ECO (run record spare-share).
# This writes a copy of the SPEF without such nets and returns their names, so that the net is
# reported and routed again rather than stopping the session.

proc eco_spef_unconnected { spef filtered } {
  set in [open $spef]
  set out [open $filtered w]
  set names [dict create]
  set section ""
  set open_nets {}
  while { [gets $in line] >= 0 } {
    if { [string match {\*NAME_MAP*} $line] } {
      set section map
    } elseif { [string match {\*D_NET *} $line] } {
      set section nets
      set header $line
      gets $in conn
      gets $in next
      if { $conn == "*CONN" && [string match {\*CAP*} $next] } {
        set id [lindex $header 1]
        lappend open_nets [expr { [dict exists $names $id] ? [dict get $names $id] : $id }]
        while { [gets $in line] >= 0 && $line != "*END" } { }
        continue
      }
      puts $out $header
      puts $out $conn
      puts $out $next
      continue
    } elseif { $section == "map" && [regexp {^(\*\d+) (\S+)$} $line -> id name] } {
      dict set names $id $name
    }
    puts $out $line
  }
  close $in
  close $out
  return $open_nets
}

# read_spef of a SPEF without its unconnected nets, whose names are returned
proc eco_read_spef { spef args } {
  set filtered [file rootname $spef].connected.spef
  set open_nets [eco_spef_unconnected $spef $filtered]
  if { [llength $open_nets] > 0 } {
    puts "ECO: [llength $open_nets] nets with no extracted connection left out of [file tail $spef]: $open_nets"
  }
  read_spef {*}$args $filtered
  file delete $filtered
  return $open_nets
}
