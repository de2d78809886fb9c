# Hand-off views against the ports of the database they were written from

source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] views_common.tcl]

set views [check_input views VIEWS_DIR]
set odb [check_input views VIEWS_ODB]
set corners $::env(VIEWS_CORNERS)
set modes $::env(VIEWS_MODES)
if { [catch { views_revision } found] } {
  check_result views_files FAIL $found
  check_exit
}
lassign $found revision changes

# Files
set names {coboconk_rrg.gds coboconk_rrg.lef coboconk_rrg.v coboconk_rrg.pg.v coboconk_rrg.synth.v
  coboconk_rrg.spares.tsv}
set sdc_names {}
foreach corner $corners {
  lappend names coboconk_rrg.$corner.lib coboconk_rrg.$corner.spef
  foreach mode $modes {
    lappend sdc_names coboconk_rrg_$mode.$corner.sdc
  }
}
lappend names {*}$sdc_names
set missing {}
foreach name $names {
  set path [file join $views $name]
  if { ![file exists $path] || [file size $path] == 0 } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  check_result views_files FAIL "missing or empty in $views: [join $missing {, }]"
  check_exit
}
check_result views_files PASS "[llength $names] views in $views"

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc first_line { path } {
  set file [open $path]
  gets $file line
  close $file
  return $line
}

# Revision named in the first line of every text view
set unnamed {}
foreach name $names {
  if { $name != "coboconk_rrg.gds"
       && ![string match "*Coboconk-RRG $revision, *" [first_line [file join $views $name]]] } {
    lappend unnamed $name
  }
}
if { [llength $unnamed] > 0 } {
  check_result views_revision FAIL "[llength $unnamed] views do not name $revision in their first line: [join $unnamed {, }]"
} else {
  check_result views_revision PASS "every text view names $revision in its first line"
}

# GDS and netlists
set file [open [file join $views coboconk_rrg.gds] rb]
binary scan [read $file 4] H8 header
close $file
if { $header != "00060002" } {
  check_result views_gds FAIL "coboconk_rrg.gds does not begin with a GDS header record"
}

foreach name {coboconk_rrg.v coboconk_rrg.pg.v coboconk_rrg.synth.v} {
  if { ![regexp {\nmodule coboconk_rrg *\(} "\n[read_text [file join $views $name]]"] } {
    check_result views_netlist FAIL "$name has no module coboconk_rrg"
  }
}
set physical [regexp -all -line {^\s*sg13g2_(fill|decap|antenna)} [read_text [file join $views coboconk_rrg.v]]]
if { $physical > 0 } {
  check_result views_netlist FAIL "coboconk_rrg.v holds $physical fill, decap or antenna cells"
}

foreach corner $corners {
  set file [open [file join $views coboconk_rrg.$corner.spef]]
  set head [read $file 4096]
  close $file
  if { ![regexp {(^|\n)\*SPEF } $head] || ![regexp {\*DESIGN "coboconk_rrg"} $head] } {
    check_result views_spef FAIL "coboconk_rrg.$corner.spef has no SPEF header for coboconk_rrg"
  }
}

# SDC on its own
# Each SDC is run in an interpreter that knows only SDC commands, so a source, a read or any other Tcl
# command fails it. A word that looks like a file path fails it too, and so does a port delay that still
# counts from a reference pin, since the budgets must be numbers.
set sdc_commands {current_design create_clock create_generated_clock set_clock_uncertainty
  set_propagated_clock set_clock_latency set_clock_transition set_clock_groups set_input_delay
  set_output_delay set_load set_driving_cell set_input_transition set_case_analysis set_timing_derate
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_units set_operating_conditions set_logic_zero set_logic_one
  set_sense set_clock_sense set_ideal_network}
set object_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers list}

proc sdc_word_check { command args } {
  foreach word $args {
    if { [regexp {^(/|~|\.\.?/)|\.(tcl|sdc|lib|v|spef|lef|gds|db|odb)$} $word] } {
      error "$command names a file: $word"
    }
  }
  if { $command in {set_input_delay set_output_delay} && [lsearch -glob $args -ref*] >= 0 } {
    error "$command keeps a reference pin"
  }
  return "$command:[join $args]"
}

set standalone 0
foreach name $sdc_names {
  set reader [interp create -safe]
  foreach command [$reader eval { info commands }] {
    $reader hide $command
  }
  foreach command [concat $sdc_commands $object_commands] {
    $reader alias $command sdc_word_check $command
  }
  set command ""
  set number 0
  set start 0
  set failure ""
  foreach line [split [read_text [file join $views $name]] "\n"] {
    incr number
    if { $command == "" } {
      set start $number
    }
    append command $line "\n"
    if { ![info complete $command] } {
      continue
    }
    if { [catch { $reader eval $command } message] } {
      set failure "line $start: $message"
      break
    }
    set command ""
  }
  if { $failure == "" && [string trim $command] != "" } {
    set failure "line $start: incomplete command"
  }
  if { $failure != "" } {
    check_result views_sdc FAIL "$name does not stand alone, $failure"
  } else {
    incr standalone
  }
  interp delete $reader
  set head [first_line [file join $views $name]]
  if { ![regexp {, (functional|scan shift) mode, (slow|typical|fast) corner} $head] } {
    check_result views_sdc FAIL "$name does not name its mode and corner in its first line"
  }
}
if { $standalone == [llength $sdc_names] } {
  check_result views_sdc PASS "all $standalone SDC files hold SDC commands only, with no file and no reference pin"
}

# Ports of the database, and the inputs that reach a cell
read_db $odb
set ports {}
set connected {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  lappend ports $name
  set net [$bterm getNet]
  if { [$bterm getIoType] == "INPUT" && $net != "NULL" && [llength [$net getITerms]] > 0 } {
    lappend connected $name
  }
}
set ports [lsort $ports]

# Spare-cell map: one row for each spare and tie cell of the database, with its master, its use in this
# revision, and what change A and change B do with it
# A spare is in use once one of its logic inputs leaves the cluster's tie cells, as the spare-cell check
# counts it. Only D counts on a spare flop, whose scan, clock and reset pins are wired from the start.
proc spare_use { inst } {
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

set spare_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^spare_\d+_(tie)?\d+$} [$inst getName] -> tie] } {
    set use [expr { $tie != "" ? "tie" : [spare_use $inst] }]
    dict set spare_cells [$inst getName] [list [[$inst getMaster] getName] $use]
  }
}
set rows [split [string trim [read_text [file join $views coboconk_rrg.spares.tsv]]] "\n"]
set wrong {}
if { [lindex $rows 1] != "cluster\tx_um\ty_um\tcell\tmaster\tuse\tchange_a\tchange_b" } {
  lappend wrong "header '[lindex $rows 1]'"
}
set listed [dict create]
set by_change [dict create a 0 b 0]
set unbuilt 0
foreach row [lrange $rows 2 end] {
  set fields [split $row "\t"]
  lassign $fields cluster x y name master use change_a change_b
  if { [llength $fields] != 8 || [lsearch -exact $fields ""] >= 0 || ![dict exists $spare_cells $name] } {
    lappend wrong "row '$row'"
    continue
  }
  dict set listed $name 1
  lassign [dict get $spare_cells $name] database_master database_use
  if { $database_master != $master || $database_use != $use } {
    lappend wrong "$name is $database_master, $database_use in the database"
  }

  # The use in this revision follows from the changes that it contains
  set expected free
  foreach change {a b} value [list $change_a $change_b] {
    if { $value ni {- {not built}} } {
      if { ![regexp {^(drives \S+|output open)$} $value] } {
        lappend wrong "$name: change_$change '$value'"
      }
      dict incr by_change $change
      if { $change in $changes } {
        set expected "used, $value"
      }
    }
  }
  if { $change_a == "not built" } {
    lappend wrong "$name: change A not built"
  }
  if { $change_b == "not built" } {
    incr unbuilt
  }
  if { $use != "tie" && $use != $expected } {
    lappend wrong "$name is '$use' in $revision, expected '$expected'"
  }
}
if { [dict size $listed] != [dict size $spare_cells] } {
  lappend wrong "[dict size $listed] cells listed, [dict size $spare_cells] in the database"
}
if { [dict get $by_change a] == 0 && $revision ni $::views_rtl_change_a } {
  lappend wrong "no spare used by change A"
}
if { [dict get $by_change a] > 0 && $revision in $::views_rtl_change_a } {
  lappend wrong "spares used by change A, which is in the RTL of $revision"
}
if { $unbuilt != 0 && ($unbuilt != [dict size $listed] || "b" in $changes) } {
  lappend wrong "change B not built in $unbuilt rows of [dict size $listed]"
}
if { [dict size $spare_cells] == 0 || [llength $wrong] > 0 } {
  check_result views_spares FAIL "coboconk_rrg.spares.tsv: [join [lrange $wrong 0 9] {, }]"
} else {
  check_result views_spares PASS [format "coboconk_rrg.spares.tsv lists all %d spare and tie cells as used in %s, %d used by change A, %s" \
    [dict size $spare_cells] $revision [dict get $by_change a] \
    [expr { $unbuilt > 0 ? "change B not built" : "[dict get $by_change b] used by change B" }]]
}

proc compare_ports { check view found } {
  set missing {}
  foreach port $::ports {
    if { [lsearch -exact -sorted $found $port] < 0 } {
      lappend missing $port
    }
  }
  set extra {}
  foreach port $found {
    if { [lsearch -exact -sorted $::ports $port] < 0 } {
      lappend extra $port
    }
  }
  if { [llength $missing] > 0 || [llength $extra] > 0 } {
    check_result $check FAIL "$view lacks [llength $missing] ports ([join [lrange $missing 0 9] {, }]) and has [llength $extra] others ([join [lrange $extra 0 9] {, }])"
  } else {
    check_result $check PASS "$view has all [llength $::ports] ports"
  }
}

# Abstract
read_lef -library [file join $views coboconk_rrg.lef]
set master [[ord::get_db] findMaster coboconk_rrg]
if { $master == "NULL" } {
  check_result views_lef FAIL "coboconk_rrg.lef has no macro coboconk_rrg"
} else {
  set pins {}
  set bare {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
    if { [llength [$mterm getMPins]] == 0 } {
      lappend bare [$mterm getName]
    }
  }
  compare_ports views_lef coboconk_rrg.lef [lsort $pins]
  if { [llength $bare] > 0 } {
    check_result views_lef FAIL "pins without shapes: [join [lrange $bare 0 9] {, }]"
  }
}

# Timing models
# Every input of a clock's interface that reaches a cell must carry a setup arc to that clock.
set interfaces {
  clk_core {obj_valid obj_data*}
  clk_ctrl {s_axi_*}
  clk_link {req_ready}
}
foreach corner $corners {
  set name coboconk_rrg.$corner.lib
  if { [catch { read_liberty [file join $views $name] } message] } {
    check_result views_liberty FAIL "$name can't be read: $message"
    continue
  }
  set cell [get_lib_cells -quiet coboconk_rrg_$corner/coboconk_rrg]
  if { $cell == "" } {
    check_result views_liberty FAIL "$name has no cell coboconk_rrg in library coboconk_rrg_$corner"
    continue
  }

  set bits {}
  set ports_of_cell [$cell liberty_port_iterator]
  while { [$ports_of_cell has_next] } {
    set port [$ports_of_cell next]
    if { [$port is_bus] } {
      set members [$port member_iterator]
      while { [$members has_next] } {
        lappend bits [get_name [$members next]]
      }
      $members finish
    } else {
      lappend bits [get_name $port]
    }
  }
  $ports_of_cell finish
  compare_ports views_liberty $name [lsort $bits]

  set setup {}
  foreach arcs [$cell timing_arc_sets] {
    if { [$arcs role] == "setup" && [$arcs from] != "NULL" } {
      dict lappend setup [get_name [$arcs from]] [get_name [$arcs to]]
    }
  }
  dict for {clock patterns} $interfaces {
    set checked 0
    set lacking {}
    foreach port $connected {
      foreach pattern $patterns {
        if { [string match $pattern $port] } {
          incr checked
          if { ![dict exists $setup $clock] || [lsearch -exact [dict get $setup $clock] $port] < 0 } {
            lappend lacking $port
          }
          break
        }
      }
    }
    if { $checked == 0 } {
      check_result views_liberty FAIL "$name: no connected input of $clock found"
    } elseif { [llength $lacking] > 0 } {
      check_result views_liberty FAIL "$name: [llength $lacking] of $checked inputs of $clock without a setup arc ([join [lrange $lacking 0 9] {, }])"
    } else {
      check_result views_liberty PASS "$name: all $checked connected inputs of $clock have a setup arc"
    }
  }
}

check_exit
