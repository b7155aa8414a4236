# ============================================================================
# endpoint_classes.tcl : failing setup endpoints grouped by unit and register
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set sdc $::env(CLASS_STAGE).sdc
if {[info exists ::env(CLASS_SDC)] && $::env(CLASS_SDC) ne ""} {
  set sdc $::env(CLASS_SDC)
}
load_design $::env(CLASS_STAGE).odb $sdc

# A routed stage is read with its extracted parasitics and propagated clocks.
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# Functional mode, as sign-off times it
set_case_analysis 0 [get_ports {scan_en scan_mode}]

set limit  [expr {[info exists ::env(CLASS_SLACK_PS)] ? $::env(CLASS_SLACK_PS) : 0}]
set report [open $::env(CLASS_REPORT) w]

# ---------------------------------------------------------------- endpoints
proc register_of {name} {
  regsub {\$_[A-Z_]+_?[A-Z]*/[A-Z]+$} $name {} name
  regsub {/[A-Za-z0-9_]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name unit]} {
    return $unit
  }
  return "(top)"
}

# CLASS_FROM narrows the paths to those from matching pins.
set from {}
if {[info exists ::env(CLASS_FROM)] && $::env(CLASS_FROM) ne ""} {
  set from [list -from [get_pins -hierarchical $::env(CLASS_FROM)]]
}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
             {*}$from -slack_max $limit -sort_by_slack]

array set unit_count {}
array set unit_worst {}
array set class_count {}
array set class_worst {}
array set class_start {}
foreach path $paths {
  set slack [get_property $path slack]
  set end   [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set unit  [unit_of $end]
  set class "[register_of $end] <- [register_of $start]"
  incr unit_count($unit)
  incr class_count($class)
  if {![info exists unit_worst($unit)] || $slack < $unit_worst($unit)} {
    set unit_worst($unit) $slack
  }
  if {![info exists class_worst($class)] || $slack < $class_worst($class)} {
    set class_worst($class) $slack
  }
  puts $report [format "path %9.1f  %s <- %s" $slack $end $start]
}

# ---------------------------------------------------------------- summary
puts $report [format "endpoints below %s ps: %d" $limit [llength $paths]]
foreach unit [lsort [array names unit_count]] {
  puts $report [format "unit %-28s %6d  worst %9.1f" $unit $unit_count($unit) $unit_worst($unit)]
}
foreach class [lsort -command {apply {{a b} {
    expr {$::class_worst($a) < $::class_worst($b) ? -1 : 1}}}} [array names class_count]] {
  puts $report [format "class %9.1f %6d  %s" $class_worst($class) $class_count($class) $class]
}
close $report
