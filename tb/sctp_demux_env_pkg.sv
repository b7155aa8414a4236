// =============================================================================
// sctp_demux_env_pkg.sv : drivers, monitors, scoreboard and register access
// =============================================================================

`timescale 1ns/1ps

package sctp_demux_env_pkg;

  import sctp_demux_tb_pkg::*;

  localparam int WINDOW_SLOTS = sctp_demux_pkg::WINDOW_SLOTS;
  localparam int AXIL_TIMEOUT = 2000;
  localparam int EXACT        = 0;
  localparam int PER_STREAM   = 1;
  localparam int INVARIANT    = 2;
  localparam int MAX_ERRORS   = 20;

  class tb_env;

    virtual sctp_demux_if vif;

    // Requested block inputs. The top copies them at each clk rising edge;
    // the bench changes them only at falling edges, so no copy races a change.
    bit            drive_rst_n;
    bit            drive_axil_rst_n;
    bit [255:0]    drive_tdata;
    bit [31:0]     drive_tkeep;
    bit [71:0]     drive_tuser;
    bit            drive_tlast;
    bit            drive_tvalid;
    bit            drive_tready;
    bit [11:0]     drive_awaddr;
    bit            drive_awvalid;
    bit [31:0]     drive_wdata;
    bit [3:0]      drive_wstrb;
    bit            drive_wvalid;
    bit            drive_bready;
    bit [11:0]     drive_araddr;
    bit            drive_arvalid;
    bit            drive_rready;

    tb_model       model;
    tb_random      random;
    tb_random      drive_random;
    string         test_name;
    int            seed;
    int            errors;
    bit            stopped;
    int            compare_mode;
    bit [31:0]     uid_next;
    int            packet_serial;
    longint        cycle;
    bit            index_reserved[256];

    // ingress driver
    tb_packet      in_queue[$];
    tb_packet      in_current;
    int            in_beat;
    int            in_idle;
    bit            in_fire;

    // ingress monitor
    longint        in_first_cycle;
    bit            in_open;
    bit            resync;
    longint        in_beats_total;
    longint        in_packets_total;
    longint        in_last_activity;

    // egress driver and monitor
    int            out_ready_percent;
    bit            out_stop;
    bit            out_fire;
    bytes_t        out_bytes;
    bit [7:0]      out_tdest;
    longint        out_first_cycle;
    bit            out_open;
    longint        out_beats_total;
    longint        out_records_total;
    longint        out_last_activity;
    int            out_discarded;
    int            dirty_tails;

    // rate and latency measurement
    bit            log_records;
    longint        log_cycle[$];
    bit [31:0]     log_uid[$];
    longint        log_in_beats[$];
    longint        log_out_beats[$];
    longint        latency_max;
    int            watch_stream;
    longint        watch_cycle;
    bit            stream_timing;
    longint        stream_first[int];

    // reset tracking, in bench cycles
    tb_reset_sync  core_sync;
    tb_reset_sync  bus_sync;
    longint        core_reset_start;
    longint        core_release;
    longint        clear_end_cycle;
    longint        tready_rise_cycle;
    longint        first_beat_cycle;
    bit            core_quiet;
    int            core_resets;
    bit            quiet_reported;
    bit            clear_pending;
    bit            core_reset_done;
    bit            bus_reset_done;

    // AXI4-Lite handshakes by channel (0 write address, 1 write data, 2 read
    // address) and responses (0 write, 1 read), as the last cycle seen
    longint        bus_taken_cycle[3];
    longint        bus_answer_cycle[2];

    // held-beat checks
    bit            out_stalled;
    bit [255:0]    out_stalled_data;
    bit [31:0]     out_stalled_keep;
    bit [7:0]      out_stalled_dest;
    bit            out_stalled_last;
    bit            bus_b_stalled;
    bit [1:0]      bus_b_resp;
    bit            bus_r_stalled;
    bit [1:0]      bus_r_resp;
    bit [31:0]     bus_r_data;

    // counts by cycle, for counter reads taken while traffic runs
    longint        packets_history[256];
    longint        records_history[256];
    longint        live_previous[16];

    // invariant checks, by entry index
    bit            seen_uid[bit [31:0]];
    bit [31:0]     stream_tsn[int];
    bit            stream_in_message[int];
    bit [7:0]      stream_tdest[int];

    function new(virtual sctp_demux_if vif, string test_name, int seed);
      this.vif       = vif;
      this.test_name = test_name;
      this.seed      = seed;
      random         = new(64'(seed) * 64'h0000_0001_0000_0001 + 64'h5EED);
      drive_random   = new(64'(seed) + 64'h00D7_1FE5);
      model          = new(WINDOW_SLOTS);
      core_sync      = new();
      bus_sync       = new();
      errors         = 0;
      compare_mode   = EXACT;
      uid_next       = 32'h1000_0000;
      resync         = 1'b1;
      clear_pending  = 1'b1;
      out_ready_percent = 100;
      watch_stream   = -2;
    endfunction

    // =========================================================================
    // Reporting
    // =========================================================================

    function void fail(string text);
      if (stopped) return;
      errors++;
      $display("BENCH FAIL: %s (cycle %0d, test %s)", text, cycle, test_name);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL: %0d errors, run stopped", errors);
        stopped = 1'b1;
        $finish;
      end
    endfunction

    function void note(string text);
      $display("[%0d] %s", cycle, text);
    endfunction

    // =========================================================================
    // Ingress driver and egress ready, on each clk rising edge
    // =========================================================================

    task drive_posedge();
      if (in_fire) begin
        in_beat++;
        if (in_beat == in_current.beats()) in_current = null;
      end

      // A raised valid holds its beat until the transfer
      if (!(drive_tvalid && !in_fire)) begin
        if (in_current == null && in_queue.size() != 0) begin
          if (in_idle < in_queue[0].idle_before) begin
            in_idle++;
          end else begin
            in_current = in_queue.pop_front();
            in_beat = 0;
            in_idle = 0;
          end
        end

        if (in_current != null && !(in_beat > 0 && drive_random.chance(in_current.bubble_percent))) begin
          bit [255:0] data;
          bit [31:0]  keep;
          int         base;
          data = '0;
          keep = '0;
          base = in_beat * 32;
          for (int i = 0; i < 32; i++) begin
            if (base + i < in_current.bytes.size()) begin
              data[8*i +: 8] = in_current.bytes[base + i];
              keep[i] = 1'b1;
            end
          end
          drive_tdata  = data;
          drive_tkeep  = keep;
          drive_tuser  = in_current.user;
          drive_tlast  = (in_beat == in_current.beats() - 1);
          drive_tvalid = 1'b1;
        end else begin
          // Lanes carry noise while valid is low, which the block must ignore
          drive_tdata  = {8{drive_random.next()}};
          drive_tkeep  = drive_random.next();
          drive_tuser  = {drive_random.next(), drive_random.next(), drive_random.next()};
          drive_tlast  = drive_random.chance(50);
          drive_tvalid = 1'b0;
        end
      end

      if (out_stop) drive_tready = 1'b0;
      else if (out_ready_percent >= 100) drive_tready = 1'b1;
      else drive_tready = drive_random.chance(out_ready_percent);
    endtask

    // =========================================================================
    // Monitors, on each clk falling edge
    // =========================================================================

    // Handshakes are sampled half a cycle ahead of the edge that takes them,
    // when every input and output of the block has settled. A transfer on the
    // edge that takes a core reset still happens, with the state from before
    // it, so the model is reset only after that edge's beats.
    function void sample_negedge();
      cycle++;
      core_sync.sample(vif.rst_n === 1'b1);
      // From power-up until the first reset has come through the
      // synchronizer the outputs are unspecified, and a netlist that starts
      // from random states shows random beats there.
      in_fire  = core_sync.settled() && (vif.s_axis_tvalid === 1'b1) && (vif.s_axis_tready === 1'b1);
      out_fire = core_sync.settled() && (vif.m_axis_tvalid === 1'b1) && (vif.m_axis_tready === 1'b1);
      stream_checks();
      if (in_fire) ingress_beat();
      if (out_fire) egress_beat();
      if (core_sync.starts()) core_reset_event();
      if (vif.axil_clk === 1'b0) bus_checks();
      packets_history[cycle % 256] = model.counter[PACKETS];
      records_history[cycle % 256] = out_records_total;
    endfunction

    function void ingress_beat();
      bytes_t beat;
      in_beats_total++;
      in_last_activity = cycle;
      if (first_beat_cycle < tready_rise_cycle) first_beat_cycle = cycle;

      // After each core reset every beat up to the first tlast is discarded
      if (resync) begin
        model.count(RESYNC_BEATS);
        if (vif.s_axis_tlast) resync = 1'b0;
        return;
      end

      if (!in_open) begin
        in_open = 1'b1;
        in_first_cycle = cycle;
        model.packet_start(vif.s_axis_tuser, cycle);
      end
      beat.delete();
      for (int i = 0; i < 32; i++) if (vif.s_axis_tkeep[i]) beat.push_back(vif.s_axis_tdata[8*i +: 8]);
      model.packet_data(beat);

      if (vif.s_axis_tlast) begin
        in_packets_total++;
        model.packet_end();
        in_open = 1'b0;
      end
    endfunction

    function void egress_beat();
      out_beats_total++;
      out_last_activity = cycle;

      if (!out_open) begin
        out_open = 1'b1;
        out_first_cycle = cycle;
        out_tdest = vif.m_axis_tdest;
        out_records_total++;
        if (log_records) begin
          log_cycle.push_back(cycle);
          log_uid.push_back({vif.m_axis_tdata[8*24 +: 8], vif.m_axis_tdata[8*25 +: 8],
                             vif.m_axis_tdata[8*26 +: 8], vif.m_axis_tdata[8*27 +: 8]});
          log_in_beats.push_back(in_beats_total);
          log_out_beats.push_back(out_beats_total - 1);
        end
      end else if (vif.m_axis_tdest !== out_tdest) begin
        fail($sformatf("tdest changed inside a record: %02h then %02h", out_tdest, vif.m_axis_tdest));
      end

      if (!vif.m_axis_tlast && vif.m_axis_tkeep !== '1)
        fail($sformatf("tkeep %08h on a beat that is not the last", vif.m_axis_tkeep));
      if (vif.m_axis_tlast) begin
        bit [32:0] run;
        run = {1'b0, vif.m_axis_tkeep} + 33'd1;
        if (vif.m_axis_tkeep == '0 || (run & (run - 33'd1)) != 0)
          fail($sformatf("last tkeep %08h is not a run of ones from lane 0", vif.m_axis_tkeep));
      end

      for (int i = 0; i < 32; i++) if (vif.m_axis_tkeep[i]) out_bytes.push_back(vif.m_axis_tdata[8*i +: 8]);

      // A record one beat longer than its chunk has zero lanes past the end
      if (vif.m_axis_tlast && out_bytes.size() >= 14) begin
        int length;
        length = {out_bytes[12], out_bytes[13]};
        if ((16 + length + 31) / 32 > (length + 31) / 32) begin
          bit [31:0] dirty;
          for (int i = 0; i < 32; i++)
            dirty[i] = !vif.m_axis_tkeep[i] && vif.m_axis_tdata[8*i +: 8] !== 8'h00;
          // Reported once, so that the rest of the run still checks
          if (dirty != 0) begin
            if (dirty_tails == 0)
              fail($sformatf("record of a %0d-byte chunk: lanes %08h past its end in the extra last beat are not zero (tkeep %08h, tdata %064h)",
                             length, dirty, vif.m_axis_tkeep, vif.m_axis_tdata));
            dirty_tails++;
          end
        end
      end

      if (vif.m_axis_tlast) begin
        check_record(out_bytes, out_tdest, out_first_cycle);
        out_bytes.delete();
        out_open = 1'b0;
      end
    endfunction

    // =========================================================================
    // Scoreboard
    // =========================================================================

    function void check_record(bytes_t got, bit [7:0] tdest, longint first_cycle);
      int        found;
      int        stream;
      bit [31:0] uid;
      bit [31:0] tsn;
      tb_record  record;
      bytes_t    want;
      string     got_text;

      if (got.size() < 28) begin
        fail($sformatf("record of %0d bytes is shorter than a header and a DATA header", got.size()));
        return;
      end
      uid = {got[24], got[25], got[26], got[27]};
      tsn = {got[20], got[21], got[22], got[23]};
      stream = got[10][7] ? -1 : int'(got[9]);
      got_text = $sformatf("uid %08h tsn %0d assoc %0d flags %02h tdest %02h length %0d", uid, tsn, got[9],
                           got[10], tdest, {got[12], got[13]});

      if (compare_mode == INVARIANT) begin
        check_invariants(got, tdest, uid, tsn, stream, got_text);
        return;
      end

      // Records are found by uid, so one fault does not shift every later one
      found = -1;
      foreach (model.expected[i]) begin
        if (model.expected[i].chunk.uid == uid) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("unexpected record: %s", got_text));
        return;
      end

      record = model.expected[found];
      if (stream == watch_stream && watch_cycle == 0) watch_cycle = first_cycle;
      if (stream_timing && !stream_first.exists(stream)) stream_first[stream] = first_cycle;
      if (compare_mode == EXACT && found != 0) begin
        fail($sformatf("record %s left ahead of %0d predicted records, first predicted %s", got_text, found,
                       model.expected[0].describe()));
      end else if (compare_mode == PER_STREAM) begin
        for (int i = 0; i < found; i++) begin
          if (model.expected[i].stream == stream && stream >= 0) begin
            fail($sformatf("record %s left ahead of %s of its association", got_text, model.expected[i].describe()));
            break;
          end
        end
      end
      model.expected.delete(found);
      want = record.bytes();

      if (tdest !== record.tdest || got[11] !== record.tdest || got[10] !== record.flags ||
          got[9] !== record.association || got.size() != want.size()) begin
        fail($sformatf("record %s (%0d bytes), expected %s", got_text, got.size(), record.describe()));
        return;
      end
      foreach (want[i]) begin
        if (i != 10 && got[i] !== want[i]) begin
          fail($sformatf("record %s: byte %0d is %02h, expected %02h", got_text, i, got[i], want[i]));
          return;
        end
      end

      if (first_cycle - record.chunk.first_cycle > latency_max)
        latency_max = first_cycle - record.chunk.first_cycle;
    endfunction

    // Where timing decides the release order, every record must still be a
    // chunk that was sent whole, sent once, in TSN order within its entry,
    // with GAP exactly where TSNs were passed and tdest following the
    // fragments in the order they left.
    function void check_invariants(bytes_t got, bit [7:0] tdest, bit [31:0] uid, bit [31:0] tsn,
                                   int stream, string got_text);
      tb_chunk  chunk;
      tb_record record;
      bytes_t   want;
      bit [7:0] want_tdest;
      bit       gap;

      if (!model.tracked.exists(uid)) begin
        fail($sformatf("record of no whole chunk: %s", got_text));
        return;
      end
      if (seen_uid.exists(uid)) begin
        fail($sformatf("record sent twice: %s", got_text));
        return;
      end
      seen_uid[uid] = 1'b1;
      chunk = model.tracked[uid];

      // header fields that do not depend on the release order
      record = new();
      record.chunk       = chunk;
      record.association = got[9];
      record.flags       = got[10];
      record.tdest       = tdest;
      want = record.bytes();
      if (got.size() != want.size() || got[11] !== tdest || got[10][2:0] !== {chunk.u, chunk.b, chunk.e}) begin
        fail($sformatf("record %s does not carry its chunk (%0d bytes, header tdest %02h)", got_text,
                       got.size(), got[11]));
        return;
      end
      foreach (want[i]) begin
        if (got[i] !== want[i]) begin
          fail($sformatf("record %s: byte %0d is %02h, expected %02h", got_text, i, got[i], want[i]));
          return;
        end
      end
      if (stream < 0) begin
        fail($sformatf("record %s is unmatched in a run without collisions", got_text));
        return;
      end

      // order, GAP and tdest within the entry
      if (stream_tsn.exists(stream)) begin
        if (int'(tsn - stream_tsn[stream]) <= 0)
          fail($sformatf("record %s left after TSN %0d of its entry", got_text, stream_tsn[stream]));
        gap = (tsn != stream_tsn[stream] + 32'd1);
        if (got[10][6] !== gap)
          fail($sformatf("record %s: GAP is %0d after TSN %0d", got_text, got[10][6], stream_tsn[stream]));
      end
      stream_tsn[stream] = tsn;
      if (!stream_in_message.exists(stream)) stream_in_message[stream] = 1'b0;

      if (chunk.b) want_tdest = chunk.session_tdest;
      else want_tdest = stream_in_message[stream] ? stream_tdest[stream] : model.default_tdest;
      if (tdest !== want_tdest)
        fail($sformatf("record %s: tdest %02h, expected %02h", got_text, tdest, want_tdest));
      if (chunk.b) begin
        stream_tdest[stream] = chunk.session_tdest;
        stream_in_message[stream] = 1'b1;
      end
      if (chunk.e) stream_in_message[stream] = 1'b0;
    endfunction

    function void start_invariants();
      model.track_only = 1'b1;
      model.tracked.delete();
      compare_mode = INVARIANT;
      seen_uid.delete();
      stream_tsn.delete();
      stream_in_message.delete();
      stream_tdest.delete();
    endfunction

    // =========================================================================
    // Protocol checks
    // =========================================================================

    function void core_reset_event();
      if (in_open) note("core reset inside an ingress packet");
      if (out_open) begin
        note("core reset inside an egress record; the open record is discarded");
        out_discarded++;
      end
      in_open = 1'b0;
      out_bytes.delete();
      out_open = 1'b0;
      resync = 1'b1;
      quiet_reported = 1'b0;
      core_resets++;
      model.reset();
    endfunction

    function void stream_checks();
      // reset edges, and the table clear after the release
      if (core_sync.took && core_sync.settled()) core_reset_done = 1'b1;
      if (core_sync.starts()) core_reset_start = cycle;
      if (core_sync.took) begin
        core_quiet    = 1'b1;
        clear_pending = 1'b1;
      end
      if (core_sync.ends()) begin
        core_release    = cycle;
        clear_end_cycle = cycle + CLEAR_CYCLES;
      end

      // The registered ready rises one cycle after READY
      if (core_quiet && !core_sync.took && cycle == clear_end_cycle + 1) begin
        core_quiet        = 1'b0;
        clear_pending     = 1'b0;
        tready_rise_cycle = cycle;
        if (core_reset_done && vif.s_axis_tready !== 1'b1)
          fail($sformatf("s_axis_tready not high %0d cycles after the core reset's release", cycle - core_release));
      end
      if (core_quiet && core_reset_done && !quiet_reported) begin
        if (vif.s_axis_tready !== 1'b0) begin
          fail($sformatf("s_axis_tready high %0d cycles after the core reset's first edge, %0d after its release",
                         cycle - core_reset_start, core_sync.took ? 0 : cycle - core_release));
          quiet_reported = 1'b1;
        end
        if (vif.m_axis_tvalid !== 1'b0) begin
          fail($sformatf("m_axis_tvalid high %0d cycles after the core reset's first edge, %0d after its release",
                         cycle - core_reset_start, core_sync.took ? 0 : cycle - core_release));
          quiet_reported = 1'b1;
        end
      end
      if (core_reset_done && core_sync.taking && vif.s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready high on edge %0d of a core reset, which takes the reset", cycle - core_reset_start + 4));
      if (core_reset_done && $isunknown({vif.s_axis_tready, vif.m_axis_tvalid, vif.m_axis_tlast, vif.m_axis_tdest}))
        fail("unknown value on a stream control output");

      // An edge that takes the reset may drop a waiting beat
      if (out_stalled && !core_sync.took) begin
        if (vif.m_axis_tvalid !== 1'b1 || vif.m_axis_tdata !== out_stalled_data ||
            vif.m_axis_tkeep !== out_stalled_keep || vif.m_axis_tdest !== out_stalled_dest ||
            vif.m_axis_tlast !== out_stalled_last)
          fail("egress beat changed or dropped before its transfer");
      end
      out_stalled      = (vif.m_axis_tvalid === 1'b1) && (vif.m_axis_tready !== 1'b1);
      out_stalled_data = vif.m_axis_tdata;
      out_stalled_keep = vif.m_axis_tkeep;
      out_stalled_dest = vif.m_axis_tdest;
      out_stalled_last = vif.m_axis_tlast;
    endfunction

    // Sampled at the clk falling edge that precedes each axil_clk rising edge.
    // A response that the master has stopped waiting for must still show at
    // edge 2 of a bus reset, the first at which the synchronizer's second
    // flip-flop samples the port low. That edge may withdraw it.
    function void bus_checks();
      bus_sync.sample(vif.axil_rst_n === 1'b1);
      if (bus_sync.took && bus_sync.settled()) bus_reset_done = 1'b1;

      if (bus_sync.took) begin
        bus_b_stalled = 1'b0;
        bus_r_stalled = 1'b0;
        if (bus_reset_done && {vif.s_axil_awready, vif.s_axil_wready, vif.s_axil_arready,
                               vif.s_axil_bvalid, vif.s_axil_rvalid} !== 5'b0)
          fail($sformatf("AXI4-Lite ready or response valid high after an edge that took the bus reset (%05b)",
                         {vif.s_axil_awready, vif.s_axil_wready, vif.s_axil_arready,
                          vif.s_axil_bvalid, vif.s_axil_rvalid}));
      end else begin
        if (bus_b_stalled && !bus_sync.later_stage_low() &&
            (vif.s_axil_bvalid !== 1'b1 || vif.s_axil_bresp !== bus_b_resp))
          fail("bvalid or bresp changed before the response was taken");
        if (bus_r_stalled && !bus_sync.later_stage_low() &&
            (vif.s_axil_rvalid !== 1'b1 || vif.s_axil_rresp !== bus_r_resp || vif.s_axil_rdata !== bus_r_data))
          fail("rvalid, rresp or rdata changed before the response was taken");
        bus_b_stalled = (vif.s_axil_bvalid === 1'b1) && (vif.s_axil_bready !== 1'b1);
        bus_b_resp    = vif.s_axil_bresp;
        bus_r_stalled = (vif.s_axil_rvalid === 1'b1) && (vif.s_axil_rready !== 1'b1);
        bus_r_resp    = vif.s_axil_rresp;
        bus_r_data    = vif.s_axil_rdata;
      end
      if (bus_reset_done && $isunknown({vif.s_axil_awready, vif.s_axil_wready, vif.s_axil_arready,
                                        vif.s_axil_bvalid, vif.s_axil_rvalid, vif.s_axil_bresp, vif.s_axil_rresp}))
        fail("unknown value on an AXI4-Lite control output");
    endfunction

    // =========================================================================
    // AXI4-Lite master
    // =========================================================================

    task bus_sample();
      @(negedge vif.clk);
      if (vif.axil_clk !== 1'b0) @(negedge vif.clk);
    endtask

    // Waits for the handshake of one request channel: 0 write address,
    // 1 write data, 2 read address. Returns at the sampling point ahead of
    // the edge that takes the request, with its valid already withdrawn for
    // that edge. ok is 0 if the bus reset cut it off.
    task bus_handshake(input int channel, output bit ok);
      int waited;
      bit ready;
      ok = 1'b0;
      waited = 0;
      forever begin
        bus_sample();
        if (vif.axil_rst_n !== 1'b1) break;
        case (channel)
          0:       ready = vif.s_axil_awready === 1'b1;
          1:       ready = vif.s_axil_wready === 1'b1;
          default: ready = vif.s_axil_arready === 1'b1;
        endcase
        if (ready) begin
          ok = 1'b1;
          bus_taken_cycle[channel] = cycle;
          break;
        end
        waited++;
        if (waited > AXIL_TIMEOUT) begin
          fail($sformatf("AXI4-Lite request channel %0d never ready", channel));
          break;
        end
      end
      case (channel)
        0: begin
          drive_awvalid = 1'b0;
          drive_awaddr  = drive_random.next();
        end
        1: begin
          drive_wvalid = 1'b0;
          drive_wdata  = drive_random.next();
          drive_wstrb  = drive_random.next();
        end
        default: begin
          drive_arvalid = 1'b0;
          drive_araddr  = drive_random.next();
        end
      endcase
    endtask

    task bus_write_address(bit [11:0] address, int delay, output bit ok);
      repeat (delay) bus_sample();
      drive_awaddr  = address;
      drive_awvalid = 1'b1;
      bus_handshake(0, ok);
    endtask

    task bus_write_data(bit [31:0] data, int delay, output bit ok);
      repeat (delay) bus_sample();
      // The strobes are ignored: every write writes the whole word
      drive_wdata  = data;
      drive_wstrb  = drive_random.next();
      drive_wvalid = 1'b1;
      bus_handshake(1, ok);
    endtask

    // Waits for a response on channel 0 (write) or 1 (read)
    task bus_response(input int channel, input int ready_delay, output bit [1:0] response,
                      output bit [31:0] data, output bit ok);
      int waited;
      bit valid;
      ok = 1'b0;
      repeat (ready_delay) bus_sample();
      if (channel == 0) drive_bready = 1'b1;
      else drive_rready = 1'b1;
      waited = 0;
      forever begin
        bus_sample();
        if (vif.axil_rst_n !== 1'b1) break;
        valid = (channel == 0) ? (vif.s_axil_bvalid === 1'b1) : (vif.s_axil_rvalid === 1'b1);
        if (valid) begin
          response = (channel == 0) ? vif.s_axil_bresp : vif.s_axil_rresp;
          data = vif.s_axil_rdata;
          ok = 1'b1;
          bus_answer_cycle[channel] = cycle;
          break;
        end
        waited++;
        if (waited > AXIL_TIMEOUT) begin
          if (channel == 0) fail("no write response");
          else fail("no read response");
          break;
        end
      end
      if (channel == 0) drive_bready = 1'b0;
      else drive_rready = 1'b0;
    endtask

    // With at_once the request is raised in the current cycle, also while
    // the bus reset port is still low, for the edge that releases it.
    task bus_write(input bit [11:0] address, input bit [31:0] data, output bit [1:0] response,
                   output bit ok, input int address_delay = 0, input int data_delay = 0,
                   input int ready_delay = 0, input bit at_once = 1'b0);
      bit address_ok;
      bit data_ok;
      bit [31:0] unused;
      ok = 1'b0;
      response = 2'b11;
      if (!at_once) begin
        bus_sample();
        if (vif.axil_rst_n !== 1'b1) return;
      end
      fork
        bus_write_address(address, address_delay, address_ok);
        bus_write_data(data, data_delay, data_ok);
      join
      if (!address_ok || !data_ok) return;
      bus_response(0, ready_delay, response, unused, ok);
    endtask

    task bus_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                  output bit ok, input int ready_delay = 0, input bit at_once = 1'b0);
      bit address_ok;
      ok = 1'b0;
      data = 32'd0;
      response = 2'b11;
      if (!at_once) begin
        bus_sample();
        if (vif.axil_rst_n !== 1'b1) return;
      end
      drive_araddr  = address;
      drive_arvalid = 1'b1;
      bus_handshake(2, address_ok);
      if (!address_ok) return;
      bus_response(1, ready_delay, response, data, ok);
    endtask

    // Back-to-back reads of one address: the next request is raised in the
    // cycle that takes the last response, so a read is always waiting.
    task bus_read_burst(input bit [11:0] address, input int count, ref bit [31:0] values[$]);
      bit ok;
      for (int i = 0; i < count; i++) begin
        drive_araddr  = address;
        drive_arvalid = 1'b1;
        bus_handshake(2, ok);
        drive_rready = 1'b1;
        forever begin
          bus_sample();
          if (vif.s_axil_rvalid === 1'b1) break;
        end
        if (vif.s_axil_rresp !== RESP_OKAY) fail($sformatf("burst read of %03h answered %0d", address, vif.s_axil_rresp));
        values.push_back(vif.s_axil_rdata);
      end
      drive_rready = 1'b0;
    endtask

    // Back-to-back writes of the given words to one address
    task bus_write_burst(input bit [11:0] address, input bit [31:0] values[$]);
      bit address_ok;
      bit data_ok;
      foreach (values[i]) begin
        drive_awaddr  = address;
        drive_awvalid = 1'b1;
        drive_wdata   = values[i];
        drive_wvalid  = 1'b1;
        fork
          bus_handshake(0, address_ok);
          bus_handshake(1, data_ok);
        join
        drive_bready = 1'b1;
        forever begin
          bus_sample();
          if (vif.s_axil_bvalid === 1'b1) break;
        end
        if (vif.s_axil_bresp !== RESP_OKAY) fail($sformatf("burst write of %03h answered %0d", address, vif.s_axil_bresp));
      end
      drive_bready = 1'b0;
    endtask

    // ---------------------------------------------------------------- checked accesses
    // Settings that the model applies at once may only change while no chunk
    // is in flight, or the block and the model would take them at different
    // chunks.
    function bit traffic_in_flight();
      return in_queue.size() != 0 || in_current != null || model.expected.size() != 0 ||
             cycle - in_last_activity < 48;
    endfunction

    task write_register(input bit [11:0] address, input bit [31:0] data,
                        input bit [1:0] expect_response = RESP_OKAY);
      bit [1:0] response;
      bit ok;
      if (expect_response == RESP_OKAY && traffic_in_flight() &&
          (address == REG_DEFAULT_TDEST || address == REG_LEARN_BACKOFF || address == REG_DIAMETER_PPID ||
           address >= REG_PORT_MAP))
        fail($sformatf("bench: setting %03h changed with traffic in flight", address));
      bus_write(address, data, response, ok);
      if (!ok) fail($sformatf("write to %03h did not complete", address));
      else if (response !== expect_response)
        fail($sformatf("write to %03h answered %0d, expected %0d", address, response, expect_response));
      else if (response == RESP_OKAY) model.write_register(address, data);
    endtask

    task read_register(input bit [11:0] address, output bit [31:0] data,
                       input bit [1:0] expect_response = RESP_OKAY);
      bit [1:0] response;
      bit ok;
      bus_read(address, data, response, ok);
      if (!ok) fail($sformatf("read of %03h did not complete", address));
      else if (response !== expect_response)
        fail($sformatf("read of %03h answered %0d, expected %0d", address, response, expect_response));
    endtask

    // Compares a register with the model; free blocks only when the block is idle
    task check_register(input bit [11:0] address, input bit idle = 1'b1);
      bit [31:0] value;
      bit [31:0] want;
      bit [31:0] mask;
      int slack;
      read_register(address, value);
      model.expect_register(address, want, mask, slack);
      if (address == REG_STATUS && !idle) mask &= ~32'h0000_7F00;
      if (slack == 0 && ((value ^ want) & mask) != 0)
        fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, value, want, mask));
      if (slack != 0 && (value < want || value > want + slack))
        fail($sformatf("register %03h reads %0d, expected %0d to %0d", address, value, want, want + slack));
    endtask

    task check_counters();
      for (int i = 0; i < 32; i++) begin
        bit [11:0] address;
        bit [31:0] value;
        bit [31:0] want;
        bit [31:0] mask;
        int slack;
        string name;
        address = (i < 16) ? REG_COUNTERS + 12'(4 * i) : REG_TYPE_COUNT + 12'(4 * (i - 16));
        name = (i < 16) ? counter_name(i) : $sformatf("TYPE_COUNT[%0d]", i - 16);
        read_register(address, value);
        model.expect_register(address, want, mask, slack);
        if (value < want || value > want + slack)
          fail($sformatf("%s is %0d, expected %0d%s", name, value, want,
                         (slack != 0) ? $sformatf(" to %0d", want + slack) : ""));
      end
    endtask

    task check_status(input bit resync_expected);
      bit [31:0] value;
      read_register(REG_STATUS, value);
      if (value[0] !== 1'b1) fail($sformatf("STATUS %08h: READY is 0 after the clear", value));
      if (value[1] !== resync_expected) fail($sformatf("STATUS %08h: RESYNC is not %0d", value, resync_expected));
      if (value[19:16] !== 4'(WINDOW_SLOTS))
        fail($sformatf("STATUS %08h: WINDOW_SLOTS is not %0d", value, WINDOW_SLOTS));
    endtask

    // A counter read while traffic runs can only lag the bench's own count
    task check_counter_live(int index);
      bit [31:0] value;
      longint issue;
      longint low;
      longint high;
      issue = cycle;
      read_register(REG_COUNTERS + 12'(4 * index), value);
      if (index == PACKETS) begin
        low  = packets_history[(issue - 48) % 256];
        high = model.counter[PACKETS];
      end else begin
        low  = records_history[(issue - 8) % 256];
        high = out_records_total;
      end
      if (value < low || value > high)
        fail($sformatf("%s read %0d while counting, expected %0d to %0d", counter_name(index), value, low, high));
      if (value < live_previous[index])
        fail($sformatf("%s went back from %0d to %0d", counter_name(index), live_previous[index], value));
      live_previous[index] = value;
    endtask

    // =========================================================================
    // Traffic helpers
    // =========================================================================

    function bit [31:0] new_uid();
      uid_next++;
      return uid_next;
    endfunction

    function bit [71:0] new_user();
      bit [63:0] timestamp;
      packet_serial++;
      timestamp = 64'h0123_4000_0000_0000 + 64'(packet_serial) * 64'd977 + 64'(random.next());
      return {timestamp, random.chance(80) ? 8'(random.range(0, 1)) : 8'(random.next())};
    endfunction

    function tb_packet_builder start_packet(tb_association association);
      tb_packet_builder builder;
      builder = new(association.sport, association.dport, association.vtag, new_user());
      return builder;
    endfunction

    // A DATA chunk of a given total length (17 to 2048) with filler payload
    function void add_data(tb_packet_builder builder, bit [31:0] tsn, int length,
                           byte unsigned flags = FLAG_B | FLAG_E, bit [31:0] ppid = 32'd0);
      builder.add_data(tsn, flags, ppid, filler_payload(length - 16, random), new_uid());
    endfunction

    // A Diameter message fragment that opens with a Session-Id
    function void add_diameter(tb_packet_builder builder, bit [31:0] tsn, string session,
                               int length, bit vendor_flag = 1'b0,
                               byte unsigned flags = FLAG_B | FLAG_E);
      builder.add_data(tsn, flags, 32'(DIAMETER_PPID_RESET),
                       diameter_payload(session, length - 16, vendor_flag, random), new_uid());
    endfunction

    // The next in-order chunk of the association, in a packet of its own
    function tb_packet data_packet(tb_association association, int length,
                                   byte unsigned flags = FLAG_B | FLAG_E);
      tb_packet_builder builder;
      builder = start_packet(association);
      add_data(builder, association.tsn, length, flags);
      association.tsn++;
      return builder.packet;
    endfunction

    function tb_packet tsn_packet(tb_association association, bit [31:0] tsn, int length,
                                  byte unsigned flags = FLAG_B | FLAG_E);
      tb_packet_builder builder;
      builder = start_packet(association);
      add_data(builder, tsn, length, flags);
      return builder.packet;
    endfunction

    function tb_packet close_packet(tb_association association, byte unsigned chunk_type);
      tb_packet_builder builder;
      builder = start_packet(association);
      builder.add_control(chunk_type, 4);
      return builder.packet;
    endfunction

    function void send(tb_packet packet);
      in_queue.push_back(packet);
    endfunction

    task wait_cycles(int count);
      repeat (count) @(negedge vif.clk);
    endtask

    task wait_ingress_idle(int limit = 200000);
      longint start;
      start = cycle;
      while (in_queue.size() != 0 || in_current != null) begin
        @(negedge vif.clk);
        if (cycle - start > limit) begin
          fail("ingress driver never drained");
          return;
        end
      end
    endtask

    // Waits until ingress has drained, every predicted record has left and
    // the block has been quiet for a while.
    task settle(int quiet = 64, int limit = 60000);
      longint start;
      wait_ingress_idle(limit);
      start = cycle;
      forever begin
        @(negedge vif.clk);
        if (model.expected.size() == 0 && !out_open &&
            cycle - out_last_activity > quiet && cycle - in_last_activity > quiet)
          break;
        if (cycle - start > limit) begin
          fail($sformatf("%0d predicted records never left; first: %s", model.expected.size(),
                         (model.expected.size() != 0) ? model.expected[0].describe() : "none"));
          model.expected.delete();
          break;
        end
      end
    endtask

    // The model releases every window at once, since no chunk is in flight
    task flush_windows();
      bit [31:0] value;
      settle();
      model.flush();
      write_register(REG_CONTROL, 32'h1);
      for (int polls = 0; polls < 2000; polls++) begin
        read_register(REG_CONTROL, value);
        if (value[0] === 1'b0) break;
      end
      if (value[0] !== 1'b0) fail("CONTROL.FLUSH never returned to 0");
      settle();
    endtask

    // The first record of an entry must leave within [low, high] cycles of start
    task expect_sweep(int index, longint start, int low, int high);
      if (watch_cycle == 0) fail($sformatf("no record of entry %0d was seen", index));
      else if (watch_cycle - start < low || watch_cycle - start > high)
        fail($sformatf("hold sweep of entry %0d released its window %0d cycles after it was held, expected %0d to %0d",
                       index, watch_cycle - start, low, high));
      else note($sformatf("hold sweep of entry %0d after %0d cycles", index, watch_cycle - start));
      watch_stream = -2;
    endtask

    task check_idle();
      settle();
      check_register(REG_STATUS, 1'b1);
    endtask

    // ---------------------------------------------------------------- associations
    function void reserve_index(bit [7:0] index);
      index_reserved[index] = 1'b1;
    endfunction

    // Keys whose hash indexes no other association of the test uses, so
    // that they learn at h0 and never meet
    function tb_association new_association(bit [31:0] first_tsn = 32'd1000);
      tb_association association;
      association = new();
      forever begin
        association.sport = 16'(random.range(1024, 65535));
        association.dport = random.chance(50) ? 16'd3868 : 16'(random.range(1024, 65535));
        association.vtag  = random.next();
        if (model.entry_state[key_hash0(association.key())] == ENTRY_FREE &&
            !index_reserved[key_hash0(association.key())] &&
            !index_reserved[key_hash1(association.key())])
          break;
      end
      reserve_index(key_hash0(association.key()));
      reserve_index(key_hash1(association.key()));
      association.tsn = first_tsn;
      return association;
    endfunction

    // =========================================================================
    // Start-up
    // =========================================================================

    task wait_clear();
      longint start;
      start = cycle;
      while (!(vif.s_axis_tready === 1'b1 && clear_pending == 1'b0)) begin
        @(negedge vif.clk);
        if (cycle - start > 2000) begin
          fail("table clear never ended");
          return;
        end
      end
    endtask

    // One beat that the resynchronization after each core reset discards
    function void send_resync_packet();
      tb_packet packet;
      packet = new();
      for (int i = 0; i < 20; i++) packet.bytes.push_back(8'hE0 + i[7:0]);
      send(packet);
    endfunction

    task start_up();
      drive_rst_n      = 1'b0;
      drive_axil_rst_n = 1'b0;
      wait_cycles(20);
      drive_rst_n      = 1'b1;
      drive_axil_rst_n = 1'b1;
      wait_clear();
      send_resync_packet();
      settle();
    endtask

    // =========================================================================
    // Rates
    // =========================================================================

    // Window from the first beat of the record after skip records of the uid
    // range to the first beat of the first such record at least 1,000 cycles
    // later
    function void measure(input bit [31:0] uid_low, input bit [31:0] uid_high, input int skip,
                          output longint cycles, output longint in_beats, output longint out_beats,
                          output longint records);
      int first;
      int last;
      int seen;
      first = -1;
      last = -1;
      seen = 0;
      foreach (log_cycle[i]) begin
        if (log_uid[i] >= uid_low && log_uid[i] <= uid_high) begin
          if (seen == skip) first = i;
          seen++;
          if (first >= 0 && log_cycle[i] - log_cycle[first] >= 1000) begin
            last = i;
            break;
          end
        end
      end
      cycles    = 1;
      in_beats  = 0;
      out_beats = 0;
      records   = 0;
      if (first < 0 || last < 0) begin
        fail("too few records for a 1,000-cycle measurement window");
        return;
      end
      cycles    = log_cycle[last] - log_cycle[first];
      in_beats  = log_in_beats[last] - log_in_beats[first];
      out_beats = log_out_beats[last] - log_out_beats[first];
      for (int i = first; i < last; i++) if (log_uid[i] >= uid_low && log_uid[i] <= uid_high) records++;
    endfunction

  endclass

endpackage
