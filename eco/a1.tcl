# ============================================================================
# a1.tcl : metal-only ECO of revision 2 on spare cells
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow stage_summary.tcl]

foreach name {A1_START A1_RESULT A1_EDITS A1_SDC A1_RULES A1_SPEF A1_SUMMARY A1_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "a1: $name is not set"
  }
}

# ---------------------------------------------------------------- start database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(A1_START)
set block [ord::get_db_block]
set summary [open $::env(A1_SUMMARY) w]

# Placement of every instance before the change, to prove that none moves
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ---------------------------------------------------------------- connections
# Each edit joins INSTANCE/PIN to NET, taking the pin off the net that the
# patch was written against ("-" for an open pin). A net that the edits name
# but the database lacks is created.
source $::env(A1_EDITS)
if {![info exists ::a1_edits] || ![llength $::a1_edits]} {
  error "a1: $::env(A1_EDITS) sets no a1_edits"
}

set changed [dict create]
foreach edit $::a1_edits {
  lassign $edit inst_name pin_name net_name expected
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "a1: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "a1: $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    summary_emit $summary "new net $net_name"
  }
  # Spares, their tie cells and tie nets are marked so that repair leaves
  # them alone, and a marked pin can't be moved.
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old_name ne $expected} {
    error "a1: $inst_name/$pin_name is on $old_name, the patch expects $expected"
  }
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      error "a1: $inst_name/$pin_name is already on $net_name"
    }
    if {[$old isSpecial] || [$old getSigType] in {POWER GROUND}} {
      error "a1: $inst_name/$pin_name is on supply net [$old getName]"
    }
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name $net
  summary_emit $summary [format "%-40s %-4s %s -> %s" $inst_name $pin_name [expr {$old eq "NULL" ? "open" : [$old getName]}] $net_name]
}

# A changed net must still have one driver.
dict for {name net} $changed {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
    error "a1: net $name has $drivers drivers after the edits"
  }
}
set nets_file [open $::env(A1_NETS) w]
puts $nets_file [join [lsort [dict keys $changed]] "\n"]
close $nets_file
summary_emit $summary [format "%-40s %8d" "nets changed" [dict size $changed]]

# ---------------------------------------------------------------- hold every other wire
# The router moves neighbouring wires and clock trunks when it routes in a
# routed block, whatever their wire type. Every other signal net is therefore
# made special for the routing, which the router reads as fixed wiring, and
# is made a signal net again after it. Special wiring copied from the wires
# was read twice, as 633,782 cut shorts.
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  if {[$net getWire] eq "NULL"} continue
  $net setSpecial
  lappend held $net
}
summary_emit $summary [format "%-40s %8d" "nets held as fixed wiring" [llength $held]]

# ---------------------------------------------------------------- route the changed nets
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
global_route -congestion_report_file $::env(REPORTS_DIR)/a1_congestion.rpt -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/a1_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# ---------------------------------------------------------------- give the held wiring back
foreach net $held {
  $net clearSpecial
}

set unrouted {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "a1: nets left unrouted: $unrouted"
}
set violations [open $::env(REPORTS_DIR)/a1_route_drc.rpt]
set drc_lines [llength [regexp -all -inline {violation type} [read $violations]]]
close $violations
summary_emit $summary [format "%-40s %8d" "router violations" $drc_lines]
if {$drc_lines} {
  error "a1: the router left $drc_lines violations"
}

# ---------------------------------------------------------------- nothing placed has changed
set shifted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    puts "a1: $name was added"
    incr shifted
    continue
  }
  if {[dict get $placed_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "a1: $name changed master or place"
    incr shifted
  }
}
if {$shifted || [dict size $placed_before] != [llength [$block getInsts]]} {
  error "a1: $shifted instances changed, or the instance count did"
}
summary_emit $summary [format "%-40s %8d" "instances added, removed, resized or moved" 0]

# ---------------------------------------------------------------- timing at every corner
set ::env(SCAN_PINS_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(A1_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(A1_RULES)
write_spef $::env(A1_SPEF)
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(A1_SPEF)
}
summary_timing $summary "after the metal-only ECO, extracted, scan_en free"
summary_electrical $summary

# Worst paths through the patch's own nets
summary_emit $summary "== slack through the new nets (ps)"
summary_emit $summary [format "%-36s %10s %10s" net "setup SS" "hold FF"]
foreach net [lsort [dict keys $changed]] {
  if {![string match eco_* $net]} continue
  set row [list $net]
  foreach {side scene} {max slow min fast} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene -through [get_nets $net]] 0]
    lappend row [expr {$path eq "" ? "--" : [format %.1f [get_property $path slack]]}]
  }
  summary_emit $summary [format "%-36s %10s %10s" {*}$row]
}
foreach side {max min} {
  foreach scene [sta::scenes] {
    set path [lindex [find_timing_paths -path_delay $side -scenes [$scene name] -sort_by_slack] 0]
    if {$path ne "" && [get_property $path slack] < 0.0} {
      report_checks -path_delay $side -scenes [$scene name] -format full_clock_expanded -fields {slew cap fanout} -digits 1
      error "a1: a $side path fails at [$scene name] after the ECO"
    }
  }
}
close $summary

orfs_write_db $::env(RESULTS_DIR)/$::env(A1_RESULT)
