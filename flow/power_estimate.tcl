# Workload power of a database before routing, at the typical corner, by estimate
# The activity is sign-off's of an earlier run (ACTIVITY), matched by pin name, so registers, SRAMs and
# ports keep their measured activity and the logic between them is propagated. A clock buffer or gate
# that the earlier run did not have gets the highest clock-pin rate of the sinks below it. Wires are the
# placement or global-route estimate. The result is an estimate for judging a clock tree before routing,
# written as an instances table in the form of sign-off's, for scripts/power_breakdown.tcl.

foreach variable {ODB ACTIVITY OUT} {
  if { ![info exists ::env($variable)] || $variable != "OUT" && ![file exists $::env($variable)] } {
    puts "power estimate: input $variable is missing"
    exit 1
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_typ_1p20V_25C.lib
}
read_db $::env(ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}

set ::clock_tree_built 1
set ::env(FUNC_SDC) [file join [file dirname [file dirname [file normalize [info script]]]] constraints coboconk_rrg_func.sdc]
source $::env(FUNC_SDC)
if { [[ord::get_db_block] getGCellGrid] != "NULL" && ![catch { estimate_parasitics -global_routing }] } {
  puts "power estimate: parasitics from the global route"
} else {
  estimate_parasitics -placement
  puts "power estimate: parasitics from the placement"
}

# Measured activity by pin name
namespace eval ::so {}
set file [open $::env(ACTIVITY)]
set matched 0
while { [gets $file line] >= 0 } {
  if { [regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty] } {
    set ::so::activity([string map {\\ {}} $name]) [list $rate $duty]
  }
}
close $file
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if { [info exists ::so::activity($name)] } {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr matched
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [info exists ::so::activity($name)] } {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}

# Clock buffers and gates without a measured activity take the highest rate of the clock pins below them
set block [ord::get_db_block]
proc tree_rate { net } {
  if { [info exists ::tree_rates([$net getName])] } {
    return $::tree_rates([$net getName])
  }
  set rate 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set key [string map {\\ {}} [$inst getName]].[[$iterm getMTerm] getName]
    if { [regexp {^sg13g2_(buf|inv)_} $master] } {
      set output [[$inst findITerm [expr { [string match *inv* $master] ? "Y" : "X" }]] getNet]
      if { $output != "NULL" } {
        set rate [expr { max($rate, [tree_rate $output]) }]
      }
    } elseif { $master == "sg13g2_slgcp_1" } {
      set gclk "[string map {\\ {}} [$inst getName]].GCLK"
      set rate [expr { max($rate, [info exists ::so::activity($gclk)] ? [lindex $::so::activity($gclk) 0] :
        [tree_rate [[$inst findITerm GCLK] getNet]]) }]
    } elseif { [info exists ::so::activity($key)] } {
      set rate [expr { max($rate, [lindex $::so::activity($key) 0]) }]
    }
  }
  set ::tree_rates([$net getName]) $rate
  return $rate
}
set derived 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_(buf|inv)_} $master] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if { $input == "NULL" || [$input getSigType] != "CLOCK" && ![string match clknet_* [$input getName]] } {
    continue
  }
  set output_pin [expr { [string match *inv* $master] ? "Y" : "X" }]
  set key [string map {\\ {}} [$inst getName]].A
  if { [info exists ::so::activity($key)] } {
    continue
  }
  set output [[$inst findITerm $output_pin] getNet]
  set rate [expr { $output == "NULL" ? [tree_rate $input] : [tree_rate $output] }]
  foreach pin [list A $output_pin] {
    sta::set_power_pin_activity [get_pins [$inst getName]/$pin] $rate 0.5
  }
  incr derived
}
puts "power estimate: $matched pins matched by name, $derived clock buffers given the rate of their sinks"

# Instances table and totals
set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
