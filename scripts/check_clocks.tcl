# ============================================================================
# check_clocks.tcl : clock skew and insertion delay against targets
# ============================================================================

# ---------------------------------------------------------------- inputs
# Libraries and corners come from the layout flow's environment.
foreach name {CHECK_ODB CHECK_SDC CLOCK_SPREAD_LIMIT_PS CLOCK_GAP_LIMIT_PS SRAM_GAP_LIMIT_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_clocks: FAIL, $name is not set"
    exit 2
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# Extracted parasitics where the layout is routed, placement estimates before
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(CHECK_SPEF)
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Functional mode, with the trees propagated
if {[info exists ::env(SCAN_PINS_FREE)]} {
  unset ::env(SCAN_PINS_FREE)
}
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. flow stage_summary.tcl]
source [file join [file dirname [info script]] .. flow clock_gate_of.tcl]

# ---------------------------------------------------------------- measurement
set failures 0
proc verdict {name value limit detail} {
  global failures
  if {$value > $limit} {
    incr failures
    puts [format "FAIL  %-46s %7.1f ps over %5.1f ps  %s" $name $value $limit $detail]
  } else {
    puts [format "pass  %-46s %7.1f ps within %5.1f ps  %s" $name $value $limit $detail]
  }
}

set spread_limit $::env(CLOCK_SPREAD_LIMIT_PS)
set gap_limit    $::env(CLOCK_GAP_LIMIT_PS)
set sram_limit   $::env(SRAM_GAP_LIMIT_PS)

puts [format "%-10s %-6s %9s %8s %8s %8s %8s" group corner pins mean min max spread]
foreach scene [sta::scenes] {
  set corner [$scene name]
  set means {}
  set spreads {}
  foreach group {clk axil_clk SRAMs} {
    if {$group eq "SRAMs"} {
      set pins [register_clock_pins clk macros]
      set clock_name clk
    } else {
      set pins [register_clock_pins $group]
      set clock_name $group
    }
    if {![llength $pins]} {
      incr failures
      puts "FAIL  no clock pins found for $group"
      continue
    }
    set times [clock_latencies $clock_name $corner $pins]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set means $group [mean_of $times]
    if {$group eq "SRAMs"} {
      set sram_pins  $pins
      set sram_times $times
    }
    puts [format "%-10s %-6s %9d %8.1f %8.1f %8.1f %8.1f" $group $corner [llength $times] \
            [mean_of $times] $low $high [expr {$high - $low}]]
    if {$group ne "SRAMs"} {
      dict set spreads $group [expr {$high - $low}]
    }
  }

  # Branches of the clock gates against the ungated registers. A scan hop or
  # data path between two branches sees the gap between their means.
  set clk_pins [register_clock_pins clk]
  if {![info exists branch_of]} {
    set branch_of {}
    foreach pin $clk_pins {
      set gate [clock_gate_of [sta::sta_to_db_pin $pin] {^BUF}]
      lappend branch_of [expr {$gate eq "" ? "" : [$gate getName]}]
    }
  }
  set branch_times {}
  foreach branch $branch_of time [clock_latencies clk $corner $clk_pins] {
    dict lappend branch_times $branch $time
  }
  if {[dict exists $branch_times ""]} {
    set free_mean [mean_of [dict get $branch_times ""]]
    set branch_means {}
    dict for {branch times} $branch_times {
      if {$branch ne ""} {
        lappend branch_means [mean_of $times]
      }
    }
    if {[llength $branch_means]} {
      set low  [tcl::mathfunc::min {*}$branch_means]
      set high [tcl::mathfunc::max {*}$branch_means]
      set gap  [expr {max(abs($high - $free_mean), abs($low - $free_mean))}]
      verdict "clk gate branches against ungated mean, $corner" $gap $spread_limit \
        [format "(%d branches, means %.1f to %.1f ps, ungated %.1f ps)" [llength $branch_means] $low $high $free_mean]
    }
  }

  # Skew at the registers of each domain
  foreach group {clk axil_clk} {
    if {[dict exists $spreads $group]} {
      verdict "$group register skew, $corner" [dict get $spreads $group] $spread_limit ""
    }
  }

  # Both domains and the SRAM clock pins at one insertion delay
  if {[dict exists $means clk] && [dict exists $means axil_clk]} {
    set gap [expr {abs([dict get $means axil_clk] - [dict get $means clk])}]
    verdict "axil_clk against clk insertion delay, $corner" $gap $gap_limit \
      [format "(%.1f and %.1f ps)" [dict get $means axil_clk] [dict get $means clk]]
  }
  # Each SRAM clock pin against the register mean, worst pin judged
  if {[dict exists $means clk] && [dict exists $means SRAMs]} {
    set register_mean [dict get $means clk]
    set worst_gap -1.0
    foreach pin $sram_pins time $sram_times {
      set gap [expr {$time - $register_mean}]
      puts [format "      %-58s %7.1f ps  %+6.1f ps" [get_full_name $pin] $time $gap]
      if {abs($gap) > $worst_gap} {
        set worst_gap [expr {abs($gap)}]
        set worst_pin [get_full_name $pin]
        set worst_time $time
      }
    }
    verdict "SRAM clock pin against register mean, $corner" $worst_gap $sram_limit \
      [format "(worst %s at %.1f ps, registers %.1f ps)" $worst_pin $worst_time $register_mean]
  }
}

if {$failures} {
  puts "check_clocks: FAIL, $failures of the clock targets missed in $::env(CHECK_ODB)"
  exit 1
}
puts "check_clocks: pass, $::env(CHECK_ODB)"
exit 0
