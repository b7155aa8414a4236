# ============================================================================
# views_sdc.tcl : constraints of one mode as read on the final layout
# ============================================================================

# ---------------------------------------------------------------- inputs
# Every corner is loaded, so that the reference pin of each port budget is
# the register nearest the mean clock arrival at all of them.
define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
  foreach library $::env(VIEWS_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_ODB)
foreach corner $::env(VIEWS_CORNERS) {
  read_spef -corner $corner $::env(VIEWS_SPEF_STEM)_$corner.spef
}

# ---------------------------------------------------------------- constraints
if {[info exists ::env(SCAN_PINS_FREE)]} {
  unset ::env(SCAN_PINS_FREE)
}
set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)

write_sdc $::env(VIEWS_OUT)
