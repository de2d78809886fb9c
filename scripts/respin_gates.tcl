# Spare cells that a metal-only change takes, and existing cells that it gives a new function

source [file join [file dirname [info script]] check_common.tcl]

set base_file [check_input respin_gates BASE_ODB]
set respin_file [check_input respin_gates RESPIN_ODB]
set limit 30
if { [info exists ::env(LIMIT)] && $::env(LIMIT) != "" } {
  set limit $::env(LIMIT)
}
if { ![string is integer -strict $limit] || $limit < 0 } {
  check_result respin_gates FAIL "LIMIT $limit is not a count of cells"
  check_exit
}

# Spare use as the spare-cell check judges it
# Sourcing spares.tcl would run that whole check, so only its spare_use procedure is read from it. Both
# checks then share one rule for a spare that has left its tie cells.
set spares_file [file join [file dirname [info script]] spares.tcl]
set definition ""
if { [file readable $spares_file] } {
  set stream [open $spares_file]
  foreach line [split [read $stream] \n] {
    if { $definition == "" && ![string match "proc spare_use *" $line] } {
      continue
    }
    append definition $line \n
    if { [info complete $definition] } {
      break
    }
  }
  close $stream
}
if { $definition == "" || ![info complete $definition] } {
  check_result respin_gates FAIL "no spare_use procedure in $spares_file"
  check_exit
}
eval $definition

# Logic inputs, the pins that spare_use judges
proc logic_inputs { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}
         && [$mterm getName] ni {CLK SCD SCE RESET_B} } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc net_name { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  return [$net getName]
}

proc read_block { path } {
  set database [odb::dbDatabase_create]
  if { [catch { odb::read_db $database $path } message] || [$database getChip] == "NULL" } {
    check_result respin_gates FAIL "$path cannot be read: $message"
    check_exit
  }
  return [[$database getChip] getBlock]
}

set base [read_block $base_file]
set respin [read_block $respin_file]

# Cells of both databases, matched by name
set respin_cells [dict create]
foreach inst [$respin getInsts] {
  dict set respin_cells [$inst getName] $inst
}
set missing {}
set pairs {}
foreach inst [$base getInsts] {
  set name [$inst getName]
  if { [dict exists $respin_cells $name] } {
    lappend pairs $inst [dict get $respin_cells $name]
    dict unset respin_cells $name
  } else {
    lappend missing $name
  }
}
set added [dict keys $respin_cells]

# Spares taken, and other cells with rewired logic inputs
set taken {}
set spare_nets {}
set rewired {}
set pins_changed 0
foreach { before after } $pairs {
  set name [$before getName]
  set changes {}
  foreach iterm [$before getITerms] {
    set other [$after findITerm [[$iterm getMTerm] getName]]
    if { $other == "NULL" || [net_name $iterm] != [net_name $other] } {
      incr pins_changed
    }
  }
  if { [string match spare_* $name] } {
    set use [spare_use $after]
    if { [spare_use $before] == "free" && $use != "free" } {
      lappend taken [list $name [[$after getMaster] getName] $use]
      foreach iterm [$after getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          lappend spare_nets [[$iterm getNet] getName]
        }
      }
    }
    continue
  }
  set inputs [logic_inputs $before]
  foreach iterm $inputs {
    set old [net_name $iterm]
    set new [net_name [$after findITerm [[$iterm getMTerm] getName]]]
    if { $old != $new } {
      lappend changes [list [[$iterm getMTerm] getName] $old $new]
    }
  }
  if { [llength $changes] > 0 } {
    lappend rewired [list $name [[$after getMaster] getName] [llength $inputs] $changes]
  }
}

# Both databases must hold the same cells, and the respin must differ from its base
set summary "[expr { [llength $pairs] / 2 }] cells in both databases, $pins_changed pins on another net"
if { [llength $missing] > 0 || [llength $added] > 0 } {
  check_result respin_cells FAIL "[llength $missing] cells of the base missing from the respin\
    ([lrange $missing 0 4]), [llength $added] cells not in the base ([lrange $added 0 4])"
} elseif { $pins_changed == 0 } {
  check_result respin_cells FAIL "$summary: the respin database has the connections of its base"
} else {
  check_result respin_cells PASS $summary
}

# Spare gates taken
foreach spare $taken {
  lassign $spare name master use
  puts "Spare taken: $name ($master), $use"
}
set names [lmap spare $taken { lindex $spare 0 }]
set summary "spare cells taken from their tie cells: [llength $taken], at most $limit"
if { [llength $taken] > 0 } {
  append summary " ([join [lrange $names 0 9] {, }]"
  if { [llength $taken] > 10 } {
    append summary " and [expr { [llength $taken] - 10 }] more"
  }
  append summary ")"
}
if { [llength $taken] <= $limit } {
  check_result respin_gates PASS $summary
} else {
  check_result respin_gates FAIL $summary
}

# Existing cells with a new function
# A cell other than a spare has a new function when every one of its logic inputs is on another net than
# in the base and one of those nets is not driven by a spare taken by the change. Rewiring some inputs of
# a gate taps logic that is already there, and moving every input onto taken spares puts the change's
# logic ahead of the cell, whose loads keep it. A cell moved wholly onto other existing nets is used as a
# spare, and its loads lose the function that they read.
set repurposed {}
foreach cell $rewired {
  lassign $cell name master count changes
  set from_spares 1
  foreach change $changes {
    if { [lindex $change 2] ni $spare_nets } {
      set from_spares 0
    }
  }
  set pins [join [lmap change $changes { format "%s %s -> %s" {*}$change }] {, }]
  if { [llength $changes] == $count && !$from_spares } {
    lappend repurposed $name
    puts "New function: $name ($master), $pins"
  } else {
    puts "Rewired: $name ($master), [llength $changes] of $count logic inputs: $pins"
  }
}
set summary "existing cells with rewired logic inputs: [llength $rewired], with a new function: [llength $repurposed]"
if { [llength $repurposed] == 0 } {
  check_result respin_repurposed PASS $summary
} else {
  check_result respin_repurposed FAIL "$summary ([join [lrange $repurposed 0 9] {, }])"
}

check_exit
