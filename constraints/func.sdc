# ============================================================================
# func.sdc : functional mode constraints of sctp_demux
# ============================================================================
# Times in ps, capacitance in fF.

# ---------------------------------------------------------------- periods
# The core clock runs at 1 GHz and the register clock at half of it. The
# 1.2 GHz grade's constraints set both periods before they read this file, and
# the budgets below that are one or half a core or bus period follow them.
set sctp_clk_ps  1000
set sctp_axil_ps 2000
if {[info exists ::sctp_demux_grade_clk_ps]} {
  set sctp_clk_ps  $::sctp_demux_grade_clk_ps
  set sctp_axil_ps $::sctp_demux_grade_axil_ps
}

# ---------------------------------------------------------------- core clock
create_clock -name clk -period $sctp_clk_ps [get_ports clk]

# ---------------------------------------------------------------- register clock
# axil_clk is divided from the core clock's source outside the block, so the
# rising edges line up and bus-to-core transfers are timed as ordinary paths.
create_clock -name axil_clk -period $sctp_axil_ps [get_ports axil_clk]

# Both clocks
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- operating mode
# Test mode is off in operation, so the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_mode]

# The layout flow sets SCAN_PINS_FREE in its environment to leave scan_en
# open, so that hold repair also sees the shift paths once the chains are
# stitched. Sign-off leaves it unset.
if {![info exists ::env(SCAN_PINS_FREE)]} {
  # Shift is off in operation, so every flip-flop loads D and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- boundary
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge  [at_mean_arrival axil_clk]

# ---------------------------------------------------------------- ingress stream
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$core_edge -max 400 $ingress_inputs
set_input_delay  {*}$core_edge -min 0   $ingress_inputs
set_output_delay {*}$core_edge -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0   [get_ports s_axis_tready]

# ---------------------------------------------------------------- egress stream
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tdest[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_edge -max 450 $egress_outputs
set_output_delay {*}$core_edge -min 0   $egress_outputs
set_input_delay  {*}$core_edge -max 450 [get_ports m_axis_tready]
set_input_delay  {*}$core_edge -min 0   [get_ports m_axis_tready]

# ---------------------------------------------------------------- AXI4-Lite
set bus_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                            s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set bus_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                            s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay  {*}$bus_edge -max 1000 $bus_inputs
set_input_delay  {*}$bus_edge -min 0    $bus_inputs
set_output_delay {*}$bus_edge -max 1000 $bus_outputs
set_output_delay {*}$bus_edge -min 0    $bus_outputs

# ---------------------------------------------------------------- resets
# rst_n is asynchronous and enters a three-stage synchronizer. Its wire to the
# first stage is held to one core period, and hold does not apply to it.
set_max_delay $sctp_clk_ps -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so no hold relation to clk exists.
set_false_path -hold -from [get_ports rst_n]

# axil_rst_n is asynchronous and enters its own synchronizer on axil_clk. Its
# wire to the first stage is held to one bus period.
set_max_delay $sctp_axil_ps -ignore_clock_latency -from [get_ports axil_rst_n]
# axil_rst_n is asynchronous, so no hold relation to axil_clk exists.
set_false_path -hold -from [get_ports axil_rst_n]

# ---------------------------------------------------------------- scan
# The test inputs carry no data in operation. They are timed all the same,
# which bounds scan_en where the layout flow leaves it free, and their input
# delay leaves the scan enable tree 500 ps of the core period at every clock.
set scan_input_ps [expr {$sctp_clk_ps - 500}]
set_input_delay {*}$core_edge -max $scan_input_ps [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0   [get_ports {scan_en scan_mode}]

# No budget applies to the chain ports in operation, where scan_in is not read
# and scan_out only copies the last flip-flop of its chain. The layout flow
# times scan_in like the test inputs, so that hold repair covers it for shift.
if {[info exists ::env(SCAN_PINS_FREE)]} {
  set_input_delay {*}$core_edge -max $scan_input_ps [get_ports {scan_in[*]}]
  set_input_delay {*}$core_edge -min 0   [get_ports {scan_in[*]}]
} else {
  # scan_in is read only in shift, so in operation it is held to one core period.
  set_max_delay $sctp_clk_ps -ignore_clock_latency -from [get_ports {scan_in[*]}]
  # scan_in is read only in shift, so no hold relation exists in operation.
  set_false_path -hold -from [get_ports {scan_in[*]}]
}

# scan_out is strobed only in shift, so in operation it is held to one core period.
set_max_delay $sctp_clk_ps -ignore_clock_latency -to [get_ports {scan_out[*]}]
# scan_out is strobed only in shift, so no hold relation exists in operation.
set_false_path -hold -to [get_ports {scan_out[*]}]
