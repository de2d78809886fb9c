# Clock nets over the fanout limit
# The tree builder gave the roots of the gated bank subtrees 32 leaf buffers each (run first tree), so
# such a net's loads are split by location among new buffers of the driver's kind.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" && ![string match clknet_* [$net getName]] } {
    continue
  }
  set driver [$net getFirstOutput]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if { $driver == "NULL" || [llength $loads] <= 8 } {
    continue
  }
  set groups [expr { ([llength $loads] + 7) / 8 }]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set keyed [lmap load $loads {
    lassign [[$load getInst] getLocation] x y
    list $load [expr { atan2($y - $driver_y, $x - $driver_x) }]
  }]
  set keyed [lsort -real -index 1 $keyed]
  set size [expr { ([llength $keyed] + $groups - 1) / $groups }]
  for { set first 0 } { $first < [llength $keyed] } { incr first $size } {
    set group [lrange $keyed $first [expr { $first + $size - 1 }]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set load [lindex $item 0]
      lappend pins [[$load getInst] getName]/[[$load getMTerm] getName]
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr { double($sum_x) / [llength $group] / $dbu }] [expr { double($sum_y) / [llength $group] / $dbu }]]
    insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -net [$net getName] \
      -load_pins [lmap name $pins { sta::find_pin $name }] \
      -location $location -buffer_name clkbuf_split -net_name clknet_split
  }
  puts "Clock net [$net getName]: [llength $loads] loads split among $groups buffers"
}

