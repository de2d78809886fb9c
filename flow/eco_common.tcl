# Procedures shared by the ECO stages

proc report_eco_timing { label } {
  foreach corner {slow fast} {
    puts [format "%s, %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  # (sta::max_fanout_violation_count crashed OpenROAD here, in CheckFanouts::check)
  puts [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Each cell's master and place, and each net's pins, so that the nets that the repairs touch are found
proc cell_states { } {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
proc net_states { } {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set states [$net getName] [net_pins $net]
    }
  }
  return $states
}

# Pins that sign-off's slew or capacitance check would fail
proc violating_pins { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name] } {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# A buffer beside a pin: for a load, between it and its net; for a driver, ahead of all its loads
proc buffer_at_pin { pin name } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
  set net [[$iterm getNet] getName]
  if { [$pin is_driver] } {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location -buffer_name $name -net_name ${name}_net
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins [list $pin] -location $location \
      -buffer_name $name -net_name ${name}_net
  }
  return 1
}

# Ruled wires in an incremental detailed route
# The detailed router reads a routed wire back at the layer's default width, whatever rule drew it. Read
# so, the double-width trunk wires show spacing markers against themselves at their jogs, and the router's
# last repair passes lay those nets again in part, which left clock leaf nets open (run record
# eco-open-trunks). For each route, every ruled wire is therefore set aside as special wiring of its drawn
# shapes, which the router keeps clear of and does not touch, and is put back afterwards. A ruled net
# without a wire is laid by the router at its rule.
proc hold_ruled_wires { } {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getNonDefaultRule] != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      lappend held [hold_wire $net]
    }
  }
  puts "ECO: [llength $held] ruled wires held as drawn for the route"
  return $held
}

proc hold_wire { net } {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]

  # Segments and vias
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] STRIPE
      } else {
        hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }

  # Patches, which the path iterator skips: the decoder gives each one's layer and point, and the
  # wire's operands its offsets, since the decoder's getRect is not callable from Tcl
  set offsets {}
  for { set i 0 } { $i < [$wire length] } { incr i } {
    if { ([$wire getOpcode $i] & 31) == 14 } {
      lappend offsets [lmap j {0 1 2 3} { $wire getData [expr { $i + $j }] }]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set opcode [$decoder next]
  while { $opcode != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION } {
      set layer [$decoder getLayer]
    } elseif { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
    } elseif { $opcode == $odb::dbWireDecoder_RECT } {
      set offsets [lassign $offsets offset]
      lassign $offset x1 y1 x2 y2
      hold_box $swire $layer [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]
    }
    set opcode [$decoder next]
  }

  # The router checks the guides of special nets against their pins and stops on them (DRT-0218)
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }

  $wire detach
  $net setSpecial
  return [list $net $wire $swire $guides]
}

# The router takes a special box's centre line, which an odd width would put off the grid by one unit
proc hold_box { swire layer x1 y1 x2 y2 } {
  if { $x2 - $x1 >= $y2 - $y1 } {
    set y2 [expr { $y2 + ($y2 - $y1) % 2 }]
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $odb::dbSBox_HORIZONTAL
  } else {
    set x2 [expr { $x2 + ($x2 - $x1) % 2 }]
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $odb::dbSBox_VERTICAL
  }
}

proc restore_wires { held } {
  foreach entry $held {
    lassign $entry net wire swire guides
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set new_guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $new_guide setIsJumper $jumper
      $new_guide setIsConnectedToTerm $connected
    }
  }
}

# A held wire cannot give way to a new route, so a ruled net in the way of the change loses its wire and is
# laid again at its rule. That is a net with a wire on Metal1 to Metal3 within 2 um of a cell that the
# change adds, moves or resizes, or a wire inside a guide on its own layer of a net that is routed again.
proc release_ruled_wires { cells nets } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr { 2 * $dbu }]
  set tile [expr { 10 * $dbu }]

  # Boxes of the change by layer and tile
  set boxes [dict create]
  foreach name $cells {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    set box [$inst getBBox]
    foreach layer {Metal1 Metal2 Metal3} {
      index_box boxes $tile $layer [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
        [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      index_box boxes $tile [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  # Ruled wires that meet them
  set released {}
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] == "NULL" || [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    set near 0
    while { !$near && [$paths getNextPath $path] } {
      while { !$near && [$paths getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { ![$shape isVia] } {
          set near [box_meets $boxes $tile [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax]]
        }
      }
    }
    if { $near } {
      lappend released [$net getName]
    }
  }
  release_wires $released
  puts "ECO: [llength $released] ruled nets near the change laid again at their rule: $released"
}

proc index_box { boxes_name tile layer x1 y1 x2 y2 } {
  upvar $boxes_name boxes
  for { set tx [expr { $x1 / $tile }] } { $tx <= $x2 / $tile } { incr tx } {
    for { set ty [expr { $y1 / $tile }] } { $ty <= $y2 / $tile } { incr ty } {
      dict lappend boxes "$layer $tx $ty" [list $x1 $y1 $x2 $y2]
    }
  }
}

proc box_meets { boxes tile layer x1 y1 x2 y2 } {
  for { set tx [expr { $x1 / $tile }] } { $tx <= $x2 / $tile } { incr tx } {
    for { set ty [expr { $y1 / $tile }] } { $ty <= $y2 / $tile } { incr ty } {
      if { ![dict exists $boxes "$layer $tx $ty"] } {
        continue
      }
      foreach box [dict get $boxes "$layer $tx $ty"] {
        lassign $box bx1 by1 bx2 by2
        if { $x1 <= $bx2 && $bx1 <= $x2 && $y1 <= $by2 && $by1 <= $y2 } {
          return 1
        }
      }
    }
  }
  return 0
}

# Wires of the named nets removed, their rules kept
proc release_wires { names } {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# One detailed route with the ruled wires held, and the held nets that its violation report names
proc route_holding_ruled_wires { route_args report } {
  set held [hold_ruled_wires]
  set failed [catch { detailed_route {*}$route_args } message]
  restore_wires $held
  if { $failed } {
    error $message
  }
  set held_names [lmap entry $held { [lindex $entry 0] getName }]
  set names {}
  if { [file exists $report] } {
    set f [open $report]
    foreach { match name } [regexp -all -inline {net:(\S+)} [read $f]] {
      if { [lsearch -exact $held_names $name] >= 0 } {
        lappend names $name
      }
    }
    close $f
  }
  return [lsort -unique $names]
}

# Detailed route with the ruled wires held. Should the route end with violations against a held wire, the
# nets named lose their wires and the route runs again, so that the router can lay them at their rule.
proc route_ruled { route_args report } {
  set names [route_holding_ruled_wires $route_args $report]
  set tries 0
  while { [llength $names] > 0 && $tries < 2 } {
    puts "ECO: violations against [llength $names] held ruled wires, laid again at their rule: $names"
    release_wires $names
    set names [route_holding_ruled_wires $route_args $report]
    incr tries
  }
  if { [llength $names] > 0 } {
    puts "ECO: violations against [llength $names] held ruled wires left: $names"
  }
}

# Antenna repair with the ruled wires held for its routes. A ruled net that gains a diode loses its wire
# and is laid again at its rule, since a held wire cannot reach the diode.
proc repair_antennas_ruled { route_args report rounds } {
  set round 0
  while { [check_antennas] && $round < $rounds } {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getNonDefaultRule] != "NULL" } {
        dict set pins [$net getName] [net_pins $net]
      }
    }
    repair_antennas
    set changed {}
    foreach name [dict keys $pins] {
      if { [dict get $pins $name] != [net_pins [[ord::get_db_block] findNet $name]] } {
        lappend changed $name
      }
    }
    release_wires $changed
    route_ruled $route_args $report
    incr round
  }
}

# Detailed routing of the nets left without wires, antenna repair, fill and the database
proc eco_detailed_route { stem } {
  set report $::env(REPORTS_DIR)/${stem}_drc.rpt
  set route_args [list -output_drc $report -verbose 1]
  if { [info exists ::env(OR_SEED)] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  route_ruled $route_args $report
  repair_antennas_ruled $route_args $report 3
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
