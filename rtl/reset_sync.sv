// ============================================================================
// reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic raw_rst_n,
  output logic rst_n,
  output logic settled
);

  logic [2:0] stages;

  // Plain flip-flops on purpose: no scan flip-flop of the kit has an
  // asynchronous reset, so assertion and release both take three edges.
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], raw_rst_n};
  end

  // Scan mode hands the port straight to the registers.
  assign rst_n = scan_mode ? raw_rst_n : stages[2];

  // Low from the edge after the port is first sampled low until the edge at
  // which the registers take the last cycle of the reset, so that a port can
  // refuse transfers that the reset would lose.
  assign settled = scan_mode | (stages[1] & stages[2]);

endmodule
