# Hand-off views against the ports of the database they were written from

source [file join [file dirname [info script]] check_common.tcl]

set project [file dirname [file dirname [file normalize [info script]]]]
set views [check_input views VIEWS_DIR]
set odb [check_input views VIEWS_ODB]
set corners $::env(VIEWS_CORNERS)

# Files
set names {coboconk_rrg.gds coboconk_rrg.lef coboconk_rrg.v coboconk_rrg.pg.v
  coboconk_rrg_func.sdc coboconk_rrg_scan.sdc coboconk_rrg.spares.tsv}
foreach corner $corners {
  lappend names coboconk_rrg.$corner.lib coboconk_rrg.$corner.spef
}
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

# GDS, SDC and netlists
set file [open [file join $views coboconk_rrg.gds] rb]
binary scan [read $file 4] H8 header
close $file
if { $header != "00060002" } {
  check_result views_gds FAIL "coboconk_rrg.gds does not begin with a GDS header record"
}

foreach mode {func scan} {
  set name coboconk_rrg_$mode.sdc
  if { [read_text [file join $views $name]] != [read_text [file join $project constraints $name]] } {
    check_result views_sdc FAIL "$name differs from the project's constraints"
  }
}

foreach name {coboconk_rrg.v coboconk_rrg.pg.v} {
  if { ![regexp {\nmodule coboconk_rrg \(} "\n[read_text [file join $views $name]]"] } {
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
  if { ![string match "\*SPEF*" $head] || ![regexp {\*DESIGN "coboconk_rrg"} $head] } {
    check_result views_spef FAIL "coboconk_rrg.$corner.spef has no SPEF header for coboconk_rrg"
  }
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

# Spare-cell map: one row for each spare and tie cell of the database, with its master
set spare_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^spare_\d+_(tie)?\d+$} [$inst getName]] } {
    dict set spare_cells [$inst getName] [[$inst getMaster] getName]
  }
}
set rows [split [string trim [read_text [file join $views coboconk_rrg.spares.tsv]]] "\n"]
set wrong {}
if { [lindex $rows 0] != "cluster\tx_um\ty_um\tcell\tmaster\tuse" } {
  lappend wrong "header '[lindex $rows 0]'"
}
set listed [dict create]
foreach row [lrange $rows 1 end] {
  lassign [split $row "\t"] cluster x y name master use
  if { ![dict exists $spare_cells $name] || [dict get $spare_cells $name] != $master || $use == "" } {
    lappend wrong $name
  }
  dict set listed $name 1
}
if { [dict size $listed] != [dict size $spare_cells] } {
  lappend wrong "[dict size $listed] cells listed, [dict size $spare_cells] in the database"
}
if { [dict size $spare_cells] == 0 || [llength $wrong] > 0 } {
  check_result views_spares FAIL "coboconk_rrg.spares.tsv: [join [lrange $wrong 0 9] {, }]"
} else {
  check_result views_spares PASS "coboconk_rrg.spares.tsv lists all [dict size $spare_cells] spare and tie cells"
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
