# Nets that the ECO's route left open
# The incremental route left four untouched clock leaf nets open (final ECO run), which sign-off's routing
# check found. This session extracts the ECO's database and lists every net whose driver reaches only
# part of its loads through the extracted network; extraction stays in a session of its own, since it
# rewrites the router's patches.

# A net whose wires reach none of its pins (the clk_core port net in one ECO run, run record
# spare-share) is left out of the SPEF that is read, and listed as open with the rest.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_spef.tcl]
load_design 6_1_fill.odb 6_1_fill.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_1_opens.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
set unconnected [eco_read_spef $spef]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]

set partial 0
set names {}
foreach line [split $text "\n"] {
  if { [regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count] } {
    set partial 1
    continue
  }
  if { $partial && [regexp {^ (\S+)$} $line -> driver] } {
    set pin [sta::find_pin $driver]
    if { $pin == "NULL" || $pin == "" } {
      error "eco_opens: driver $driver not found"
    }
    lappend names [get_full_name [$pin net]]
  }
}
if { !$partial } {
  error "eco_opens: no count of partially annotated drivers in the annotation report"
}
if { [llength $names] != $count } {
  error "eco_opens: $count partially annotated drivers reported, [llength $names] read"
}
foreach name $unconnected {
  if { [[ord::get_db_block] findNet $name] == "NULL" } {
    error "eco_opens: no net $name in the database"
  }
  lappend names $name
}
set f [open $::env(RESULTS_DIR)/6_1_open_nets.txt w]
foreach name $names {
  puts $f $name
}
close $f
puts "ECO: [llength $names] open nets: $names"
