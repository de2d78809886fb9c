# Hold delay cells by the clock pair they serve, and the slack between clk_core and clk_ctrl
# Reads REPORT_ODB with the tree's constraints; SPEF_SLOW and SPEF_FAST give extracted parasitics,
# otherwise they are estimated from the placement.

source $::env(SCRIPTS_DIR)/load.tcl
set stem [file rootname [file tail $::env(REPORT_ODB)]]
load_design $stem.odb $stem.sdc
set ::clock_tree_built 1
source $::env(TREE_SDC)
if { [info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) != "" } {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
  set source "extracted parasitics"
} else {
  source [file join [file dirname [info script]] rc_corners.tcl]
  ::corner_rc
  estimate_parasitics -placement
  set source "placement estimates"
}

# Delay cells and hold buffers, by the clocks of the worst hold path through each, and by its kind: scan
# shift where it ends on a scan flop's scan input, an SRAM input, or a functional path between registers
set pairs [dict create]
set kinds [dict create]
set shared 0
set details {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_dlygate* $master] && ![string match hold* [$inst getName]] } {
    continue
  }
  incr cells
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if { $output == "" || $output == "NULL" } {
    error "clock_pairs: no output pin found for [$inst getName]"
  }
  set path_ends [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1]
  if { [llength $path_ends] == 0 } {
    dict incr pairs "unconstrained"
    continue
  }
  set path_end [lindex $path_ends 0]
  set launch [get_name [get_property $path_end startpoint_clock]]
  set capture [get_name [get_property $path_end endpoint_clock]]
  dict incr pairs "$launch to $capture"
  set end_pin [get_property $path_end endpoint]
  set endpoint [get_full_name $end_pin]
  if { [catch { get_property [get_cells -of_objects $end_pin] ref_name } end_cell] } {
    set end_cell ""
  }
  if { [string match */SCD $endpoint] } {
    set kind "scan shift"
  } elseif { [string match RM_IHPSG13_* $end_cell] } {
    set kind "SRAM input"
  } else {
    set kind "functional"
  }
  dict incr kinds "$kind, $launch to $capture"
  if { [info exists ::env(HOLD_DETAIL)] && $::env(HOLD_DETAIL) != "" } {
    lappend details [list [$inst getName] $kind $launch $capture [get_full_name [get_property $path_end startpoint]] \
      $endpoint [get_property $path_end slack]]
  }
  # A cell whose output also reaches a functional data pin delays that path's setup too
  if { $kind == "scan shift" } {
    foreach pin [get_fanout -from $output -endpoints_only -flat] {
      if { ![string match */SCD [get_full_name $pin]] } {
        incr shared
        break
      }
    }
  }
}

puts "Clock pairs ($stem, $source): $cells delay cells and hold buffers"
dict for { pair count } [lsort -stride 2 -index 0 $pairs] {
  puts [format "Clock pairs: %-24s %5d" $pair $count]
}

dict for { kind count } [lsort -stride 2 -index 0 $kinds] {
  puts [format "Hold kinds: %-36s %5d" $kind $count]
}
puts "Hold kinds: $shared scan-shift cells also delay a functional path"
if { [info exists ::env(HOLD_DETAIL)] && $::env(HOLD_DETAIL) != "" } {
  set f [open $::env(HOLD_DETAIL) w]
  puts $f "cell\tkind\tlaunch\tcapture\tstartpoint\tendpoint\tslack"
  foreach row $details {
    puts $f [join $row "\t"]
  }
  close $f
}

# Worst slack between the two related clocks, each way, at each corner
foreach { from to } { clk_core clk_ctrl clk_ctrl clk_core } {
  foreach corner { slow fast } {
    set slacks {}
    foreach delay { max min } {
      set path_ends [find_timing_paths -from [all_registers -clock $from -clock_pins] \
        -to [all_registers -clock $to -data_pins] -path_delay $delay -corner $corner]
      if { [llength $path_ends] == 0 } {
        error "clock_pairs: no $delay path from $from to $to at $corner"
      }
      lappend slacks [get_property [lindex $path_ends 0] slack]
    }
    puts [format "Clock pairs: %s to %s at %s, setup %.3f ns, hold %.3f ns" $from $to $corner {*}$slacks]
  }
}
