// ============================================================================
// sctp_demux.sv : SCTP association demultiplexer, top level
// ============================================================================

module sctp_demux
  import sctp_demux_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic [71:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic [7:0]   m_axis_tdest,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // ------------------------------------------------------------------ resets
  logic core_rst_n;
  logic bus_rst_n;
  logic bus_settled;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .scan_mode (scan_mode),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n),
    .settled   ()
  );

  reset_sync u_bus_reset_sync (
    .clk       (axil_clk),
    .scan_mode (scan_mode),
    .raw_rst_n (axil_rst_n),
    .rst_n     (bus_rst_n),
    .settled   (bus_settled)
  );

  // Chains are stitched in the layout flow; the ports stand here unconnected.
  assign scan_out = '0;

  // ------------------------------------------------------------------ register bus
  logic        bus_request;
  logic        bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_response;
  logic [31:0] bus_read_data;
  logic        bus_error;
  logic        core_ready;

  axil_bridge u_axil_bridge (
    .axil_clk       (axil_clk),
    .axil_rst_n     (bus_rst_n),
    .axil_settled   (bus_settled),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .bus_request    (bus_request),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_response   (bus_response),
    .bus_read_data  (bus_read_data),
    .bus_error      (bus_error),
    .core_ready     (core_ready)
  );

  // ------------------------------------------------------------------ ingress
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic [31:0]  in_keep;
  logic [71:0]  in_user;
  logic         in_last;
  logic         resync;
  logic         resync_beat;

  ingress_slice u_ingress_slice (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_keep       (in_keep),
    .in_user       (in_user),
    .in_last       (in_last),
    .resync        (resync),
    .resync_beat   (resync_beat)
  );

  // ------------------------------------------------------------------ splitter
  logic         ck_valid;
  logic         ck_ready;
  logic [255:0] ck_data;
  logic [31:0]  ck_strb;
  logic         ck_first;
  logic         ck_last;
  logic         ck_error;
  logic         ck_close;
  logic [63:0]  ck_key;
  logic [71:0]  ck_user;
  logic         packet_pulse;
  logic         type_pulse;
  logic [3:0]   type_code;
  logic         malformed_pulse;
  logic         truncated_pulse;
  logic         oversize_pulse;

  chunk_splitter u_chunk_splitter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_keep         (in_keep),
    .in_user         (in_user),
    .in_last         (in_last),
    .ck_valid        (ck_valid),
    .ck_ready        (ck_ready),
    .ck_data         (ck_data),
    .ck_strb         (ck_strb),
    .ck_first        (ck_first),
    .ck_last         (ck_last),
    .ck_error        (ck_error),
    .ck_close        (ck_close),
    .ck_key          (ck_key),
    .ck_user         (ck_user),
    .packet_pulse    (packet_pulse),
    .type_pulse      (type_pulse),
    .type_code       (type_code),
    .malformed_pulse (malformed_pulse),
    .truncated_pulse (truncated_pulse),
    .oversize_pulse  (oversize_pulse)
  );

  // ------------------------------------------------------------------ chunk fork
  // A beat moves when the buffer, the session stage and, on a first beat, the
  // lookup can all take it. None of the three readies looks at ck_valid.
  logic cb_in_ready;
  logic ss_in_ready;
  logic desc_ready;
  logic ck_take;

  assign ck_ready = cb_in_ready & ss_in_ready & (desc_ready | ~ck_first);
  assign ck_take  = ck_valid & ck_ready;

  // DATA chunk header fields, network byte order from lane 0
  logic [31:0] desc_tsn;
  logic [2:0]  desc_flags;

  assign desc_tsn   = {ck_data[39:32], ck_data[47:40], ck_data[55:48], ck_data[63:56]};
  assign desc_flags = ck_data[10:8];

  // ------------------------------------------------------------------ lookup
  logic              clear_busy;
  logic [7:0]        clear_address;
  logic              lk_valid;
  logic              lk_ready;
  lookup_op_e        lk_op;
  logic [7:0]        lk_index;
  logic [31:0]       lk_tsn;
  logic [2:0]        lk_flags;
  logic [255:0]      occupied;
  logic [23:0]       age_step;
  logic              learn_pulse;
  logic              aged_pulse;
  logic              close_pulse;
  logic              unmatched_pulse;

  assoc_lookup u_assoc_lookup (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .clear_busy      (clear_busy),
    .clear_address   (clear_address),
    .desc_ready      (desc_ready),
    .desc_take       (ck_take & ck_first),
    .desc_key        (ck_key),
    .desc_close      (ck_close),
    .desc_tsn        (desc_tsn),
    .desc_flags      (desc_flags),
    .lk_valid        (lk_valid),
    .lk_ready        (lk_ready),
    .lk_op           (lk_op),
    .lk_index        (lk_index),
    .lk_tsn          (lk_tsn),
    .lk_flags        (lk_flags),
    .occupied        (occupied),
    .age_step        (age_step),
    .learn_pulse     (learn_pulse),
    .aged_pulse      (aged_pulse),
    .close_pulse     (close_pulse),
    .unmatched_pulse (unmatched_pulse)
  );

  // ------------------------------------------------------------------ chunk buffer
  logic         wr_valid;
  logic         wr_ready;
  logic [5:0]   wr_block;
  logic         wr_bank;
  logic [6:0]   wr_beats;
  logic         wr_error;
  logic         wr_close;
  logic         rd_enable;
  logic         rd_bank;
  logic [7:0]   rd_word;
  logic [255:0] rd_data;
  logic [5:0]   link_block;
  logic [5:0]   link_next;
  logic [5:0]   meta_block;
  logic [71:0]  meta_user;
  logic         free_enable;
  logic [5:0]   free_block;
  logic [6:0]   free_count;

  chunk_buffer u_chunk_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cb_in_ready (cb_in_ready),
    .ck_take     (ck_take),
    .ck_data     (ck_data),
    .ck_first    (ck_first),
    .ck_last     (ck_last),
    .ck_error    (ck_error),
    .ck_close    (ck_close),
    .ck_user     (ck_user),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_block    (wr_block),
    .wr_bank     (wr_bank),
    .wr_beats    (wr_beats),
    .wr_error    (wr_error),
    .wr_close    (wr_close),
    .rd_enable   (rd_enable),
    .rd_bank     (rd_bank),
    .rd_word     (rd_word),
    .rd_data     (rd_data),
    .link_block  (link_block),
    .link_next   (link_next),
    .meta_block  (meta_block),
    .meta_user   (meta_user),
    .free_enable (free_enable),
    .free_block  (free_block),
    .free_count  (free_count)
  );

  // ------------------------------------------------------------------ session stage
  logic        ss_valid;
  logic        ss_ready;
  logic        ss_routed;
  logic [7:0]  ss_tdest;
  logic [31:0] diameter_ppid;
  logic [7:0]  default_tdest;
  logic        pm_request;
  logic        pm_write;
  logic [7:0]  pm_address;
  logic [31:0] pm_write_data;
  logic        pm_done;
  logic [31:0] pm_read_data;
  logic        routed_pulse;

  session_stage u_session_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clear_busy    (clear_busy),
    .clear_address (clear_address),
    .ss_in_ready   (ss_in_ready),
    .ck_take       (ck_take),
    .ck_data       (ck_data),
    .ck_strb       (ck_strb),
    .ck_first      (ck_first),
    .ck_last       (ck_last),
    .ck_close      (ck_close),
    .ss_valid      (ss_valid),
    .ss_ready      (ss_ready),
    .ss_routed     (ss_routed),
    .ss_tdest      (ss_tdest),
    .diameter_ppid (diameter_ppid),
    .default_tdest (default_tdest),
    .pm_request    (pm_request),
    .pm_write      (pm_write),
    .pm_address    (pm_address),
    .pm_write_data (pm_write_data),
    .pm_done       (pm_done),
    .pm_read_data  (pm_read_data),
    .routed_pulse  (routed_pulse)
  );

  // ------------------------------------------------------------------ reorder manager
  logic         rl_valid;
  logic         rl_ready;
  logic [5:0]   rl_block;
  logic         rl_bank;
  logic [6:0]   rl_beats;
  logic [2:0]   rl_flags;
  logic [7:0]   rl_tdest;
  logic [7:0]   rl_index;
  logic         rl_gap;
  logic         rl_swept;
  logic         rl_unmatched;
  logic         rl_discard;
  logic [23:0]  hold_tick;
  logic [2:0]   learn_backoff;
  logic         flush_start;
  logic         flush_busy;
  logic         duplicate_pulse;
  logic [31:0]  gap_increment;
  logic         hold_release_pulse;
  logic         forced_pulse;

  reorder_manager u_reorder_manager (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .clear_busy         (clear_busy),
    .clear_address      (clear_address),
    .lk_valid           (lk_valid),
    .lk_ready           (lk_ready),
    .lk_op              (lk_op),
    .lk_index           (lk_index),
    .lk_tsn             (lk_tsn),
    .lk_flags           (lk_flags),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_block           (wr_block),
    .wr_bank            (wr_bank),
    .wr_beats           (wr_beats),
    .wr_error           (wr_error),
    .wr_close           (wr_close),
    .ss_valid           (ss_valid),
    .ss_ready           (ss_ready),
    .ss_routed          (ss_routed),
    .ss_tdest           (ss_tdest),
    .rl_valid           (rl_valid),
    .rl_ready           (rl_ready),
    .rl_block           (rl_block),
    .rl_bank            (rl_bank),
    .rl_beats           (rl_beats),
    .rl_flags           (rl_flags),
    .rl_tdest           (rl_tdest),
    .rl_index           (rl_index),
    .rl_gap             (rl_gap),
    .rl_swept           (rl_swept),
    .rl_unmatched       (rl_unmatched),
    .rl_discard         (rl_discard),
    .occupied           (occupied),
    .default_tdest      (default_tdest),
    .hold_tick          (hold_tick),
    .learn_backoff      (learn_backoff),
    .flush_start        (flush_start),
    .flush_busy         (flush_busy),
    .duplicate_pulse    (duplicate_pulse),
    .gap_increment      (gap_increment),
    .hold_release_pulse (hold_release_pulse),
    .forced_pulse       (forced_pulse)
  );

  // ------------------------------------------------------------------ rewriter
  logic record_pulse;

  rewriter u_rewriter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rl_valid      (rl_valid),
    .rl_ready      (rl_ready),
    .rl_block      (rl_block),
    .rl_bank       (rl_bank),
    .rl_beats      (rl_beats),
    .rl_flags      (rl_flags),
    .rl_tdest      (rl_tdest),
    .rl_index      (rl_index),
    .rl_gap        (rl_gap),
    .rl_swept      (rl_swept),
    .rl_unmatched  (rl_unmatched),
    .rl_discard    (rl_discard),
    .rd_enable     (rd_enable),
    .rd_bank       (rd_bank),
    .rd_word       (rd_word),
    .rd_data       (rd_data),
    .link_block    (link_block),
    .link_next     (link_next),
    .meta_block    (meta_block),
    .meta_user     (meta_user),
    .free_enable   (free_enable),
    .free_block    (free_block),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .record_pulse  (record_pulse)
  );

  // ------------------------------------------------------------------ registers and counters
  core_regs u_core_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .bus_request        (bus_request),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_write_data     (bus_write_data),
    .bus_response       (bus_response),
    .bus_read_data      (bus_read_data),
    .bus_error          (bus_error),
    .core_ready         (core_ready),
    .clear_busy         (clear_busy),
    .clear_address      (clear_address),
    .default_tdest      (default_tdest),
    .hold_tick          (hold_tick),
    .age_step           (age_step),
    .learn_backoff      (learn_backoff),
    .diameter_ppid      (diameter_ppid),
    .flush_start        (flush_start),
    .flush_busy         (flush_busy),
    .pm_request         (pm_request),
    .pm_write           (pm_write),
    .pm_address         (pm_address),
    .pm_write_data      (pm_write_data),
    .pm_done            (pm_done),
    .pm_read_data       (pm_read_data),
    .resync             (resync),
    .free_count         (free_count),
    .packet_pulse       (packet_pulse),
    .data_chunk_pulse   (ck_take & ck_first & ~ck_close),
    .type_pulse         (type_pulse),
    .type_code          (type_code),
    .malformed_pulse    (malformed_pulse),
    .truncated_pulse    (truncated_pulse),
    .oversize_pulse     (oversize_pulse),
    .resync_beat        (resync_beat),
    .learn_pulse        (learn_pulse),
    .aged_pulse         (aged_pulse),
    .close_pulse        (close_pulse),
    .unmatched_pulse    (unmatched_pulse),
    .duplicate_pulse    (duplicate_pulse),
    .gap_increment      (gap_increment),
    .hold_release_pulse (hold_release_pulse),
    .forced_pulse       (forced_pulse),
    .routed_pulse       (routed_pulse),
    .record_pulse       (record_pulse)
  );

endmodule
