# Timing of a handed-off SDC against the project's constraints, at one mode and corner

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] views_common.tcl]
source [file join [file dirname [info script]] check_common.tcl]

set corner $::env(CORNERS)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set name coboconk_rrg_$mode.$corner.sdc
set sdc [file join $views $name]
set spef [file join $views coboconk_rrg.$corner.spef]
set project_table [file join $::env(VIEWS_WORK) coboconk_rrg_$mode.$corner.project.tsv]
foreach path [list $sdc $spef $project_table] {
  if { ![file exists $path] } {
    check_result views_sdc_timing FAIL "$name: $path does not exist"
    check_exit
  }
}

# The view's SDC alone
# Tcl's source is refused while the SDC is read, so that nothing outside it takes part.
views_load
rename ::source views_source
proc ::source { args } {
  error "source $args"
}
set failed [catch { read_sdc $sdc } message]
rename ::source ""
rename views_source ::source
if { $failed } {
  check_result views_sdc_timing FAIL "$name can't be read on its own: $message"
  check_exit
}
read_spef $spef

# Ports and endpoints against the project's constraints in the session that resolved them
set expected [views_read_table $project_table]
set found [views_timing_table]
set differences {}
set largest 0.0
dict for {key value} $expected {
  if { ![dict exists $found $key] } {
    lappend differences "$key: missing"
    continue
  }
  if { [dict get $found $key] == $value } {
    continue
  }
  if { [catch { expr { abs([dict get $found $key] - $value) } } difference] } {
    set difference inf
  }
  if { $difference != "inf" } {
    set largest [expr { max($largest, $difference) }]
  }
  # Three scan-mode endpoints of revision 1 read 14 to 36 fs apart, for a reason not traced, so the
  # check allows 0.1 ps. The damaged copy moves a budget by 0.1 ns.
  if { $difference == "inf" || $difference > 1e-4 } {
    lappend differences [format "%s: %.6f, project %.6f" $key [dict get $found $key] $value]
  }
}
dict for {key value} $found {
  if { ![dict exists $expected $key] } {
    lappend differences "$key: not in the project's timing"
  }
}
set ports [llength [lsearch -all -glob [dict keys $expected] {slack * max rise}]]
set ends [llength [lsearch -all -glob [dict keys $expected] {endpoint *}]]
if { [dict size $expected] == 0 || $ports == 0 } {
  check_result views_sdc_timing FAIL "$name: the project's timing table [file tail $project_table] is empty"
} elseif { [llength $differences] > 0 } {
  check_result views_sdc_timing FAIL "$name: [llength $differences] of [dict size $expected] values differ from the project's constraints: [join [lrange $differences 0 4] {; }]"
} else {
  check_result views_sdc_timing PASS [format "%s: %d ports and %d endpoint checks as with the project's constraints, largest difference %.1e ns" \
    $name $ports $ends $largest]
}
check_exit
