# Timing ECO on the routed database
# Setup, hold and electrical misses are repaired against extracted parasitics as sign-off takes them.
# Only new, resized and moved cells move, and only the nets whose pins changed are routed again; the
# rest of the route stays as it was.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(TREE_SDC)
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_common.tcl]

# Design repair left slews of up to 0.77 ns against the SRAMs' 0.595 ns at bank address and enable pins,
# and 69 fF against 64 at a FIFO SRAM read-data pin (first incremental ECO run). Each such pin gets a
# buffer of its own beside it; the SRAM input paths have nanoseconds of setup to spare.
proc buffer_violating_pins { } {
  set count 0
  foreach name [violating_pins] {
    set pin [sta::find_pin $name]
    if { $pin != "NULL" && $pin != "" } {
      incr count [buffer_at_pin $pin eco_electrical]
    }
  }
  puts "ECO: $count pins over their slew or capacitance limit buffered"
}

# The compactor's worst path runs through an sg13g2_a221oi_1, which has no stronger size, on an 86 fF
# wire (1.73 ns of slew), and setup repair left it there (first incremental ECO run). Ahead of setup
# repair, every driver with over 1 ns of slew on a path with less than 0.2 ns of slack gets a buffer
# beside it. Judged after setup repair, the path read as met on the estimates of the repaired nets.
proc buffer_weak_drivers { } {
  set count 0
  set done [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.2] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if { [$pin is_driver] && ![dict exists $done $name] && [get_property $pin slew_max] > 1.0 } {
        dict set done $name 1
        incr count [buffer_at_pin $pin eco_drive]
      }
    }
  }
  puts "ECO: $count weak drivers on failing paths buffered"
}

# Fill goes first, since a change of cells after the estimate stops the resizer (EST-0104)
remove_fillers
global_route -start_incremental

# Parasitics at each corner as sign-off takes them
# The unchanged nets keep the routed database's extraction (eco_extract.tcl, scaled as sign-off scales
# it), and the nets that the repairs make or change get placement estimates scaled the same way. On
# extraction alone the resizer fell back to wire-load models for those (EST-0027).
source [file join [file dirname [info script]] rc_corners.tcl]
source [file join [file dirname [info script]] eco_spef.tcl]
::corner_rc
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_$corner.spef
}

report_eco_timing "Before the ECO"
set cells_before [cell_states]
set nets_before [net_states]

# Design repair counts the route's antenna diodes as loads, where sign-off counts them as capacitance and
# not as fanout, and it split six such nets for fanout with a buffer that the route then loaded to 303 fF
# of 300 (second incremental ECO run). Fanout is left to sign-off here, and the margins are wider than the
# flow's, since the estimates of new nets came to about a tenth under the extraction.
set_max_fanout 1000 [current_design]
set ::env(CAP_MARGIN) 25
set ::env(SLEW_MARGIN) 25

# Design repair runs only where sign-off's electrical check would fail. On the whole design it buffered 10
# nets for fanout with the smallest buffer, which cost 4.5 ns of setup once routed (first ECO run).
if { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 } {
  repair_design_helper
  buffer_violating_pins
}

# Clock pins with a slow edge
# Sign-off allows 150 ps of clock-pin slew at typical. Each pin over 130 ps at slow by extraction gets a
# buffer of its own beside it; that cleared every such miss on the third ECO run.
set slow_pins 0
set dbu [$block getDbUnitsPerMicron]
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] <= 0.13 } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [[$iterm getNet] getName] -load_pins [list $pin] \
    -location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]] \
    -buffer_name clkbuf_eco -net_name clknet_eco
  incr slow_pins
}
puts "ECO: $slow_pins clock pins with a slow edge buffered"

buffer_weak_drivers
repair_timing_helper -setup
repair_timing_helper -hold

# Hold buffers on long SRAM address and data nets can bring slew or capacitance misses of their own, so
# design repair follows hold repair once more
if { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 } {
  repair_design_helper
  buffer_violating_pins
  repair_timing_helper -hold
}

# Only new and resized cells move: the others are locked while the placement is legalised
set cells_changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] == [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$::env(PLACEMENT_REACH)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to route again: those with a new, resized or moved cell on them, and those whose pins changed
set cells_after [cell_states]
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [dict get $cells_before $name] == [dict get $cells_after $name] } {
    continue
  }
  lappend cells_changed $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set reroute [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != [net_pins $net] } {
    dict set reroute $name 1
  }
}
# Revision 4 (ECO_FREE_DIODES): the route's antenna diodes come off the nets that are routed again. Design
# repair counts them as loads and keeps them on the driver's side when it splits a net, so that the
# driver's net still runs to the far diodes beside the loads that moved behind the new buffer: bank 5's
# read word then drove 190 fF and its new buffer 246 fF over the same span, and setup fell from -0.014 to
# -0.386 ns (run D of record revision-4). The antenna repair after the route puts back what each new
# wire needs.
if { [info exists ::env(ECO_FREE_DIODES)] && $::env(ECO_FREE_DIODES) } {
  set diodes [dict create]
  foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [string match sg13g2_antennanp* [[$inst getMaster] getName]] } {
        dict set diodes [$inst getName] $inst
      }
    }
  }
  # Deleted through the timer's network, so that its graph stays in step with the database
  dict for { name inst } $diodes {
    delete_instance [get_cells $name]
  }
  puts "ECO: [dict size $diodes] antenna diodes taken off the nets to route again"

  # The remaining diodes are numbered 1 to N again, the highest taking the free numbers. The flow's routes
  # name their diodes ANTENNA_1 on without a gap, which points to a count; with the gaps left here, the
  # antenna repair of the next session stopped (segmentation fault in RepairAntennas::setDiodeLoc, as on
  # a name already taken), and with the diodes numbered again it passed (run E of record revision-4)
  set numbers {}
  foreach inst [$block getInsts] {
    if { [regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number] } {
      lappend numbers $number
    }
  }
  set count [llength $numbers]
  set taken [dict create]
  foreach number $numbers {
    dict set taken $number 1
  }
  set free {}
  for { set number 1 } { $number <= $count } { incr number } {
    if { ![dict exists $taken $number] } {
      lappend free $number
    }
  }
  set high [lsort -integer [lmap number $numbers { expr { $number > $count ? $number : [continue] } }]]
  foreach number $high to $free {
    [$block findInst ANTENNA_$number] rename ANTENNA_$to
  }
  puts "ECO: [llength $free] antenna diodes numbered again, 1 to $count"
}
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: [llength $cells_changed] cells new, resized or moved; [dict size $reroute] nets to route again, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# The tree's trunk nets keep their double-width rule. Those near the change are laid again, and the rest
# are held as drawn for each route (eco_common.tcl).
release_ruled_wires $cells_changed [dict keys $reroute]

# Detailed routing, antenna repair and fill, as in the flow's own stages
set report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set route_args [list -output_drc $report -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
# Run after an extraction in the same session, the router stopped on hundreds of wires that it read back as
# non-orthogonal (DRT-1010). Extraction now runs apart, and should the router still stop so, the nets that
# it names are laid again, and after three tries every signal wire along the kept global route.
proc unreadable_nets { } {
  set names {}
  set stem [expr { [info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "6_0_eco" }]
  set log [file join $::env(LOG_DIR) $stem.log]
  if { [file exists $log] } {
    set f [open $log]
    foreach line [split [read $f] "\n"] {
      if { [regexp {DRT-1010\].* on net (\S+)$} $line -> name] } {
        lappend names $name
      }
    }
    close $f
  }
  return [lsort -unique $names]
}
set tries 0
while { [catch { route_ruled $route_args $report } message] } {
  incr tries
  set names [unreadable_nets]
  puts "ECO: detailed route stopped ($message), [llength $names] nets named by the router"
  if { $tries < 3 && [llength $names] > 0 } {
    foreach name $names {
      set net [$block findNet $name]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    continue
  }
  puts "ECO: every signal wire is laid again on the kept guides"
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_ruled $route_args $report
  break
}
# Revision 4 (ECO_ANTENNAS_APART) repairs antennas and fills in a session of its own (eco_antennas.tcl):
# after a route with held wires, every later route of the same session stopped its router (run record
# revision-4)
if { [info exists ::env(ECO_ANTENNAS_APART)] && $::env(ECO_ANTENNAS_APART) } {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_routed.sdc
  exit 0
}
repair_antennas_ruled $route_args $report 5
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written ahead of the last extraction, which drops the router's patches: written after
# it, the third ECO run showed 9,800 minimum-area markers at sign-off's routing check
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
foreach { corner factor } { slow 1.12 fast 0.88 } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(RESULTS_DIR)/6_1_eco_$corner.spef
  eco_read_spef $::env(RESULTS_DIR)/6_1_eco_$corner.spef -corner $corner
}
file delete $::env(DESIGN_NAME).totCap
report_eco_timing "After the ECO"
