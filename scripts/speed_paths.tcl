# Every failing setup endpoint of a routed database at the slow corner with sign-off's extracted
# parasitics, under a given functional SDC: one line per endpoint with its slack, start, logic depth,
# the wire and cell delay of its worst path, the clock arrivals at both ends, and the cells it crosses.
# scripts/speed_groups.py groups the lines by the logic that the paths cross.
#
#   ODB=... SPEF=... SDC=... OUT=file.tsv openroad -exit -no_init -threads 8 scripts/speed_paths.tcl

foreach variable {ODB SPEF SDC OUT FLOW_HOME PDK_ROOT} {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    puts stderr "speed_paths: $variable is not set"
    exit 1
  }
}
foreach variable {ODB SPEF SDC} {
  if { ![file exists $::env($variable)] } {
    puts stderr "speed_paths: $variable $::env($variable) does not exist"
    exit 1
  }
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
set clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# The instance of a pin from its flat name, empty for a port
proc pin_inst { pin } {
  set name [get_full_name $pin]
  set cut [string last "/" $name]
  if { $cut < 0 } {
    return ""
  }
  return [string range $name 0 [expr { $cut - 1 }]]
}

set slack_max [expr { [info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0 }]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set out [open $::env(OUT) w]
set rows {}
puts $out "slack\tendpoint\tstartpoint\tend_clock\tdepth\tcell_ns\twire_ns\tlaunch_ns\tcapture_ns\tcells"
foreach path $paths {
  set points [get_property $path points]
  set cells {}
  set cell_ns 0.0
  set wire_ns 0.0
  set previous_arrival ""
  set previous_pin ""
  set launch ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous_arrival != "" } {
      set step [expr { $arrival - $previous_arrival }]
      set previous_inst [pin_inst $previous_pin]
      set inst [pin_inst $pin]
      if { $inst != "" && $inst == $previous_inst } {
        set cell_ns [expr { $cell_ns + $step }]
      } else {
        set wire_ns [expr { $wire_ns + $step }]
      }
    }
    if { $launch == "" } {
      set launch $arrival
    }
    set name [pin_inst $pin]
    if { $name != "" } {
      if { [lindex $cells end] != $name } {
        lappend cells $name
      }
    }
    set previous_arrival $arrival
    set previous_pin $pin
  }
  set depth [expr { [llength $cells] - 1 }]
  set startpoint [get_full_name [get_property $path startpoint]]
  set end_clock [get_property [get_property $path endpoint_clock] name]
  set endpoint [get_full_name [get_property $path endpoint]]
  lappend rows [list [get_property $path slack] $endpoint $startpoint $end_clock $depth $cell_ns $wire_ns \
    $launch [join $cells " "]]
}

# Clock arrival at the capturing register's or SRAM port's clock pin, none at an output port. It is asked
# once every path is read: a pin's arrival can start a new search, which frees the paths found above.
foreach row $rows {
  lassign $row slack endpoint startpoint end_clock depth cell_ns wire_ns launch cells
  set capture 0.0
  set cut [string last "/" $endpoint]
  set inst [expr { $cut < 0 ? "" : [string range $endpoint 0 [expr { $cut - 1 }]] }]
  if { $inst != "" } {
    set port [string range $endpoint [expr { [string length $inst] + 1 }] end]
    set clock_name CLK
    if { [regexp {^([AB])_} $port -> side] } {
      set clock_name ${side}_CLK
    }
    set clock_pin [get_pins -quiet $inst/$clock_name]
    if { [llength $clock_pin] != 1 } {
      puts stderr "speed_paths: no clock pin $inst/$clock_name"
      exit 1
    }
    set capture [get_property $clock_pin arrival_max_rise]
  }
  puts $out [format "%.4f\t%s\t%s\t%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f\t%s" $slack $endpoint $startpoint $end_clock \
    $depth $cell_ns $wire_ns $launch $capture $cells]
}
close $out
puts "speed_paths: [llength $paths] failing endpoints written to $::env(OUT)"
