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
# ps at the stream inputs and 57.3 ps at the outputs. B0's flow repairs
# internal paths to 5 ps of its own margin. The AXI4-Lite inputs are
# therefore repaired against 10 ps less minimum input delay, since 6 ps left
# them 3.4 ps under the frozen level's in the views, and the outputs
# against 45 ps more minimum output delay. The stream inputs read 21 ps more
# at FF in the views than in the flow, and are repaired against 5 ps less
# minimum input delay, since the clk tree may arrive up to 10 ps after the
# frozen level's at FF and a top closed to that level's clock sees their
# margin less that much. Sign-off times the ports as the bins' constraints
# give them.
if {[info exists ::env(SCAN_PINS_FREE)]} {
  set_input_delay  {*}$core_edge -min -5  $ingress_inputs
  set_input_delay  {*}$core_edge -min -5  [get_ports m_axis_tready]
  set_input_delay  {*}$bus_edge  -min -10 $bus_inputs
  set_output_delay {*}$core_edge -min -45 [get_ports s_axis_tready]
  set_output_delay {*}$core_edge -min -45 $egress_outputs
  set_output_delay {*}$bus_edge  -min -45 $bus_outputs
}
