# Nets that received antenna diodes in detailed routing: the diodes in the routed database that the global
# route's database lacks, each with its net's routed length by layer, pins and driver. Shows what the
# global route's own antenna repair missed.
#
#   BEFORE=5_1_grt.odb AFTER=5_route.odb openroad -exit -no_init flow/antenna_nets.tcl

proc diodes { block } {
  set found [dict create]
  foreach inst [$block getInsts] {
    if { [string match sg13g2_antennanp* [[$inst getMaster] getName]] } {
      set net ""
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
          set net [[$iterm getNet] getName]
        }
      }
      dict set found [$inst getName] $net
    }
  }
  return $found
}

# The global route's diodes, listed in a session of its own
if { [info exists ::env(DIODE_LIST)] } {
  read_db $::env(BEFORE)
  set f [open $::env(DIODE_LIST) w]
  puts $f [join [dict keys [diodes [ord::get_db_block]]] "\n"]
  close $f
  exit 0
}
set list [file join [file dirname $::env(AFTER)] antenna_nets_before.txt]
exec env DIODE_LIST=$list openroad -exit -no_init [info script] >@ stdout 2>@ stderr
set f [open $list]
set before [dict create]
foreach name [split [string trim [read $f]] "\n"] {
  dict set before $name ""
}
close $f
file delete $list
read_db $::env(AFTER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set after [diodes $block]
set nets [dict create]
dict for { name net } $after {
  if { ![dict exists $before $name] && $net != "" } {
    dict incr nets $net
  }
}
puts "antenna_nets: [dict size $before] diodes after global routing, [dict size $after] after detailed routing"
puts "antenna_nets: [dict size $nets] nets took the [expr { [dict size $after] - [dict size $before] }] new diodes"
puts "net\tdiodes\tpins\tdriver\tlength_um\tMetal2\tMetal3\tMetal4\tMetal5"
dict for { name count } $nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set driver_name [expr { $driver == "NULL" ? "port" : [[[$driver getInst] getMaster] getName] }]
  set lengths [dict create Metal2 0 Metal3 0 Metal4 0 Metal5 0]
  set wire [$net getWire]
  set total 0.0
  if { $wire != "NULL" } {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while { 1 } {
      set op [$decoder next]
      if { $op == $odb::dbWireDecoder_END_DECODE } { break }
      if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT } {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
        set point [$decoder getPoint]
        if { $last != {} && [dict exists $lengths $layer] } {
          set step [expr { (abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu) }]
          dict set lengths $layer [expr { [dict get $lengths $layer] + $step }]
          set total [expr { $total + $step }]
        }
        set last $point
      } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
        set via [expr { $op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
        set layer [[$via getTopLayer] getName]
      }
    }
  }
  puts [format "%s\t%d\t%d\t%s\t%.0f\t%.0f\t%.0f\t%.0f\t%.0f" $name $count [llength [$net getITerms]] $driver_name $total \
    [dict get $lengths Metal2] [dict get $lengths Metal3] [dict get $lengths Metal4] [dict get $lengths Metal5]]
}
