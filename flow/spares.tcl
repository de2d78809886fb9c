# Spare cells: clusters on a 200 um grid over the logic area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Share of the cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
# The clock tree, repairs and antenna diodes add to the cell area after this point: 733,700 um2 routed
# against 570,522 um2 placed in the run of 1b64f86, a growth of 1.286. The spares are sized at 2.1% of
# the area grown so, which leaves 0.1 point for the spread between runs over the 2% target.
set growth [expr { [info exists ::env(SPARE_GROWTH)] && $::env(SPARE_GROWTH) != "" ? $::env(SPARE_GROWTH) : 733700.0 / 570522.0 }]
set spare_target [expr { 0.021 * $growth * $cell_area }]

# Logic area, sampled along every fourth row outside the keep-outs
set keep_outs {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set samples {}
set core [$block getCoreArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { (([$box yMin] - [$core yMin]) / [$box dy]) % 4 != 0 } {
    continue
  }
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  for { set x [expr { [$box xMin] + 10 * $dbu }] } { $x < [$box xMax] } { incr x [expr { 20 * $dbu }] } {
    set free 1
    foreach area $keep_outs {
      lassign $area x1 y1 x2 y2
      if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
        set free 0
        break
      }
    }
    if { $free } {
      lappend samples [list $x $y]
    }
  }
}

proc nearest_distance { point sites } {
  lassign $point x y
  set best 1e30
  foreach site $sites {
    lassign $site sx sy
    set best [expr { min($best, hypot($x - $sx, $y - $sy)) }]
  }
  return $best
}

# Cluster sites: grid points moved onto the nearest logic point, then any
# logic point left beyond 150 um gets a cluster of its own
set pitch [expr { 200 * $dbu }]
set reach [expr { 150 * $dbu }]
set sites {}
for { set gy [expr { [$core yMin] + $pitch / 2 }] } { $gy < [$core yMax] } { incr gy $pitch } {
  for { set gx [expr { [$core xMin] + $pitch / 2 }] } { $gx < [$core xMax] } { incr gx $pitch } {
    set best {}
    set best_distance [expr { $pitch / 2 }]
    foreach sample $samples {
      lassign $sample x y
      set distance [expr { hypot($x - $gx, $y - $gy) }]
      if { $distance < $best_distance } {
        set best $sample
        set best_distance $distance
      }
    }
    if { $best != {} } {
      lappend sites $best
    }
  }
}
foreach sample $samples {
  if { [nearest_distance $sample $sites] > $reach } {
    lappend sites $sample
  }
}

# Cell mix, dealt out in turn so that neighbouring clusters complement each other
set mix {
  sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_and2_1
  sg13g2_or2_1 sg13g2_nand2_1 sg13g2_a21oi_1 sg13g2_xor2_1 sg13g2_nor2_1 sg13g2_inv_1
  sg13g2_o21ai_1 sg13g2_nand3_1 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4
}
set clock_net [[$block findBTerm clk_core] getNet]
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set per_cluster [expr { $spare_target / [llength $sites] }]
set next 0
set spare_area 0.0
set spare_count 0
set flop_count 0
set map [open $::env(REPORTS_DIR)/spare_cells.tsv w]
puts $map "cluster\tx_um\ty_um\tcells"

proc tie_net { block db master cluster kind x y } {
  incr ::spare_ties
  set name "spare_${cluster}_tie$::spare_ties"
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_$kind"]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      $iterm connect $net
    }
  }
  return $net
}

# Flops of the control and link domains
# A metal fix in the control registers or the FIFO's link side needs a spare flop of that clock, so each
# cluster nearest to a flop of those domains gets one more spare flop on that domain's clock.
set domain_clusters [dict create]
foreach domain {clk_ctrl clk_link} {
  foreach cell [all_registers -clock [get_clocks $domain] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [[$inst getMaster] getType] == "BLOCK" } {
      continue
    }
    lassign [$inst getLocation] fx fy
    set nearest 0
    set best 1e30
    set index 0
    foreach site $sites {
      lassign $site sx sy
      set distance [expr { hypot($fx - $sx, $fy - $sy) }]
      if { $distance < $best } {
        set best $distance
        set nearest $index
      }
      incr index
    }
    if { $domain ni [expr { [dict exists $domain_clusters $nearest] ? [dict get $domain_clusters $nearest] : {} }] } {
      dict lappend domain_clusters $nearest $domain
    }
  }
}

proc spare_cell { master clock_net } {
  upvar block block db db x x y y dbu dbu cluster cluster index index
  upvar low_net low_net low_loads low_loads high_net high_net tie_low tie_low tie_high tie_high
  set inst [odb::dbInst_create $block $master "spare_${cluster}_$index"]
  $inst setLocation [expr { $x + ($index % 6) * 8 * $dbu }] [expr { $y + ($index / 6) * 4 * $dbu }]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT" } {
      continue
    }
    if { [$mterm getName] == "CLK" } {
      $iterm connect $clock_net
    } elseif { [$mterm getName] == "RESET_B" } {
      if { $high_net == {} } {
        set high_net [tie_net $block $db $tie_high $cluster high $x $y]
      }
      $iterm connect $high_net
    } else {
      if { $low_loads == 8 } {
        set low_net [tie_net $block $db $tie_low $cluster low $x $y]
        set low_loads 0
      }
      $iterm connect $low_net
      incr low_loads
    }
  }
  incr index
  return [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}

set cluster 0
set domain_flops 0
foreach site $sites {
  lassign $site x y
  set ::spare_ties 0
  set low_net [tie_net $block $db $tie_low $cluster low $x $y]
  set low_loads 0
  set high_net {}
  set area 0.0
  set names {}
  set index 0
  while { $spare_area + $area < $per_cluster * ($cluster + 1) || $index == 0 } {
    set master [$db findMaster [lindex $mix $next]]
    set next [expr { ($next + 1) % [llength $mix] }]
    if { [string match *sdf* [$master getName]] } {
      incr flop_count
    }
    set area [expr { $area + [spare_cell $master $clock_net] }]
    lappend names [string range [$master getName] 7 end]
  }
  if { [dict exists $domain_clusters $cluster] } {
    foreach domain [dict get $domain_clusters $cluster] {
      set master [$db findMaster sg13g2_sdfrbpq_1]
      set area [expr { $area + [spare_cell $master [[$block findBTerm $domain] getNet]] }]
      lappend names "sdfrbpq_1 on $domain"
      incr flop_count
      incr domain_flops
    }
  }
  set spare_area [expr { $spare_area + $area }]
  incr spare_count $index
  puts $map [format "%d\t%.1f\t%.1f\t%s" $cluster [expr { $x / double($dbu) }] \
    [expr { $y / double($dbu) }] [join $names ,]]
  incr cluster
}
close $map

global_connect

# Gates and ties keep their place in later repairs; the flops stay free for the tree builder
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![string match *sdf* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}

set worst 0.0
foreach sample $samples {
  set worst [expr { max($worst, [nearest_distance $sample $sites]) }]
}
puts [format "Spare cells: %d clusters, %d cells (%d scan flops), %.0f um2 = %.2f%% of %.0f um2 (growth %s)" \
  [llength $sites] $spare_count $flop_count $spare_area [expr { 100.0 * $spare_area / $cell_area }] \
  $cell_area $growth]
puts "Spare cells: $domain_flops flops on the control and link clocks, in clusters [dict keys $domain_clusters]"
puts [format "Spare cells: farthest logic point %.0f um from a cluster" [expr { $worst / $dbu }]]
