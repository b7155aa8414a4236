# ============================================================================
# func_f12.sdc : functional mode constraints of the 1.2 GHz grade
# ============================================================================
# Times in ps, capacitance in fF.
#
# The grade sctp_demux_f12 has the constraints of every other level with the
# core clock at 833 ps (1.2 GHz) and the register clock divided by two, at
# 1666 ps, still timed as synchronous. The port budgets are the statement of
# work's absolute figures and do not scale: 400 ps into the ingress stream,
# 450 ps on the egress stream and 1.0 ns each way on AXI4-Lite.

set ::sctp_demux_grade_clk_ps  833
set ::sctp_demux_grade_axil_ps 1666

source [file join [file dirname [info script]] func.sdc]

unset ::sctp_demux_grade_clk_ps ::sctp_demux_grade_axil_ps

# ---------------------------------------------------------------- SRAM hold margin
# The SRAMs' one view gives a flat 50 ps hold at every corner, while the
# standard cells are a quarter faster at FF than at TT. The layout flow
# therefore repairs hold into the SRAMs against 15 ps more than the view.
# Sign-off times the view as it is.
if {[info exists ::env(SCAN_PINS_FREE)]} {
  set_clock_uncertainty -hold 23 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
}
