# ============================================================================
# hold_cells.tcl : delay cells for hold repair
# ============================================================================

# The platform bars the HB delay cells through its *xp* pattern, so hold
# repair pads with BUFx2, about 16 ps at FF. The cells in HOLD_CELLS give up
# to 48 ps for 1.4 times its area. They are freed for each timing repair and
# barred again after it. A second repair with the plain buffers then takes
# the endpoints whose setup slack was too small for a delay cell.
#
# A level that sets HOLD_MISSED_ONLY has both repairs pad only the ends that
# miss the hold margin. The router's option for it comes from the tool
# bindings in HOLD_MISSED_ONLY_ARGS.
if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper

  proc repair_timing_helper {args} {
    if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY)} {
      if {![info exists ::env(HOLD_MISSED_ONLY_ARGS)] || $::env(HOLD_MISSED_ONLY_ARGS) eq ""} {
        error "hold_cells: HOLD_MISSED_ONLY is set, but the tool bindings give no HOLD_MISSED_ONLY_ARGS"
      }
      lappend args {*}$::env(HOLD_MISSED_ONLY_ARGS)
    }
    set cells [get_lib_cells $::env(HOLD_CELLS)]
    unset_dont_use $cells
    flow_repair_timing_helper {*}$args
    set_dont_use $cells
    flow_repair_timing_helper {*}$args
  }
}
