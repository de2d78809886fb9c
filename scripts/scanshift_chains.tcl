# Scan chains of a database traced from each scan output, and the netlist for the shift simulation

read_db $::env(ODB)
set block [ord::get_db_block]

# Netlist without the physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
         || [regexp {_(fill|decap|antenna|tap)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

set table [open $::env(CHAINS) w]

set scan_flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] != "NULL" } {
    lappend scan_flops $inst
  }
}
puts $table "scan_flops\t[llength $scan_flops]"

set outputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if { ![regexp {^scan_out\[\d+\]$} [$bterm getName]] } { continue }
  $bterm getName
}]]
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[\d+\]$} [$bterm getName]] } { continue }
  $bterm getName
}]]
puts $table "ports\t[llength $inputs]\t[llength $outputs]"

# Backward from each scan output: a scan flop continues at its SCD pin, a buffer or an inverter at its input.
# Anything else ends the chain as broken, with the cell and the net where the trace stopped.
set owner [dict create]
foreach port $outputs {
  regexp {\[(\d+)\]} $port -> chain
  set net [[$block findBTerm $port] getNet]
  set flops {}
  set inversions 0
  set status broken
  set detail ""
  set via "port $port"
  for { set step 0 } { $step < 100000 } { incr step } {
    if { $net == "NULL" } {
      set detail "$via is unconnected"
      break
    }
    set source ""
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set source [$bterm getName]
      }
    }
    if { $source != "" } {
      if { $source == "scan_in\[$chain\]" } {
        set status ok
      } else {
        set detail "$via reaches input $source"
      }
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      set detail "$via is on net [$net getName], which has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if { [$inst findITerm SCD] != "NULL" } {
      if { [lsearch -exact $flops $inst] >= 0 } {
        set detail "loop through [$inst getName]"
        break
      }
      lappend flops $inst
      if { $pin == "Q_N" } {
        incr inversions
      }
      set via "SCD of [$inst getName]"
      set net [[$inst findITerm SCD] getNet]
    } elseif { [regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind] } {
      if { $kind == "inv" } {
        incr inversions
      }
      set via "A of [$inst getName]"
      set net [[$inst findITerm A] getNet]
    } else {
      set detail "$via is on net [$net getName], driven by $master [$inst getName] pin $pin"
      break
    }
  }

  if { $status == "broken" && $detail == "" } {
    set detail "the trace passes $step cells without reaching an input"
  }

  # Flops listed from the scan input onwards
  set flops [lreverse $flops]
  set first [expr { [llength $flops] ? [[lindex $flops 0] getName] : "-" }]
  set last [expr { [llength $flops] ? [[lindex $flops end] getName] : "-" }]
  puts $table [join [list chain $chain $status [llength $flops] $inversions $first $last $detail] "\t"]
  set position 0
  foreach inst $flops {
    incr position
    dict lappend owner [$inst getName] $chain
    puts $table "flop\t$chain\t$position\t[$inst getName]"
  }
}

foreach inst $scan_flops {
  set name [$inst getName]
  if { ![dict exists $owner $name] } {
    set net [[$inst findITerm SCD] getNet]
    puts $table "unchained\t$name\t[expr { $net == "NULL" ? "-" : [$net getName] }]"
  } elseif { [llength [dict get $owner $name]] > 1 } {
    puts $table "shared\t$name\t[dict get $owner $name]"
  }
}
close $table
