# ============================================================================
# revision2_tb.patch : revision 2 testbench, DROP_UNMATCHED and the new ID
# ============================================================================

diff -ru a/tb/sctp_demux_env_pkg.sv b/tb/sctp_demux_env_pkg.sv
--- a/tb/sctp_demux_env_pkg.sv
+++ b/tb/sctp_demux_env_pkg.sv
@@ -238,6 +238,7 @@
     // it, so the model is reset only after that edge's beats.
     function void sample_negedge();
       cycle++;
+      model.now = cycle;
       core_sync.sample(vif.rst_n === 1'b1);
       // From power-up until the first reset has come through the
       // synchronizer the outputs are unspecified, and a netlist that starts
@@ -382,9 +383,22 @@
       record = model.expected[found];
       if (stream == watch_stream && watch_cycle == 0) watch_cycle = first_cycle;
       if (stream_timing && !stream_first.exists(stream)) stream_first[stream] = first_cycle;
-      if (compare_mode == EXACT && found != 0) begin
-        fail($sformatf("record %s left ahead of %0d predicted records, first predicted %s", got_text, found,
-                       model.expected[0].describe()));
+      if (record.fate == FATE_DROPPED)
+        fail($sformatf("record %s left, but DROP_UNMATCHED was set for the whole life of its chunk", got_text));
+      if (compare_mode == EXACT) begin
+        int required_ahead;
+        int first_required;
+        required_ahead = 0;
+        first_required = -1;
+        for (int i = 0; i < found; i++) begin
+          if (model.expected[i].required()) begin
+            required_ahead++;
+            if (first_required < 0) first_required = i;
+          end
+        end
+        if (required_ahead != 0)
+          fail($sformatf("record %s left ahead of %0d predicted records, first predicted %s", got_text,
+                         required_ahead, model.expected[first_required].describe()));
       end else if (compare_mode == PER_STREAM) begin
         for (int i = 0; i < found; i++) begin
           if (model.expected[i].stream == stream && stream >= 0) begin
@@ -393,7 +407,19 @@
           end
         end
       end
+      model.record_sent(record);
       model.expected.delete(found);
+
+      // Records leave in release order, so an unmatched chunk released ahead
+      // of this one that has not left was dropped
+      if (compare_mode == EXACT) begin
+        for (int i = found - 1; i >= 0; i--) begin
+          if (!model.expected[i].required()) begin
+            model.record_dropped(model.expected[i]);
+            model.expected.delete(i);
+          end
+        end
+      end
       want = record.bytes();
 
       if (tdest !== record.tdest || got[11] !== record.tdest || got[10] !== record.flags ||
@@ -787,15 +813,21 @@
                         input bit [1:0] expect_response = RESP_OKAY);
       bit [1:0] response;
       bit ok;
+      bit control;
       if (expect_response == RESP_OKAY && traffic_in_flight() &&
           (address == REG_DEFAULT_TDEST || address == REG_LEARN_BACKOFF || address == REG_DIAMETER_PPID ||
            address >= REG_PORT_MAP))
         fail($sformatf("bench: setting %03h changed with traffic in flight", address));
+
+      // CONTROL may change while chunks are in flight
+      control = (address == REG_CONTROL) && (expect_response == RESP_OKAY);
+      if (control) model.control_write_begin(data);
       bus_write(address, data, response, ok);
       if (!ok) fail($sformatf("write to %03h did not complete", address));
       else if (response !== expect_response)
         fail($sformatf("write to %03h answered %0d, expected %0d", address, response, expect_response));
-      else if (response == RESP_OKAY) model.write_register(address, data);
+      else if (response == RESP_OKAY && !control) model.write_register(address, data);
+      if (control) model.control_write_end(data, ok && response == RESP_OKAY);
     endtask
 
     task read_register(input bit [11:0] address, output bit [31:0] data,
@@ -961,9 +993,11 @@
       start = cycle;
       forever begin
         @(negedge vif.clk);
-        if (model.expected.size() == 0 && !out_open &&
-            cycle - out_last_activity > quiet && cycle - in_last_activity > quiet)
+        if (model.required_records() == 0 && !out_open &&
+            cycle - out_last_activity > quiet && cycle - in_last_activity > quiet) begin
+          model.drop_optional();
           break;
+        end
         if (cycle - start > limit) begin
           fail($sformatf("%0d predicted records never left; first: %s", model.expected.size(),
                          (model.expected.size() != 0) ? model.expected[0].describe() : "none"));
diff -ru a/tb/sctp_demux_tb_pkg.sv b/tb/sctp_demux_tb_pkg.sv
--- a/tb/sctp_demux_tb_pkg.sv
+++ b/tb/sctp_demux_tb_pkg.sv
@@ -21,7 +21,7 @@
   localparam bit [11:0] REG_TYPE_COUNT    = 12'h180;
   localparam bit [11:0] REG_PORT_MAP      = 12'h400;
 
-  localparam bit [31:0] ID_VALUE          = 32'h5343_7001;
+  localparam bit [31:0] ID_VALUE          = 32'h5343_7002;
 
   localparam bit [1:0]  RESP_OKAY         = 2'd0;
   localparam bit [1:0]  RESP_SLVERR       = 2'd2;
@@ -361,18 +361,29 @@
     bit [63:0]  key;
     bit [71:0]  user;
     longint     first_cycle;   // first ingress beat of its packet
+    longint     start_cycle;   // ingress beat that carries its type byte
     bit         error;
     int         blocks;
     bit [7:0]   session_tdest;
     bit         routed;
   endclass
 
+  // An unmatched chunk is sent or dropped by DROP_UNMATCHED. Near a write
+  // that changes the bit either outcome is allowed, as long as the record
+  // is whole.
+  typedef enum int {FATE_SENT, FATE_DROPPED, FATE_EITHER} fate_e;
+
   class tb_record;
     tb_chunk    chunk;
     bit [7:0]   association;
     bit [7:0]   flags;
     bit [7:0]   tdest;
     int         stream;        // entry index, or -1 when unmatched
+    fate_e      fate;
+
+    function bit required();
+      return fate == FATE_SENT;
+    endfunction
 
     function bytes_t bytes();
       bytes_t result;
@@ -450,6 +461,7 @@
     int window_slots;
 
     // configuration
+    bit        drop_unmatched;
     bit [7:0]  default_tdest;
     bit [23:0] hold_tick;
     bit [23:0] age_step;
@@ -488,6 +500,18 @@
 
     bit verbose;
 
+    // A write that changes DROP_UNMATCHED is open from its start to its
+    // response. Chunks that start up to the cycle after the response may
+    // take either value.
+    longint    now;
+    longint    packet_beat_cycle[$];
+    bit        drop_changing;
+    longint    drop_change_end;
+    int        unmatched_sent;
+    int        unmatched_dropped;
+    int        either_sent;
+    int        either_dropped;
+
     // With track_only set the splitter is followed and every whole DATA chunk
     // is kept by uid, for checks that need no release order
     bit      track_only;
@@ -529,6 +553,10 @@
         type_slack[i]    = 0;
       end
       expected.delete();
+
+      drop_unmatched  = 1'b0;
+      drop_changing   = 1'b0;
+      drop_change_end = -1000;
     endfunction
 
     function void note_ambiguous(string text);
@@ -543,6 +571,7 @@
         return;
       end
       case (address)
+        REG_CONTROL:       drop_unmatched = data[1];
         REG_DEFAULT_TDEST: default_tdest = data[7:0];
         REG_HOLD_TICK:     hold_tick     = data[23:0];
         REG_AGE_STEP:      age_step      = data[23:0];
@@ -574,7 +603,7 @@
             // RESYNC and FLUSH_BUSY are checked by the tests that control them
             mask  = 32'hFFFF_FFF9;
           end
-          REG_CONTROL:       value = 32'd0;
+          REG_CONTROL:       value = {30'd0, drop_unmatched, 1'b0};
           REG_DEFAULT_TDEST: value = {24'd0, default_tdest};
           REG_HOLD_TICK:     value = {8'd0, hold_tick};
           REG_AGE_STEP:      value = {8'd0, age_step};
@@ -599,9 +628,12 @@
       packet_offset   = 12;
       packet_stopped  = 1'b0;
       header_counted  = 1'b0;
+      packet_beat_cycle.delete();
     endfunction
 
+    // Called once for each ingress beat
     function void packet_data(bytes_t more);
+      packet_beat_cycle.push_back(now);
       foreach (more[i]) packet_bytes.push_back(more[i]);
       walk(1'b0);
     endfunction
@@ -684,6 +716,7 @@
       chunk.key = key;
       chunk.user = packet_user;
       chunk.first_cycle = packet_cycle;
+      chunk.start_cycle = (offset / 32 < packet_beat_cycle.size()) ? packet_beat_cycle[offset / 32] : now;
       chunk.blocks = blocks_of(length);
       chunk.error = length > left;
       if (kept >= 8) chunk.tsn = {chunk.body[4], chunk.body[5], chunk.body[6], chunk.body[7]};
@@ -798,15 +831,82 @@
         record.flags       = FLAG_UNMATCHED | {5'd0, chunk.u, chunk.b, chunk.e};
         record.tdest       = default_tdest;
         record.stream      = -1;
+        record.fate        = unmatched_fate(chunk);
         expected.push_back(record);
         count(UNMATCHED);
-        count(RECORDS);
+        if (record.fate == FATE_SENT) count(RECORDS);
+        if (record.fate == FATE_EITHER) counter_slack[RECORDS]++;
         return;
       end
 
       commit(index, chunk);
     endfunction
 
+    // ------------------------------------------------------------ drop of unmatched chunks
+    function fate_e unmatched_fate(tb_chunk chunk);
+      if (drop_changing || chunk.start_cycle <= drop_change_end + 1) return FATE_EITHER;
+      return drop_unmatched ? FATE_DROPPED : FATE_SENT;
+    endfunction
+
+    // From the start of a write that changes the bit, an unmatched chunk
+    // whose record has not left may follow either value.
+    function void control_write_begin(bit [31:0] data);
+      if (data[1] == drop_unmatched) return;
+      drop_changing = 1'b1;
+      foreach (expected[i]) begin
+        if (expected[i].stream >= 0 || expected[i].fate == FATE_EITHER) continue;
+        if (expected[i].fate == FATE_SENT) counter[RECORDS]--;
+        counter_slack[RECORDS]++;
+        expected[i].fate = FATE_EITHER;
+      end
+    endfunction
+
+    // At the write response, or with done clear when the write failed
+    function void control_write_end(bit [31:0] data, bit done);
+      if (done) write_register(REG_CONTROL, data);
+      if (drop_changing) drop_change_end = now;
+      drop_changing = 1'b0;
+    endfunction
+
+    // The record of an expected entry has left
+    function void record_sent(tb_record record);
+      if (record.stream >= 0) return;
+      if (record.fate == FATE_EITHER) begin
+        either_sent++;
+        counter[RECORDS]++;
+        counter_slack[RECORDS]--;
+      end else begin
+        unmatched_sent++;
+      end
+    endfunction
+
+    // An entry that was allowed to be dropped and was
+    function void record_dropped(tb_record record);
+      if (record.fate == FATE_EITHER) begin
+        either_dropped++;
+        counter_slack[RECORDS]--;
+      end else begin
+        unmatched_dropped++;
+      end
+    endfunction
+
+    function int required_records();
+      int total;
+      total = 0;
+      foreach (expected[i]) if (expected[i].required()) total++;
+      return total;
+    endfunction
+
+    // Once the block is idle, every entry that is not required was dropped
+    function void drop_optional();
+      tb_record kept[$];
+      foreach (expected[i]) begin
+        if (expected[i].required()) kept.push_back(expected[i]);
+        else record_dropped(expected[i]);
+      end
+      expected = kept;
+    endfunction
+
     function void close_item(bit [63:0] key);
       int index;
       if (track_only) return;
diff -ru a/tb/sctp_demux_tests_pkg.sv b/tb/sctp_demux_tests_pkg.sv
--- a/tb/sctp_demux_tests_pkg.sv
+++ b/tb/sctp_demux_tests_pkg.sv
@@ -1079,6 +1079,164 @@
       flush_windows();
       check_counters();
       check_idle();
+
+      drop_unmatched_traffic();
+    endtask
+
+    // ------------------------------------------------------------ DROP_UNMATCHED
+    // Two keys take both indexes of one hash pair, and two more keys on the
+    // same pair find no entry and none to learn.
+    task drop_unmatched_traffic();
+      tb_association base;
+      tb_association holders[2];
+      tb_association strays[2];
+      tb_packet_builder builder;
+      longint start;
+      longint packets_before;
+      int sent_before;
+      int dropped_before;
+      int either_sent_before;
+      int either_dropped_before;
+
+      note("unmatched chunks dropped");
+      forever begin
+        base = new();
+        base.sport = 16'(random.range(1024, 65535));
+        base.dport = 16'd3868;
+        base.vtag  = random.next();
+        base.tsn   = 32'd50000;
+        if (key_hash0(base.key()) != key_hash1(base.key()) &&
+            !index_reserved[key_hash0(base.key())] && !index_reserved[key_hash1(base.key())] &&
+            model.entry_state[key_hash0(base.key())] != ENTRY_LIVE &&
+            model.entry_state[key_hash1(base.key())] != ENTRY_LIVE) break;
+      end
+      reserve_index(key_hash0(base.key()));
+      reserve_index(key_hash1(base.key()));
+      foreach (holders[i]) holders[i] = collision_variant(base, i);
+      foreach (strays[i]) strays[i] = collision_variant(base, i + 2);
+      establish(holders[0]);
+      establish(holders[1]);
+      settle();
+      if (entry_index(strays[0]) >= 0 || model.learn_index(strays[0].key()) >= 0)
+        fail("bench: the stray keys find an entry");
+
+      // Matched chunks on the same indexes keep their records and tdest
+      write_register(REG_CONTROL, 32'h2);
+      dropped_before = model.unmatched_dropped;
+      for (int i = 0; i < 24; i++) begin
+        if (i % 3 == 0) begin
+          builder = start_packet(strays[i % 2]);
+          add_diameter(builder, strays[i % 2].tsn, session_name(i), random.range(96, 400));
+          strays[i % 2].tsn++;
+          send(builder.packet);
+        end else begin
+          send(data_packet(strays[i % 2], random.range(17, 700)));
+        end
+        builder = start_packet(holders[i % 2]);
+        add_diameter(builder, holders[i % 2].tsn, session_name(i + 40), random.range(96, 300));
+        holders[i % 2].tsn++;
+        send(builder.packet);
+      end
+      settle();
+      if (model.unmatched_dropped - dropped_before != 24)
+        fail($sformatf("bench: %0d of 24 unmatched chunks were dropped", model.unmatched_dropped - dropped_before));
+      check_counters();
+      check_idle();
+
+      // ------------------------------------------------------------ blocks of dropped chunks
+      // Forty chunks of eight blocks need 320 blocks. With egress stopped they
+      // only enter if each dropped chunk returns its blocks.
+      note("dropped chunks free their blocks with egress stopped");
+      out_stop = 1'b1;
+      packets_before = in_packets_total;
+      for (int i = 0; i < 40; i++) send(data_packet(strays[i % 2], 2048));
+      start = cycle;
+      while (in_packets_total - packets_before < 40 && cycle - start < 6000) @(negedge vif.clk);
+      if (in_packets_total - packets_before != 40) begin
+        fail($sformatf("%0d of 40 unmatched chunks of eight blocks entered with egress stopped and DROP_UNMATCHED set",
+                       in_packets_total - packets_before));
+        out_stop = 1'b0;
+      end
+      settle();
+      check_register(REG_STATUS, 1'b1);
+      out_stop = 1'b0;
+      check_counters();
+
+      // ------------------------------------------------------------ kept with the bit clear
+      note("unmatched chunks kept");
+      write_register(REG_CONTROL, 32'h0);
+      check_register(REG_CONTROL);
+      sent_before = model.unmatched_sent;
+      for (int i = 0; i < 12; i++) begin
+        send(data_packet(strays[i % 2], random.range(17, 700)));
+        send(data_packet(holders[i % 2], random.range(17, 300)));
+      end
+      settle();
+      if (model.unmatched_sent - sent_before != 12)
+        fail($sformatf("bench: %0d of 12 unmatched chunks were sent", model.unmatched_sent - sent_before));
+      check_counters();
+
+      // ------------------------------------------------------------ flushes that set and clear the bit
+      note("flushes that set and clear DROP_UNMATCHED");
+      send(tsn_packet(holders[0], holders[0].tsn + 1, 300));
+      holders[0].tsn += 2;
+      settle();
+      model.flush();
+      write_register(REG_CONTROL, 32'h3);
+      wait_flush_done();
+      check_register(REG_CONTROL);
+      for (int i = 0; i < 8; i++) begin
+        send(data_packet(strays[i % 2], random.range(17, 400)));
+        send(data_packet(holders[1], random.range(17, 300)));
+      end
+      settle();
+      check_counters();
+
+      send(tsn_packet(holders[1], holders[1].tsn + 1, 300));
+      holders[1].tsn += 2;
+      settle();
+      model.flush();
+      write_register(REG_CONTROL, 32'h1);
+      wait_flush_done();
+      check_register(REG_CONTROL);
+      for (int i = 0; i < 8; i++) begin
+        send(data_packet(strays[i % 2], random.range(17, 400)));
+        send(data_packet(holders[0], random.range(17, 300)));
+      end
+      settle();
+      check_counters();
+      check_idle();
+
+      // ------------------------------------------------------------ the bit written while chunks flow
+      // Egress at 60% keeps records waiting when the write comes. Chunks whose
+      // records left before it were kept, chunks that start after its
+      // response follow the new value, and those between may go either way
+      // but never in part.
+      note("DROP_UNMATCHED written while unmatched chunks flow");
+      sent_before = model.unmatched_sent;
+      dropped_before = model.unmatched_dropped;
+      either_sent_before = model.either_sent;
+      either_dropped_before = model.either_dropped;
+      out_ready_percent = 60;
+      for (int pass = 0; pass < 6; pass++) begin
+        for (int i = 0; i < 30; i++) begin
+          send(data_packet(strays[i % 2], random.range(17, 500)));
+          if (i % 3 == 0) send(data_packet(holders[i % 2], random.range(17, 300)));
+        end
+        wait_cycles(random.range(40, 250));
+        write_register(REG_CONTROL, (pass % 2 == 0) ? 32'h2 : 32'h0);
+        settle();
+      end
+      out_ready_percent = 100;
+      write_register(REG_CONTROL, 32'h0);
+      check_counters();
+      check_idle();
+      note($sformatf("%0d unmatched chunks sent, %0d dropped, %0d sent and %0d dropped near a write of the bit",
+                     model.unmatched_sent - sent_before, model.unmatched_dropped - dropped_before,
+                     model.either_sent - either_sent_before, model.either_dropped - either_dropped_before));
+      if (model.unmatched_sent == sent_before || model.unmatched_dropped == dropped_before ||
+          model.either_sent + model.either_dropped == either_sent_before + either_dropped_before)
+        fail("bench: the writes did not fall among the unmatched chunks");
     endtask
 
     // =========================================================================
@@ -1651,6 +1809,201 @@
 
       check_counters();
       check_idle();
+
+      drop_unmatched_registers();
+      drop_unmatched_other_writes();
+    endtask
+
+    // Reads CONTROL while a flush runs, which must still read FLUSH as 1
+    task check_control_in_flush(string step);
+      bit [31:0] value;
+      bit [31:0] want;
+      want = {30'd0, model.drop_unmatched, 1'b1};
+      read_register(REG_CONTROL, value);
+      if (value[0] !== 1'b1) fail($sformatf("bench: the flush ended before %s", step));
+      else if (value !== want) fail($sformatf("CONTROL reads %08h after %s, expected %08h", value, step, want));
+    endtask
+
+    task core_reset_pulse();
+      @(negedge vif.clk);
+      drive_rst_n = 1'b0;
+      wait_cycles(6);
+      drive_rst_n = 1'b1;
+    endtask
+
+    // ------------------------------------------------------------ DROP_UNMATCHED
+    task drop_unmatched_registers();
+      bit [31:0] value;
+      bit [1:0]  response;
+      bit        ok;
+
+      note("DROP_UNMATCHED read and write");
+      check_register(REG_ID);
+      check_register(REG_CONTROL);
+      write_register(REG_CONTROL, 32'h2);
+      check_register(REG_CONTROL);
+      write_register(REG_CONTROL, 32'h0);
+      check_register(REG_CONTROL);
+      write_register(REG_CONTROL, 32'hFFFF_FFFE);
+      check_register(REG_CONTROL);
+      write_register(REG_CONTROL, 32'hFFFF_FFFD);
+      wait_flush_done();
+      check_register(REG_CONTROL);
+
+      // address bits 1:0 are ignored here too
+      bus_write(REG_CONTROL + 12'd3, 32'h2, response, ok);
+      if (!ok || response != RESP_OKAY) fail("write of 00b failed");
+      else model.write_register(REG_CONTROL, 32'h2);
+      check_register(REG_CONTROL);
+
+      // 3 flushes while dropping, 1 flushes while keeping
+      model.flush();
+      write_register(REG_CONTROL, 32'h3);
+      wait_flush_done();
+      check_register(REG_CONTROL);
+      write_register(REG_CONTROL, 32'h1);
+      wait_flush_done();
+      check_register(REG_CONTROL);
+
+      // ------------------------------------------------------------ writes during a flush
+      // Twenty held windows keep the flush busy. Every write sets the bit,
+      // also the ones whose flush is ignored.
+      note("DROP_UNMATCHED written during a flush");
+      for (int i = 0; i < 20; i++) begin
+        tb_association association;
+        association = new_association(32'(random.next()));
+        establish(association);
+        send(tsn_packet(association, association.tsn + 1, 40));
+      end
+      settle();
+      model.flush();
+      write_register(REG_CONTROL, 32'h3);
+      check_control_in_flush("a write of 3 that starts it");
+      write_register(REG_CONTROL, 32'h0);
+      check_control_in_flush("a write of 0");
+      write_register(REG_CONTROL, 32'h2);
+      check_control_in_flush("a write of 2");
+      write_register(REG_CONTROL, 32'h1);
+      check_control_in_flush("a write of 1");
+      write_register(REG_CONTROL, 32'h3);
+      check_control_in_flush("a write of 3 that is ignored");
+      wait_flush_done();
+      check_register(REG_CONTROL);
+      settle();
+      check_register(REG_CONTROL);
+      check_idle();
+
+      // ------------------------------------------------------------ resets
+      // A bus reset leaves the bit as it is
+      note("DROP_UNMATCHED across the resets");
+      bus_sample();
+      drive_axil_rst_n = 1'b0;
+      drive_awvalid    = 1'b0;
+      drive_wvalid     = 1'b0;
+      drive_arvalid    = 1'b0;
+      drive_bready     = 1'b0;
+      drive_rready     = 1'b0;
+      repeat (12) bus_sample();
+      drive_axil_rst_n = 1'b1;
+      check_register(REG_CONTROL);
+
+      // The core reset clears it
+      core_reset_pulse();
+      wait_clear();
+      check_register(REG_CONTROL);
+      send_resync_packet();
+      settle();
+
+      // A write refused during the table clear changes nothing
+      core_reset_pulse();
+      wait_cycles(40);
+      write_register(REG_CONTROL, 32'h2, RESP_SLVERR);
+      write_register(REG_CONTROL, 32'h3, RESP_SLVERR);
+      wait_clear();
+      check_register(REG_CONTROL);
+      send_resync_packet();
+      settle();
+
+      // A write still outstanding when the core reset comes is either taken
+      // before it or refused, so the bit reads 0 after the clear
+      for (int delay = 0; delay < 6; delay++) begin
+        fork
+          begin
+            bus_write(REG_CONTROL, 32'h2, response, ok);
+            if (!ok) fail("write outstanding across the core reset never completed");
+          end
+          begin
+            wait_cycles(delay);
+            drive_rst_n = 1'b0;
+            wait_cycles(5);
+            drive_rst_n = 1'b1;
+          end
+        join
+        wait_clear();
+        check_register(REG_CONTROL);
+        send_resync_packet();
+        settle();
+      end
+      check_status(1'b0);
+      check_register(REG_ID);
+      write_register(REG_CONTROL, 32'h2);
+      check_register(REG_CONTROL);
+      check_counters();
+      check_idle();
+    endtask
+
+    // ------------------------------------------------------------ writes to the other registers
+    // Only a CONTROL write may change the bit. Every other word of the
+    // configuration block that takes a write is written with the bit at 1
+    // and at 0, and so is word 7 of each other block, since a decode of the
+    // word number alone would reach it.
+    task drop_unmatched_other_writes();
+      bit [11:0] words[$];
+      bit [31:0] saved[$];
+      bit [31:0] patterns[$];
+      bit [31:0] value;
+      bit [31:0] want;
+
+      note("DROP_UNMATCHED across writes to the other registers");
+      words = '{REG_ID, REG_STATUS, REG_DEFAULT_TDEST, REG_HOLD_TICK, REG_AGE_STEP, REG_LEARN_BACKOFF,
+                REG_DIAMETER_PPID, REG_COUNTERS + 12'h01C, REG_TYPE_COUNT + 12'h01C, REG_PORT_MAP + 12'h01C};
+      foreach (words[i]) begin
+        read_register(words[i], value);
+        saved.push_back(value);
+      end
+
+      // Data bit 1 both agrees and disagrees with the bit
+      for (int drop = 1; drop >= 0; drop--) begin
+        patterns = '{32'hFFFF_FFFF, 32'h0, random.next()};
+        write_register(REG_CONTROL, drop ? 32'h2 : 32'h0);
+        check_register(REG_CONTROL);
+        want = {30'd0, 1'(drop), 1'b0};
+        foreach (patterns[p]) begin
+          foreach (words[i]) begin
+            write_register(words[i], patterns[p]);
+            read_register(REG_CONTROL, value);
+            if (value !== want) begin
+              fail($sformatf("CONTROL reads %08h after a write of %08h to %03h, expected %08h: DROP_UNMATCHED changed",
+                             value, patterns[p], words[i], want));
+
+              // Put the bit back so that each word is judged alone
+              write_register(REG_CONTROL, drop ? 32'h2 : 32'h0);
+            end
+          end
+
+          // Read-back is the same with the bit at either value
+          foreach (words[i]) check_register(words[i]);
+          write_register(REG_CONTROL, drop ? 32'h0 : 32'h2);
+          foreach (words[i]) check_register(words[i]);
+          write_register(REG_CONTROL, drop ? 32'h2 : 32'h0);
+          check_register(REG_CONTROL);
+        end
+      end
+
+      foreach (words[i]) write_register(words[i], saved[i]);
+      foreach (words[i]) check_register(words[i]);
+      check_counters();
+      check_idle();
     endtask
 
     // =========================================================================
@@ -2203,6 +2556,63 @@
       flush_windows();
       check_counters();
       check_idle();
+
+      drop_unmatched_mix(associations);
+    endtask
+
+    // ------------------------------------------------------------ DROP_UNMATCHED in the mix
+    // Half the packets go to the three keys on one index pair, one of which
+    // finds no entry, while the bit is written at random times.
+    task drop_unmatched_mix(tb_association associations[$]);
+      int unmatched_before;
+      int sent_before;
+      int dropped_before;
+      int either_sent_before;
+      int either_dropped_before;
+      bit traffic_done;
+
+      note("DROP_UNMATCHED written in the mix");
+      unmatched_before = model.counter[UNMATCHED];
+      sent_before = model.unmatched_sent;
+      dropped_before = model.unmatched_dropped;
+      either_sent_before = model.either_sent;
+      either_dropped_before = model.either_dropped;
+      for (int round = 0; round < 4; round++) begin
+        out_ready_percent = random.chance(50) ? 100 : random.range(30, 95);
+        traffic_done = 1'b0;
+        fork
+          begin
+            for (int i = 0; i < 50; i++) begin
+              tb_association association;
+              tb_packet packet;
+              if (random.chance(50)) association = associations[random.range(5, 7)];
+              else association = associations[random.range(0, 4)];
+              packet = random_packet(association, 256, 6, 25);
+              packet.bubble_percent = random.chance(30) ? 20 : 0;
+              send(packet);
+            end
+            finish_blocks(associations);
+            wait_ingress_idle();
+            traffic_done = 1'b1;
+          end
+          begin
+            while (!traffic_done) begin
+              wait_cycles(random.range(40, 300));
+              if (!traffic_done) write_register(REG_CONTROL, random.chance(50) ? 32'h2 : 32'h0);
+            end
+          end
+        join
+        settle();
+        out_ready_percent = 100;
+        check_counters();
+      end
+      write_register(REG_CONTROL, 32'h0);
+      check_register(REG_CONTROL);
+      check_idle();
+      note($sformatf("%0d unmatched chunks sent, %0d dropped, %0d sent and %0d dropped near a write of the bit",
+                     model.unmatched_sent - sent_before, model.unmatched_dropped - dropped_before,
+                     model.either_sent - either_sent_before, model.either_dropped - either_dropped_before));
+      if (model.counter[UNMATCHED] == unmatched_before) fail("bench: no unmatched chunk in the mix");
     endtask
 
     // =========================================================================
