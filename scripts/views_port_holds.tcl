# ============================================================================
# views_port_holds.tcl : hold margin at the ports from the views
# ============================================================================

foreach name {HOLDS_LIBS HOLDS_NETLIST HOLDS_SPEF HOLDS_SDC HOLDS_TOP HOLDS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_port_holds: FAIL, $name is not set"
    exit 2
  }
}

# ---------------------------------------------------------------- views at FF
foreach library $::env(HOLDS_LIBS) {
  read_liberty $library
}
read_verilog $::env(HOLDS_NETLIST)
link_design $::env(HOLDS_TOP)
read_spef $::env(HOLDS_SPEF)

# Functional mode with the trees propagated, as the block is signed off
set ::clock_tree_built 1
source $::env(HOLDS_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- margins
proc worst_hold {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set groups [list \
  "s_axil_* inputs" [get_ports {s_axil_aw* s_axil_w* s_axil_ar* s_axil_bready s_axil_rready}] from \
  "s_axis_* inputs and m_axis_tready" [get_ports {s_axis_t* m_axis_tready}] from \
  "every output" [all_outputs] to]

set report [open $::env(HOLDS_OUT) w]
puts $report [format "%-36s %10s" "ports" "hold ps"]
set failed 0
foreach {name ports direction} $groups {
  set paths [find_timing_paths -$direction $ports -path_delay min -group_path_count 10000 -endpoint_path_count 1]
  set worst [worst_hold $paths]
  if {$worst eq ""} {
    puts "views_port_holds: FAIL, no hold path for $name"
    set failed 1
    continue
  }
  puts $report [format "%-36s %10.1f" $name $worst]
}
close $report

if {$failed} {
  exit 1
}
puts "views_port_holds: [exec cat $::env(HOLDS_OUT)]"
