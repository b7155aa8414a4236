# ============================================================================
# views_physical.tcl : netlist, abstract and parasitics of the final layout
# ============================================================================

read_db $::env(VIEWS_ODB)

# ---------------------------------------------------------------- netlist
# Fill, decap and tap cells have supply pins alone, so they stay out.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
puts "views: [llength $physical_only] physical-only masters left out of the netlist"
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)

# ---------------------------------------------------------------- abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# ---------------------------------------------------------------- parasitics
# One file a corner, each from the model of the rules named for it. A corner
# that shares the model before it reuses that extraction.
set extracted ""
foreach {corner model} $::env(VIEWS_RCX_MODELS) {
  if {$model ne $extracted} {
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $::env(VIEWS_RULES)
    set extracted $model
  }
  write_spef $::env(VIEWS_SPEF_STEM)_$corner.spef
}
