# Bad scan chains: in chain 2 one flop's SCD tied low, in chain 5 one flop's SCE tied low

read_db $::env(ODB)
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]

# The scan flop a given number of flops before a scan output, walking back through buffers
proc flop_before { port count } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    set inst [$driver getInst]
    if { [$inst findITerm SCD] == "NULL" } {
      set net [[$inst findITerm A] getNet]
      continue
    }
    incr count -1
    if { $count == 0 } {
      return $inst
    }
    set net [[$inst findITerm SCD] getNet]
  }
}

proc tie_low { inst pin } {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block $::tie_master "scanshift_fault_[$inst getId]_$pin"]
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block "scanshift_fault_[$inst getId]_${pin}_low"]
  [$tie findITerm L_LO] connect $net
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  puts "$pin of [$inst getName] tied low"
}

# Chain 2, the hundredth flop from its output
tie_low [flop_before {scan_out[2]} 100] SCD

# Chain 5, the first flop from the two hundredth on whose D pin is not also its SCD
set count 200
set flop [flop_before {scan_out[5]} $count]
while { [[$flop findITerm D] getNet] == [[$flop findITerm SCD] getNet] } {
  incr count
  set flop [flop_before {scan_out[5]} $count]
}
tie_low $flop SCE

write_db $::env(BAD_ODB)
