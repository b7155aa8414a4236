# ============================================================================
# revision2_rtl.patch : revision 2 RTL, DROP_UNMATCHED and the new ID
# ============================================================================

diff -ru a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -30,6 +30,7 @@
   output logic [31:0]  diameter_ppid,
   output logic         flush_start,
   input  logic         flush_busy,
+  output logic         drop_unmatched,
 
   output logic         pm_request,
   output logic         pm_write,
@@ -61,7 +62,7 @@
   input  logic         record_pulse
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5343_7001;
+  localparam logic [31:0] BLOCK_ID = 32'h5343_7002;
 
   // ---------------------------------------------------------------- table clear
   // One flop gives both clear_busy and core_ready, so the two never disagree.
@@ -166,6 +167,16 @@
     end
   end
 
+  // Every accepted CONTROL write sets DROP_UNMATCHED, whether or not its
+  // flush is taken.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_unmatched <= 1'b0;
+    end else if (register_write && word_sample[2:0] == 3'd2) begin
+      drop_unmatched <= data_sample[1];
+    end
+  end
+
   // ---------------------------------------------------------------- port map access
   // The operands stay on the sampled bus until pm_done comes back.
   always_ff @(posedge clk) begin
@@ -310,7 +321,7 @@
     case (word_sample[2:0])
       3'd0:    config_word = BLOCK_ID;
       3'd1:    config_word = status_word;
-      3'd2:    config_word = {31'd0, flush_busy};
+      3'd2:    config_word = {30'd0, drop_unmatched, flush_busy};
       3'd3:    config_word = {24'd0, default_tdest};
       3'd4:    config_word = {8'd0, hold_tick};
       3'd5:    config_word = {8'd0, age_step};
diff -ru a/rtl/rewriter.sv b/rtl/rewriter.sv
--- a/rtl/rewriter.sv
+++ b/rtl/rewriter.sv
@@ -19,6 +19,7 @@
   input  logic         rl_swept,
   input  logic         rl_unmatched,
   input  logic         rl_discard,
+  input  logic         drop_unmatched,
 
   output logic         rd_enable,
   output logic         rd_bank,
@@ -96,6 +97,7 @@
 
   // ---------------------------------------------------------------- steps
   entry_t     active;
+  entry_t     starting;
   logic       active_valid;
   logic [5:0] active_beat;
   logic [5:0] active_block;
@@ -126,6 +128,12 @@
   assign final_step  = active.discard ? (active_beat[5:3] == active.last_beat[5:3]) : last_read;
   assign active_free = ~active_valid | (step & final_step);
 
+  // DROP_UNMATCHED is read once a chunk, as its entry becomes the active one.
+  always_comb begin
+    starting         = pending_valid ? pending : incoming;
+    starting.discard = starting.discard | (starting.flags[5] & drop_unmatched);
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       active_valid <= 1'b0;
@@ -136,7 +144,7 @@
 
   always_ff @(posedge clk) begin
     if (active_free) begin
-      active       <= pending_valid ? pending : incoming;
+      active       <= starting;
       active_block <= pending_valid ? pending_block : rl_block;
       active_bank  <= pending_valid ? pending_bank : rl_bank;
       active_beat  <= '0;
diff -ru a/rtl/sctp_demux.sv b/rtl/sctp_demux.sv
--- a/rtl/sctp_demux.sv
+++ b/rtl/sctp_demux.sv
@@ -357,6 +357,7 @@
   logic [23:0]  hold_tick;
   logic [2:0]   learn_backoff;
   logic         flush_start;
+  logic         drop_unmatched;
   logic         flush_busy;
   logic         duplicate_pulse;
   logic [31:0]  gap_increment;
@@ -429,6 +430,7 @@
     .rl_swept      (rl_swept),
     .rl_unmatched  (rl_unmatched),
     .rl_discard    (rl_discard),
+    .drop_unmatched(drop_unmatched),
     .rd_enable     (rd_enable),
     .rd_bank       (rd_bank),
     .rd_word       (rd_word),
@@ -470,6 +472,7 @@
     .diameter_ppid      (diameter_ppid),
     .flush_start        (flush_start),
     .flush_busy         (flush_busy),
+    .drop_unmatched     (drop_unmatched),
     .pm_request         (pm_request),
     .pm_write           (pm_write),
     .pm_address         (pm_address),
