# Before global routing: clock layers and the trunk's non-default rule

# Clock trunks and branches on the two top signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# The double width and spacing rule stays on the trunk only: clock nets within
# TRUNK_LEVELS buffer levels of a clock port. On the branches and leaves it
# took so many tracks that global routing kept dropping it (GRT-0273) and
# restarting, and never converged (run first tree).
proc ::trunk_level { net } {
  set level 0
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return $level
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 99
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" || ![regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]] } {
      return 99
    }
    set net [$input getNet]
    incr level
  }
  return 99
}

set trunk_levels [expr { [info exists ::env(TRUNK_LEVELS)] ? $::env(TRUNK_LEVELS) : 3 }]
set kept {}
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  if { [::trunk_level $net] <= $trunk_levels } {
    lappend kept [$net getName]
  } else {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
puts "Trunk nets on the double rule: [llength $kept] ($dropped branch nets back on the default rule)"
foreach name $kept {
  puts "  trunk net $name"
}
