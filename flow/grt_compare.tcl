# Slack at the slow corner of a set of endpoints, with each path's clock arrivals, cell delays and wire
# delays net by net, either by the flow's global-route estimate (COMPARE_MODE=estimate: the global-route
# database routed globally again, and the flow's layer values as the repairs of that stage take them) or by the
# extraction of the routed database (COMPARE_MODE=extract: its SPEF, as the timing ECO and sign-off
# extract it). scripts/grt_compare.py sets the two files side by side.
#
# Endpoints: the COMPARE_COUNT worst setup endpoints of this session, and those listed in
# COMPARE_ENDPOINTS, so that the extracted session's worst list can be timed in the estimate session.

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(COMPARE_MODE)
if { $mode == "estimate" } {
  load_design 5_1_grt.odb 5_1_grt.sdc
  set ::clock_tree_built 1
  source $::env(TREE_SDC)
  source [file join [file dirname [info script]] rc_corners.tcl]
  ::corner_rc
  # The guides file gives no parasitics (GRT-0008), so the placed database is routed globally again with
  # the stage's settings
  source $::env(FASTROUTE_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
} elseif { $mode == "extract" } {
  load_design 6_final.odb 6_final.sdc
  set ::clock_tree_built 1
  source $::env(TREE_SDC)
  read_spef -corner slow $::env(COMPARE_SPEF)
} else {
  error "grt_compare: COMPARE_MODE is estimate or extract"
}

proc pin_inst { name } {
  set cut [string last "/" $name]
  return [expr { $cut < 0 ? "" : [string range $name 0 [expr { $cut - 1 }]] }]
}

set endpoints {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $::env(COMPARE_COUNT) \
  -endpoint_path_count 1 -sort_by_slack] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
# The listed endpoints replace this session's own, each timed from the startpoint given beside it
set starts [dict create]
if { [info exists ::env(COMPARE_ENDPOINTS)] && $::env(COMPARE_ENDPOINTS) != "" } {
  set endpoints {}
  set f [open $::env(COMPARE_ENDPOINTS)]
  foreach line [split [read $f] "\n"] {
    lassign [split $line "\t"] endpoint start
    if { $endpoint != "" } {
      lappend endpoints $endpoint
      dict set starts $endpoint $start
    }
  }
  close $f
}

# Paths first, then pin arrivals: asking a pin can start a new search, which frees the paths
set rows {}
set net_rows {}
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if { [llength $pin] != 1 } {
    set pin [get_ports -quiet $endpoint]
  }
  if { [llength $pin] != 1 } {
    puts "grt_compare: endpoint $endpoint not found"
    continue
  }
  set from {}
  if { [dict exists $starts $endpoint] } {
    set start [get_pins -quiet [dict get $starts $endpoint]]
    if { [llength $start] != 1 } {
      set start [get_ports -quiet [dict get $starts $endpoint]]
    }
    if { [llength $start] == 1 } {
      set from [list -from $start]
    }
  }
  set path [lindex [find_timing_paths -path_delay max -corner slow {*}$from -to $pin] 0]
  if { $path == "" } {
    continue
  }
  set points [get_property $path points]
  set launch ""
  set cell_ns 0.0
  set wire_ns 0.0
  set previous ""
  set previous_arrival ""
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if { $launch == "" } {
      set launch $arrival
    }
    if { $previous != "" } {
      set step [expr { $arrival - $previous_arrival }]
      if { [pin_inst $name] != "" && [pin_inst $name] == [pin_inst $previous] } {
        set cell_ns [expr { $cell_ns + $step }]
        lappend net_rows [list $endpoint cell $previous $name $step]
      } else {
        set wire_ns [expr { $wire_ns + $step }]
        lappend net_rows [list $endpoint wire $previous $name $step]
      }
    }
    set previous $name
    set previous_arrival $arrival
  }
  lappend rows [list $endpoint [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] $launch $cell_ns $wire_ns]
}

set out [open $::env(COMPARE_OUT).paths.tsv w]
puts $out "endpoint\tslack\tstartpoint\tlaunch_ns\tcapture_ns\tcell_ns\twire_ns"
foreach row $rows {
  lassign $row endpoint slack startpoint launch cell_ns wire_ns
  set capture 0.0
  set inst [pin_inst $endpoint]
  if { $inst != "" } {
    set port [string range $endpoint [expr { [string length $inst] + 1 }] end]
    set clock_name CLK
    if { [regexp {^([AB])_} $port -> side] } {
      set clock_name ${side}_CLK
    }
    set clock_pin [get_pins -quiet $inst/$clock_name]
    if { [llength $clock_pin] == 1 } {
      set capture [get_property $clock_pin arrival_max_rise]
    }
  }
  puts $out [format "%s\t%.4f\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $endpoint $slack $startpoint $launch $capture $cell_ns $wire_ns]
}
close $out

set out [open $::env(COMPARE_OUT).arcs.tsv w]
puts $out "endpoint\tkind\tfrom\tto\tdelay_ns"
foreach row $net_rows {
  puts $out [join [lreplace $row 4 4 [format %.4f [lindex $row 4]]] "\t"]
}
close $out
puts "grt_compare: [llength $rows] paths by $mode written to $::env(COMPARE_OUT).*"
