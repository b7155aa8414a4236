# ============================================================================
# func_b0.sdc : layout constraints of the B0 stepping
# ============================================================================
# Times in ps, capacitance in fF.
#
# B0 is one layout for the 1.0 and 1.2 GHz bins. It is built to the 1.2 GHz
# grade's constraints, which bound the 1.0 GHz bin's, and each bin is signed
# off with its own: constraints/func.sdc and constraints/func_f12.sdc.

source [file join [file dirname [info script]] func_f12.sdc]

# ---------------------------------------------------------------- port hold margins
# The chip was closed to the frozen level's hold margins at the ports, and
# B0 must keep at least those at FF: 10.9 ps at the AXI4-Lite inputs, 15.6
# ps at the stream inputs and 57.3 ps at the outputs, also as a top closed
# to that level's clock sees them, which takes a tree's lateness at FF off
# the inputs' margin and its earliness off the outputs'. B0's flow pads only
# the paths that miss its margin, so a port keeps about what its minimum
# delay here asks for, and the views read a few ps more. The stream inputs
# and m_axis_tready are repaired against a minimum input delay 20 ps lower,
# which leaves room for a clk tree about 10 ps after that level's; the
# AXI4-Lite inputs against one 15 ps lower; the core's outputs against a
# minimum output delay 45 ps lower; and the bus outputs, whose tree the
# closing ECO moves only in steps of a delay buffer, against one 55 ps
# lower. The inputs and outputs of the bus and the core's outputs leave
# room for a few ps of tree difference only, and the drop-in check reads
# the margins with the trees as they land. Sign-off times the ports as the
# bins' constraints give them.
if {[info exists ::env(SCAN_PINS_FREE)]} {
  set_input_delay  {*}$core_edge -min -20 $ingress_inputs
  set_input_delay  {*}$core_edge -min -20 [get_ports m_axis_tready]
  set_input_delay  {*}$bus_edge  -min -15 $bus_inputs
  set_output_delay {*}$core_edge -min -45 [get_ports s_axis_tready]
  set_output_delay {*}$core_edge -min -45 $egress_outputs
  set_output_delay {*}$bus_edge  -min -55 $bus_outputs
}

# ---------------------------------------------------------------- crossing hold margins
# The top delivers both clocks with the frozen level's skew between their
# pins, which its crossings allowed up to 17.7 ps with axil_clk late and
# 30.7 ps with it early, both set by hold at FF. The crossings are repaired
# for hold against that much more uncertainty and about 2 ps beyond, a late
# axil_clk taking from the crossings into it and an early one from those
# out of it. An uncertainty between two clocks takes the place of each
# clock's own, so the setup lines repeat constraints/func.sdc's 30 ps and
# the hold lines add to its 8 ps.
if {[info exists ::env(SCAN_PINS_FREE)]} {
  set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup 30
  set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold  [expr {8 + 20}]
  set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup 30
  set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold  [expr {8 + 33}]
}
