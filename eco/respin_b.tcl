# Metal-only respin B on revision 2's routed database: RUN_CUT, STATUS bit 8, from spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(TREE_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set project [file dirname [file dirname [file normalize [info script]]]]
source [file join $project flow eco_common.tcl]

# Clock ports of clock pins, as the spare-cell check traces them
source [file join $project scripts check_common.tcl]

# Spare use as the spare-cell check judges it
# Only its spare_use procedure is read from that check, so that a spare is free here exactly when the
# check calls it free: its logic inputs are on the cluster's tie cells.
set stream [open [file join $project scripts spares.tcl]]
set definition ""
foreach line [split [read $stream] \n] {
  if { $definition == "" && ![string match "proc spare_use *" $line] } {
    continue
  }
  append definition $line \n
  if { [info complete $definition] } {
    break
  }
}
close $stream
if { $definition == "" || ![info complete $definition] } {
  error "respin B: no spare_use procedure in scripts/spares.tcl"
}
eval $definition

proc fill_cells { } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "CORE_SPACER" } {
      lappend cells [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return [lsort $cells]
}

# Cells and places of the base, to show afterwards that nothing moved or changed size
set cells_before [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    continue
  }
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Connectivity
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_register { inst } {
  return [expr { [[$inst getMaster] findMTerm CLK] != "NULL" || [[$inst getMaster] getType] == "BLOCK" }]
}

# The net that a chain of repair buffers starts from
proc source_net { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

# Gate inputs on a net, through repair buffers
proc logic_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      lappend loads {*}[logic_loads [output_net $inst]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Gates and sources (registers, ports) in the fan-in of a net, up to a number of cell levels
proc fan_in { net levels } {
  set gates {}
  set sources {}
  set front [list $net]
  for { set level 0 } { $level < $levels && [llength $front] > 0 } { incr level } {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        lappend sources [$bterm getName]
      }
      set driver [driver_of $net]
      if { $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { [is_register $inst] } {
        lappend sources [$inst getName]
        continue
      }
      if { [lsearch -exact $gates $inst] >= 0 } {
        continue
      }
      lappend gates $inst
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" && ![[$input getNet] isSpecial] } {
          lappend next [$input getNet]
        }
      }
    }
    set front $next
  }
  return [list $gates [lsort -unique $sources]]
}

# Registers by their RTL names, as the netlist keeps them ahead of the cell suffix
proc register_name { inst } {
  return [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if { [is_register $inst] && [$inst findITerm Q] != "NULL" } {
    dict set registers [register_name $inst] $inst
  }
}

proc register { name } {
  if { ![dict exists $::registers $name] } {
    error "respin B: the netlist has no register $name"
  }
  return [dict get $::registers $name]
}

proc register_output { name } {
  set net [[[register $name] findITerm Q] getNet]
  if { $net == "NULL" } {
    error "respin B: register $name drives nothing"
  }
  return $net
}

proc data_input { name } {
  return [[[register $name] findITerm D] getNet]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# The cut and its copy one cycle later
set object_cut [register_output u_region_expander.object_cut]
set count_cut [register_output u_region_expander.count_cut]
if { [source_net [data_input u_region_expander.count_cut]] != $object_cut } {
  error "respin B: u_region_expander.count_cut does not take [$object_cut getName]"
}

# The terms of the TABLE_ERROR clear
# Synthesis makes the clear a nor4 of the inverted write_data[3], the inverted write handshake and the two
# inverted halves of the STATUS address compare. The nor4 is found by its write_data[3] inverter.
set data_3 [register_output {u_ctrl_regs.write_data[3]}]
lassign [fan_in [data_input u_ctrl_regs.table_error] 6] gates
set clear_gates {}
foreach inst $gates {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if { $driver != "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]
         && [source_net [[[$driver getInst] findITerm A] getNet]] == $data_3 } {
      lappend clear_gates $inst
    }
  }
}
if { [llength $clear_gates] != 1 || ![string match sg13g2_nor4_* [[[lindex $clear_gates 0] getMaster] getName]] } {
  error "respin B: the TABLE_ERROR clear is not one nor4 on the inverted write_data\[3\]: [lmap inst $clear_gates { $inst getName }]"
}
set clear_gate [lindex $clear_gates 0]

set aw_held [register_output u_ctrl_regs.aw_held]
set w_held [register_output u_ctrl_regs.w_held]
set handshake_n NULL
set address_halves {}
foreach iterm [$clear_gate getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set net [$iterm getNet]
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    error "respin B: an input of [$clear_gate getName] has no driver"
  }
  set inputs [lmap input [[$driver getInst] getITerms] {
    if { ![$input isInputSignal] } { continue }
    source_net [$input getNet]
  }]
  if { [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  if { [string match sg13g2_nand2_* [[[$driver getInst] getMaster] getName]]
       && [lsort $inputs] == [lsort [list $aw_held $w_held]] } {
    set handshake_n $net
    continue
  }
  lappend address_halves $net
}
if { $handshake_n == "NULL" || [llength $address_halves] != 2 } {
  error "respin B: [$clear_gate getName] has no nand2 of aw_held and w_held, or not two address terms"
}

# Each address half must decode write_addr alone, and the two together all of its bits
set address_bits {}
foreach net $address_halves {
  lassign [fan_in $net 6] gates sources
  foreach name $sources {
    set inst [$block findInst $name]
    if { $inst == "NULL" || ![regexp {^u_ctrl_regs\.write_addr\[(\d+)\]$} [register_name $inst] -> bit] } {
      error "respin B: the address term [$net getName] of the TABLE_ERROR clear reads $name"
    }
    lappend address_bits $bit
  }
}
if { [lsort -integer -unique $address_bits] != {2 3 4 5 6 7 8 9 10 11} } {
  error "respin B: the address terms of the TABLE_ERROR clear read write_addr bits [lsort -integer -unique $address_bits]"
}

# Inverted write_data[8]
set data_8_n NULL
foreach iterm [logic_loads [register_output {u_ctrl_regs.write_data[8]}]] {
  if { [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]] } {
    set data_8_n [output_net [$iterm getInst]]
    break
  }
}
if { $data_8_n == "NULL" } {
  error "respin B: the netlist has no inverter of u_ctrl_regs.write_data\[8\]"
}

# Active-low STATUS read select
# TABLE_ERROR's read term meets the select on an inverting input, and the same net selects the other live
# bits of STATUS.
set table_error [register_output u_ctrl_regs.table_error]
lassign [fan_in [data_input {u_ctrl_regs.s_axi_rdata[3]}] 8] read_gates
set select_n NULL
foreach iterm [logic_loads $table_error] {
  set inst [$iterm getInst]
  if { [lsearch -exact $read_gates $inst] < 0 } {
    continue
  }
  foreach other [$inst getITerms] {
    if { [$other isInputSignal] && $other != $iterm && [string match *_N [[$other getMTerm] getName]] } {
      set select_n [$other getNet]
    }
  }
}
if { $select_n == "NULL" } {
  error "respin B: TABLE_ERROR's read term has no active-low select"
}
foreach bit {0 1 2 3} {
  lassign [fan_in [data_input "u_ctrl_regs.s_axi_rdata\[$bit\]"] 8] gates
  set reached 0
  foreach iterm [$select_n getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact $gates [$iterm getInst]] >= 0 } {
      set reached 1
    }
  }
  if { !$reached } {
    error "respin B: the read select [$select_n getName] does not reach s_axi_rdata\[$bit\]"
  }
}
lassign [fan_in $select_n 8] gates sources
foreach name $sources {
  if { ![string match {s_axi_araddr\[*\]} $name] } {
    error "respin B: the read select [$select_n getName] reads $name, not only s_axi_araddr"
  }
}

# The nand4 of read-data bit 8, whose input A takes the new term
lassign [fan_in [data_input {u_ctrl_regs.s_axi_rdata[8]}] 5] gates
set nand4_gates {}
foreach inst $gates {
  if { [string match sg13g2_nand4_* [[$inst getMaster] getName]] } {
    lappend nand4_gates $inst
  }
}
if { [llength $nand4_gates] != 1 } {
  error "respin B: read-data bit 8 has [llength $nand4_gates] nand4 gates near its register, one expected"
}
set read_gate [lindex $nand4_gates 0]
set read_input [[$read_gate findITerm A] getNet]

# The core's synchronized reset, from the RESET_B nets of the counters' registers
set counter_resets {}
set roots {}
set counter_cells {}
foreach name [dict keys $registers] {
  if { [regexp {^u_ctrl_regs\.(object|event|request|cut|stall)_counter\[\d+\]$} $name] } {
    set inst [dict get $registers $name]
    lappend counter_resets [[$inst findITerm RESET_B] getNet]
    lappend roots [source_net [[$inst findITerm RESET_B] getNet]]
    if { [string match u_ctrl_regs.cut_counter* $name] } {
      lappend counter_cells $inst
    }
  }
}
set roots [lsort -unique $roots]
if { [llength $counter_resets] == 0 || [llength $roots] != 1 } {
  error "respin B: the counters of ctrl_regs are reset from [llength $roots] nets, one expected"
}
set counter_resets [lsort -unique $counter_resets]

puts "respin B: cut [$object_cut getName], copy [$count_cut getName]"
puts "respin B: TABLE_ERROR clear [$clear_gate getName] ([[$clear_gate getMaster] getName]), write handshake\
  [$handshake_n getName], address [lmap net $address_halves { $net getName }]"
puts "respin B: write_data\[8\] inverted [$data_8_n getName], STATUS read select [$select_n getName]"
puts "respin B: read-data bit 8 nand4 [$read_gate getName], input A [$read_input getName]"
puts "respin B: core reset [[lindex $roots 0] getName], [llength $counter_resets] nets at the counters"

# Shapes of a wire, as {layer xMin yMin xMax yMax}
proc wire_shapes { wire } {
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set shapes {}
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $shape] } {
      set box [$shape cget -shape]
      lappend shapes [list [[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc near { shape box margin } {
  lassign $shape layer x1 y1 x2 y2
  lassign $box x3 y3 x4 y4
  return [expr { $x2 + $margin > $x3 && $x4 + $margin > $x1 && $y2 + $margin > $y3 && $y4 + $margin > $y1 }]
}

# Metal1 and Metal2 wires of other nets around the cells that the change taps
# The router cannot reach a spare pin under such a wire without a detour that its first passes do not
# find (change A's first spare). Change A passes such a spare over, but most spare or2 cells near the
# STATUS decode have a covered pin, and the next free ones, some 350 um from the tapped drivers, broke
# the antenna rule at their inputs (second run of change B). Here the nearest spare is taken, and the
# nets over its pins are routed again with the change. The wires of the spare's own tie nets do not
# count.
set margin [expr { round(0.21 * $dbu) }]
set xs {}
set ys {}
foreach inst [list [driver_of $object_cut] [driver_of $count_cut] [driver_of $select_n] [driver_of $read_input]] {
  lassign [centre [$inst getInst]] x y
  lappend xs $x
  lappend ys $y
}
foreach inst [concat [list $clear_gate $read_gate] $counter_cells] {
  lassign [centre $inst] x y
  lappend xs $x
  lappend ys $y
}
set reach [expr { 600 * $dbu }]
set window [list [expr { [tcl::mathfunc::min {*}$xs] - $reach }] [expr { [tcl::mathfunc::min {*}$ys] - $reach }] \
  [expr { [tcl::mathfunc::max {*}$xs] + $reach }] [expr { [tcl::mathfunc::max {*}$ys] + $reach }]]
set shapes {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    if { [lindex $shape 0] in {Metal1 Metal2} && [near $shape $window 0] } {
      lappend shapes [list $net {*}$shape]
    }
  }
}

proc covering_nets { inst pins } {
  set own [lmap iterm [$inst getITerms] { $iterm getNet }]
  set covering {}
  foreach pin $pins {
    set box [[$inst findITerm $pin] getBBox]
    set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach item $::shapes {
      set net [lindex $item 0]
      if { [lsearch -exact $own $net] < 0 && [near [lrange $item 1 end] $pin_box $::margin] } {
        lappend covering $net
      }
    }
  }
  return [lsort -unique $covering]
}

# Nearest free spare of a cell to the centre of the given cells, listed with its distance
set taken {}
set gate_list {}
set covering {}
proc take_spare { function cell pins cells { clock "" } } {
  set x 0.0
  set y 0.0
  foreach inst $cells {
    lassign [centre $inst] cx cy
    set x [expr { $x + $cx / [llength $cells] }]
    set y [expr { $y + $cy / [llength $cells] }]
  }
  set best NULL
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^spare_\d+_\d+$} [$inst getName]] || [[$inst getMaster] getName] != $cell
         || [lsearch -exact $::taken $inst] >= 0 || [spare_use $inst] != "free" } {
      continue
    }
    if { $clock != "" && [clock_port [$inst findITerm CLK]] != $clock } {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr { hypot($sx - $x, $sy - $y) }]
    if { $best == "NULL" || $distance < $nearest } {
      set best $inst
      set nearest $distance
    }
  }
  if { $best == "NULL" } {
    error "respin B: no free $cell [expr { $clock == "" ? "" : "on $clock " }]for the $function"
  }
  set nets [covering_nets $best $pins]
  if { [llength $nets] > 0 } {
    puts "respin B: [$best getName] for the $function has pins under [lmap net $nets { $net getName }]"
    lappend ::covering {*}$nets
  }
  lappend ::taken $best
  lappend ::gate_list [list $function $best [expr { $nearest / $::dbu }]]
  return $best
}

# Spares
# The flag goes beside the cut counter. A gate that taps nets of the base goes nearest to their drivers,
# which keeps the branches on those nets short, and every other gate nearest to the cells that it will
# connect, spares taken before it included.
set flag [take_spare flag sg13g2_sdfrbpq_1 {D RESET_B} $counter_cells clk_core]
set set_gate [take_spare set sg13g2_nor2_1 {A B Y} \
  [list [[driver_of $object_cut] getInst] [[driver_of $count_cut] getInst]]]
set clear_write [take_spare "clear, write half" sg13g2_or2_1 {A B X} \
  [list [[driver_of $data_8_n] getInst] [[driver_of $handshake_n] getInst]]]
set clear_address [take_spare "clear, address half" sg13g2_or2_1 {A B X} \
  [list [[driver_of [lindex $address_halves 0]] getInst] [[driver_of [lindex $address_halves 1]] getInst]]]
set hold_gate [take_spare hold sg13g2_o21ai_1 {A1 A2 B1 Y} [list $clear_write $clear_address $flag]]
set merge_gate [take_spare merge sg13g2_nand2_1 {A B Y} [list $set_gate $hold_gate $flag]]
set select_gate [take_spare "read select" sg13g2_inv_1 {A Y} [list [[driver_of $select_n] getInst]]]
set term_gate [take_spare "read term" sg13g2_nand2_1 {A B Y} [list $select_gate $flag $read_gate]]
set mux_gate [take_spare "read-data mux bit" sg13g2_and2_1 {A B X} \
  [list [[driver_of $read_input] getInst] $read_gate]]

# The counters' reset net nearest the flag that can take one more load within the fanout limit of 8
set reset_net NULL
set best 0
foreach net $counter_resets {
  set loads [load_count $net]
  lassign [centre [[driver_of $net] getInst]] x y
  lassign [centre $flag] fx fy
  set distance [expr { hypot($x - $fx, $y - $fy) }]
  if { $loads < 8 && ($reset_net == "NULL" || $distance < $best) } {
    set reset_net $net
    set best $distance
  }
}
if { $reset_net == "NULL" } {
  error "respin B: every reset net of the counters already has 8 loads"
}
puts [format "respin B: flag reset from %s, driver %.1f um away" [$reset_net getName] [expr { $best / $dbu }]]

puts "respin B: spare gates"
foreach entry $gate_list {
  lassign $entry function inst distance
  lassign [$inst getLocation] x y
  puts [format "  %-20s %-14s %-18s at (%.2f, %.2f) um, %.1f um from its cells" $function [$inst getName] \
    [[$inst getMaster] getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $distance]
}

# Fill comes out for routing, as the flow routes without it, and goes back into the same gaps afterwards,
# where it must come back exactly as it was
set fill_before [fill_cells]
puts "respin B: [llength $fill_before] fill cells taken out"
remove_fillers

global_route -start_incremental

# Edits
# The flag's Q net keeps its scan load and is named after the RTL register, so that the equivalence check
# pairs the spare flop with run_cut.
set touched {}
proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    lappend ::touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}

proc new_net { name } {
  if { [[ord::get_db_block] findNet $name] != "NULL" } {
    error "respin B: the base already has a net $name"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

set run_cut [[$flag findITerm Q] getNet]
if { $run_cut == "NULL" || [load_count $run_cut] == 0 || [[$flag findITerm SCD] getNet] == "NULL" } {
  error "respin B: [$flag getName] is not in a scan chain"
}
if { [$block findNet u_ctrl_regs.run_cut] != "NULL" } {
  error "respin B: the base already has a net u_ctrl_regs.run_cut"
}
$run_cut rename u_ctrl_regs.run_cut
lappend touched $run_cut

set set_n [new_net respin_b_set_n]
set clear_write_n [new_net respin_b_clear_write_n]
set clear_address_n [new_net respin_b_clear_address_n]
set hold_n [new_net respin_b_hold_n]
set flag_data [new_net respin_b_flag_data]
set status_select [new_net respin_b_status_select]
set read_term_n [new_net respin_b_read_term_n]
set read_mux [new_net respin_b_read_mux]

foreach inst $taken {
  $inst setDoNotTouch 0
}
connect $set_gate A $object_cut
connect $set_gate B $count_cut
connect $set_gate Y $set_n
connect $clear_write A $data_8_n
connect $clear_write B $handshake_n
connect $clear_write X $clear_write_n
connect $clear_address A [lindex $address_halves 0]
connect $clear_address B [lindex $address_halves 1]
connect $clear_address X $clear_address_n
connect $hold_gate A1 $clear_write_n
connect $hold_gate A2 $clear_address_n
connect $hold_gate B1 $run_cut
connect $hold_gate Y $hold_n
connect $merge_gate A $set_n
connect $merge_gate B $hold_n
connect $merge_gate Y $flag_data
connect $flag D $flag_data
connect $flag RESET_B $reset_net
connect $select_gate A $select_n
connect $select_gate Y $status_select
connect $term_gate A $status_select
connect $term_gate B $run_cut
connect $term_gate Y $read_term_n
connect $mux_gate A $read_input
connect $mux_gate B $read_term_n
connect $mux_gate X $read_mux
connect $read_gate A $read_mux
foreach inst $taken {
  $inst setDoNotTouch 1
}

# Fanout limit of 8 on every net that gained a load
set touched [lsort -unique [concat $touched $covering]]
foreach net $touched {
  set loads [load_count $net]
  if { $loads > 8 } {
    error "respin B: [$net getName] drives $loads loads, more than 8"
  }
}

foreach net $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "respin B: [llength $touched] nets to route again: [lmap net $touched { $net getName }]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_respin_b_congestion.rpt

# Detailed routing of the touched nets
# The clock trunk nets of revision 2 keep the double-width rule, which the router would read back at the
# layer's default width, so each round holds the ruled wires as special wiring of their drawn shapes and
# puts them back afterwards, as in change A. With one repair pass a round, the route left shorts at the
# pins of existing gates beside the tapped nets, more of them in each of three rounds (first run of change
# B), so the router runs its repair passes to the end. A marker on a touched net takes the other nets that
# it names into another round, up to three. A ruled net so named loses its wire and is laid again at its
# rule.
proc marked_nets { report touched } {
  set names [lmap net $touched { $net getName }]
  set marked {}
  foreach marker [lrange [split [string map [list "violation type" \x01] $report] \x01] 1 end] {
    set sources [lmap { match name } [regexp -all -inline {net:(\S+)} $marker] { set name }]
    foreach name $sources {
      if { [lsearch -exact $names $name] >= 0 } {
        lappend marked {*}$sources
        break
      }
    }
  }
  return [lsort -unique $marked]
}

# Base wires of every other net, kept aside while the router runs, except the ruled ones, which come back
# from their hold
set kept {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" || [$net getNonDefaultRule] != "NULL"
       || [lsearch -exact $touched $net] >= 0 } {
    continue
  }
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  lappend kept $net $copy
}

set drc_report $::env(REPORTS_DIR)/6_0_respin_b_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
for { set round 1 } { 1 } { incr round } {
  set held_marked [route_holding_ruled_wires $route_args $drc_report]
  set markers [open $drc_report]
  set report [read $markers]
  close $markers
  set marked [marked_nets $report $touched]
  puts "respin B: routing round $round, [regexp -all {violation type} $report] router markers, on touched nets: $marked"
  puts "respin B: ruled nets named by the markers: $held_marked"
  if { [llength $marked] == 0 } {
    break
  }
  if { $round == 3 } {
    error "respin B: router markers on the touched nets after $round rounds: $marked"
  }
  foreach name $marked {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net isSpecial] } {
      error "respin B: a marker on a touched net names $name, which cannot be routed again"
    }
    if { [lsearch -exact $touched $net] < 0 } {
      lappend touched $net
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Base wires back
# The router writes every net back that it does not hold, so every net that it was not asked to route gets
# its base wire back, unless that wire comes within spacing of a routed one.
set routed_shapes {}
foreach net $touched {
  if { [$net getWire] != "NULL" } {
    lappend routed_shapes {*}[wire_shapes [$net getWire]]
  }
}
if { [llength $routed_shapes] == 0 } {
  error "respin B: the routed nets have no wires"
}
set xs [concat [lmap shape $routed_shapes { lindex $shape 1 }] [lmap shape $routed_shapes { lindex $shape 3 }]]
set ys [concat [lmap shape $routed_shapes { lindex $shape 2 }] [lmap shape $routed_shapes { lindex $shape 4 }]]
set region [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
  [tcl::mathfunc::max {*}$ys]]
set restored 0
set router_wires {}
foreach { net copy } $kept {
  if { [lsearch -exact $touched $net] >= 0 } {
    odb::dbWire_destroy $copy
    continue
  }
  set clash 0
  foreach shape [wire_shapes $copy] {
    if { ![near $shape $region $margin] } {
      continue
    }
    foreach routed $routed_shapes {
      if { [lindex $shape 0] == [lindex $routed 0] && [near $shape [lrange $routed 1 end] $margin] } {
        set clash 1
        break
      }
    }
    if { $clash } {
      break
    }
  }
  if { $clash } {
    lappend router_wires [$net getName]
    odb::dbWire_destroy $copy
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $copy attach $net
  incr restored
}
puts "respin B: base wires back on $restored nets, the router's kept on [llength $router_wires]: $router_wires"
set ruled 0
set ruled_routed {}
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  incr ruled
  if { [lsearch -exact $touched $net] >= 0 } {
    lappend ruled_routed [$net getName]
  }
}
puts "respin B: $ruled nets on the double-width rule, [llength $ruled_routed] of them laid again: $ruled_routed"
if { ![design_is_routed] } {
  error "respin B: nets left unrouted"
}

# Antenna diodes would be new cells, so a violation stops the respin instead
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_0_respin_b_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect
if { [fill_cells] != $fill_before } {
  error "respin B: fill differs from the base's"
}

# Nothing may have moved, changed size or been added
set changed {}
set cell_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    continue
  }
  incr cell_count
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] != $state } {
    lappend changed $name
  }
}
if { [llength $changed] > 0 || $cell_count != [dict size $cells_before] } {
  error "respin B: cells added, moved or resized: [lrange $changed 0 20]"
}

# Spare use of change B
set use [open $::env(REPORTS_DIR)/respin_b_spare_use.tsv w]
puts $use "change\tfunction\tinstance\tcell\tx_um\ty_um\tdistance_um\tpins"
foreach entry $gate_list {
  lassign $entry function inst distance
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $use [format "B\t%s\t%s\t%s\t%.2f\t%.2f\t%.1f\t%s" $function [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $distance [join $pins ,]]
}
close $use

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing at each corner as sign-off extracts it, with capacitance scaled 1.12 at slow and 0.88 at fast
define_process_corner -ext_model_index 0 X
foreach { corner factor } { slow 1.12 fast 0.88 } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef $::env(RESULTS_DIR)/6_0_respin_b_$corner.spef
  write_spef $spef
  read_spef -corner $corner $spef
}
file delete $::env(DESIGN_NAME).totCap
foreach corner { slow fast } {
  puts [format "respin B, %s: setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# The clear, from control flops into the flag on the core clock, and the read, from the flag into
# read-data bit 8 on the control clock
set flag_data_pin [get_pins [$flag getName]/D]
set flag_clock_pin [get_pins [$flag getName]/CLK]
foreach corner { slow fast } {
  report_checks -corner $corner -path_delay min -from [get_clocks clk_ctrl] -to $flag_data_pin
}
report_checks -corner slow -path_delay max -from [get_clocks clk_ctrl] -to $flag_data_pin
report_checks -corner slow -path_delay max -from $flag_clock_pin -through [get_nets respin_b_read_mux]
report_checks -corner fast -path_delay min -from $flag_clock_pin -through [get_nets respin_b_read_mux]
foreach { label corner delay arguments } [list \
  "clear hold" slow min [list -from [get_clocks clk_ctrl] -to $flag_data_pin] \
  "clear hold" fast min [list -from [get_clocks clk_ctrl] -to $flag_data_pin] \
  "clear setup" slow max [list -from [get_clocks clk_ctrl] -to $flag_data_pin] \
  "set hold" fast min [list -from [get_clocks clk_core] -to $flag_data_pin] \
  "read setup" slow max [list -from $flag_clock_pin -through [get_nets respin_b_read_mux]] \
  "read hold" fast min [list -from $flag_clock_pin -through [get_nets respin_b_read_mux]]] {
  set path [find_timing_paths -corner $corner -path_delay $delay {*}$arguments]
  if { [llength $path] == 0 } {
    error "respin B: no $label path at $corner"
  }
  puts [format "respin B: %s slack at %s %.3f ns" $label $corner [get_property [lindex $path 0] slack]]
}

if { $antenna_violations > 0 } {
  error "respin B: $antenna_violations antenna violations on the routed nets"
}
