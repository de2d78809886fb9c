# Buffer levels between a clock net and its port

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
