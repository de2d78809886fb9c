# Spare cells: area share, reach over the logic area, mix, clock and scan, and the spare-cell map

source [file join [file dirname [info script]] check_common.tcl]

set database [check_input spares ODB]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set project [file dirname [file dirname [file normalize [info script]]]]

# Spare cells by the flow's naming, spare_CLUSTER_INDEX and spare_CLUSTER_tieINDEX
set cell_area 0.0
set spare_area 0.0
set clusters [dict create]
set spares {}
set flops {}
set gates [dict create]
set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  set cell_area [expr { $cell_area + $area }]
  if { ![regexp {^spare_(\d+)_(tie)?\d+$} [$inst getName] -> cluster tie] } {
    continue
  }
  lappend spares [list $cluster $inst]
  if { $tie != "" } {
    incr ties
    continue
  }
  set spare_area [expr { $spare_area + $area }]
  dict lappend clusters $cluster $inst
  if { [is_scan_flop $master] } {
    lappend flops $inst
  } else {
    dict incr gates [regsub {^sg13g2_} [$master getName] {}]
  }
}
if { [llength $spares] == 0 } {
  check_result spare_area FAIL "no spare cells (spare_*) in [file tail $database]"
  check_exit
}

# Spare-cell map
set map_file [file join $project build checks spare_cells.tsv]
if { [info exists ::env(MAP)] && $::env(MAP) != "" } {
  set map_file $::env(MAP)
}
# A spare is in use once one of its logic inputs leaves the cluster's tie cells. The scan pins of a
# spare flop are stitched into a chain from the start, and its clock and reset pins are wired, so
# only D counts there. The use column names the net that the cell then drives.
proc spare_use { inst } {
  set tied_pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getIoType] != "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}
         || [$mterm getName] in {CLK SCD SCE RESET_B} } {
      continue
    }
    set net [$iterm getNet]
    set tied 0
    if { $net != "NULL" } {
      foreach driver [$net getITerms] {
        if { [$driver isOutputSignal] && [regexp {^spare_\d+_tie\d+$} [[$driver getInst] getName]] } {
          set tied 1
        }
      }
    }
    if { !$tied } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          return "used, drives [[$output getNet] getName]"
        }
      }
      return "used, output open"
    }
  }
  return free
}

file mkdir [file dirname $map_file]
set map [open $map_file w]
puts $map "cluster\tx_um\ty_um\tcell\tmaster\tuse"
set used {}
foreach entry [lsort -integer -index 0 $spares] {
  lassign $entry cluster inst
  lassign [$inst getLocation] x y
  if { [regexp {_tie\d+$} [$inst getName]] } {
    set use tie
  } else {
    set use [spare_use $inst]
  }
  if { [string match used* $use] } {
    lappend used [$inst getName]
  }
  puts $map [format "%d\t%.2f\t%.2f\t%s\t%s\t%s" $cluster [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
    [$inst getName] [[$inst getMaster] getName] $use]
}
close $map
check_result spare_map NOTE "[llength $spares] cells in $map_file, [llength $used] in use: [join $used {, }]"

# Area share
# The target is a share of the routed cell area. On a placed database SPARE_AREA_GROWTH gives the growth
# to the routed area, and the share is then an estimate.
set growth 1.0
if { [info exists ::env(SPARE_AREA_GROWTH)] && $::env(SPARE_AREA_GROWTH) != "" } {
  set growth $::env(SPARE_AREA_GROWTH)
}
set share [expr { 100.0 * $spare_area / ($cell_area * $growth) }]
set summary [format "%.2f%% of the cell area (target 2%%, 2.0 to 2.5), %.0f of %.0f um2 in %d clusters, %d tie cells apart" \
  $share $spare_area $cell_area [dict size $clusters] $ties]
if { $growth != 1.0 } {
  append summary [format ", estimated for the routed area with a growth of %s" $growth]
}
if { $share >= 2.0 && $share <= 2.5 } {
  check_result spare_area PASS $summary
} else {
  check_result spare_area FAIL $summary
}

# Reach over the logic area
# The logic area is the core less the macros, their halos and the hard placement blockages, sampled at
# the centres of a 10 um grid. A point's distance to a cluster is to the nearest edge of the box around
# the cluster's cells.
set keep_outs {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [macros_of $block] {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if { $halo == "NULL" } {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keep_outs [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
      [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
  }
}

set extents {}
dict for {cluster members} $clusters {
  set x1 1e30
  set y1 1e30
  set x2 -1e30
  set y2 -1e30
  foreach inst $members {
    set box [$inst getBBox]
    set x1 [expr { min($x1, [$box xMin] / double($dbu)) }]
    set y1 [expr { min($y1, [$box yMin] / double($dbu)) }]
    set x2 [expr { max($x2, [$box xMax] / double($dbu)) }]
    set y2 [expr { max($y2, [$box yMax] / double($dbu)) }]
  }
  lappend extents [list $x1 $y1 $x2 $y2]
}

set step [expr { 10 * $dbu }]
set points 0
set worst 0.0
set worst_point {}
set far 0
for { set y [expr { [$core yMin] + $step / 2 }] } { $y < [$core yMax] } { incr y $step } {
  for { set x [expr { [$core xMin] + $step / 2 }] } { $x < [$core xMax] } { incr x $step } {
    set free 1
    foreach area $keep_outs {
      lassign $area x1 y1 x2 y2
      if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
        set free 0
        break
      }
    }
    if { !$free } {
      continue
    }
    incr points
    set px [expr { $x / double($dbu) }]
    set py [expr { $y / double($dbu) }]
    set nearest 1e30
    foreach extent $extents {
      lassign $extent x1 y1 x2 y2
      set distance [expr { hypot(max($x1 - $px, 0.0, $px - $x2), max($y1 - $py, 0.0, $py - $y2)) }]
      if { $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > 150.0 } {
      incr far
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_point [list $px $py]
    }
  }
}
set summary [format "farthest logic point %.1f um from a cluster at (%.0f, %.0f) um, over %d points of a 10 um grid (limit 150)" \
  $worst {*}$worst_point $points]
if { $points > 0 && $far == 0 } {
  check_result spare_reach PASS $summary
} else {
  check_result spare_reach FAIL "$summary, $far points beyond"
}

# Mix of gates and scan flops
set kinds [lmap kind [lsort [dict keys $gates]] { format "%d %s" [dict get $gates $kind] $kind }]
set gate_count [tcl::mathop::+ 0 {*}[dict values $gates]]
set summary "[llength $flops] scan flops and $gate_count gates of [dict size $gates] kinds ([join $kinds {, }])"
if { [llength $flops] > 0 && $gate_count > 0 } {
  check_result spare_mix PASS $summary
} else {
  check_result spare_mix FAIL $summary
}

# Spare flops on a clock
set clocked [dict create]
set unclocked {}
foreach inst $flops {
  set port [clock_port [$inst findITerm CLK]]
  if { $port == "" } {
    lappend unclocked [$inst getName]
  } else {
    dict incr clocked $port
  }
}
set counts [lmap port [dict keys $clocked] { format "%d on %s" [dict get $clocked $port] $port }]
set missing {}
foreach port {clk_core clk_ctrl clk_link} {
  if { ![dict exists $clocked $port] } {
    lappend missing $port
  }
}
if { [llength $unclocked] == 0 && [llength $flops] > 0 } {
  check_result spare_clock PASS "every spare flop is clocked: [join $counts {, }]"
} else {
  check_result spare_clock FAIL "[llength $unclocked] of [llength $flops] spare flops reach no clock port: [lrange $unclocked 0 9]"
}
if { [llength $missing] == 0 } {
  check_result spare_domains PASS "spare flops on every clock: [join $counts {, }]"
} else {
  check_result spare_domains FAIL "no spare flop on [join $missing {, }]"
}

# Spare flops in a scan chain
# A spare flop is in a chain when its scan data pin is driven by a flop or a scan input port.
set stitched 0
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[} [$bterm getName]] && [$bterm getNet] != "NULL" && [llength [[$bterm getNet] getITerms]] > 0 } {
    set stitched 1
  }
}
if { !$stitched } {
  check_result spare_scan NOTE "not stitched: no scan input reaches a flop yet"
} else {
  set outside {}
  set crossing {}
  foreach inst $flops {
    set net [[$inst findITerm SCD] getNet]
    set chained 0
    if { $net != "NULL" } {
      foreach bterm [$net getBTerms] {
        if { [regexp {^scan_in\[} [$bterm getName]] } {
          set chained 1
        }
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
          set chained 1
          set previous [[$iterm getInst] findITerm CLK]
          if { $previous != "NULL" && [clock_port $previous] != [clock_port [$inst findITerm CLK]] } {
            lappend crossing "[$inst getName] on [clock_port [$inst findITerm CLK]] after [[$iterm getInst] getName]"
          }
        }
      }
    }
    if { !$chained } {
      lappend outside [$inst getName]
    }
  }
  if { [llength $outside] > 0 } {
    check_result spare_scan FAIL "[llength $outside] spare flops outside the scan chains: [lrange $outside 0 9]"
  } elseif { [llength $crossing] > 0 } {
    check_result spare_scan FAIL "[llength $crossing] spare flops in a chain of another clock: [lrange $crossing 0 4]"
  } else {
    check_result spare_scan PASS "every one of the [llength $flops] spare flops is in a scan chain of its own clock"
  }
}

puts "Spare-cell map: $map_file"
check_exit
