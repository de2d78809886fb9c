# Misses left after the ECO's routes, and the cell that is to mend each
# The timing ECO repairs against the extraction of the route before it, and the open-net stage then lays
# some nets anew, so nothing has seen the finished route. On the run with larger spares this left one SRAM
# address pin 0.059 ns short of hold at fast, and another 1 ps over its slew limit (record spare-share).
# This stage extracts the database as sign-off does at each corner and lists every pin over its slew or
# capacitance limit, and every pin under ECO_HOLD_SLACK of hold slack with the smallest delay cell that
# mends it, trying the cells in this session without writing the database. eco_repair.tcl then puts them
# in and routes, in a session of its own, since the router read wires back as non-orthogonal (DRT-1010)
# after an extraction in the same session.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::clock_tree_built 1
source $::env(TREE_SDC)
source [file join [file dirname [info script]] eco_spef.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set block [ord::get_db_block]

# Extraction as sign-off scales it
define_process_corner -ext_model_index 0 X
set open_nets {}
foreach { corner factor } { slow 1.12 fast 0.88 } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(RESULTS_DIR)/6_2_find_$corner.spef
  lappend open_nets {*}[eco_read_spef $::env(RESULTS_DIR)/6_2_find_$corner.spef -corner $corner]
}
file delete $::env(DESIGN_NAME).totCap
if { [llength $open_nets] > 0 } {
  error "eco_repair_find: nets with no extracted connection: [lsort -unique $open_nets]"
}
report_eco_timing "Routed database"

# Slew and capacitance
set repairs {}
foreach name [violating_pins] {
  lappend repairs [list electrical $name sg13g2_buf_4]
}
puts "ECO repair: [llength $repairs] pins over their slew or capacitance limit: [lmap item $repairs { lindex $item 1 }]"

# Capacitance near the limit, where the revision's settings ask for it (ECO_CAP_MARGIN, revision 5)
# Revision 5's run B passed this stage with no pin over its limit, and sign-off's extraction then read one
# FIFO SRAM read-data pin at 64.86 fF against 64 (record revision-5). Here every pin within ECO_CAP_MARGIN
# percent of its capacitance limit on this extraction gets a buffer too.
if { [info exists ::env(ECO_CAP_MARGIN)] && $::env(ECO_CAP_MARGIN) != "" } {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 200 -digits 5
  set text [sta::redirect_string_end]
  set near {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+} $line -> name limit load] } {
      continue
    }
    if { $load > $limit * (1.0 - $::env(ECO_CAP_MARGIN) / 100.0) &&
         [lsearch -exact [lmap item $repairs { lindex $item 1 }] $name] < 0 } {
      lappend repairs [list electrical $name sg13g2_buf_4]
      lappend near $name
    }
  }
  puts "ECO repair: [llength $near] pins within $::env(ECO_CAP_MARGIN)% of their capacitance limit: $near"
}

# Clock pins moved to a leaf beside them, where the revision's settings ask for it (ECO_CLOCK_REHANG, revision 5)
# A leaf of bank 5's pipeline clock in revision 5's run D served flops on both sides of the bank's SRAM from a
# buffer in the channel between: three pins read 0.16 ns of slew at slow, and a fourth, which the timing ECO
# had given a buffer of its own for its slew, arrived at 2.689 ns, 0.2 ns after any other core-clock sink.
# Buffering each slow pin makes it later still, and the skew repair then delayed 823 leaves against that one
# pin. Here a register clock pin that is over ECO_CLOCK_SLEW at slow, or that a buffer serves alone and that
# arrives more than 0.05 ns after a leaf beside it, moves to the nearest leaf of the same clock root (the same
# clock gate or port, through buffers alone) whose driver lies within ECO_CLOCK_REHANG um of the pin, whose
# pins are under 0.1 ns of slew, which has fewer than 8 loads (Liberty's fanout limit) and whose sinks
# arrive no later than the pin does; of those, the one whose sinks arrive latest. A buffer left without a
# load is removed in eco_repair.tcl. A pin with no such leaf keeps the repair below.
set rehung [dict create]
set rehang_arrival [dict create]
set emptied [dict create]
proc clock_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    if { $input == "NULL" } {
      return [$inst getName]
    }
    set net $input
  }
  error "eco_repair_find: no clock root within 32 buffers of [$net getName]"
}
if { [info exists ::env(ECO_CLOCK_REHANG)] && $::env(ECO_CLOCK_REHANG) != "" } {
  set reach [expr { $::env(ECO_CLOCK_REHANG) * [$block getDbUnitsPerMicron] }]
  set leaf_arrival [dict create]
  set leaf_slew [dict create]
  set pin_arrival [dict create]
  set pin_slew [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
      continue
    }
    set name [$net getName]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $arrival] } {
      continue
    }
    dict set pin_arrival [get_full_name $pin] $arrival
    dict set pin_slew [get_full_name $pin] $slew
    if { ![dict exists $leaf_arrival $name] || [dict get $leaf_arrival $name] < $arrival } {
      dict set leaf_arrival $name $arrival
    }
    if { ![dict exists $leaf_slew $name] || [dict get $leaf_slew $name] < $slew } {
      dict set leaf_slew $name $slew
    }
  }
  set leaf_root [dict create]
  set leaf_loads [dict create]
  foreach name [dict keys $leaf_arrival] {
    set net [$block findNet $name]
    dict set leaf_root $name [clock_root $net]
    dict set leaf_loads $name [expr { [llength [$net getITerms]] - 1 }]
  }
  dict for { name arrival } $pin_arrival {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set net [$iterm getNet]
    set leaf [$net getName]
    set driver [[$net getFirstOutput] getInst]
    set alone [expr { [dict get $leaf_loads $leaf] == 1 && [string match sg13g2_buf_* [[$driver getMaster] getName]] }]
    set slow [expr { [info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) != ""
                     && [dict get $pin_slew $name] > $::env(ECO_CLOCK_SLEW) }]
    if { !$alone && !$slow } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set root [dict get $leaf_root $leaf]
    set best ""
    dict for { other other_arrival } $leaf_arrival {
      if { $other == $leaf || [dict get $leaf_root $other] != $root || [dict get $leaf_loads $other] >= 8
           || [dict get $leaf_slew $other] >= 0.1 || $other_arrival > $arrival
           || ($alone && !$slow && $other_arrival > $arrival - 0.05) } {
        continue
      }
      set other_driver [[[$block findNet $other] getFirstOutput] getInst]
      if { ![string match sg13g2_buf_* [[$other_driver getMaster] getName]] } {
        continue
      }
      lassign [$other_driver getLocation] ox oy
      if { abs($ox - $x) + abs($oy - $y) > $reach } {
        continue
      }
      if { $best == "" || $other_arrival > [dict get $leaf_arrival $best] } {
        set best $other
      }
    }
    if { $best == "" } {
      continue
    }
    lappend repairs [list rehang $name $best]
    dict set emptied $leaf 1
    dict set rehung $name $best
    dict set rehang_arrival $name [dict get $leaf_arrival $best]
    dict set leaf_loads $best [expr { [dict get $leaf_loads $best] + 1 }]
  }
  puts "ECO repair: [dict size $rehung] clock pins moved to a leaf beside them: [dict keys $rehung]"
}

# Clock pins with a slow edge, where the revision's settings ask for it (ECO_CLOCK_SLEW, revision 4)
# The timing ECO buffers each clock pin over 0.13 ns of slew at slow one after another, on estimates:
# once a buffer had taken one spare flop off a long leaf net, the estimate of that net put the other spare
# flop on it under the bar, and the routed pin read 187 ps at typical against sign-off's 150 (spare_89_5,
# run E of record revision-4). Here each register clock pin over ECO_CLOCK_SLEW at slow on this
# extraction gets a buffer of its own beside it, as in the ECO.
if { [info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) != "" } {
  set clock_pins {}
  set deferred {}
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW) && ![dict exists $rehung [get_full_name $pin]] } {
      # A pin whose leaf loses a pin in this round waits for the next round, which sees the leaf's new edge
      if { [dict exists $emptied [[[sta::sta_to_db_pin $pin] getNet] getName]] } {
        lappend deferred [get_full_name $pin]
        continue
      }
      lappend repairs [list clock [get_full_name $pin] sg13g2_buf_8]
      lappend clock_pins [get_full_name $pin]
    }
  }
  puts "ECO repair: [llength $clock_pins] clock pins over $::env(ECO_CLOCK_SLEW) ns of slew at slow: $clock_pins"
  if { [llength $deferred] > 0 } {
    puts "ECO repair: [llength $deferred] clock pins over the bar left to the next round, their leaf losing a pin: $deferred"
  }
}

# Setup, where the revision's settings ask for it (ECO_SETUP_SLACK, revision 4)
# The timing ECO repairs setup against placement estimates of the nets that it makes, and those came out
# up to 0.07 ns shorter than the route gave: revision 4's ECO ended at +0.063 ns on its estimates and
# -0.010 ns on the routed database, at one endpoint (record revision-4). Where setup at slow misses on
# this extraction, endpoints under ECO_SETUP_SLACK are repaired by sizing alone, so that no net is made
# and the wires stay as routed; the nets of each resized cell are routed again in eco_repair.tcl. A
# database that meets setup is left as it is, so that the rounds end.
if { [info exists ::env(ECO_SETUP_SLACK)] && $::env(ECO_SETUP_SLACK) != "" } {
  set setup_margin $::env(ECO_SETUP_SLACK)
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set setup_before [worst_slack -corner slow -max]
  if { $setup_before < 0 } {
    # A resized cell's nets keep their extraction; a net that the resizer estimates anew gets the
    # placement estimate scaled as sign-off scales the extraction
    source [file join [file dirname [info script]] rc_corners.tcl]
    ::corner_rc
    estimate_parasitics -placement
    foreach corner {slow fast} {
      eco_read_spef $::env(RESULTS_DIR)/6_2_find_$corner.spef -corner $corner
    }
    # A resize marks its nets for the global router, which stopped the session (segmentation fault in
    # GlobalRouter::addDirtyNet) until the router had its incremental state
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
      -skip_buffer_removal -skip_size_down -skip_vt_swap -skip_crit_vt_swap -verbose
  }
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      error "eco_repair_find: setup repair by sizing added $name"
    }
    if { [dict get $masters $name] != [[$inst getMaster] getName] } {
      lappend repairs [list size $name [[$inst getMaster] getName]]
      incr resized
    }
  }
  puts [format "ECO repair: setup %.3f ns at slow before sizing, %.3f ns after it, %d cells resized" \
    $setup_before [worst_slack -corner slow -max] $resized]
}

# Core clock skew, where the revision's settings ask for it (ECO_CLOCK_SKEW and ECO_CLOCK_LATEST, revision 5)
# Revision 5's tree read 0.449 ns of clk_core skew at slow by estimate once its early leaves had been
# delayed, and 0.634 ns routed and extracted: the leaves that the balance had delayed still came first,
# 0.2 ns earlier than estimated, and the latest sink was 10 ps short of the 3.0 ns insertion limit (record
# revision-5). Here, on this extraction, the driver of each leaf whose sinks arrive within 0.02 ns of the
# latest is made one size larger while the latest is over ECO_CLOCK_LATEST, and each leaf whose sinks
# all arrive more than ECO_CLOCK_SKEW ahead of the latest gets a buffer ahead of its register clock pins.
# A pin moved above counts on its new leaf, at that leaf's arrival. An SRAM clock pin counts in the skew but
# is never delayed: the tree takes it early on purpose, and the SRAM's read words launch from it (in run C a
# delayed leaf that carried bank 4's port A clock left its read words 0.070 ns short of setup).
if { [info exists ::env(ECO_CLOCK_SKEW)] && $::env(ECO_CLOCK_SKEW) != "" } {
  set leaves [dict create]
  set sinks [dict create]
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if { "clk_core" ni [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set name [[[sta::sta_to_db_pin $pin] getNet] getName]
    if { [dict exists $rehung [get_full_name $pin]] } {
      set name [dict get $rehung [get_full_name $pin]]
      set arrival [dict get $rehang_arrival [get_full_name $pin]]
    }
    if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      dict lappend sinks $name [get_full_name $pin]
    }
    if { ![dict exists $leaves $name] || [dict get $leaves $name] < $arrival } {
      dict set leaves $name $arrival
    }
  }
  set arrivals [lsort -real [dict values $leaves]]
  set latest [lindex $arrivals end]
  set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set upsized {}
  if { [info exists ::env(ECO_CLOCK_LATEST)] && $latest > $::env(ECO_CLOCK_LATEST) } {
    dict for { name arrival } $leaves {
      set driver [[$block findNet $name] getFirstOutput]
      if { $arrival < $latest - 0.02 || $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if { $size >= 0 && $size < [llength $sizes] - 1 } {
        lappend repairs [list size [$inst getName] [lindex $sizes [expr { $size + 1 }]]]
        lappend upsized [$inst getName]
      }
    }
  }
  set delayed {}
  if { $latest - [lindex $arrivals 0] > $::env(ECO_CLOCK_SKEW) } {
    dict for { name arrival } $leaves {
      if { $arrival < $latest - $::env(ECO_CLOCK_SKEW) && [dict exists $sinks $name] } {
        lappend repairs [list skew $name sg13g2_buf_4 [dict get $sinks $name]]
        lappend delayed $name
      }
    }
  }
  puts [format "ECO repair: clk_core sinks %.3f to %.3f ns at slow, %d leaf drivers made larger, %d early leaves delayed" \
    [lindex $arrivals 0] $latest [llength $upsized] [llength $delayed]]
}

# Hold
# ECO_HOLD_SLACK is 0.01 ns unless set, a little over sign-off's zero for the difference between the two
# extractions. A test sets it higher to make the stage act on a closed database.
set threshold [expr { [info exists ::env(ECO_HOLD_SLACK)] && $::env(ECO_HOLD_SLACK) != "" ? $::env(ECO_HOLD_SLACK) : 0.01 }]
set misses {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $threshold] {
  lappend misses [list [get_full_name [$path_end pin]] [format %.4f [sta::time_sta_ui [$path_end slack]]]]
}
puts "ECO repair: [llength $misses] pins under $threshold ns of hold slack: $misses"

# Each hold pin gets the smallest delay cell that meets hold by 0.05 ns over the threshold with ideal wires
# on the new net, as long as setup at that pin keeps 0.2 ns
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set index 0
foreach miss $misses {
  lassign $miss name slack
  set pin [get_pins $name]
  set net [[sta::sta_to_db_pin $pin] getNet]
  incr index
  insert_buffer -buffer_cell [lindex $delay_cells 0] -net [$net getName] -load_pins [list $pin] \
    -buffer_name holdtry_eco_$index -net_name holdtry_net_$index
  set inst NULL
  foreach driver [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if { [$driver isOutputSignal] } {
      set inst [$driver getInst]
    }
  }
  if { $inst == "NULL" || ![string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
    error "eco_repair_find: no delay cell drives $name after the insertion"
  }
  foreach cell $delay_cells {
    if { [[$inst getMaster] getName] != $cell } {
      replace_cell [$inst getName] $cell
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    puts [format "ECO repair: %s before %s, hold %.3f ns, setup %.3f ns" $cell $name $hold $setup]
    if { $hold >= $threshold + 0.05 || $setup < 0.2 } {
      break
    }
  }
  lappend repairs [list hold $name [[$inst getMaster] getName]]
}

set f [open $::env(RESULTS_DIR)/6_2_repairs.txt w]
foreach repair $repairs {
  puts $f [join $repair "\t"]
}
close $f
puts "ECO repair: [llength $repairs] repairs listed"
