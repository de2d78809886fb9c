# Leaf buffers sized for their clock pins and wire
# The tree builder balances its levels with one buffer size and its sink buffer at the leaves. Each leaf
# buffer, one that drives clock pins alone, is then set to the smallest of CLOCK_SIZES whose slew at every
# pin that it drives stays within CLOCK_SLEW_TARGET at the slow corner by the placement estimate. The
# levels above keep the builder's sizes, so that its balance holds.

set block [ord::get_db_block]
set sizes $::env(CLOCK_SIZES)
set target $::env(CLOCK_SLEW_TARGET)
source [file join [file dirname [info script]] clock_trunk.tcl]

proc clock_output { inst } {
  set output [$inst findITerm X]
  return [expr { $output == "NULL" ? "NULL" : [$output getNet] }]
}

# Leaf buffers below the trunk. A dummy load, whose output is open, is no clock buffer.
set buffers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [lsearch -exact $sizes $master] < 0 } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [clock_output $inst]
  if { $input == "NULL" || $output == "NULL" } {
    continue
  }
  if { [$input getSigType] != "CLOCK" && ![string match clk* [$input getName]] } {
    continue
  }
  if { [::trunk_level $output] <= 3 } {
    continue
  }
  set leaf 1
  foreach iterm [$output getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    set load_master [[$load getMaster] getName]
    if { $load_master == "sg13g2_slgcp_1" } {
      set leaf 0
    } elseif { [regexp {^sg13g2_(buf|inv)_} $load_master] } {
      set load_output [$load findITerm [expr { [string match *inv* $load_master] ? "Y" : "X" }]]
      if { [$load_output getNet] != "NULL" } {
        set leaf 0
      }
    }
  }
  if { $leaf } {
    dict set buffers [$inst getName] {}
  }
}

# Worst slew over the pins that a buffer drives, which is the slow corner's
proc driven_slew { inst } {
  set worst 0.0
  foreach iterm [[clock_output $inst] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}

# The smallest size that meets the target, or the largest where none does
set counts [dict create]
set unmet 0
foreach name [dict keys $buffers] {
  set inst [$block findInst $name]
  foreach size $sizes {
    replace_cell $name $size
    if { [driven_slew $inst] <= $target } {
      break
    }
  }
  if { [driven_slew $inst] > $target } {
    incr unmet
  }
  dict incr counts [[$inst getMaster] getName]
}
puts "Clock sizing: [dict size $buffers] leaf buffers, [join [lmap {size count} $counts { list $size $count }] {, }],\
  $unmet over [expr { round(1000 * $target) }] ps at slow"
