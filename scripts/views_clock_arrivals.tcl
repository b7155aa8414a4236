# ============================================================================
# views_clock_arrivals.tcl : clock arrival at the registers from the views
# ============================================================================

foreach name {ARRIVALS_LIBS ARRIVALS_NETLIST ARRIVALS_SPEF ARRIVALS_SDC ARRIVALS_TOP ARRIVALS_CORNER ARRIVALS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_clock_arrivals: FAIL, $name is not set"
    exit 2
  }
}

# ---------------------------------------------------------------- views at one corner
foreach library $::env(ARRIVALS_LIBS) {
  read_liberty $library
}
read_verilog $::env(ARRIVALS_NETLIST)
link_design $::env(ARRIVALS_TOP)
if {![read_spef $::env(ARRIVALS_SPEF)]} {
  puts "views_clock_arrivals: FAIL, $::env(ARRIVALS_SPEF) does not read"
  exit 1
}

# Functional mode with the trees propagated and scan_en tied off, as the
# block is signed off
if {[info exists ::env(SCAN_PINS_FREE)]} {
  unset ::env(SCAN_PINS_FREE)
}
set ::clock_tree_built 1
source $::env(ARRIVALS_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- clock pins
# Clock pins of the flip-flops and latches of a clock, or of its SRAMs
proc clock_pins {clock_name kind} {
  set pins {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set instance [$pin instance]
    set memory [expr {[get_property $instance is_memory] || [get_property $instance is_macro]}]
    if {$kind eq "SRAMs"} {
      if {$memory} {
        lappend pins $pin
      }
      continue
    }
    if {$memory || [get_property $instance is_clock_gate]} continue
    lappend pins $pin
  }
  return $pins
}

# Rising arrival at each pin in ps, midway between early and late
proc arrivals {clock_name pins} {
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock_name] waveform] 0]]
  set times {}
  foreach pin $pins {
    # The report runs in the redirect's own frame, so it is passed as a list.
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock_name at [get_full_name $pin]"
    }
    lappend times [expr {($early + $late) / 2.0 - $rise}]
  }
  return $times
}

# ---------------------------------------------------------------- arrivals
set corner $::env(ARRIVALS_CORNER)
set rows {}
set failed 0
foreach {clock_name kind} {clk registers axil_clk registers clk SRAMs} {
  if {![llength [get_clocks -quiet $clock_name]]} {
    puts "views_clock_arrivals: FAIL, no clock $clock_name in $::env(ARRIVALS_SDC)"
    set failed 1
    continue
  }
  set pins [clock_pins $clock_name $kind]
  if {![llength $pins]} {
    puts "views_clock_arrivals: FAIL, no [expr {$kind eq "SRAMs" ? "SRAM" : "register"}] clock pins of $clock_name"
    set failed 1
    continue
  }
  set times [arrivals $clock_name $pins]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  lappend rows [format "%-6s %-9s %-10s %6d %8.1f %8.1f %8.1f" $corner $clock_name $kind [llength $times] \
                  $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
if {$failed} {
  exit 1
}

set report [open $::env(ARRIVALS_OUT) w]
puts $report [format "%-6s %-9s %-10s %6s %8s %8s %8s" corner clock sinks pins "mean ps" "min ps" "max ps"]
foreach row $rows {
  puts $report $row
}
close $report
puts "views_clock_arrivals: [exec cat $::env(ARRIVALS_OUT)]"
