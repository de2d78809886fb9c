# Scan chains stitched by location into the RTL's scan ports

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::buffer_master [$db findMaster sg13g2_buf_4]

# First stages of rrg_sync and rrg_reset_sync
set ::first_stage {(_reset|_pin_sync)\.stage\\\[0\\\]|_(gray|ready)_sync\.stage}

proc domain_flops { clock } {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [$inst findITerm SCD] != "NULL" } {
      lappend flops $inst
    }
  }
  return $flops
}

# Serpentine through bands of the given height, west to east and back
proc snake { flops band } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    lappend keyed [list $inst $row [expr { $row % 2 ? -$x : $x }]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item $keyed { lindex $item 0 }]
}

# A chain must not end on a synchronizer's first stage, whose output may be metastable
proc fix_chain_end { chain } {
  set last [expr { [llength $chain] - 1 }]
  set index $last
  while { $index > 0 && [regexp $::first_stage [[lindex $chain $index] getName]] } {
    incr index -1
  }
  if { $index != $last } {
    set keep [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keep
  }
  return $chain
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_buffer { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min($x, [$core xMax] - 10 * [$block getDbUnitsPerMicron])) }]
  set y [expr { max([$core yMin], min($y, [$core yMax])) }]
  set name [string map {[ _ ] {}} "scan_port_$port"]
  set inst [odb::dbInst_create $block $::buffer_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc input_net { port } {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set buffer [port_buffer $port]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "[$port_net getName]_buffered"]
  [$buffer findITerm X] connect $net
  return $net
}

proc connect_input { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Chains by domain: six core chains cut from one serpentine, then control and link
set core_order [snake [domain_flops clk_core] [expr { 60 * $dbu }]]
set chains {}
set count [llength $core_order]
for { set i 0 } { $i < 6 } { incr i } {
  set first [expr { $i * $count / 6 }]
  set last [expr { ($i + 1) * $count / 6 - 1 }]
  lappend chains [lrange $core_order $first $last]
}
lappend chains [snake [domain_flops clk_ctrl] [expr { 30 * $dbu }]]
lappend chains [snake [domain_flops clk_link] [expr { 30 * $dbu }]]

# Scan enable from its port buffer to every scan flop
set enable_net [input_net scan_en]

set total 0
for { set i 0 } { $i < 8 } { incr i } {
  set chain [fix_chain_end [lindex $chains $i]]
  set previous [input_net "scan_in\[$i\]"]
  set length 0.0
  set from {}
  foreach inst $chain {
    connect_input $inst SCD $previous
    connect_input $inst SCE $enable_net
    set previous [output_net $inst Q]
    lassign [$inst getLocation] x y
    if { $from != {} } {
      set length [expr { $length + abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]) }]
    }
    set from [list $x $y]
  }

  # The port's tie cell gives way to a buffer from the chain's last flop
  set port "scan_out\[$i\]"
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if { [string match sg13g2_tie* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [port_buffer $port]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net

  incr total [llength $chain]
  puts [format "Scan chain %d: %d flops, %s to %s, %.0f um between flops" $i [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName] [expr { $length / $dbu }]]
}
puts "Scan chains: $total flops in 8 chains"

# Any flop left out is an error
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if { [$inst findITerm SCD] != "NULL" && [$iterm getNet] != $enable_net } {
    error "scan flop [$inst getName] is in no chain"
  }
}

# Tie cells whose loads went to the chains
foreach inst [$block getInsts] {
  if { ![string match sg13g2_tie* [[$inst getMaster] getName]] } {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      set net [$iterm getNet]
    }
  }
  if { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Enable fanout and chain wires, then legal places for the new buffers
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}$::env(PLACEMENT_REACH)
check_placement
