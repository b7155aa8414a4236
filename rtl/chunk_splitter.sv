// ============================================================================
// chunk_splitter.sv : chunk header walk and beat realignment
// ============================================================================

module chunk_splitter
  import sctp_demux_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic [71:0]  in_user,
  input  logic         in_last,

  output logic         ck_valid,
  input  logic         ck_ready,
  output logic [255:0] ck_data,
  output logic [31:0]  ck_strb,
  output logic         ck_first,
  output logic         ck_last,
  output logic         ck_error,
  output logic         ck_close,
  output logic [63:0]  ck_key,
  output logic [71:0]  ck_user,

  output logic         packet_pulse,
  output logic         type_pulse,
  output logic [3:0]   type_code,
  output logic         malformed_pulse,
  output logic         truncated_pulse,
  output logic         oversize_pulse
);

  // ------------------------------------------------------------------ window
  // Three beats are in view: the older and held beats in registers and the
  // current beat on in_*. Headers are walked in the held and current beats,
  // at positions counted in 4-byte words from the start of the held beat.
  // Output beats are cut from the older or held beat and borrow the low
  // lanes of the beat after it when a chunk runs on.
  logic         advance;
  logic         held_clk;
  logic [255:0] held_data;
  logic [31:0]  held_keep;
  logic         held_last;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= in_data;
    held_keep <= in_keep;
  end

  // Reset leaves an empty held beat that ended a packet, so the first beat
  // taken is a packet's first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_last <= 1'b1;
    end else if (advance) begin
      held_last <= in_last;
    end
  end

  // ------------------------------------------------------------------ packet fields
  logic         packet_clk;
  logic [63:0]  packet_key;
  logic [71:0]  packet_user;

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (advance & held_last),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  // Verification tag, source port and destination port, each in network order
  always_ff @(posedge packet_clk) begin
    packet_key  <= {in_data[39:32], in_data[47:40], in_data[55:48], in_data[63:56],
                    in_data[7:0], in_data[15:8], in_data[23:16], in_data[31:24]};
    packet_user <= in_user;
  end

  // ------------------------------------------------------------------ window words
  logic [7:0]  window_type [16];
  logic [15:0] window_length [16];
  logic [15:0] word_some;
  logic [15:0] word_full;

  // Chunk header: type in byte 0, length in bytes 2 and 3, flags unused
  for (genvar word = 0; word < 8; word++) begin : g_word
    assign window_type[word]       = held_data[32 * word +: 8];
    assign window_type[word + 8]   = in_data[32 * word +: 8];
    assign window_length[word]     = {held_data[32 * word + 16 +: 8], held_data[32 * word + 24 +: 8]};
    assign window_length[word + 8] = {in_data[32 * word + 16 +: 8], in_data[32 * word + 24 +: 8]};
    assign word_some[word]         = held_keep[4 * word];
    assign word_some[word + 8]     = in_keep[4 * word];
    assign word_full[word]         = held_keep[4 * word + 3];
    assign word_full[word + 8]     = in_keep[4 * word + 3];
  end

  // ------------------------------------------------------------------ header walk state
  // walk_select marks the window word at walk_position, or nothing when the
  // header lies further on. The header fields are picked with it so that the
  // one-cycle loop from one header to the next stays short.
  logic [14:0] walk_position;
  logic [15:0] walk_select;
  logic        walk_drop;
  logic        walk_ahead;
  logic        walk_later;
  logic        walk_first;

  logic        position_in_held;
  logic        position_in_current;
  logic        packet_in_current;
  logic        end_held;
  logic        end_current;
  logic        packet_end;

  // The packet being walked starts after the held beat (walk_ahead) or even
  // after the current beat (walk_later) while the last one is still passing.
  assign position_in_held    = |walk_select[7:0];
  assign position_in_current = |walk_select[15:8];
  assign packet_in_current   = in_valid & ~walk_later & (walk_ahead | ~held_last);
  assign end_held            = ~walk_ahead & held_last;
  assign end_current         = packet_in_current & in_last;
  assign packet_end          = end_held | end_current;

  // ------------------------------------------------------------------ header decode
  logic [7:0]  header_type;
  logic [15:0] header_length;
  logic        header_present;
  logic        header_some;
  logic        header_full;
  logic        header_ready;
  logic        header_cut;
  logic        header_beyond;

  always_comb begin
    header_type   = '0;
    header_length = '0;
    for (int word = 0; word < 16; word++) begin
      header_type   = header_type | (window_type[word] & {8{walk_select[word]}});
      header_length = header_length | (window_length[word] & {16{walk_select[word]}});
    end
  end

  assign header_present = (position_in_held & ~walk_ahead) | (position_in_current & packet_in_current);
  assign header_some    = |(walk_select & word_some);
  assign header_full    = |(walk_select & word_full);
  assign header_ready   = header_present & header_full;
  assign header_cut     = header_present & header_some & ~header_full;
  assign header_beyond  = packet_end & ~(header_present & header_some);

  logic is_data;
  logic is_close;
  logic length_bad;
  logic length_over;
  logic item_kind;

  assign is_data     = header_type == TYPE_DATA;
  assign is_close    = (header_type == TYPE_ABORT) | (header_type == TYPE_SHUTDOWN_COMPLETE);
  assign length_bad  = (header_length < 16'd4) | (is_data & (header_length < 16'd17));
  assign length_over = header_length > 16'd2048;
  assign item_kind   = ((is_data & ~length_over) | is_close) & ~length_bad;

  // ------------------------------------------------------------------ next header position
  logic        round_up;
  logic [14:0] header_next;
  logic [5:0]  near_next;
  logic        near_length;
  logic [15:0] next_select;
  logic [15:0] next_select_advanced;
  logic [15:0] walk_select_advanced;
  logic [15:0] inside_mask;
  logic        next_inside;
  logic [14:0] header_next_advanced;
  logic [14:0] position_advanced;

  // A header decoded in the same cycle as an advance lies in the current
  // beat, so its sum one beat back drops bit 3 of the word.
  assign round_up             = |header_length[1:0];
  assign header_next          = {11'd0, walk_position[3:0]} + {1'b0, header_length[15:2]} + {14'd0, round_up};
  assign header_next_advanced = {12'd0, walk_position[2:0]} + {1'b0, header_length[15:2]} + {14'd0, round_up};
  assign position_advanced    = walk_position - 15'd8;

  // A short copy of the sum on the low bits, so that the next select and
  // the end test need not wait for the carry through the whole position.
  assign near_next   = {2'd0, walk_position[3:0]} + {1'b0, header_length[6:2]} + {5'd0, round_up};
  assign near_length = header_length[15:7] == 9'd0;
  assign inside_mask = {{8{~end_held}}, 8'hFF};

  for (genvar word = 0; word < 16; word++) begin : g_select
    assign next_select[word]          = near_length & (near_next == 6'(word));
    assign next_select_advanced[word] = near_length & (near_next == 6'(word + 8));
    assign walk_select_advanced[word] = position_advanced == 15'(word);
  end

  assign next_inside = |(next_select & word_some & inside_mask);

  // ------------------------------------------------------------------ walk control
  logic pending_valid;
  logic queued_valid;
  logic decode;
  logic start_next;
  logic malformed;

  // An item waits for a free slot; every other header is taken at once.
  assign decode     = ~walk_drop & header_ready & ~(item_kind & queued_valid);
  assign start_next = (walk_drop & packet_end)
                    | (~walk_drop & (header_beyond | header_cut))
                    | (decode & ~length_bad & packet_end & ~next_inside);
  assign malformed  = ~walk_drop & ((header_beyond & walk_first) | header_cut | (decode & length_bad));

  logic        packet_here;
  logic [14:0] position_next;
  logic [15:0] select_next;

  assign packet_here = end_held | advance;

  always_comb begin
    if (start_next) begin
      position_next = packet_here ? 15'd11 : 15'd19;
      select_next   = {4'd0, packet_here, 11'd0};
    end else if (decode) begin
      position_next = advance ? header_next_advanced : header_next;
      select_next   = advance ? next_select_advanced : next_select;
    end else begin
      position_next = advance ? position_advanced : walk_position;
      select_next   = advance ? walk_select_advanced : walk_select;
    end
  end

  // The next packet's first header is word 3 of the beat after the end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_position <= 15'd11;
      walk_select   <= 16'h0800;
      walk_drop     <= 1'b0;
      walk_ahead    <= 1'b1;
      walk_later    <= 1'b0;
      walk_first    <= 1'b1;
    end else begin
      walk_position <= position_next;
      walk_select   <= select_next;
      walk_drop     <= ~start_next & (walk_drop | (decode & length_bad));
      walk_ahead    <= start_next | (advance ? walk_later : walk_ahead);
      walk_later    <= ~advance & (start_next ? ~end_held : walk_later);
      walk_first    <= start_next | (walk_first & ~decode);
    end
  end

  // ------------------------------------------------------------------ older beat
  // The beat before the held one, kept so that the output may fall one beat
  // behind the window. A beat that starts two output beats then costs no
  // input cycle as long as a later beat starts none.
  logic         older_clk;
  logic [255:0] older_data;
  logic [31:0]  older_keep;
  logic         older_last;
  logic [63:0]  older_key;
  logic [71:0]  older_user;

  clock_gate u_older_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_data <= held_data;
    older_keep <= held_keep;
    older_last <= held_last;
    older_key  <= packet_key;
    older_user <= packet_user;
  end

  // ------------------------------------------------------------------ item slots
  // The active item is the one being sent; pending and queued hold the next
  // two, decoded while the active item still has beats to go. A place says
  // in which beat the item's next output beat starts.
  localparam logic [1:0] PLACE_OLDER   = 2'd0;
  localparam logic [1:0] PLACE_HELD    = 2'd1;
  localparam logic [1:0] PLACE_CURRENT = 2'd2;

  logic        active_valid;
  logic [1:0]  active_place;
  logic        active_first;
  logic        active_close;
  logic [2:0]  active_start;
  logic [11:0] active_left;

  logic [1:0]  pending_place;
  logic        pending_close;
  logic [2:0]  pending_start;
  logic [11:0] pending_left;

  logic [1:0]  queued_place;
  logic        queued_close;
  logic [2:0]  queued_start;
  logic [11:0] queued_left;

  logic        new_item;
  logic [1:0]  new_place;
  logic [11:0] new_left;

  assign new_item  = decode & item_kind;
  assign new_place = (position_in_held ? PLACE_HELD : PLACE_CURRENT) - {1'b0, advance};
  assign new_left  = is_close ? 12'd0 : header_length[11:0];

  // ------------------------------------------------------------------ output beat
  logic         out_free;
  logic         emit;
  logic         from_older;
  logic         active_fits;
  logic         end_in_beat;
  logic         beat_last;
  logic         beat_error;
  logic         head_cut;
  logic         active_free;

  logic         low_last;
  logic         high_valid;
  logic         high_first_lane;

  logic [7:0]   take_low;
  logic [7:0]   pick_older;
  logic [7:0]   pick_held;
  logic [7:0]   pick_current;
  logic [7:0]   keep_held;
  logic [7:0]   keep_current;
  logic [255:0] merged_data;
  logic [31:0]  merged_keep;
  logic [63:0]  keep_doubled;
  logic [31:0]  keep_aligned;
  logic [31:0]  chunk_lanes;
  logic [255:0] aligned_data;

  // An output beat starts in the low beat and runs on into the high beat:
  // older and held when the output is behind, else held and current.
  assign from_older      = active_place == PLACE_OLDER;
  assign low_last        = from_older ? older_last : held_last;
  assign high_valid      = from_older | in_valid;
  assign high_first_lane = from_older ? held_keep[{active_start, 2'b00}] : in_keep[{active_start, 2'b00}];

  // Words at or above the start come from the low beat, the rest from the
  // high one; the rotation then brings the start to lane 0. Lanes past the
  // end of the low beat's packet count as empty.
  assign take_low     = 8'hFF << active_start;
  assign pick_older   = take_low & {8{from_older}};
  assign pick_held    = take_low ^ {8{from_older}};
  assign pick_current = ~take_low & {8{~from_older}};
  assign keep_held    = pick_held & (take_low | {8{~low_last}});
  assign keep_current = pick_current & {8{~low_last}};

  for (genvar word = 0; word < 8; word++) begin : g_merge
    assign merged_data[32 * word +: 32] = (older_data[32 * word +: 32] & {32{pick_older[word]}})
                                        | (held_data[32 * word +: 32] & {32{pick_held[word]}})
                                        | (in_data[32 * word +: 32] & {32{pick_current[word]}});
    assign merged_keep[4 * word +: 4]   = (older_keep[4 * word +: 4] & {4{pick_older[word]}})
                                        | (held_keep[4 * word +: 4] & {4{keep_held[word]}})
                                        | (in_keep[4 * word +: 4] & {4{keep_current[word]}});
  end

  byte_rotator u_rotator (
    .data_in  (merged_data),
    .amount   ({active_start, 2'b00}),
    .data_out (aligned_data)
  );

  assign keep_doubled = {merged_keep, merged_keep};
  assign keep_aligned = keep_doubled[{1'b0, active_start, 2'b00} +: 32];

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    assign chunk_lanes[lane] = active_left > 12'(lane);
  end

  // The high beat is needed unless the rest of the item lies in the low
  // beat or the low beat ends the packet.
  assign out_free    = ~ck_valid | ck_ready;
  assign active_fits = active_left <= 12'd32 - {7'd0, active_start, 2'b00};
  assign emit        = active_valid & out_free & (from_older | ((active_place == PLACE_HELD) & (active_fits | held_last | in_valid)));
  assign end_in_beat = low_last | (high_valid & ~high_first_lane);
  assign beat_last   = (active_left <= 12'd32) | end_in_beat;
  assign beat_error  = end_in_beat & ((active_left > 12'd32) | |(chunk_lanes & ~keep_aligned));

  // A DATA chunk whose 16-byte header is cut short by tlast is malformed. Its
  // one beat is taken from the window but not sent, so no lookup sees it.
  assign head_cut    = active_first & ~active_close & end_in_beat & ~keep_aligned[15];
  assign active_free = ~active_valid | (emit & beat_last);

  // ------------------------------------------------------------------ advance
  logic active_stuck;
  logic pending_stuck;
  logic queued_stuck;
  logic walk_stuck;

  // The window moves on once nothing is left to send from the older beat or
  // to decode from the held one.
  assign active_stuck  = active_valid & from_older & ~emit;
  assign pending_stuck = pending_valid & (pending_place == PLACE_OLDER);
  assign queued_stuck  = queued_valid & (queued_place == PLACE_OLDER);
  assign walk_stuck    = ~walk_ahead & (held_last | (~walk_drop & position_in_held));
  assign in_ready      = ~active_stuck & ~pending_stuck & ~queued_stuck & ~walk_stuck;
  assign advance       = in_valid & in_ready;

  // ------------------------------------------------------------------ slot registers
  // Items move up one slot when the active one is sent; a new item takes the
  // first free slot. No item is decoded while the queued slot is full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid  <= 1'b0;
      pending_valid <= 1'b0;
      queued_valid  <= 1'b0;
    end else if (active_free) begin
      active_valid  <= pending_valid | new_item;
      pending_valid <= pending_valid & (queued_valid | new_item);
      queued_valid  <= 1'b0;
    end else begin
      pending_valid <= pending_valid | new_item;
      queued_valid  <= queued_valid | (pending_valid & new_item);
    end
  end

  // A sent beat moves the place one beat on, an advance one beat back.
  always_ff @(posedge clk) begin
    if (active_free) begin
      active_place <= pending_valid ? pending_place - {1'b0, advance} : new_place;
      active_first <= 1'b1;
      active_close <= pending_valid ? pending_close : is_close;
      active_start <= pending_valid ? pending_start : walk_position[2:0];
      active_left  <= pending_valid ? pending_left : new_left;
    end else begin
      active_place <= active_place + {1'b0, emit} - {1'b0, advance};
      active_first <= active_first & ~emit;
      active_left  <= emit ? active_left - 12'd32 : active_left;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid & (~active_free | queued_valid)) begin
      pending_place <= (active_free ? queued_place : pending_place) - {1'b0, advance};
      pending_close <= active_free ? queued_close : pending_close;
      pending_start <= active_free ? queued_start : pending_start;
      pending_left  <= active_free ? queued_left : pending_left;
    end else begin
      pending_place <= new_place;
      pending_close <= is_close;
      pending_start <= walk_position[2:0];
      pending_left  <= new_left;
    end
  end

  always_ff @(posedge clk) begin
    if (queued_valid) begin
      queued_place <= queued_place - {1'b0, advance};
    end else begin
      queued_place <= new_place;
      queued_close <= is_close;
      queued_start <= walk_position[2:0];
      queued_left  <= new_left;
    end
  end

  // ------------------------------------------------------------------ chunk stream register
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ck_data <= aligned_data;
    ck_strb <= chunk_lanes & keep_aligned;
    ck_key  <= from_older ? older_key : packet_key;
    ck_user <= from_older ? older_user : packet_user;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ck_valid <= 1'b0;
      ck_first <= 1'b0;
      ck_last  <= 1'b0;
      ck_error <= 1'b0;
      ck_close <= 1'b0;
    end else if (emit) begin
      ck_valid <= ~head_cut;
      ck_first <= active_first;
      ck_last  <= beat_last;
      ck_error <= beat_error;
      ck_close <= active_close;
    end else if (ck_ready) begin
      ck_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------ counter pulses
  // A cut header is found at the output, which may trail the walk by a few
  // packets, so it can meet a malformed packet of the walk in one cycle. The
  // second count is then owed and pulsed in a later cycle. Each packet gives
  // at most one of the two, so the debt stays within the items in flight.
  logic       cut_count;
  logic [1:0] malformed_owed;
  logic       malformed_any;

  assign cut_count     = emit & head_cut;
  assign malformed_any = malformed | cut_count | (malformed_owed != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_pulse    <= 1'b0;
      type_pulse      <= 1'b0;
      malformed_pulse <= 1'b0;
      malformed_owed  <= 2'd0;
      truncated_pulse <= 1'b0;
      oversize_pulse  <= 1'b0;
    end else begin
      packet_pulse    <= advance & in_last;
      type_pulse      <= decode;
      malformed_pulse <= malformed_any;
      malformed_owed  <= malformed_owed + 2'(malformed) + 2'(cut_count) - 2'(malformed_any);
      truncated_pulse <= emit & beat_error & ~head_cut;
      oversize_pulse  <= decode & is_data & length_over;
    end
  end

  always_ff @(posedge clk) begin
    type_code <= (header_type > 8'd15) ? 4'd15 : header_type[3:0];
  end

endmodule
