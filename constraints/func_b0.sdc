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
# B0 must keep at least those at FF. B0's flow repairs internal paths to
# 5 ps of its own margin, so the ports are repaired against lower minimum
# input delays and higher minimum output delays: the stream inputs against
# the 10 ps that gave the 1.2 GHz grade 19.8 ps, the AXI4-Lite inputs against
# 15 ps (the grade's 10 ps left them at 7.9 ps, under the frozen level's
# 10.9 ps), and the outputs against 60 ps, over the frozen level's 57.3 ps.
# Sign-off times the ports as the bins' constraints give them.
if {[info exists ::env(SCAN_PINS_FREE)]} {
  set_input_delay  {*}$core_edge -min -5  $ingress_inputs
  set_input_delay  {*}$core_edge -min -5  [get_ports m_axis_tready]
  set_input_delay  {*}$bus_edge  -min -10 $bus_inputs
  set_output_delay {*}$core_edge -min -55 [get_ports s_axis_tready]
  set_output_delay {*}$core_edge -min -55 $egress_outputs
  set_output_delay {*}$bus_edge  -min -55 $bus_outputs
}
