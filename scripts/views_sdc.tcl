# Stand-alone SDC of one mode at one corner, with the port budgets resolved on the final database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] views_common.tcl]

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "one corner per session, not '$corner'"
}
set mode $::env(VIEWS_MODE)
lassign [views_revision] revision
set project [file dirname [file dirname [file normalize [info script]]]]
set project_sdc [file join $project constraints coboconk_rrg_$mode.sdc]
# A speed grade's functional constraints, as the flow's settings of that grade name them
if { $mode == "func" && [info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) != "" } {
  set project_sdc $::env(FUNC_SDC)
}
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
file mkdir $work
set sdc [file join $views coboconk_rrg_$mode.$corner.sdc]
set written [file join $work coboconk_rrg_$mode.$corner.written.sdc]
set table_file [file join $work coboconk_rrg_$mode.$corner.project.tsv]
file delete $sdc $written $table_file

# Project constraints, read as sign-off reads them
# The SPEF is read before the constraints, whose port budgets measure clock arrivals, and again after
# them, because the timer keeps a reduced model of each net from the first read that a later set_load
# would not reach.
views_load
set spef [file join $views coboconk_rrg.$corner.spef]
read_spef $spef
set ::clock_tree_built 1
cd $project
source $project_sdc
cd $work
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef

views_write_table [views_timing_table] $table_file
write_sdc -no_timestamp -digits 4 $written

# Port budgets with reference pins
# A port delay with -reference_pin counts from that register's clock arrival, the late one in -max and
# the early one in -min, both in an input delay and in an output delay. The resolved delay adds that
# arrival to an input delay and takes it from an output delay, against the clock edge at the port.
set file [open $written]
set lines [split [read $file] "\n"]
close $file
set body {}
set references [dict create]
foreach line $lines {
  if { [regexp {^#+$|^# Created by write_sdc} $line] } {
    continue
  }
  if { ![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
         $line -> command delay before pin after] } {
    lappend body $line
    continue
  }
  if { ![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $before -> clock] } {
    error "no clock in: $line"
  }
  set sides {}
  foreach side {min max} {
    if { [regexp -- "-$side\\M" "$before $after"] } {
      lappend sides $side
    }
  }
  if { [llength $sides] != 1 } {
    error "a delay for both sides, or none: $line"
  }
  set side [lindex $sides 0]
  set edge [expr { [regexp -- {-clock_fall\M} "$before $after"] ? "fall" : "rise" }]
  set key [list $clock $pin $edge $side]
  if { ![dict exists $references $key] } {
    dict set references $key [views_clock_arrival $pin $clock $edge $side]
  }
  set arrival [dict get $references $key]
  if { $command == "set_input_delay" } {
    set resolved [expr { $delay + $arrival }]
  } else {
    set resolved [expr { $delay - $arrival }]
  }
  lappend body [format "%s %.6f %s %s" $command $resolved $before $after]
}
if { [lsearch -glob $body *-reference_pin*] >= 0 } {
  error "a reference pin is left in: [lindex $body [lsearch -glob $body *-reference_pin*]]"
}

# Header
set mode_name [dict get {func {functional mode} scan {scan shift mode}} $mode]
set out [open $sdc w]
puts $out "# Coboconk-RRG $revision, $mode_name, [dict get $views_corner_names $corner]"
puts $out "#"
puts $out "# Written from constraints/[file tail $project_sdc] on the final database, with this corner's parasitics."
puts $out "# Port delays count from the clock edge at the clock port, and the clocks are propagated. Each holds"
puts $out "# its budget moved by the clock latency of the register below, late in -max and early in -min: an"
puts $out "# input delay is the budget plus that latency, and an output delay the budget less it."
puts $out "#"
foreach key [lsort [dict keys $references]] {
  set arrival [dict get $references $key]
  lassign $key clock pin edge side
  puts $out [format "# %-9s %-5s %-4s %9.6f ns  %s" $clock [dict get {max late min early} $side] $edge $arrival $pin]
}
puts $out ""
puts $out [join $body "\n"]
close $out
puts "VIEWS [file tail $sdc]: [dict size $references] reference latencies resolved"
