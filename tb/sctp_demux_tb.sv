// =============================================================================
// sctp_demux_tb.sv : self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module sctp_demux_tb;

  import sctp_demux_tests_pkg::*;

  real          period_ns;
  logic         clk;
  logic         axil_clk;
  logic [23:0]  scan_out;
  tb_tests      bench;

  sctp_demux_if bus (.clk(clk), .axil_clk(axil_clk));

  sctp_demux dut (
    .clk            (clk),
    .rst_n          (bus.rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (bus.axil_rst_n),
    .s_axis_tdata   (bus.s_axis_tdata),
    .s_axis_tkeep   (bus.s_axis_tkeep),
    .s_axis_tuser   (bus.s_axis_tuser),
    .s_axis_tlast   (bus.s_axis_tlast),
    .s_axis_tvalid  (bus.s_axis_tvalid),
    .s_axis_tready  (bus.s_axis_tready),
    .m_axis_tdata   (bus.m_axis_tdata),
    .m_axis_tkeep   (bus.m_axis_tkeep),
    .m_axis_tdest   (bus.m_axis_tdest),
    .m_axis_tlast   (bus.m_axis_tlast),
    .m_axis_tvalid  (bus.m_axis_tvalid),
    .m_axis_tready  (bus.m_axis_tready),
    .s_axil_awaddr  (bus.s_axil_awaddr),
    .s_axil_awvalid (bus.s_axil_awvalid),
    .s_axil_awready (bus.s_axil_awready),
    .s_axil_wdata   (bus.s_axil_wdata),
    .s_axil_wstrb   (bus.s_axil_wstrb),
    .s_axil_wvalid  (bus.s_axil_wvalid),
    .s_axil_wready  (bus.s_axil_wready),
    .s_axil_bresp   (bus.s_axil_bresp),
    .s_axil_bvalid  (bus.s_axil_bvalid),
    .s_axil_bready  (bus.s_axil_bready),
    .s_axil_araddr  (bus.s_axil_araddr),
    .s_axil_arvalid (bus.s_axil_arvalid),
    .s_axil_arready (bus.s_axil_arready),
    .s_axil_rdata   (bus.s_axil_rdata),
    .s_axil_rresp   (bus.s_axil_rresp),
    .s_axil_rvalid  (bus.s_axil_rvalid),
    .s_axil_rready  (bus.s_axil_rready),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------- clocks
  // Both clocks come from one process so that every axil_clk edge falls in
  // the same time step as a clk rising edge, as at the clock generator.
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------- bench processes
  // Inputs change only here, from the values the bench requested. Writing
  // them from class code through the virtual interface instead leaves some
  // of the block's combinational logic unevaluated in Verilator.
  always @(posedge clk) begin
    if (bench != null) begin
      bench.drive_posedge();
      bus.rst_n          <= bench.drive_rst_n;
      bus.axil_rst_n     <= bench.drive_axil_rst_n;
      bus.s_axis_tdata   <= bench.drive_tdata;
      bus.s_axis_tkeep   <= bench.drive_tkeep;
      bus.s_axis_tuser   <= bench.drive_tuser;
      bus.s_axis_tlast   <= bench.drive_tlast;
      bus.s_axis_tvalid  <= bench.drive_tvalid;
      bus.m_axis_tready  <= bench.drive_tready;
      bus.s_axil_awaddr  <= bench.drive_awaddr;
      bus.s_axil_awvalid <= bench.drive_awvalid;
      bus.s_axil_wdata   <= bench.drive_wdata;
      bus.s_axil_wstrb   <= bench.drive_wstrb;
      bus.s_axil_wvalid  <= bench.drive_wvalid;
      bus.s_axil_bready  <= bench.drive_bready;
      bus.s_axil_araddr  <= bench.drive_araddr;
      bus.s_axil_arvalid <= bench.drive_arvalid;
      bus.s_axil_rready  <= bench.drive_rready;
    end
  end

  always @(negedge clk) if (bench != null) bench.sample_negedge();

  // ---------------------------------------------------------------- main
  initial begin
    string  test_name;
    int     seed;
    longint watchdog;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    watchdog = 200000;
    void'($value$plusargs("watchdog=%d", watchdog));

    bench = new(bus, test_name, seed);
    bench.model.verbose = $test$plusargs("verbose");
    bench.note($sformatf("test %s, seed %0d, WINDOW_SLOTS %0d", test_name, seed, bench.model.window_slots));

    fork
      begin
        #(real'(watchdog) * period_ns);
        bench.fail($sformatf("watchdog: run still going after %0d cycles", watchdog));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    bench.start_up();
    bench.run();

    if (bench.model.ambiguous != 0)
      bench.fail($sformatf("the test made %0d case(s) that the specification leaves open, last: %s",
                           bench.model.ambiguous, bench.model.ambiguous_note));
    if (bench.model.expected.size() != 0)
      bench.fail($sformatf("%0d predicted records never left", bench.model.expected.size()));

    if (bench.dirty_tails > 1)
      bench.note($sformatf("%0d records in all had lanes past their end that were not zero", bench.dirty_tails));
    bench.note($sformatf("%0d packets in, %0d records out, %0d errors", bench.in_packets_total,
                         bench.out_records_total, bench.errors));
    $display("FIGURE cycles %0d", bench.cycle);
    if (bench.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", bench.errors);
    $finish;
  end

endmodule
