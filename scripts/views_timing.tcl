# ============================================================================
# views_timing.tcl : Liberty timing model of one corner
# ============================================================================

# ---------------------------------------------------------------- inputs
# The session holds exactly one corner. With several loaded, the fast model
# takes the slow corner's clock-to-output and hides hold misses at the top.
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Functional mode with the trees propagated
if {[info exists ::env(SCAN_PINS_FREE)]} {
  unset ::env(SCAN_PINS_FREE)
}
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- model
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_TOP) $::env(VIEWS_OUT)
