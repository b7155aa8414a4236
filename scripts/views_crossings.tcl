# ============================================================================
# views_crossings.tcl : slack of the paths between the two clock domains
# ============================================================================

foreach name {CROSS_LIBS CROSS_NETLIST CROSS_SPEF CROSS_SDC CROSS_TOP CROSS_CORNER CROSS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_crossings: FAIL, $name is not set"
    exit 2
  }
}

# ---------------------------------------------------------------- views at one corner
foreach library $::env(CROSS_LIBS) {
  read_liberty $library
}
read_verilog $::env(CROSS_NETLIST)
link_design $::env(CROSS_TOP)
if {![read_spef $::env(CROSS_SPEF)]} {
  puts "views_crossings: FAIL, $::env(CROSS_SPEF) does not read"
  exit 1
}

# Functional mode with the trees propagated and scan_en tied off, as the
# block is signed off, and both clock pins in phase
if {[info exists ::env(SCAN_PINS_FREE)]} {
  unset ::env(SCAN_PINS_FREE)
}
set ::clock_tree_built 1
source $::env(CROSS_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- crossings
# Register to register only: the ports' own budgets are timed against the
# clock pins and are not crossings.
proc worst_slack {from_clock to_clock delay} {
  set paths [find_timing_paths -from [all_registers -clock $from_clock -clock_pins] \
               -to [all_registers -clock $to_clock -data_pins] \
               -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set count 0
  foreach path $paths {
    incr count
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $count]
}

set corner [string toupper $::env(CROSS_CORNER)]
set failed 0
set lines {}
foreach {from_clock to_clock} {axil_clk clk clk axil_clk} {
  lassign [worst_slack $from_clock $to_clock max] setup setup_count
  lassign [worst_slack $from_clock $to_clock min] hold hold_count
  if {$setup eq "" || $hold eq ""} {
    puts "views_crossings: FAIL, no path from $from_clock to $to_clock at $corner"
    set failed 1
    continue
  }
  lappend lines [format "%-6s %-20s %10.1f %10.1f %10d" $corner "$from_clock to $to_clock" $setup $hold $hold_count]
}
if {$failed} {
  exit 1
}

set report [open $::env(CROSS_OUT) w]
puts $report [format "%-6s %-20s %10s %10s %10s" "corner" "crossing" "setup ps" "hold ps" "endpoints"]
foreach line $lines {
  puts $report $line
}
close $report
puts "views_crossings: [exec cat $::env(CROSS_OUT)]"
