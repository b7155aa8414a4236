# ============================================================================
# check_gate_enables.tcl : no input port in an SRAM clock gate's enable
# ============================================================================

# ---------------------------------------------------------------- inputs
# Libraries and LEFs come from the layout flow's environment.
if {![info exists ::env(CHECK_NETLIST)] || ![file readable $::env(CHECK_NETLIST)]} {
  puts "check_gate_enables: FAIL, no netlist '[expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : ""}]'"
  exit 2
}
set netlist $::env(CHECK_NETLIST)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $netlist
link_design $::env(DESIGN_NAME)

# ---------------------------------------------------------------- gates and cones
# No constraints are read, so that no case analysis or false path hides a
# port. The fan-in walk stops at register clock pins, so a clock port is a
# start point only where it reaches the enable as data, and then it fails too.
set failures 0
set macros 0
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. flow clock_gate_of.tcl]

puts [format "%-4s  %-58s %-56s %9s  %s" "" macro gate registers ports]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [string map {\\ {}} [$inst getName]]
  incr macros

  # Back from the clock pin, through any clock buffers and inverters
  set gate [clock_gate_of [$inst findITerm clk] {^(BUF|HB|INV|CKINV)}]
  if {$gate eq ""} {
    incr failures
    puts [format "FAIL  %-58s no clock gate drives its clock pin" $macro]
    continue
  }

  # Start points of the enable's cone. The database keeps the brackets of
  # generate names escaped, so its name matches the pin exactly.
  set gate_name [string map {\\ {}} [$gate getName]]
  set enable_term [$gate findITerm ENA]
  if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    incr failures
    puts [format "FAIL  %-58s %-56s enable pin not connected" $macro $gate_name]
    continue
  }
  set enable [get_pins -quiet "[$gate getName]/ENA"]
  if {[llength $enable] != 1} {
    incr failures
    puts [format "FAIL  %-58s %-56s enable pin not found by the timer" $macro $gate_name]
    continue
  }
  set registers 0
  set ports {}
  set others {}
  foreach start [get_fanin -to $enable -flat -startpoints_only] {
    if {[get_property $start is_port]} {
      lappend ports [get_full_name $start]
    } elseif {[get_property $start is_register_clock]} {
      incr registers
    } else {
      lappend others [get_full_name $start]
    }
  }

  # A start point that is neither a port nor a register clock pin means the
  # walk stopped short, at a pin without timing arcs, and the cone is unknown.
  set detail [expr {[llength $ports] ? [join $ports " "] : "none"}]
  if {[llength $others]} {
    append detail "; cone ends at [join $others " "]"
  }
  if {$registers == 0} {
    append detail "; no register in the cone"
  }
  if {[llength $ports] || [llength $others] || $registers == 0} {
    incr failures
    set mark FAIL
  } else {
    set mark pass
  }
  puts [format "%-4s  %-58s %-56s %9d  %s" $mark $macro $gate_name $registers $detail]
}

# ---------------------------------------------------------------- verdict
if {$macros == 0} {
  puts "check_gate_enables: FAIL, no SRAM macro in $netlist"
  exit 1
}
if {$failures} {
  puts "check_gate_enables: FAIL, $failures of $macros SRAM clock gates missed in $netlist"
  exit 1
}
puts "check_gate_enables: pass, $macros SRAM clock gates, $netlist"
exit 0
