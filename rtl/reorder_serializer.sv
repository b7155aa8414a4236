// ============================================================================
// reorder_serializer.sv : release batch to entries, release queue
// ============================================================================

module reorder_serializer
  import sctp_demux_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    fresh,
  input  logic [WINDOW_SLOTS:0]   fresh_release,
  input  logic                    fresh_none,
  input  logic                    fresh_one,
  input  logic                    fresh_two,
  input  logic [(WINDOW_SLOTS+1)*25-1:0] entry_data,
  input  logic [WINDOW_SLOTS:1]   entry_gap,
  input  logic [7:0]              batch_index,
  input  logic                    batch_swept,
  input  logic                    batch_unmatched,
  input  logic                    batch_discard,
  input  logic                    start_skipped,
  input  logic                    start_in_message,
  input  logic [7:0]              start_tdest,
  input  logic [7:0]              default_tdest,
  output logic                    room,

  output logic                    rl_valid,
  input  logic                    rl_ready,
  output logic [5:0]              rl_block,
  output logic                    rl_bank,
  output logic [6:0]              rl_beats,
  output logic [2:0]              rl_flags,
  output logic [7:0]              rl_tdest,
  output logic [7:0]              rl_index,
  output logic                    rl_gap,
  output logic                    rl_swept,
  output logic                    rl_unmatched,
  output logic                    rl_discard
);

  // Records leave one at a time, so the queue must hold every chunk that can
  // arrive while the longest record (65 beats) leaves, one every two cycles.
  localparam int SLOTS        = WINDOW_SLOTS;
  localparam int DEPTH        = 32;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [7:0] tdest;
    logic       u;
    logic       e;
    logic       b;
    logic [6:0] beats;
    logic       bank;
    logic [5:0] block;
  } chunk_t;

  typedef struct packed {
    logic [5:0] block;
    logic       bank;
    logic [6:0] beats;
    logic [2:0] flags;
    logic [7:0] tdest;
    logic [7:0] index;
    logic       gap;
    logic       swept;
    logic       unmatched;
    logic       discard;
  } release_t;

  chunk_t [SLOTS:0] entry;

  assign entry = entry_data;

  // ---------------------------------------------------------------- next entry of the batch
  logic [SLOTS:0]   pending_held;
  logic [SLOTS:0]   pending;
  logic [SLOTS:0]   first;
  logic             emit;
  chunk_t           chosen;
  logic [COUNT_BITS-1:0] count;

  assign pending = fresh ? fresh_release : pending_held;
  assign first   = pending & (~pending + 1'b1);
  assign emit  = (pending != '0) & (count != COUNT_BITS'(DEPTH));

  always_comb begin
    chosen = '0;
    for (int j = 0; j <= SLOTS; j++) begin
      chosen = chosen | ({25{first[j]}} & entry[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_held <= '0;
    end else if (emit) begin
      pending_held <= pending & ~first;
    end else begin
      pending_held <= pending;
    end
  end

  // ---------------------------------------------------------------- message state along the batch
  logic       running_skipped;
  logic       running_in_message;
  logic [7:0] running_tdest;
  logic       current_skipped;
  logic       current_in_message;
  logic [7:0] current_tdest;
  logic       follows;

  assign current_skipped    = fresh ? start_skipped : running_skipped;
  assign current_in_message = fresh ? start_in_message : running_in_message;
  assign current_tdest      = fresh ? start_tdest : running_tdest;
  assign follows            = emit & ~batch_unmatched & ~batch_discard;

  always_ff @(posedge clk) begin
    running_skipped <= current_skipped;
    if (follows & chosen.e) begin
      running_in_message <= 1'b0;
    end else if (follows & chosen.b) begin
      running_in_message <= 1'b1;
    end else begin
      running_in_message <= current_in_message;
    end
    if (follows & chosen.b) begin
      running_tdest <= chosen.tdest;
    end else begin
      running_tdest <= current_tdest;
    end
  end

  // ---------------------------------------------------------------- release entry
  release_t outgoing;
  logic     outgoing_gap;

  assign outgoing_gap = (first[0] & current_skipped) | |(first[SLOTS:1] & entry_gap);

  always_comb begin
    outgoing.block     = chosen.block;
    outgoing.bank      = chosen.bank;
    outgoing.beats     = chosen.beats;
    outgoing.flags     = {chosen.u, chosen.b, chosen.e};
    outgoing.index     = batch_unmatched ? 8'd0 : batch_index;
    outgoing.gap       = outgoing_gap;
    outgoing.swept     = batch_swept;
    outgoing.unmatched = batch_unmatched;
    outgoing.discard   = batch_discard;
    if (batch_unmatched) begin
      outgoing.tdest = default_tdest;
    end else if (chosen.b) begin
      outgoing.tdest = chosen.tdest;
    end else if (current_in_message) begin
      outgoing.tdest = current_tdest;
    end else begin
      outgoing.tdest = default_tdest;
    end
  end

  // ---------------------------------------------------------------- release queue
  release_t                queue [DEPTH];
  release_t                head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    take;
  logic [DEPTH-1:0]        queue_clk;

  assign take = rl_valid & rl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      count <= count + COUNT_BITS'(emit) - COUNT_BITS'(take);
      if (emit) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (emit & (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    release_t stored;

    always_ff @(posedge queue_clk[i]) begin
      stored <= outgoing;
    end

    assign queue[i] = stored;
  end

  assign head = queue[read_pointer];

  assign rl_valid     = count != '0;
  assign rl_block     = head.block;
  assign rl_bank      = head.bank;
  assign rl_beats     = head.beats;
  assign rl_flags     = head.flags;
  assign rl_tdest     = head.tdest;
  assign rl_index     = head.index;
  assign rl_gap       = head.gap;
  assign rl_swept     = head.swept;
  assign rl_unmatched = head.unmatched;
  assign rl_discard   = head.discard;

  // ---------------------------------------------------------------- room for the next batch
  // A batch issued now lands at the end of the next cycle, so the batch held
  // here must leave within two cycles into the space the queue has now. In
  // its first cycle the batch's size comes as a registered bound.
  logic [SLOTS:0] held_rest;
  logic           held_none;
  logic           held_one;
  logic           held_two;
  logic           none;
  logic           one;
  logic           two;

  assign held_rest = pending_held & (pending_held - 1'b1);
  assign held_none = pending_held == '0;
  assign held_one  = held_rest == '0;
  assign held_two  = (held_rest & (held_rest - 1'b1)) == '0;

  assign none = fresh ? fresh_none : held_none;
  assign one  = fresh ? fresh_one : held_one;
  assign two  = fresh ? fresh_two : held_two;
  assign room = none
              | (one & (count <= COUNT_BITS'(DEPTH - 1)))
              | (two & (count <= COUNT_BITS'(DEPTH - 2)));

endmodule
