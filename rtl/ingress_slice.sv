// ============================================================================
// ingress_slice.sv : ingress register slice and post-reset resynchronization
// ============================================================================

module ingress_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic [71:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         in_valid,
  input  logic         in_ready,
  output logic [255:0] in_data,
  output logic [31:0]  in_keep,
  output logic [71:0]  in_user,
  output logic         in_last,

  output logic         resync,
  output logic         resync_beat
);

  // ------------------------------------------------------------------ handshake
  logic ready;
  logic take;
  logic store;
  logic head_valid;
  logic head_load;
  logic skid_valid;
  logic skid_valid_next;

  assign take            = s_axis_tvalid & ready;
  assign store           = take & ~resync;
  assign head_load       = ~head_valid | in_ready;
  assign skid_valid_next = ~head_load & (skid_valid | store);

  // Ready comes from the skid entry's next state: while that entry is empty,
  // one more beat always fits, even when the head does not move.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready      <= core_ready & ~skid_valid_next;
      head_valid <= ~head_load | skid_valid | store;
      skid_valid <= skid_valid_next;
    end
  end

  // The ready register takes the reset one edge after rst_n falls, so the
  // port is gated with rst_n to take no beat on that edge.
  assign s_axis_tready = ready & rst_n;
  assign in_valid      = head_valid;

  // ------------------------------------------------------------------ resynchronization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync      <= 1'b1;
      resync_beat <= 1'b0;
    end else begin
      resync      <= resync & ~(take & s_axis_tlast);
      resync_beat <= take & resync;
    end
  end

  // ------------------------------------------------------------------ skid entry
  // Loaded on every cycle with ready high, which leaves the port pins a plain
  // path to flip-flops; skid_valid says whether the entry holds a beat.
  logic         skid_clk;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic [71:0]  skid_user;
  logic         skid_last;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_keep <= s_axis_tkeep;
    skid_user <= s_axis_tuser;
    skid_last <= s_axis_tlast;
  end

  // ------------------------------------------------------------------ head entry
  logic head_clk;
  logic head_enable;

  assign head_enable = head_load & (skid_valid | ready);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    in_data <= skid_valid ? skid_data : s_axis_tdata;
    in_keep <= skid_valid ? skid_keep : s_axis_tkeep;
    in_user <= skid_valid ? skid_user : s_axis_tuser;
    in_last <= skid_valid ? skid_last : s_axis_tlast;
  end

endmodule
