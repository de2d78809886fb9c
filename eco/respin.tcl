# Metal-only respin A on the routed base database: the sweep stalls below 24 free words instead of 8

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(TREE_SDC)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow eco_common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc headroom_net { bit } {
  set net [get_nets -quiet "u_chain_sweeper.headroom\[$bit\]"]
  if { $net == "" } {
    error "respin: the netlist has no headroom bit $bit"
  }
  return [sta::sta_to_db_net $net]
}

# Gate inputs on a net, through any repair buffers, leaving out flops (scan inputs)
proc gate_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master findMTerm CLK] != "NULL" } {
      continue
    }
    if { [string match sg13g2_buf_* [$master getName]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend loads {*}[gate_loads [$output getNet]]
        }
      }
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc distance { inst1 inst2 } {
  set box1 [$inst1 getBBox]
  set box2 [$inst2 getBBox]
  return [expr { hypot(([$box1 xMin] + [$box1 xMax] - [$box2 xMin] - [$box2 xMax]) / 2.0,
                        ([$box1 yMin] + [$box1 yMax] - [$box2 yMin] - [$box2 yMax]) / 2.0) }]
}

# A spare is free while its output is open and its inputs hang on the cluster's tie cells
proc spare_free { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      return 0
    }
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "CLK" } {
      if { $net == "NULL" } {
        return 0
      }
      set tied 0
      foreach driver [$net getITerms] {
        if { [$driver isOutputSignal] && [string match spare_*_tie* [[$driver getInst] getName]] } {
          set tied 1
        }
      }
      if { !$tied } {
        return 0
      }
    }
  }
  return 1
}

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

# Pins of a spare that another net's Metal1 or Metal2 wire runs over: the router cannot reach such a pin
# without a detour that its first passes do not find (a wire over the output pin of the first spare chosen)
proc covered_pins { inst pins shapes margin } {
  set covered {}
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach item $shapes {
      lassign $item net layer
      if { $layer ni {Metal1 Metal2} || $net == [$iterm getNet] } {
        continue
      }
      if { [near [lrange $item 1 end] $pin_box $margin] } {
        lappend covered "$pin under [$net getName]"
        break
      }
    }
  }
  return $covered
}

# Free spares of the given cells by distance, each with its pins to use for the inputs and the output
proc spare_candidates { cells near } {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if { [string match spare_* [$inst getName]] && [dict exists $cells $cell] && [spare_free $inst] } {
      lappend candidates [list [distance $inst $near] $inst [dict get $cells $cell]]
    }
  }
  return [lsort -real -index 0 $candidates]
}

# The compare as synthesis built it
# fifo_room is !headroom[10] & |headroom[9:3], an OR tree over the bits 9 to 3 whose output meets the sign
# bit. Bits 3 and 4 each feed one gate of that tree. At 24 the low term is headroom[4] & headroom[3], so
# both literals are replaced by one AND of the two, and the rest of the tree stays as it is.
set low_pins {}
foreach bit {3 4} {
  set loads [gate_loads [headroom_net $bit]]
  if { [llength $loads] != 1 } {
    error "respin: headroom bit $bit feeds [llength $loads] gates, one expected"
  }
  lappend low_pins [lindex $loads 0]
}
set tree_gate [[lindex $low_pins 0] getInst]
if { [[lindex $low_pins 1] getInst] != $tree_gate } {
  error "respin: headroom bits 3 and 4 feed different gates"
}
if { ![regexp {^sg13g2_n?or[0-9]} [[$tree_gate getMaster] getName]] } {
  error "respin: headroom bits 3 and 4 feed [[$tree_gate getMaster] getName], not an OR or NOR"
}

# The tree must reach a gate that also reads the sign bit within three levels
set sign_gates [lmap iterm [gate_loads [headroom_net 10]] { $iterm getInst }]
set front [list [output_net $tree_gate]]
set found 0
for { set level 0 } { $level < 3 && !$found } { incr level } {
  set next {}
  foreach net $front {
    foreach iterm [gate_loads $net] {
      if { [lsearch -exact $sign_gates [$iterm getInst]] >= 0 } {
        set found 1
      }
      lappend next [output_net [$iterm getInst]]
    }
  }
  set front [lsearch -all -inline -not -exact $next NULL]
}
if { !$found } {
  error "respin: [$tree_gate getName] does not reach the sign bit's gates"
}
puts "respin: compare tree gate [$tree_gate getName] ([[$tree_gate getMaster] getName]), pins\
  [lmap iterm $low_pins { [$iterm getMTerm] getName }]"

# Spare AND beside the tree gate
# A MUX with its A0 left on the tie serves as an AND too. The first spare by distance whose pins no other
# wire covers is taken.
set margin [expr { round(0.21 * $dbu) }]
set box [$tree_gate getBBox]
set window [list [expr { [$box xMin] - 400 * $dbu }] [expr { [$box yMin] - 400 * $dbu }] \
  [expr { [$box xMax] + 400 * $dbu }] [expr { [$box yMax] + 400 * $dbu }]]
set shapes {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    if { [near $shape $window 0] } {
      lappend shapes [list $net {*}$shape]
    }
  }
}
set spare NULL
foreach candidate [spare_candidates {sg13g2_and2_1 {A B X} sg13g2_mux2_1 {S A1 X}} $tree_gate] {
  lassign $candidate d inst pins
  set covered [covered_pins $inst $pins $shapes $margin]
  if { [llength $covered] == 0 } {
    set spare $inst
    break
  }
  puts [format "respin: spare %s passed over, %.1f um away: %s" [$inst getName] [expr { $d / $dbu }] [join $covered ", "]]
}
if { $spare == "NULL" } {
  error "respin: no free spare AND or MUX with clear pins"
}
lassign $pins pin_low pin_high pin_out
puts [format "respin: spare %s (%s), %.1f um from %s" [$spare getName] [[$spare getMaster] getName] \
  [expr { $d / $dbu }] [$tree_gate getName]]

# Fill comes out for routing, as the flow routes without it, and goes back into the same gaps afterwards,
# where it must come back exactly as it was
set fill_before [fill_cells]
puts "respin: [llength $fill_before] fill cells taken out"
remove_fillers

global_route -start_incremental

# Edits
set touched [list [headroom_net 3] [headroom_net 4]]
set and_net [odb::dbNet_create $block respin_a_headroom_3_and_4]
$spare setDoNotTouch 0
foreach { pin bit } [list $pin_low 3 $pin_high 4] {
  set iterm [$spare findITerm $pin]
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect [headroom_net $bit]
}
[$spare findITerm $pin_out] connect $and_net
$spare setDoNotTouch 1
foreach iterm $low_pins {
  $iterm disconnect
  $iterm connect $and_net
}
lappend touched $and_net

set touched [lsort -unique $touched]
foreach net $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "respin: [llength $touched] nets to route again: [lmap net $touched { $net getName }]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_respin_congestion.rpt

# Detailed routing of the touched nets
# The clock trunk nets keep the double-width rule of revision 1. The router reads a routed wire back at the
# layer's default width, so those wires carried about 460 spacing markers, and its later passes rerouted
# some 90 clock nets to clear them (first respin run). Each round therefore holds the ruled wires as special
# wiring of their drawn shapes, which the router keeps clear of and leaves alone, and puts them back
# afterwards, and the router then runs its repair passes to the end. A marker on a touched net takes the
# other nets that it names into another round, up to three. A ruled net so named loses its wire and is laid
# again at its rule.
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

set drc_report $::env(REPORTS_DIR)/6_0_respin_drc.rpt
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
  puts "respin: routing round $round, [regexp -all {violation type} $report] router markers, on touched nets: $marked"
  puts "respin: ruled nets named by the markers: $held_marked"
  if { [llength $marked] == 0 } {
    break
  }
  if { $round == 3 } {
    error "respin: router markers on the touched nets after $round rounds: $marked"
  }
  foreach name $marked {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net isSpecial] } {
      error "respin: a marker on a touched net names $name, which cannot be routed again"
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
  error "respin: the routed nets have no wires"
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
puts "respin: base wires back on $restored nets, the router's kept on [llength $router_wires]: $router_wires"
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
puts "respin: $ruled nets on the double-width rule, [llength $ruled_routed] of them laid again: $ruled_routed"
if { ![design_is_routed] } {
  error "respin: nets left unrouted"
}

# Antenna diodes would be new cells, so a violation stops the respin instead
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_0_respin_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect
if { [fill_cells] != $fill_before } {
  error "respin: fill differs from the base's"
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
  error "respin: cells added, moved or resized: [lrange $changed 0 20]"
}

# Spare use, beside the base's spare map
set use [open $::env(REPORTS_DIR)/respin_spare_use.tsv w]
puts $use "change\tinstance\tcell\tx_um\ty_um\tpins"
set box [$spare getBBox]
set pins {}
foreach iterm [$spare getITerms] {
  if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
    lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
  }
}
puts $use [format "A\t%s\t%s\t%.2f\t%.2f\t%s" [$spare getName] [[$spare getMaster] getName] \
  [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [join $pins ,]]
close $use

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing at each corner as sign-off extracts it, with capacitance scaled 1.12 at slow and 0.88 at fast
define_process_corner -ext_model_index 0 X
foreach { corner factor } { slow 1.12 fast 0.88 } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef $::env(RESULTS_DIR)/6_0_respin_$corner.spef
  write_spef $spef
  read_spef -corner $corner $spef
}
file delete $::env(DESIGN_NAME).totCap
foreach corner { slow fast } {
  puts [format "respin, %s: setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
report_checks -corner slow -path_delay max -through [get_nets respin_a_headroom_3_and_4] -fields {cap slew fanout}
report_checks -corner fast -path_delay min -through [get_nets respin_a_headroom_3_and_4]
set stall_path [find_timing_paths -corner slow -path_delay max -through [get_nets respin_a_headroom_3_and_4]]
puts [format "respin: stall compare setup slack at slow %.3f ns" [get_property [lindex $stall_path 0] slack]]

if { $antenna_violations > 0 } {
  error "respin: $antenna_violations antenna violations on the routed nets"
}
