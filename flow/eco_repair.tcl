# Buffers and delay cells that eco_repair_find.tcl chose, put in and routed
# With nothing listed the database stays as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::clock_tree_built 1
source $::env(TREE_SDC)
source [file join [file dirname [info script]] eco_common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set f [open $::env(RESULTS_DIR)/6_2_repairs.txt]
set repairs [lmap line [split [string trim [read $f]] "\n"] { split $line "\t" }]
close $f
set round [expr { [info exists ::env(ECO_REPAIR_ROUND)] ? $::env(ECO_REPAIR_ROUND) : 1 }]

if { $repairs == {} } {
  puts "ECO repair: nothing to mend, the database stays as it is"
} else {
  remove_fillers
  global_route -start_incremental
  set cells_before [cell_states]
  set nets_before [net_states]

  # A buffer beside each pin over its limit, the chosen delay cell ahead of each hold pin, a clock buffer
  # ahead of each clock pin with a slow edge, and the chosen size of each cell on a path that misses setup
  # A clock pin that takes a buffer of its own for its slew in this round hangs on that buffer from then on.
  # A skew buffer later in the list that names the pin among its leaf's sinks drives that buffer's input in
  # its place, so that the pin is delayed with the rest of its leaf.
  set index 0
  set moved [dict create]
  set left {}
  foreach repair $repairs {
    lassign $repair kind name cell
    if { $kind == "rehang" } {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set leaf [$block findNet $cell]
      if { $leaf == "NULL" } {
        error "eco_repair: no leaf net $cell for $name"
      }
      lappend left [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $leaf
      puts "ECO repair: $kind $name to $cell"
      continue
    }
    if { $kind == "size" } {
      replace_cell $name $cell
      puts "ECO repair: $kind $cell at $name"
      continue
    }
    incr index
    if { $kind == "skew" } {
      set leaf [$block findNet $name]
      set driver [[$leaf getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      set loads {}
      foreach sink [lindex $repair 3] {
        if { [dict exists $moved $sink] } {
          set sink [dict get $moved $sink]
        }
        set sink_net [[sta::sta_to_db_pin [get_pins $sink]] getNet]
        if { $sink_net == "NULL" || [$sink_net getName] != $name } {
          error "eco_repair: the skew buffer's sink $sink is not on $name"
        }
        lappend loads $sink
      }
      insert_buffer -buffer_cell $cell -net $name -load_pins [get_pins $loads] \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name eco${round}_skew_$index -net_name eco${round}_skew_net_$index
      puts "ECO repair: $kind $cell ahead of the clock pins of $name"
      continue
    }
    set pin [get_pins $name]
    if { $kind == "electrical" } {
      buffer_at_pin $pin eco${round}_electrical_$index
    } else {
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [list $pin] \
        -location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]] \
        -buffer_name eco${round}_${kind}_$index -net_name eco${round}_${kind}_net_$index
      if { $kind == "clock" } {
        # insert_buffer may add a number to the name that it is given: the buffer is the pin's new driver
        foreach input [[[[$iterm getNet] getFirstOutput] getInst] getITerms] {
          if { [$input isInputSignal] } {
            dict set moved $name "[[$input getInst] getName]/[[$input getMTerm] getName]"
          }
        }
      }
    }
    puts "ECO repair: $kind $cell at $name"
  }

  # A clock buffer that a moved pin left without a load is removed, and so is one above it left the same way
  set removed {}
  foreach name $left {
    set net [$block findNet $name]
    while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      set driver [[$net getFirstOutput] getInst]
      if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
        break
      }
      set input NULL
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] } {
          set input [$iterm getNet]
        }
      }
      lappend removed [$driver getName]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
    }
  }
  puts "ECO repair: [llength $removed] clock buffers left without a load removed: $removed"

  # Only the new and resized cells move while the placement is legalised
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

  # Nets whose pins changed lose their wires, and so do the nets of a resized cell, whose pins lie elsewhere
  set resized_nets [dict create]
  set cells_resized {}
  foreach repair $repairs {
    lassign $repair kind name cell
    if { $kind == "size" } {
      lappend cells_resized $name
      foreach iterm [[$block findInst $name] getITerms] {
        if { [$iterm getNet] != "NULL" } {
          dict set resized_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net isSpecial] || (![dict exists $resized_nets $name] && [dict exists $nets_before $name]
                              && [dict get $nets_before $name] == [net_pins $net]) } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
  puts "ECO repair: [llength $repairs] cells, [llength $changed] nets to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_2_repair_${round}_congestion.rpt
  set cells_new {}
  foreach inst [$block getInsts] {
    if { ![dict exists $cells_before [$inst getName]] } {
      lappend cells_new [$inst getName]
    }
  }
  release_ruled_wires [concat $cells_new $cells_resized] $changed
  eco_detailed_route 6_2_repair_$round
  puts "ECO repair: round $round written"
}
