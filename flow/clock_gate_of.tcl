# ============================================================================
# clock_gate_of.tcl : net drivers and the clock gate of a macro
# ============================================================================

# Driving instance of a net, or ""
proc net_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  return $driver
}

# Walks back from the pin through at most four cells whose masters match
# pass_masters, and returns the ICG instance that drives them, or "".
proc clock_gate_of {pin pass_masters} {
  set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      return $driver
    }
    if {![regexp $pass_masters $master_name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
