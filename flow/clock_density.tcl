# Sink clustering diameter from the sink density
# A leaf drives up to 8 clock pins, so a cluster of 8 needs a diameter that reaches a pin's seven nearest
# neighbours on its clock net. Free-running registers, on the nets straight from a clock port, carry
# nearly all of the tree's workload power, so the diameter is the 90th percentile over their clock pins of
# the distance to the seventh nearest, rounded up to 10 um and kept between 40 and 200 um.

proc ::sink_diameter { block } {
  set dbu [$block getDbUnitsPerMicron]
  set distances {}
  foreach net [$block getNets] {
    if { [llength [$net getBTerms]] == 0 } {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK" && [$master getName] != "sg13g2_slgcp_1" } {
        lappend points [[$iterm getInst] getLocation]
      }
    }
    if { [llength $points] < 8 } {
      continue
    }
    foreach point $points {
      lassign $point x y
      set near [lsort -integer [lmap other $points { expr { abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) } }]]
      lappend distances [expr { [lindex $near 7] / double($dbu) }]
    }
  }
  if { [llength $distances] == 0 } {
    error "Clock clustering: no clock net from a port with 8 or more register clock pins"
  }
  set distances [lsort -real $distances]
  set percentile [lindex $distances [expr { 9 * [llength $distances] / 10 }]]
  set diameter [expr { min(200, max(40, 10 * int(ceil($percentile / 10.0)))) }]
  puts [format "Clock clustering: %d free-running clock pins, 90th percentile of the distance to the seventh nearest %.1f um, diameter %d um" \
    [llength $distances] $percentile $diameter]
  return $diameter
}
