// =============================================================================
// sctp_demux_tests_pkg.sv : test sequences of the top-level testbench
// =============================================================================

`timescale 1ns/1ps

package sctp_demux_tests_pkg;

  import sctp_demux_tb_pkg::*;
  import sctp_demux_env_pkg::*;

  class tb_tests extends tb_env;

    function new(virtual sctp_demux_if vif, string test_name, int seed);
      super.new(vif, test_name, seed);
    endfunction

    // =========================================================================
    // Common steps
    // =========================================================================

    tb_association fillers[$];
    int            out_ready_percent_steps[3] = '{50, 20, 85};

    task configure(int hold_tick, int age_step, int backoff, int default_tdest);
      write_register(REG_HOLD_TICK, hold_tick);
      write_register(REG_AGE_STEP, age_step);
      write_register(REG_LEARN_BACKOFF, backoff);
      write_register(REG_DEFAULT_TDEST, default_tdest);
    endtask

    // One in-order chunk; the learn releases it at once when LEARN_BACKOFF is 0
    task establish(tb_association association, int length = 64);
      send(data_packet(association, length));
    endtask

    function int entry_index(tb_association association);
      return model.entry_of(association.key());
    endfunction

    // Leaves count chunks of the given length behind a gap at slot 0, spread
    // over new associations that take WINDOW_SLOTS - 1 chunks each.
    task hold_chunks(int count, int length);
      tb_association filler;
      for (int k = 0; k < count; k++) begin
        if (k % (WINDOW_SLOTS - 1) == 0) begin
          filler = new_association(32'(random.range(1, 1000000)));
          establish(filler);
          fillers.push_back(filler);
        end
        filler.held++;
        send(tsn_packet(filler, filler.tsn + filler.held, length));
      end
    endtask

    // Fills the gap of every filler, which releases all it holds
    task release_fillers();
      foreach (fillers[i]) begin
        send(tsn_packet(fillers[i], fillers[i].tsn, 64));
        fillers[i].tsn += 1 + fillers[i].held;
        fillers[i].held = 0;
      end
      fillers.delete();
    endtask

    function string session_name(int index);
      return $sformatf("pcrf%0d.op.net;%0d;%0d", index % 7, 1000 + index, 77 * index + 3);
    endfunction

    // Programs every port-map word: most valid, every fifth invalid
    task program_port_map(int seed_value);
      for (int bucket = 0; bucket < 256; bucket++) begin
        bit [8:0] word;
        word = {((bucket + seed_value) % 5 != 4), 8'((bucket * 7 + seed_value) % 251 + 1)};
        write_register(REG_PORT_MAP + 12'(4 * bucket), {23'd0, word});
      end
    endtask

    // A first fragment with a chosen PPID and Session-Id AVP header
    function void add_session(tb_packet_builder builder, bit [31:0] tsn, bit [31:0] ppid, string session,
                              int length, bit vendor_flag = 1'b0, int code = SESSION_ID_CODE,
                              int avp_length = -1);
      builder.add_data(tsn, FLAG_B | FLAG_E, ppid,
                       diameter_payload(session, length - 16, vendor_flag, random, code, avp_length), new_uid());
    endfunction

    // =========================================================================
    // Run 1: sustained workload and rates
    // =========================================================================

    // Rates between the record after skip records and the last record that
    // starts by end_cycle, counting only uids that are stride apart from
    // uid_low, so that a repeating pattern is measured over whole periods
    function void measure_span(input bit [31:0] uid_low, input bit [31:0] uid_high, input int stride,
                               input int skip, input longint end_cycle, output longint cycles,
                               output longint in_beats, output longint out_beats);
      int first;
      int last;
      int seen;
      first = -1;
      last = -1;
      seen = 0;
      foreach (log_cycle[i]) begin
        if (log_uid[i] >= uid_low && log_uid[i] <= uid_high && (log_uid[i] - uid_low) % stride == 0 &&
            log_cycle[i] <= end_cycle) begin
          if (seen == skip) first = i;
          else if (seen > skip) last = i;
          seen++;
        end
      end
      cycles    = 1;
      in_beats  = 0;
      out_beats = 0;
      if (first < 0 || last < 0 || log_cycle[last] - log_cycle[first] < 1000) begin
        fail("too few records for a 1,000-cycle measurement window");
        return;
      end
      cycles    = log_cycle[last] - log_cycle[first];
      in_beats  = log_in_beats[last] - log_in_beats[first];
      out_beats = log_out_beats[last] - log_out_beats[first];
    endfunction

    // Both streams must run at one beat a cycle in a mixed phase
    function void check_mixed_rate(input string phase, input longint cycles, input longint in_beats,
                                   input longint out_beats, inout longint ingress_rate,
                                   inout longint egress_min);
      longint in_rate;
      longint out_rate;
      in_rate  = (in_beats * 1000) / cycles;
      out_rate = (out_beats * 1000) / cycles;
      note($sformatf("%s: %0d ingress and %0d egress beats in %0d cycles, %0d and %0d per kcycle", phase,
                     in_beats, out_beats, cycles, in_rate, out_rate));
      if (in_rate < 1000 || out_rate < 1000)
        fail($sformatf("%s: %0d ingress and %0d egress beats per kcycle, expected 1000 on both", phase,
                       in_rate, out_rate));
      if (in_rate < ingress_rate) ingress_rate = in_rate;
      if (out_rate < egress_min) egress_min = out_rate;
    endfunction

    // Long and short chunks, one in-order DATA chunk a packet, with ingress
    // valid on every cycle and egress always ready. Every length here needs
    // as many record beats as packet beats, so neither stream may idle.
    task mixed_phases(tb_association associations[$], inout longint ingress_rate, inout longint egress_min);
      bit [31:0] hold_tick;
      bit [31:0] backoff;
      bit [31:0] uid_low;
      bit [31:0] uid_high;
      longint    latency_kept;
      longint    end_cycle;
      longint    cycles;
      longint    in_beats;
      longint    out_beats;

      // ------------------------------------------------------------ settings
      settle();
      read_register(REG_HOLD_TICK, hold_tick);
      read_register(REG_LEARN_BACKOFF, backoff);
      write_register(REG_HOLD_TICK, 32'd0);
      write_register(REG_LEARN_BACKOFF, 32'd0);
      latency_kept = latency_max;
      log_records = 1'b1;

      // ------------------------------------------------------------ long and short
      note("mixed sizes: one 2,000-byte chunk, then 30 of 40 bytes");
      uid_low = uid_next + 1;
      for (int period = 0; period < 40; period++) begin
        for (int k = 0; k < 31; k++)
          send(data_packet(associations[(31 * period + k) % associations.size()], (k == 0) ? 2000 : 40));
      end
      uid_high = uid_next;
      wait_ingress_idle();
      end_cycle = cycle;
      settle();
      measure_span(uid_low, uid_high, 31, 4, end_cycle, cycles, in_beats, out_beats);
      check_mixed_rate("2,000-byte and 40-byte chunks", cycles, in_beats, out_beats, ingress_rate, egress_min);

      // ------------------------------------------------------------ random mix
      // The buffer is store-and-forward, so egress runs without a gap only
      // behind a backlog of the longest record, which it builds by idling.
      // A leading chunk of 2,048 bytes builds it before the measurement.
      note("mixed sizes: random mix");
      uid_low = uid_next + 1;
      send(data_packet(associations[0], 2048));
      for (int k = 1; k <= 300; k++) begin
        int length;
        do
          length = random.chance(70) ? random.range(21, 300) : random.range(21, 2048);
        while ((16 + length + 31) / 32 > (12 + (length + 3) / 4 * 4 + 31) / 32);
        send(data_packet(associations[k % associations.size()], length));
      end
      uid_high = uid_next;
      wait_ingress_idle();
      end_cycle = cycle;
      settle();
      measure_span(uid_low, uid_high, 1, 20, end_cycle, cycles, in_beats, out_beats);
      check_mixed_rate("random mix of 21 to 2,048 bytes", cycles, in_beats, out_beats, ingress_rate, egress_min);

      // ------------------------------------------------------------ restore
      // Latency is specified without contention, so the latency phase's
      // figure stands.
      log_records = 1'b0;
      latency_max = latency_kept;
      write_register(REG_HOLD_TICK, hold_tick);
      write_register(REG_LEARN_BACKOFF, backoff);
    endtask

    task test_workload();
      tb_association associations[$];
      tb_association association;
      tb_packet_builder builder;
      bit [31:0] uid_low;
      bit [31:0] uid_high;
      longint cycles;
      longint in_beats;
      longint out_beats;
      longint records;
      longint ingress_rate;
      longint egress_rate;
      longint egress_min;
      longint chunk_rate;
      int sizes[4];
      int total;

      sizes[0] = 80;
      sizes[1] = 144;
      sizes[2] = 208;
      sizes[3] = 256;

      // ------------------------------------------------------------ set-up
      note("set-up");
      write_register(REG_DEFAULT_TDEST, 32'hD0);
      program_port_map(3);
      for (int i = 0; i < 12; i++) associations.push_back(new_association(32'(random.next())));

      // With the default LEARN_BACKOFF of 2 the first chunks of an association
      // are held until a jump past the window, so each association starts
      // with a packet of its own and never more than one window is held.
      foreach (associations[i]) begin
        builder = start_packet(associations[i]);
        for (int k = 0; k < WINDOW_SLOTS + 1; k++) begin
          add_diameter(builder, associations[i].tsn, session_name(i * 16 + k), 96);
          associations[i].tsn++;
        end
        send(builder.packet);
      end
      settle();
      check_counters();

      // ------------------------------------------------------------ ingress-bound mix
      note("ingress-bound mix");
      // Every chunk spans at least 64 bytes, so no beat holds two chunk starts.
      // The control chunks between DATA chunks keep egress below saturation.
      log_records = 1'b1;
      uid_low = uid_next + 1;
      total = 0;
      while (total < 2800) begin
        int chunks;
        association = associations[random.range(0, associations.size() - 1)];
        builder = start_packet(association);
        chunks = random.range(1, 5);
        for (int k = 0; k < chunks; k++) begin
          int kind;
          kind = random.range(0, 9);
          if (association.in_message) begin
            byte unsigned flags;
            flags = random.chance(40) ? FLAG_E : 8'h00;
            add_data(builder, association.tsn, random.range(64, 160), flags, 32'd46);
            if (flags == FLAG_E) association.in_message = 1'b0;
          end else if (kind < 5) begin
            add_diameter(builder, association.tsn, session_name(random.range(0, 63)), random.range(80, 160),
                         random.chance(30));
          end else if (kind < 7) begin
            add_diameter(builder, association.tsn, session_name(random.range(0, 63)), random.range(96, 160),
                         1'b0, FLAG_B);
            association.in_message = 1'b1;
          end else begin
            add_data(builder, association.tsn, random.range(64, 160), FLAG_B | FLAG_E, 32'(random.range(0, 60)));
          end
          association.tsn++;
          builder.add_control(random.chance(50) ? TYPE_SACK : TYPE_HEARTBEAT, random.range(64, 128));
        end
        send(builder.packet);
        total += builder.packet.beats();
      end
      uid_high = uid_next;

      // Counters read while the mix runs
      wait_cycles(200);
      for (int i = 0; i < 12; i++) begin
        check_counter_live(PACKETS);
        check_counter_live(RECORDS);
        wait_cycles(random.range(20, 90));
      end
      settle();
      measure(uid_low, uid_high, 8, cycles, in_beats, out_beats, records);
      ingress_rate = (in_beats * 1000) / cycles;
      note($sformatf("ingress-bound mix: %0d ingress and %0d egress beats in %0d cycles", in_beats, out_beats, cycles));

      // ------------------------------------------------------------ egress phases
      note("egress phases");
      egress_min = 1000000;
      foreach (sizes[s]) begin
        uid_low = uid_next + 1;
        total = 0;
        while (total < 1800) begin
          int chunks;
          association = associations[total % associations.size()];
          builder = start_packet(association);
          chunks = 1400 / sizes[s];
          for (int k = 0; k < chunks; k++) begin
            if (random.chance(50)) begin
              add_diameter(builder, association.tsn, session_name(random.range(0, 63)), sizes[s], random.chance(20));
            end else begin
              add_data(builder, association.tsn, sizes[s], FLAG_B | FLAG_E, 32'd0);
            end
            association.tsn++;
            total += (16 + sizes[s] + 31) / 32;
          end
          send(builder.packet);
        end
        uid_high = uid_next;
        settle();
        measure(uid_low, uid_high, 8, cycles, in_beats, out_beats, records);
        egress_rate = (out_beats * 1000) / cycles;
        note($sformatf("%0d-byte chunks: %0d egress beats in %0d cycles", sizes[s], out_beats, cycles));
        if (egress_rate < egress_min) egress_min = egress_rate;
      end

      // ------------------------------------------------------------ chunk rate
      note("chunk rate");
      uid_low = uid_next + 1;
      total = 0;
      while (total < 1000) begin
        int chunks;
        association = associations[random.range(0, associations.size() - 1)];
        builder = start_packet(association);
        chunks = random.range(10, 30);
        for (int k = 0; k < chunks; k++) begin
          add_data(builder, association.tsn, random.range(20, 48), FLAG_B | FLAG_E, 32'd0);
          association.tsn++;
        end
        send(builder.packet);
        total += chunks;
      end
      uid_high = uid_next;
      settle();
      measure(uid_low, uid_high, 8, cycles, in_beats, out_beats, records);
      chunk_rate = (records * 1000) / cycles;
      note($sformatf("short chunks: %0d records in %0d cycles", records, cycles));
      log_records = 1'b0;

      // ------------------------------------------------------------ latency
      note("latency");
      latency_max = 0;
      for (int i = 0; i < 30; i++) begin
        int length;
        length = (i < 2) ? 256 : random.range(17, 256);
        send(data_packet(associations[i % associations.size()], length));
        settle(8);
      end

      // ------------------------------------------------------------ mixed sizes
      if ($test$plusargs("mixed")) mixed_phases(associations, ingress_rate, egress_min);

      flush_windows();
      check_counters();
      check_idle();

      $display("FIGURE ingress_beats_per_kcycle %0d", ingress_rate);
      $display("FIGURE egress_beats_per_kcycle %0d", egress_min);
      $display("FIGURE chunks_per_kcycle %0d", chunk_rate);
      $display("FIGURE latency_max_cycles %0d", latency_max);
    endtask

    // =========================================================================
    // Run 2: reordering, duplicates, window limits, reserve, hold sweep, backoff,
    // serial numbers
    // =========================================================================

    task test_reordering();
      longint start;
      tb_packet second;
      tb_association a;
      tb_association b;
      tb_association d;
      tb_association e;
      tb_association f;
      tb_association g;
      tb_association h;
      tb_packet_builder builder;
      bit [31:0] c;
      bit [31:0] odd;

      configure(0, 0, 0, 8'h11);
      a = new_association(32'd1000);
      b = new_association(32'd500);
      establish(a, 100);
      establish(b, 60);
      settle();

      // ------------------------------------------------------------ gaps
      note("gaps");
      c = a.tsn;
      send(tsn_packet(a, c + 1, 80));
      send(tsn_packet(a, c + 2, 200));
      send(tsn_packet(a, c, 50));
      builder = start_packet(a);
      add_data(builder, c + 5, 40);
      add_data(builder, c + 4, 40);
      send(builder.packet);
      send(tsn_packet(a, c + 3, 300));
      a.tsn = c + 6;
      settle();

      // ------------------------------------------------------------ duplicates
      note("duplicates");
      c = a.tsn;
      send(tsn_packet(a, c - 1, 60));
      send(tsn_packet(a, c - 4, 60));

      // copies of a held TSN: in one packet, through the bypass, and two operations apart
      send(tsn_packet(a, c + 1, 60));
      builder = start_packet(a);
      add_data(builder, c + 1, 24);
      add_data(builder, c + 1, 24);
      send(builder.packet);
      builder = start_packet(a);
      add_data(builder, c + 2, 24);
      add_data(builder, c + 2, 24);
      send(builder.packet);
      builder = start_packet(a);
      add_data(builder, c + 3, 20);
      add_data(builder, c + 2, 20);
      add_data(builder, c + 3, 20);
      send(builder.packet);
      send(tsn_packet(a, c, 100));
      a.tsn = c + 4;

      // a copy two operations behind with another association between
      c = a.tsn;
      send(tsn_packet(a, c + 1, 20));
      send(tsn_packet(b, b.tsn, 20));
      b.tsn++;
      send(tsn_packet(a, c + 1, 20));
      send(tsn_packet(a, c, 20));

      // a copy right behind its own in-order release
      builder = start_packet(a);
      add_data(builder, c + 2, 20);
      add_data(builder, c + 2, 20);
      send(builder.packet);
      a.tsn = c + 3;
      settle();

      // ------------------------------------------------------------ beyond the window
      note("beyond the window");
      c = a.tsn;
      send(tsn_packet(a, c + 1, 40));
      send(tsn_packet(a, c + 2, 40));
      send(tsn_packet(a, c + WINDOW_SLOTS + 2, 40));
      builder = start_packet(a);
      for (int k = 3; k <= WINDOW_SLOTS + 1; k++) add_data(builder, c + k, 40);
      send(builder.packet);
      a.tsn = c + WINDOW_SLOTS + 3;
      settle();

      // far ahead of an empty window, then the TSNs just below it
      c = a.tsn;
      send(tsn_packet(a, c + 3 * WINDOW_SLOTS + 5, 40));
      send(tsn_packet(a, c + 2 * WINDOW_SLOTS + 6, 40));
      builder = start_packet(a);
      for (int k = 2 * WINDOW_SLOTS + 7; k <= 3 * WINDOW_SLOTS + 4; k++) add_data(builder, c + k, 40);
      send(builder.packet);
      a.tsn = c + 3 * WINDOW_SLOTS + 6;
      settle();
      check_counters();

      // ------------------------------------------------------------ buffer exhaustion
      note("buffer exhaustion");
      // Chunks of 1,024 bytes take four blocks. e holds one, the fillers bring
      // the held count to 56, and the next held chunk is forced out.
      d = new_association(32'd70000);
      e = new_association(32'd80000);
      establish(d);
      establish(e);
      send(tsn_packet(e, e.tsn + 1, 1024));
      hold_chunks(13, 1024);
      settle();
      check_register(REG_STATUS, 1'b1);

      send(tsn_packet(e, e.tsn + 3, 1024));
      e.tsn += 4;
      send(tsn_packet(d, d.tsn + 1, 1024));
      send(tsn_packet(d, d.tsn + 2, 1024));
      d.tsn += 3;

      // in-order chunks still pass through the reserve
      send(data_packet(d, 2048));
      send(data_packet(e, 2048));
      send(data_packet(d, 2048));
      settle();
      check_register(REG_STATUS, 1'b1);
      release_fillers();
      settle();
      check_idle();
      check_counters();

      // ------------------------------------------------------------ hold sweep
      note("hold sweep");
      // f keeps a gap that never fills while g makes steady progress with
      // reordering. The sweep fires at its own time, so records of the two
      // associations may interleave in any order.
      // f's second chunk comes 1.5 ticks after its first and must not
      // restart the age.
      flush_windows();
      write_register(REG_HOLD_TICK, 200);
      f = new_association(32'd300);
      g = new_association(32'd100);
      establish(f);
      establish(g);
      settle();
      send(tsn_packet(f, f.tsn + 1, 64));
      wait_ingress_idle();
      start = cycle;
      watch_stream = entry_index(f);
      watch_cycle = 0;

      compare_mode = PER_STREAM;
      c = g.tsn;
      send(tsn_packet(g, c + 1, 48));
      for (int k = 0; k < 60; k++) begin
        tb_packet packet;
        packet = tsn_packet(g, c + 3 + 2 * k, 48);
        packet.idle_before = 6;
        send(packet);
        packet = tsn_packet(g, c + 2 * k, 48);
        packet.idle_before = 6;
        send(packet);
        if (k == 18) begin
          second = tsn_packet(f, f.tsn + 2, 64);
          send(second);
        end
      end
      send(tsn_packet(g, c + 120, 48));
      g.tsn = c + 122;

      // the model sweeps f once its second chunk is in
      while (in_current != second) @(negedge vif.clk);
      while (in_current == second) @(negedge vif.clk);
      note($sformatf("second held chunk of f %0d cycles after its first", cycle - start));
      model.hold_sweep(entry_index(f));
      settle();
      compare_mode = EXACT;

      // the sweep comes two to three ticks after the window was first held
      expect_sweep(entry_index(f), start, 2 * 200 - 20, 3 * 200 + 40);

      // the lost TSN arrives after the sweep has passed it
      send(tsn_packet(f, f.tsn, 64));
      f.tsn += 3;
      settle();
      write_register(REG_HOLD_TICK, 0);
      check_counters();

      // ------------------------------------------------------------ learn backoff
      note("learn backoff");
      // Second chunk ahead of the first: both held, then swept
      write_register(REG_LEARN_BACKOFF, 2);
      h = new_association(32'd5000);
      send(tsn_packet(h, 5001, 64));
      send(tsn_packet(h, 5000, 64));
      settle();
      if (model.occupied_entries() != 1) fail("bench: learn backoff case does not hold exactly one window");
      model.hold_sweep(entry_index(h));
      watch_stream = entry_index(h);
      watch_cycle = 0;
      write_register(REG_HOLD_TICK, 40);
      start = cycle;
      wait_cycles(300);
      settle();
      expect_sweep(entry_index(h), start, 2 * 40 - 10, 3 * 40 + 40);
      write_register(REG_HOLD_TICK, 0);

      // backoff 0: the earlier TSN falls behind the learned one
      write_register(REG_LEARN_BACKOFF, 0);
      h = new_association(32'd7000);
      send(tsn_packet(h, 7001, 64));
      send(tsn_packet(h, 7000, 64));
      settle();

      // backoff 7 acts as WINDOW_SLOTS - 1
      write_register(REG_LEARN_BACKOFF, 7);
      h = new_association(32'd9000);
      send(tsn_packet(h, 9000 + WINDOW_SLOTS, 64));
      builder = start_packet(h);
      for (int k = 1; k < WINDOW_SLOTS; k++) add_data(builder, 9000 + k, 32);
      send(builder.packet);
      settle();

      // backoff 1
      write_register(REG_LEARN_BACKOFF, 1);
      h = new_association(32'd100);
      send(tsn_packet(h, 101, 64));
      send(tsn_packet(h, 100, 64));
      settle();

      flush_windows();
      check_counters();
      serial_number_cases();
      check_idle();
    endtask

    // Offsets d = TSN - cum_tsn - 1 across the 2^32 wrap and about 2^31 from
    // cum_tsn. Every association here learns with no backoff, so its
    // cum_tsn is its first TSN once that chunk has left.
    task serial_number_cases();
      tb_association    wrap;
      tb_association    swept;
      tb_association    ahead;
      tb_association    old_edge;
      tb_association    old_next;
      tb_association    far_edge;
      tb_association    far_next;
      tb_packet_builder builder;
      bit [31:0]        c;
      bit [31:0]        far;
      int               fill_order[7] = '{6, 2, 4, 1, 5, 3, 7};

      write_register(REG_LEARN_BACKOFF, 0);
      write_register(REG_HOLD_TICK, 0);

      // ------------------------------------------------------------ window across the TSN wrap
      note("window across the TSN wrap");
      wrap = new_association(32'hFFFF_FFF9);
      establish(wrap);
      settle();
      c = wrap.tsn;
      send(tsn_packet(wrap, c + 7, 40));
      send(tsn_packet(wrap, c + 4, 72));
      builder = start_packet(wrap);
      add_data(builder, c + 6, 40);
      add_data(builder, c + 2, 24);
      send(builder.packet);
      send(tsn_packet(wrap, c + 1, 300));
      send(tsn_packet(wrap, c + 5, 40));
      send(tsn_packet(wrap, c + 3, 40));
      send(tsn_packet(wrap, c, 100));
      wrap.tsn = c + 8;
      settle();

      // copies from both sides of the wrap, then the next in order
      builder = start_packet(wrap);
      add_data(builder, 32'hFFFF_FFFF, 30);
      add_data(builder, 32'h0000_0000, 30);
      add_data(builder, 32'hFFFF_FFFA, 30);
      send(builder.packet);
      send(data_packet(wrap, 64));
      settle();
      check_counters();

      // gaps on both sides of the wrap, passed by a flush
      swept = new_association(32'hFFFF_FFFC);
      establish(swept);
      settle();
      send(tsn_packet(swept, 32'h0000_0001, 40));
      send(tsn_packet(swept, 32'hFFFF_FFFE, 40));
      send(tsn_packet(swept, 32'h0000_0000, 40));
      flush_windows();
      builder = start_packet(swept);
      add_data(builder, 32'hFFFF_FFFD, 30);
      add_data(builder, 32'hFFFF_FFFF, 30);
      add_data(builder, 32'h0000_0002, 30);
      send(builder.packet);
      swept.tsn = 32'h0000_0003;
      settle();
      check_counters();

      // a jump past the window across the wrap, with a chunk held below it
      ahead = new_association(32'hFFFF_FFF0);
      establish(ahead);
      settle();
      send(tsn_packet(ahead, 32'hFFFF_FFF2, 40));
      send(tsn_packet(ahead, 32'h0000_0010, 40));
      builder = start_packet(ahead);
      for (int k = 15; k >= 9; k--) add_data(builder, 32'(k), 24);
      send(builder.packet);
      ahead.tsn = 32'h0000_0011;
      settle();
      check_counters();

      // ------------------------------------------------------------ TSNs half the number space away
      note("TSNs half the number space away");

      // d = -2^31 and d = -2^31 + 1 are old, so duplicates that move nothing
      old_edge = new_association(32'h0000_0010);
      old_next = new_association(32'hFFFF_FFF0);
      establish(old_edge);
      establish(old_next);
      settle();
      send(tsn_packet(old_edge, old_edge.tsn + 32'h8000_0000, 40));
      send(tsn_packet(old_next, old_next.tsn + 32'h8000_0001, 40));
      send(data_packet(old_edge, 64));
      send(data_packet(old_next, 64));
      settle();
      check_counters();

      // d = 2^31 - 1 behind two held chunks: they leave with GAP, the window
      // jumps until the chunk takes its last slot, and the TSNs below it
      // then fill out of order
      far_edge = new_association(32'h9000_0000);
      establish(far_edge);
      settle();
      c = far_edge.tsn;
      send(tsn_packet(far_edge, c + 1, 40));
      send(tsn_packet(far_edge, c + 3, 40));
      far = c + 32'h7FFF_FFFF;
      send(tsn_packet(far_edge, far, 64));
      settle();
      check_counters();
      builder = start_packet(far_edge);
      foreach (fill_order[k]) add_data(builder, far - 32'(fill_order[k]), 24);
      send(builder.packet);
      settle();

      // the TSN that was next before the jump is now far behind
      send(tsn_packet(far_edge, c, 40));
      far_edge.tsn = far + 1;
      send(data_packet(far_edge, 64));
      settle();
      check_counters();

      // d = 2^31 - 2 on an empty window, released by a flush
      far_next = new_association(32'h1234_5678);
      establish(far_next);
      settle();
      far = far_next.tsn + 32'h7FFF_FFFE;
      send(tsn_packet(far_next, far, 64));
      settle();
      flush_windows();
      far_next.tsn = far + 1;
      send(data_packet(far_next, 64));
      settle();
      check_counters();
    endtask

    // =========================================================================
    // Run 3: malformed, truncated and oversize chunks, short packets, types
    // =========================================================================

    task test_malformed();
      tb_association a;
      tb_association n;
      tb_packet_builder builder;
      bytes_t raw;

      configure(0, 0, 0, 8'h21);
      a = new_association(32'd40);
      establish(a);
      settle();

      // ------------------------------------------------------------ short packets
      note("short packets");
      builder = start_packet(a);
      send(builder.packet);
      builder = start_packet(a);
      builder.cut(8);
      send(builder.packet);
      builder = start_packet(a);
      builder.cut(1);
      send(builder.packet);
      builder = start_packet(a);
      builder.put8(TYPE_SACK);
      send(builder.packet);
      builder = start_packet(a);
      builder.put8(TYPE_DATA);
      builder.put8(8'h03);
      builder.put8(8'h00);
      send(builder.packet);
      builder = start_packet(a);
      builder.add_control(TYPE_HEARTBEAT, 4);
      send(builder.packet);
      settle();
      check_counters();

      // ------------------------------------------------------------ bad lengths
      note("bad lengths");
      builder = start_packet(a);
      add_data(builder, a.tsn, 60);
      a.tsn++;
      raw = {8'd3, 8'd0, 8'd0, 8'd2, 8'hAA, 8'hBB, 8'hCC, 8'hDD};
      builder.add_raw(raw);
      add_data(builder, a.tsn, 60);
      send(builder.packet);

      builder = start_packet(a);
      add_data(builder, a.tsn, 40);
      a.tsn++;
      builder.add_data(a.tsn, FLAG_B | FLAG_E, 32'd0, raw, new_uid(), 16);
      add_data(builder, a.tsn, 40);
      send(builder.packet);

      builder = start_packet(a);
      raw = {8'd0, 8'd3, 8'd0, 8'd0};
      builder.add_raw(raw);
      send(builder.packet);
      settle();
      check_counters();

      // ------------------------------------------------------------ padding
      note("padding");
      builder = start_packet(a);
      for (int length = 17; length <= 23; length++) begin
        add_data(builder, a.tsn, length);
        a.tsn++;
        builder.add_control(TYPE_SACK, length - 12);
      end
      send(builder.packet);
      builder = start_packet(a);
      add_data(builder, a.tsn, 29);
      a.tsn++;
      builder.cut(12 + 29);
      send(builder.packet);
      settle();

      // ------------------------------------------------------------ truncated chunks
      note("truncated chunks");
      builder = start_packet(a);
      add_data(builder, a.tsn, 80);
      a.tsn++;
      add_data(builder, a.tsn, 300);
      builder.cut(12 + 80 + 100);
      send(builder.packet);
      send(data_packet(a, 300));

      builder = start_packet(a);
      add_data(builder, a.tsn, 2000);
      builder.cut(12 + 1500);
      send(builder.packet);
      send(data_packet(a, 2000));

      // a truncated chunk of a new key still learns its entry
      n = new_association(32'd6000);
      builder = start_packet(n);
      add_data(builder, n.tsn, 200);
      builder.cut(12 + 120);
      send(builder.packet);
      send(data_packet(n, 200));
      settle();
      check_counters();

      // ------------------------------------------------------------ oversize
      note("oversize");
      builder = start_packet(a);
      add_data(builder, a.tsn, 2100);
      add_data(builder, a.tsn, 64);
      a.tsn++;
      send(builder.packet);
      builder = start_packet(a);
      add_data(builder, a.tsn, 2049);
      add_data(builder, a.tsn, 2048);
      a.tsn++;
      send(builder.packet);

      // ------------------------------------------------------------ many chunk starts in one beat
      note("many chunk starts in one beat");
      builder = start_packet(a);
      for (int k = 0; k < 5; k++) builder.add_control(TYPE_HEARTBEAT, 4);
      add_data(builder, a.tsn, 17);
      a.tsn++;
      for (int k = 0; k < 12; k++) builder.add_control(TYPE_HEARTBEAT_ACK, 4 + (k % 4));
      add_data(builder, a.tsn, 18);
      a.tsn++;
      add_data(builder, a.tsn, 19);
      a.tsn++;
      for (int k = 0; k < 7; k++) builder.add_control(TYPE_SACK, 8);
      send(builder.packet);
      for (int k = 0; k < 4; k++) begin
        builder = start_packet(a);
        add_data(builder, a.tsn, 20);
        a.tsn++;
        builder.add_control(TYPE_HEARTBEAT, 4);
        add_data(builder, a.tsn, 20);
        a.tsn++;
        send(builder.packet);
      end
      settle();

      // ------------------------------------------------------------ empty last beat
      // A tlast beat with no tkeep bit set ends the packet at the beat before
      note("empty last beat");
      for (int length = 52; length <= 100; length += 48) begin
        tb_packet packet;
        packet = data_packet(a, length);
        packet.empty_tail = 1'b1;
        send(packet);
      end
      builder = start_packet(a);
      builder.packet.empty_tail = 1'b1;
      send(builder.packet);
      settle();

      // ------------------------------------------------------------ every chunk type
      note("every chunk type");
      builder = start_packet(a);
      for (int t = 1; t < 40; t++) begin
        if (t != TYPE_ABORT && t != TYPE_SHUTDOWN_COMPLETE) builder.add_control(byte'(t), 4 + (t % 9));
      end
      builder.add_control(8'd192, 8);
      builder.add_control(8'd255, 12);
      add_data(builder, a.tsn, 33);
      a.tsn++;
      send(builder.packet);

      // a close of a key with no entry
      n = new_association(32'd1);
      send(close_packet(n, TYPE_ABORT));
      send(close_packet(n, TYPE_SHUTDOWN_COMPLETE));
      settle();

      flush_windows();
      check_counters();
      check_idle();
    endtask

    // =========================================================================
    // Run 4: collisions, closes, aging and restarts
    // =========================================================================

    // Flipping vtag bytes 4 and 5, or 6 and 7, leaves both hashes as they were
    function tb_association collision_variant(tb_association base, int variant);
      tb_association association;
      association = new();
      association.sport = base.sport;
      association.dport = base.dport;
      association.vtag  = base.vtag ^ ((variant & 1) ? 32'h0000_FFFF : 32'h0) ^ ((variant & 2) ? 32'hFFFF_0000 : 32'h0);
      association.tsn   = base.tsn + 32'(1000 * variant);
      return association;
    endfunction

    // With AGE_STEP 2 an idle entry ages within two sweeps of 256 visits
    task wait_aged(int index);
      bit [31:0] value;
      longint start;
      start = cycle;
      forever begin
        read_register(REG_COUNTERS + 12'(4 * AGED), value);
        if (value == model.counter[AGED] + 1) break;
        if (value != model.counter[AGED] || cycle - start > 2 * 256 * 2 + 200) begin
          fail($sformatf("entry %0d: AGED reads %0d %0d cycles after its last hit, expected %0d",
                         index, value, cycle - start, model.counter[AGED] + 1));
          break;
        end
      end
      model.age_idle_entries();
    endtask

    task test_associations();
      tb_association base;
      tb_association keys[4];
      tb_association p;
      tb_association q;
      tb_association r;
      tb_association z;
      tb_association unknown;
      tb_association round_keys[$];
      tb_association previous[$];
      tb_association every_entry[$];
      tb_packet_builder builder;

      configure(0, 0, 0, 8'h3C);
      program_port_map(11);

      // ------------------------------------------------------------ every entry
      // One key for each index learns at its h0, holds chunks behind a gap,
      // is swept, ages and is closed, so that each of the 256 entries goes
      // through the sweep, aging and close logic. The reserve allows 56 held
      // blocks, so the entries hold in batches of 28 with two chunks each.
      // The second chunk comes 1.5 ticks after the first and must not restart
      // the age, so every sweep lands between two and three ticks after the
      // first chunk, plus the time to issue the batch.
      note("every entry");
      for (int index = 0; index < 256; index++) begin
        tb_association key;
        key = new();
        key.sport = 16'(random.range(1024, 65535));
        key.dport = 16'd3868;
        key.vtag  = random.next();
        key.vtag[7:0] ^= key_hash0(key.key()) ^ 8'(index);
        key.tsn   = random.next();
        every_entry.push_back(key);
        establish(key);
      end
      settle();

      // One entry at a time: the last operation releases a chunk and leaves
      // another held, and nothing follows it until the sweep.
      write_register(REG_HOLD_TICK, 16);
      foreach (every_entry[i]) begin
        longint start;
        send(tsn_packet(every_entry[i], every_entry[i].tsn + 2, 40));
        send(tsn_packet(every_entry[i], every_entry[i].tsn, 40));
        wait_ingress_idle();
        model.hold_sweep(i);
        every_entry[i].tsn += 3;
        start = cycle;
        while (model.expected.size() != 0 || out_open) begin
          @(negedge vif.clk);
          if (cycle - start > 3 * 16 + 100) begin
            fail($sformatf("entry %0d was not swept within three ticks", i));
            break;
          end
        end
      end
      settle();

      write_register(REG_HOLD_TICK, 600);
      compare_mode = PER_STREAM;
      stream_timing = 1'b1;
      for (int first = 0; first < 256; first += 28) begin
        int last;
        longint start;
        last = (first + 28 > 256) ? 256 : first + 28;
        start = cycle;
        for (int i = first; i < last; i++) send(tsn_packet(every_entry[i], every_entry[i].tsn + 1, 40));
        wait_cycles(900);
        for (int i = first; i < last; i++) send(tsn_packet(every_entry[i], every_entry[i].tsn + 2, 40));
        wait_ingress_idle();
        for (int i = first; i < last; i++) begin
          model.hold_sweep(i);
          every_entry[i].tsn += 3;
        end
        settle();
        for (int i = first; i < last; i++) begin
          if (!stream_first.exists(i))
            fail($sformatf("entry %0d was never swept", i));
          else if (stream_first[i] - start < 2 * 600 || stream_first[i] - start > 3 * 600 + 56 + 112 + 40)
            fail($sformatf("entry %0d was swept %0d cycles after its first held chunk, expected %0d to %0d",
                           i, stream_first[i] - start, 2 * 600, 3 * 600 + 56 + 112 + 40));
        end
        stream_first.delete();
      end
      stream_timing = 1'b0;
      compare_mode = EXACT;
      write_register(REG_HOLD_TICK, 0);
      check_counters();

      write_register(REG_AGE_STEP, 2);
      wait_cycles(1600);
      write_register(REG_AGE_STEP, 0);
      model.age_idle_entries();
      check_counters();

      // Every fourth aged entry in turn takes a hit as the last lookup of the
      // table and must age again with no lookup after it. Taking the entries
      // 20 apart keeps each wait near one sweep.
      write_register(REG_AGE_STEP, 2);
      for (int k = 0; k < 64; k++) begin
        int i;
        i = 4 * ((5 * k) % 64) + 2;
        send(data_packet(every_entry[i], 40));
        wait_ingress_idle();
        wait_aged(i);
      end
      write_register(REG_AGE_STEP, 0);
      settle();
      check_counters();

      foreach (every_entry[i]) send(close_packet(every_entry[i], (i % 2) ? TYPE_ABORT : TYPE_SHUTDOWN_COMPLETE));
      settle();
      check_counters();

      // ------------------------------------------------------------ collisions
      note("collisions");
      forever begin
        base = new();
        base.sport = 16'(random.range(1024, 65535));
        base.dport = 16'd3868;
        base.vtag  = random.next();
        base.tsn   = 32'd20000;
        if (key_hash0(base.key()) != key_hash1(base.key()) &&
            !index_reserved[key_hash0(base.key())] && !index_reserved[key_hash1(base.key())]) break;
      end
      reserve_index(key_hash0(base.key()));
      reserve_index(key_hash1(base.key()));
      foreach (keys[i]) keys[i] = collision_variant(base, i);

      send(data_packet(keys[0], 80));
      send(data_packet(keys[1], 80));
      send(data_packet(keys[2], 80));
      builder = start_packet(keys[3]);
      add_diameter(builder, keys[3].tsn, session_name(5), 120);
      keys[3].tsn++;
      send(builder.packet);
      send(data_packet(keys[2], 90));
      settle();

      // ABORT behind a DATA chunk in the same packet frees h0 for keys[2]
      builder = start_packet(keys[0]);
      add_data(builder, keys[0].tsn, 70);
      keys[0].tsn++;
      builder.add_control(TYPE_ABORT, 4);
      send(builder.packet);
      send(data_packet(keys[2], 80));

      // keys[1] holds two chunks behind a gap when SHUTDOWN COMPLETE arrives
      send(tsn_packet(keys[1], keys[1].tsn + 1, 300));
      send(tsn_packet(keys[1], keys[1].tsn + 2, 300));
      send(close_packet(keys[1], TYPE_SHUTDOWN_COMPLETE));
      keys[1].tsn += 3;

      // a close ahead of DATA in one packet: the chunk learns a fresh entry
      builder = start_packet(keys[2]);
      builder.add_control(TYPE_ABORT, 4);
      add_data(builder, keys[2].tsn, 64);
      keys[2].tsn++;
      send(builder.packet);
      send(data_packet(keys[3], 80));
      send(data_packet(keys[1], 80));
      send(data_packet(keys[0], 80));

      unknown = new_association(32'd5);
      send(close_packet(unknown, TYPE_ABORT));
      settle();
      check_counters();

      // ------------------------------------------------------------ closes free held blocks
      note("closes free held blocks");
      p = new_association(32'd400);
      q = new_association(32'd900);
      establish(p);
      establish(q);
      for (int k = 1; k < WINDOW_SLOTS; k++) send(tsn_packet(p, p.tsn + k, 1024));
      send(close_packet(p, TYPE_ABORT));
      send(tsn_packet(q, q.tsn + 1, 2048));
      send(tsn_packet(q, q.tsn + 3, 2048));
      send(close_packet(q, TYPE_SHUTDOWN_COMPLETE));
      settle();
      check_idle();

      // Run the buffer full: 56 blocks held, then in-order chunks of eight
      // blocks, which only pass if the reserve is whole.
      r = new_association(32'd12345);
      establish(r);
      hold_chunks(14, 1024);
      for (int k = 0; k < 6; k++) send(data_packet(r, 2048));
      settle();
      check_register(REG_STATUS, 1'b1);
      release_fillers();
      settle();
      check_idle();
      check_counters();

      // ------------------------------------------------------------ aging and restarts
      note("aging and restarts");
      // Each round learns new keys, resumes a few keys of the last round with
      // LEARN_BACKOFF 2 (an aged entry keeps its cumulative TSN, so its chunk
      // leaves at once, while a relearned one is held), then ages every idle
      // entry with AGE_STEP 2 and waits past two full sweeps.
      z = new_association(32'd777);
      establish(z);
      for (int round = 0; round < 4; round++) begin
        round_keys.delete();
        for (int i = 0; i < 90; i++) begin
          tb_association key;
          key = new();
          key.sport = 16'(random.range(1024, 65535));
          key.dport = 16'd3868;
          key.vtag  = random.next();
          key.tsn   = random.next();
          round_keys.push_back(key);
          send(data_packet(key, random.range(40, 120)));
        end
        settle();

        if (previous.size() != 0) begin
          write_register(REG_LEARN_BACKOFF, 2);
          for (int i = 0; i < 12; i++) send(data_packet(previous[i * 7], 64));
          if (round == 3) for (int i = 0; i < 3; i++) send(close_packet(previous[i * 7 + 1], TYPE_ABORT));
          settle();
          write_register(REG_LEARN_BACKOFF, 0);
          flush_windows();
        end

        // z holds a chunk, so its entry must not age
        send(tsn_packet(z, z.tsn + 1, 64));
        settle();
        write_register(REG_AGE_STEP, 2);
        wait_cycles(1600);
        write_register(REG_AGE_STEP, 0);
        model.age_idle_entries();
        send(tsn_packet(z, z.tsn, 64));
        z.tsn += 2;
        settle();
        check_counters();
        previous = round_keys;
      end

      flush_windows();
      check_counters();
      check_idle();
    endtask

    // =========================================================================
    // Run 5: fragments, Session-Id and the port map
    // =========================================================================

    task test_fragments();
      tb_association a;
      tb_association b;
      tb_association m;
      tb_packet_builder builder;
      bit [31:0] c;
      string text;

      configure(0, 0, 0, 8'hEE);
      program_port_map(29);
      a = new_association(32'd1);
      b = new_association(32'd50000);
      establish(a);
      establish(b);
      settle();

      // ------------------------------------------------------------ Session-Id forms
      note("Session-Id forms");
      for (int i = 0; i < 40; i++) begin
        builder = start_packet(a);
        add_diameter(builder, a.tsn, session_name(i), random.range(72, 400), i % 2);
        a.tsn++;
        send(builder.packet);
      end

      // long values, values of one byte, a value cut at the chunk end
      builder = start_packet(a);
      text = "";
      for (int i = 0; i < 90; i++) text = $sformatf("%s%c", text, 65 + i % 26);
      add_diameter(builder, a.tsn, text, 300);
      a.tsn++;
      add_diameter(builder, a.tsn, "x", 64);
      a.tsn++;
      add_diameter(builder, a.tsn, "y", 64, 1'b1);
      a.tsn++;
      add_session(builder, a.tsn, 46, session_name(3), 76, 1'b0, SESSION_ID_CODE, 200);
      a.tsn++;
      send(builder.packet);

      // not routed: other PPID, other AVP code, AVP shorter than its header, chunk too short
      builder = start_packet(a);
      add_session(builder, a.tsn, 47, session_name(1), 96);
      a.tsn++;
      add_session(builder, a.tsn, 0, session_name(2), 96);
      a.tsn++;
      add_session(builder, a.tsn, 46, session_name(3), 96, 1'b0, 264);
      a.tsn++;
      add_session(builder, a.tsn, 46, session_name(4), 96, 1'b0, SESSION_ID_CODE, 6);
      a.tsn++;
      add_session(builder, a.tsn, 46, session_name(5), 96, 1'b1, SESSION_ID_CODE, 12);
      a.tsn++;
      add_data(builder, a.tsn, 40, FLAG_B | FLAG_E, 32'd46);
      a.tsn++;
      send(builder.packet);
      settle();

      // another Diameter PPID
      write_register(REG_DIAMETER_PPID, 32'h0000_1234);
      builder = start_packet(a);
      add_diameter(builder, a.tsn, session_name(8), 120);
      a.tsn++;
      add_session(builder, a.tsn, 32'h1234, session_name(8), 120);
      a.tsn++;
      send(builder.packet);
      settle();
      write_register(REG_DIAMETER_PPID, 46);

      // ------------------------------------------------------------ fragments in order
      note("fragments in order");
      builder = start_packet(a);
      add_diameter(builder, a.tsn, session_name(11), 200, 1'b0, FLAG_B);
      a.tsn++;
      add_data(builder, a.tsn, 300, 8'h00, 32'd46);
      a.tsn++;
      send(builder.packet);
      builder = start_packet(a);
      add_data(builder, a.tsn, 100, 8'h00, 32'd46);
      a.tsn++;
      add_data(builder, a.tsn, 90, FLAG_E, 32'd46);
      a.tsn++;
      add_diameter(builder, a.tsn, session_name(12), 120);
      a.tsn++;
      // a later fragment with no message open goes to the default
      add_data(builder, a.tsn, 90, 8'h00, 32'd46);
      a.tsn++;
      add_data(builder, a.tsn, 90, FLAG_E | FLAG_U, 32'd46);
      a.tsn++;
      send(builder.packet);
      settle();

      // ------------------------------------------------------------ first fragment behind a gap
      note("first fragment behind a gap");
      // The unfragmented chunk c fills the gap and leaves first; the later
      // fragments must follow the held first fragment's tdest, not c's.
      c = a.tsn;
      builder = start_packet(a);
      add_diameter(builder, c + 1, session_name(21), 160, 1'b0, FLAG_B);
      add_data(builder, c + 2, 120, 8'h00, 32'd46);
      add_data(builder, c + 3, 120, FLAG_E, 32'd46);
      send(builder.packet);
      builder = start_packet(a);
      add_diameter(builder, c, session_name(22), 100);
      send(builder.packet);
      a.tsn = c + 4;

      // later fragments ahead of their first fragment
      c = a.tsn;
      send(tsn_packet(a, c + 1, 100, 8'h00));
      send(tsn_packet(a, c + 2, 100, FLAG_E));
      builder = start_packet(a);
      add_diameter(builder, c, session_name(23), 180, 1'b1, FLAG_B);
      send(builder.packet);
      a.tsn = c + 3;
      settle();

      // ------------------------------------------------------------ two associations interleaved
      note("two associations interleaved");
      for (int i = 0; i < 6; i++) begin
        builder = start_packet((i % 2) ? b : a);
        m = (i % 2) ? b : a;
        if (i < 2) add_diameter(builder, m.tsn, session_name(30 + i), 120, 1'b0, FLAG_B);
        else if (i < 4) add_data(builder, m.tsn, 64, 8'h00, 32'd46);
        else add_data(builder, m.tsn, 64, FLAG_E, 32'd46);
        m.tsn++;
        send(builder.packet);
      end
      settle();

      // ------------------------------------------------------------ port map written between messages
      note("port map written between messages");
      for (int i = 0; i < 6; i++) begin
        write_register(REG_PORT_MAP + 12'(4 * session_bucket(session_name(40 + i), 1'b0)), {23'd0, 1'b1, 8'(200 + i)});
        builder = start_packet(a);
        add_diameter(builder, a.tsn, session_name(40 + i), 100);
        a.tsn++;
        send(builder.packet);
        settle();
      end
      for (int bucket = 0; bucket < 256; bucket += 3) begin
        write_register(REG_PORT_MAP + 12'(4 * bucket), {23'd0, (bucket % 2 == 0), 8'(bucket ^ 8'h5A)});
      end
      for (int i = 0; i < 30; i++) begin
        builder = start_packet(b);
        add_diameter(builder, b.tsn, session_name(i), random.range(64, 200), random.chance(50));
        b.tsn++;
        send(builder.packet);
      end
      settle();
      for (int bucket = 0; bucket < 256; bucket += 17) check_register(REG_PORT_MAP + 12'(4 * bucket));

      flush_windows();
      check_counters();
      check_idle();
    endtask

    // =========================================================================
    // Random traffic, shared by the back-pressure and random runs
    // =========================================================================

    // TSNs go out in blocks of WINDOW_SLOTS, shuffled inside each block, so no
    // chunk lands beyond the window of an association that drops nothing.
    function void refill(tb_association association);
      bit [31:0] block[$];
      byte unsigned flags[$];
      for (int k = 0; k < WINDOW_SLOTS; k++) begin
        byte unsigned flag;
        if (!association.in_message) begin
          flag = random.chance(70) ? (FLAG_B | FLAG_E) : FLAG_B;
          association.in_message = (flag == FLAG_B);
        end else begin
          flag = random.chance(50) ? FLAG_E : 8'h00;
          if (flag == FLAG_E) association.in_message = 1'b0;
        end
        if (random.chance(5)) flag |= FLAG_U;
        block.push_back(association.tsn + k);
        flags.push_back(flag);
      end
      for (int k = WINDOW_SLOTS - 1; k > 0; k--) begin
        int other;
        bit [31:0] tsn;
        byte unsigned flag;
        other = random.range(0, k);
        tsn = block[k];
        block[k] = block[other];
        block[other] = tsn;
        flag = flags[k];
        flags[k] = flags[other];
        flags[other] = flag;
      end
      foreach (block[k]) begin
        association.pending.push_back(block[k]);
        association.pending_flags.push_back(flags[k]);
      end
      association.tsn += WINDOW_SLOTS;
    endfunction

    function tb_packet random_packet(tb_association association, int max_length,
                                     int duplicate_percent, int control_percent, int lose_percent = 0);
      tb_packet_builder builder;
      int chunks;
      builder = start_packet(association);
      chunks = random.range(1, 4);
      for (int k = 0; k < chunks; k++) begin
        bit [31:0] tsn;
        byte unsigned flags;
        int length;
        if (association.pending.size() == 0) refill(association);
        tsn = association.pending.pop_front();
        flags = association.pending_flags.pop_front();
        if (random.chance(lose_percent)) begin
          if (association.pending.size() == 0) refill(association);
          tsn = association.pending.pop_front();
          flags = association.pending_flags.pop_front();
        end
        length = random.range(17, max_length);
        if ((flags & FLAG_B) && length >= 96 && random.chance(60))
          builder.add_data(tsn, flags, 32'd46, diameter_payload(session_name(random.range(0, 99)), length - 16,
                                                                random.chance(30), random), new_uid());
        else
          add_data(builder, tsn, length, flags, random.chance(30) ? 32'd46 : 32'd0);
        association.sent.push_back(tsn);
        if (association.sent.size() > 12) void'(association.sent.pop_front());
        if (random.chance(duplicate_percent)) begin
          tsn = association.sent[random.range(0, association.sent.size() - 1)];
          add_data(builder, tsn, random.range(17, 64), FLAG_B | FLAG_E);
        end
        if (random.chance(control_percent)) builder.add_control(random.chance(50) ? TYPE_SACK : TYPE_HEARTBEAT,
                                                                random.range(4, 64));
      end
      if (random.chance(10)) builder.packet.idle_before = random.range(1, 20);
      return builder.packet;
    endfunction

    // Sends what every association still has pending in its block
    task finish_blocks(tb_association associations[$]);
      foreach (associations[i]) begin
        while (associations[i].pending.size() != 0) begin
          tb_packet_builder builder;
          builder = start_packet(associations[i]);
          add_data(builder, associations[i].pending.pop_front(), random.range(17, 200),
                   associations[i].pending_flags.pop_front());
          send(builder.packet);
        end
      end
    endtask

    // =========================================================================
    // Run 6: egress back-pressure with reordering traffic
    // =========================================================================

    task test_backpressure();
      tb_association associations[$];
      tb_association r;
      longint packets_before;
      bit stop_toggling;

      configure(0, 0, 0, 8'h66);
      program_port_map(5);
      for (int i = 0; i < 6; i++) begin
        associations.push_back(new_association(32'(random.next())));
        establish(associations[i]);
      end
      settle();
      write_register(REG_LEARN_BACKOFF, 2);

      // ------------------------------------------------------------ random ready
      note("random ready");
      foreach (out_ready_percent_steps[step]) begin
        out_ready_percent = out_ready_percent_steps[step];
        for (int i = 0; i < 80; i++) begin
          tb_packet packet;
          packet = random_packet(associations[random.range(0, 5)], 1024, 8, 30);
          packet.bubble_percent = 15;
          send(packet);
        end
        wait_ingress_idle();
      end
      finish_blocks(associations);
      settle();
      out_ready_percent = 100;
      check_counters();

      // ------------------------------------------------------------ stop and go
      note("stop and go");
      stop_toggling = 1'b0;
      fork
        begin
          while (!stop_toggling) begin
            out_stop = 1'b1;
            wait_cycles(random.range(50, 300));
            out_stop = 1'b0;
            wait_cycles(random.range(20, 200));
          end
        end
        begin
          for (int i = 0; i < 160; i++) send(random_packet(associations[random.range(0, 5)], 600, 5, 20));
          finish_blocks(associations);
          settle();
          stop_toggling = 1'b1;
        end
      join
      out_stop = 1'b0;
      settle();
      check_counters();

      // ------------------------------------------------------------ in-order reserve
      note("in-order reserve");
      // 56 blocks held; with egress stopped the first in-order chunk of eight
      // blocks takes the whole reserve and the second must wait at ingress.
      flush_windows();
      r = new_association(32'd424242);
      write_register(REG_LEARN_BACKOFF, 0);
      establish(r);
      hold_chunks(14, 1024);
      settle();
      out_stop = 1'b1;
      packets_before = in_packets_total;
      send(data_packet(r, 2048));
      send(data_packet(r, 2048));
      send(data_packet(r, 2048));
      wait_cycles(600);
      if (in_packets_total - packets_before != 1)
        fail($sformatf("%0d in-order chunks of eight blocks entered with 56 blocks held and egress stopped, expected 1",
                       in_packets_total - packets_before));
      if (vif.s_axis_tready === 1'b1 && in_current != null && vif.s_axis_tvalid === 1'b1)
        fail("ingress still ready with the reserve taken and egress stopped");
      out_stop = 1'b0;
      settle();
      release_fillers();
      settle();

      flush_windows();
      check_counters();
      check_idle();
    endtask

    // =========================================================================
    // Run 7: registers and the port map
    // =========================================================================

    task test_registers();
      bit [31:0] alternate_read[$];
      bit [31:0] alternate_write[$];
      bit [31:0] value;
      bit [1:0]  read_response;
      bit [1:0]  write_response;
      bit        read_ok;
      bit        write_ok;
      bit [11:0] unmapped[$];
      tb_association associations[$];

      // ------------------------------------------------------------ read and write together
      note("read and write together");
      // First collision after the bus reset: the read goes first.
      fork
        bus_read(REG_HOLD_TICK, value, read_response, read_ok);
        bus_write(REG_HOLD_TICK, 32'h123, write_response, write_ok);
      join
      if (!read_ok || !write_ok || read_response != RESP_OKAY || write_response != RESP_OKAY)
        fail("read and write taken together did not both complete with OKAY");
      if (value !== 32'h400)
        fail($sformatf("read taken with a write first returned %08h, expected the old 00000400", value));
      model.write_register(REG_HOLD_TICK, 32'h123);
      check_register(REG_HOLD_TICK);
      write_register(REG_HOLD_TICK, 0);

      // ------------------------------------------------------------ reset values
      note("reset values");
      check_register(REG_ID);
      check_status(1'b0);
      check_register(REG_STATUS);
      check_register(REG_CONTROL);
      check_register(REG_DEFAULT_TDEST);
      check_register(REG_AGE_STEP);
      check_register(REG_LEARN_BACKOFF);
      check_register(REG_DIAMETER_PPID);
      check_counters();
      for (int word = 0; word < 256; word++) check_register(REG_PORT_MAP + 12'(4 * word));

      // ------------------------------------------------------------ read and write fields
      note("read and write fields");
      for (int pass = 0; pass < 3; pass++) begin
        bit [31:0] pattern;
        pattern = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : random.next();
        write_register(REG_DEFAULT_TDEST, pattern);
        write_register(REG_HOLD_TICK, pattern);
        write_register(REG_AGE_STEP, pattern);
        write_register(REG_LEARN_BACKOFF, pattern);
        write_register(REG_DIAMETER_PPID, pattern);
        check_register(REG_DEFAULT_TDEST);
        check_register(REG_HOLD_TICK);
        check_register(REG_AGE_STEP);
        check_register(REG_LEARN_BACKOFF);
        check_register(REG_DIAMETER_PPID);
      end
      configure(0, 0, 0, 8'h77);
      write_register(REG_DIAMETER_PPID, 46);

      // CONTROL: writing 0 does nothing, a flush with no window ends at once
      write_register(REG_CONTROL, 0);
      check_register(REG_CONTROL);
      flush_windows();

      // ------------------------------------------------------------ read-only registers
      note("read-only registers");
      write_register(REG_ID, 32'hFFFF_FFFF);
      write_register(REG_STATUS, 32'hFFFF_FFFF);
      write_register(REG_COUNTERS + 12'h00, 32'h1234);
      write_register(REG_COUNTERS + 12'h3C, 32'h1234);
      write_register(REG_TYPE_COUNT + 12'h00, 32'h1234);
      write_register(REG_TYPE_COUNT + 12'h3C, 32'h1234);
      check_register(REG_ID);
      check_register(REG_STATUS);
      check_counters();

      // ------------------------------------------------------------ unmapped addresses
      note("unmapped addresses");
      unmapped = '{12'h020, 12'h024, 12'h0FC, 12'h140, 12'h17C, 12'h1C0, 12'h200, 12'h3FC, 12'h800, 12'hA00, 12'hFFC};
      foreach (unmapped[i]) begin
        read_register(unmapped[i], value, RESP_SLVERR);
        write_register(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
      end
      check_register(REG_DEFAULT_TDEST);
      check_register(REG_HOLD_TICK);

      // ------------------------------------------------------------ address bits 1:0
      note("address bits 1:0");
      for (int offset = 1; offset < 4; offset++) begin
        bit [31:0] data;
        read_register(REG_ID + 12'(offset), value);
        if (value !== ID_VALUE) fail($sformatf("read of %03h returned %08h, not ID", REG_ID + offset, value));
        data = random.next();
        bus_write(REG_DEFAULT_TDEST + 12'(offset), data, write_response, write_ok);
        if (!write_ok || write_response != RESP_OKAY) fail($sformatf("write of %03h failed", REG_DEFAULT_TDEST + offset));
        else model.write_register(REG_DEFAULT_TDEST, data);
        check_register(REG_DEFAULT_TDEST);
        bus_write(REG_PORT_MAP + 12'h100 + 12'(offset), data, write_response, write_ok);
        if (write_ok && write_response == RESP_OKAY) model.write_register(REG_PORT_MAP + 12'h100, data);
        check_register(REG_PORT_MAP + 12'h100);
      end

      // ------------------------------------------------------------ port map
      note("port map");
      for (int word = 0; word < 256; word++)
        write_register(REG_PORT_MAP + 12'(4 * word), (word % 3 == 0) ? 32'hFFFF_FFFF : random.next());
      for (int word = 0; word < 256; word++) check_register(REG_PORT_MAP + 12'(4 * word));

      // ------------------------------------------------------------ channel orders
      note("channel orders");
      for (int order = 0; order < 6; order++) begin
        bit [31:0] data;
        data = random.next();
        bus_write(REG_DEFAULT_TDEST, data, write_response, write_ok,
                  (order == 1) ? 3 : (order == 3) ? 1 : 0, (order == 2) ? 3 : (order == 4) ? 1 : 0,
                  (order == 5) ? 4 : 0);
        if (!write_ok || write_response != RESP_OKAY) fail($sformatf("write with channel order %0d failed", order));
        else model.write_register(REG_DEFAULT_TDEST, data);
        bus_read(REG_DEFAULT_TDEST, value, read_response, read_ok, order);
        if (!read_ok || value !== {24'd0, data[7:0]})
          fail($sformatf("read back %08h after a write with channel order %0d, expected %02h",
                         value, order, data[7:0]));
      end

      // A reader and a writer that both keep a request waiting are taken in
      // turn, so each read returns the word of the write just before it.
      write_register(REG_PORT_MAP + 12'h01C, 32'h0AB);
      for (int i = 0; i < 12; i++) alternate_write.push_back(32'(9'h100 + i * 9));
      fork
        bus_read_burst(REG_PORT_MAP + 12'h01C, 12, alternate_read);
        bus_write_burst(REG_PORT_MAP + 12'h01C, alternate_write);
      join
      model.write_register(REG_PORT_MAP + 12'h01C, alternate_write[11]);
      begin
        int lead;
        lead = (alternate_read[0] == 32'h0AB) ? 1 : 0;
        for (int i = 0; i < 12; i++) begin
          bit [31:0] want;
          want = (i - lead < 0) ? 32'h0AB : alternate_write[i - lead];
          if (alternate_read[i] !== want)
            fail($sformatf("read %0d of a busy reader and writer returned %03h, expected %03h: not taken in turn",
                           i, alternate_read[i], want));
        end
      end

      // The turn passes to the other kind after every grant, and an idle bus
      // keeps it: after a read alone the next read and write together let the
      // write go first, after a write alone the read.
      for (int i = 0; i < 4; i++) begin
        bit [31:0] old_word;
        bit [31:0] data;
        old_word = {23'd0, model.port_map[7]};
        data = 32'(9'h040 + i);
        if (i % 2 == 0) read_register(REG_ID, value);
        else write_register(REG_PORT_MAP + 12'h018, 32'h0);
        wait_cycles(12);
        fork
          bus_read(REG_PORT_MAP + 12'h01C, value, read_response, read_ok);
          bus_write(REG_PORT_MAP + 12'h01C, data, write_response, write_ok);
        join
        if (!read_ok || !write_ok) fail("read and write together after an idle bus did not complete");
        else model.write_register(REG_PORT_MAP + 12'h01C, data);
        if (value !== ((i % 2 == 0) ? data : old_word)) begin
          string kind;
          if (i % 2 == 0) kind = "read";
          else kind = "write";
          fail($sformatf("after a %s alone the %s of a read and write together went first", kind, kind));
        end
      end

      // reads and writes of different registers together
      for (int i = 0; i < 8; i++) begin
        bit [31:0] data;
        data = random.next();
        fork
          bus_read(REG_PORT_MAP + 12'(4 * i), value, read_response, read_ok, i % 3);
          bus_write(REG_AGE_STEP, data, write_response, write_ok, i % 2, (i / 2) % 2, i % 3);
        join
        if (!write_ok || write_response != RESP_OKAY) fail("write beside a read failed");
        else model.write_register(REG_AGE_STEP, data);
        if (!read_ok || value !== {23'd0, model.port_map[i]})
          fail($sformatf("read beside a write returned %08h", value));
      end
      write_register(REG_AGE_STEP, 0);

      // ------------------------------------------------------------ counters while counting
      note("counters while counting");
      write_register(REG_DEFAULT_TDEST, 8'h42);
      for (int i = 0; i < 4; i++) begin
        associations.push_back(new_association(32'(random.next())));
        establish(associations[i]);
      end
      for (int i = 0; i < 120; i++) send(data_packet(associations[i % 4], random.range(17, 300)));
      wait_cycles(50);
      for (int i = 0; i < 20; i++) begin
        check_counter_live(PACKETS);
        check_counter_live(RECORDS);
      end
      settle();
      check_counters();

      // ------------------------------------------------------------ flush busy
      note("flush busy");
      // One held chunk in each of 60 entries: the flush needs 60 operations.
      for (int i = 0; i < 60; i++) begin
        tb_association association;
        association = new_association(32'(random.next()));
        establish(association);
        send(tsn_packet(association, association.tsn + 1, 40));
      end
      settle();
      model.flush();
      write_register(REG_CONTROL, 1);
      read_register(REG_CONTROL, value);
      if (value[0] !== 1'b1) fail("CONTROL.FLUSH reads 0 while 60 windows are still to flush");
      read_register(REG_STATUS, value);
      if (value[2] !== 1'b1) fail("STATUS.FLUSH_BUSY reads 0 while windows are still to flush");
      for (int polls = 0; polls < 2000; polls++) begin
        read_register(REG_CONTROL, value);
        if (value[0] === 1'b0) break;
      end
      if (value[0] !== 1'b0) fail("CONTROL.FLUSH never returned to 0");
      settle();
      check_status(1'b0);

      check_counters();
      check_idle();
    endtask

    // =========================================================================
    // Run 8: each reset alone in mid-traffic
    // =========================================================================

    bit        reader_stop;
    longint    reader_taken[$];
    longint    reader_answered[$];
    bit [1:0]  reader_response[$];
    bit [31:0] reader_data[$];

    // Beats still to come of the open egress record
    function int egress_beats_left();
      int length;
      if (!out_open || out_bytes.size() < 14) return 0;
      length = {out_bytes[12], out_bytes[13]};
      return (16 + length - out_bytes.size() + 31) / 32;
    endfunction

    // Reads ID back to back until reader_stop is set
    task background_reads();
      bit [31:0] value;
      bit [1:0]  response;
      bit        ok;
      reader_taken.delete();
      reader_answered.delete();
      reader_response.delete();
      reader_data.delete();
      while (!reader_stop) begin
        bus_read(REG_ID, value, response, ok);
        if (!ok) begin
          fail("background read of ID did not complete");
          break;
        end
        reader_taken.push_back(bus_taken_cycle[2]);
        reader_answered.push_back(bus_answer_cycle[1]);
        reader_response.push_back(response);
        reader_data.push_back(value);
      end
    endtask

    // A read answered on a clk edge up to the reset's first is the core's,
    // one answered on a later edge up to the end of the table clear is
    // SLVERR, and one taken after the clear is answered normally. The bench
    // sees a response one cycle after the edge that raised it. Every SLVERR
    // repeats the last read data, which is ID here.
    function void check_background_reads();
      int early;
      int refused;
      int late;
      early = 0;
      refused = 0;
      late = 0;
      foreach (reader_answered[i]) begin
        longint given;
        string  text;
        given = reader_answered[i] - 1;
        text = $sformatf("read of ID answered on the edge %0d cycles after the core reset's first",
                         given - core_reset_start - 1);
        if (reader_data[i] !== ID_VALUE)
          fail($sformatf("%s returned %08h", text, reader_data[i]));
        if (given <= core_reset_start + 1) begin
          early++;
          if (reader_response[i] != RESP_OKAY) fail($sformatf("%s with %0d, not OKAY", text, reader_response[i]));
        end else if (given <= clear_end_cycle) begin
          refused++;
          if (reader_response[i] != RESP_SLVERR) fail($sformatf("%s with %0d, not SLVERR", text, reader_response[i]));
        end else if (reader_taken[i] >= clear_end_cycle) begin
          late++;
          if (reader_response[i] != RESP_OKAY) fail($sformatf("%s with %0d, not OKAY", text, reader_response[i]));
        end
      end
      if (early == 0 || refused == 0 || late == 0)
        fail($sformatf("bench: background reads %0d before the core reset, %0d in it, %0d after the clear",
                       early, refused, late));
      else
        note($sformatf("reads of ID: %0d answered before the core reset, %0d refused, %0d answered after the clear",
                       early, refused, late));
    endfunction

    // After a core reset that cut a packet: the beat offered since is taken
    // in the first cycle of s_axis_tready, the cut packet is resynchronized,
    // and traffic flows again.
    task after_cut_reset(tb_association associations[$], int packets);
      wait_ingress_idle();
      settle();
      if (first_beat_cycle != tready_rise_cycle)
        fail($sformatf("ingress beat offered since the reset taken %0d cycles after s_axis_tready rose",
                       first_beat_cycle - tready_rise_cycle));
      if (model.counter[RESYNC_BEATS] == 0) fail("bench: no beat of the cut packet reached the resynchronization");
      check_status(1'b0);
      check_register(REG_DEFAULT_TDEST);
      check_counters();

      configure(0, 0, 0, 8'h5D);
      foreach (associations[i]) associations[i].tsn += 100;
      for (int i = 0; i < packets; i++) send(data_packet(associations[i % 4], random.range(17, 500)));
      settle();
      check_counters();
    endtask

    task test_resets();
      bit [31:0] last_data;
      tb_association associations[$];
      tb_association a;
      bit [31:0] value;
      bit [1:0] response;
      bit ok;
      bit [31:0] map_value;
      int resets_before;

      configure(0, 0, 0, 8'h5C);
      for (int i = 0; i < 4; i++) begin
        associations.push_back(new_association(32'(random.next())));
        establish(associations[i]);
      end
      settle();

      // ------------------------------------------------------------ core reset inside an ingress packet and an egress record
      note("core reset inside an ingress packet and an egress record");
      out_ready_percent = 30;
      for (int i = 0; i < 12; i++) send(data_packet(associations[i % 4], 2000));
      begin
        longint start;
        start = cycle;
        while (!(in_current != null && in_beat > 4 && in_beat < in_current.beats() - 4 && out_open)) begin
          @(negedge vif.clk);
          if (cycle - start > 20000) begin
            fail("never found an open ingress packet and egress record together");
            break;
          end
        end
      end
      // A read is issued in the cycle the reset is asserted. The bridge
      // answers the core's refusals itself, and its rdata then repeats the
      // last read data.
      fork
        begin
          bus_read(REG_COUNTERS + 4 * PACKETS, last_data, response, ok);
          if (!ok) fail("read outstanding across the core reset never completed");
          else note($sformatf("read outstanding across the core reset answered %0d", response));
        end
        drive_rst_n = 1'b0;
      join
      wait_cycles(12);
      read_register(REG_ID, value, RESP_SLVERR);
      if (value !== last_data) fail($sformatf("SLVERR read returned %08h, not the last read data %08h", value, last_data));
      write_register(REG_DEFAULT_TDEST, 32'h99, RESP_SLVERR);
      drive_rst_n = 1'b1;
      if (out_discarded == 0) fail("bench: the core reset did not fall inside an egress record");
      in_queue.delete();
      out_ready_percent = 100;

      // accesses during the clear are refused
      wait_cycles(40);
      read_register(REG_STATUS, value, RESP_SLVERR);
      write_register(REG_DEFAULT_TDEST, 32'h99, RESP_SLVERR);
      read_register(REG_PORT_MAP, value, RESP_SLVERR);
      if (value !== last_data) fail($sformatf("SLVERR read returned %08h, not the last read data %08h", value, last_data));

      // an access and an ingress beat in the first cycle after the clear
      while (!(vif.s_axis_tready === 1'b1)) @(negedge vif.clk);
      bus_read(REG_STATUS, value, response, ok);
      if (!ok || response != RESP_OKAY) fail("STATUS read in the first cycle after the clear was refused");
      else if (value[0] !== 1'b1) fail($sformatf("STATUS %08h just after the clear: READY is 0", value));
      after_cut_reset(associations, 16);

      // ------------------------------------------------------------ core reset between packets
      note("core reset between packets");
      wait_cycles(10);
      @(negedge vif.clk);
      drive_rst_n = 1'b0;
      wait_cycles(6);
      drive_rst_n = 1'b1;
      wait_clear();
      check_status(1'b1);
      begin
        tb_packet packet;
        packet = data_packet(associations[0], 200);
        send(packet);
        wait_ingress_idle();
        settle();
        check_status(1'b0);
        if (model.counter[RESYNC_BEATS] != packet.beats())
          fail($sformatf("bench: resync count %0d after a whole packet", model.counter[RESYNC_BEATS]));
      end
      configure(0, 0, 0, 8'h5E);
      for (int i = 0; i < 8; i++) send(data_packet(associations[i % 4], random.range(17, 500)));
      settle();
      check_counters();

      // ------------------------------------------------------------ core reset with a write outstanding
      note("core reset with a write outstanding");
      fork
        begin
          bit [1:0] r;
          bit k;
          bus_write(REG_DEFAULT_TDEST, 32'hAB, r, k);
          if (!k) fail("write outstanding across the core reset never completed");
        end
        begin
          wait_cycles(2);
          drive_rst_n = 1'b0;
          wait_cycles(5);
          drive_rst_n = 1'b1;
        end
      join
      wait_clear();
      check_register(REG_DEFAULT_TDEST);
      send_resync_packet();
      settle();

      // ------------------------------------------------------------ core resets at random points
      // Short chunks keep every unit busy, windows hold chunks, and half the
      // resets land inside a flush, so that state left over from before a
      // reset shows in the traffic after it. A flush racing with traffic
      // leaves the release order free, so the records before each reset are
      // held to the invariants alone.
      note("core resets at random points");
      for (int n = 0; n < 6; n++) begin
        configure(0, 0, 0, 8'h5F);
        foreach (associations[i]) begin
          associations[i].tsn += 1000;
          associations[i].pending.delete();
          associations[i].pending_flags.delete();
          associations[i].in_message = 1'b0;
          establish(associations[i]);
        end
        settle();
        start_invariants();
        for (int i = 0; i < 40; i++) send(random_packet(associations[random.range(0, 3)], 120, 5, 20));
        wait_cycles(random.range(20, 300));
        if (n % 2 == 1) write_register(REG_CONTROL, 1);
        resets_before = core_resets;
        drive_rst_n = 1'b0;
        wait_cycles(random.range(4, 12));
        // Records finished on the edge that takes the reset are still held
        // to the invariants
        while (core_resets == resets_before) @(negedge vif.clk);
        in_queue.delete();
        model.track_only = 1'b0;
        compare_mode = EXACT;
        drive_rst_n = 1'b1;
        wait_clear();
        send_resync_packet();
        settle();
        check_counters();
      end
      configure(0, 0, 0, 8'h5C);
      foreach (associations[i]) begin
        associations[i].tsn += 1000;
        associations[i].pending.delete();
        associations[i].pending_flags.delete();
        associations[i].in_message = 1'b0;
      end

      // ------------------------------------------------------------ shortest core resets in mid-traffic
      // Two cycles is the shortest pulse that is sure to reset the core, and
      // one cycle, sampled on one edge, acts as a whole reset of one cycle.
      // The pulse falls inside long transfers on both streams while ID is
      // read back to back, and the first cycle after it brings a write to a
      // core register and the ingress beat that the packet still offers.
      note("shortest core resets in mid-traffic");
      for (int pulse = 2; pulse >= 1; pulse--) begin
        int       discarded_before;
        bit [1:0] write_response;
        bit       write_ok;

        configure(0, 0, 0, 8'h5C);
        foreach (associations[i]) begin
          associations[i].tsn += 1000;
          establish(associations[i]);
        end
        settle();

        note($sformatf("core reset pulse of %0d cycle(s)", pulse));
        for (int i = 0; i < 16; i++) send(data_packet(associations[i % 4], 2000));
        discarded_before = out_discarded;
        reader_stop = 1'b0;
        fork
          background_reads();
          begin
            longint start;
            start = cycle;
            while (!(in_current != null && in_current.beats() - in_beat > 12 && egress_beats_left() > 12)) begin
              @(negedge vif.clk);
              if (cycle - start > 20000) begin
                fail("bench: never found both streams inside long transfers");
                break;
              end
            end
            drive_rst_n = 1'b0;
            wait_cycles(pulse);
            drive_rst_n = 1'b1;
            in_queue.delete();
            bus_write(REG_DEFAULT_TDEST, 32'h99, write_response, write_ok, 0, 0, 0, 1'b1);
            if (!write_ok) fail("write raised in the first cycle after a core reset pulse never completed");
            else if (write_response != RESP_SLVERR)
              fail($sformatf("write raised in the first cycle after a core reset pulse answered %0d, not SLVERR",
                             write_response));
            wait_clear();
            wait_cycles(40);
            reader_stop = 1'b1;
          end
        join

        check_background_reads();
        if (out_discarded == discarded_before) fail("bench: the core reset pulse did not fall inside an egress record");
        after_cut_reset(associations, 8);
      end

      // ------------------------------------------------------------ bus reset alone in mid-traffic
      note("bus reset alone in mid-traffic");
      configure(0, 0, 0, 8'h6A);
      program_port_map(17);
      // The word written across the bus reset stays invalid either way, so
      // routing does not depend on whether the write landed.
      write_register(REG_PORT_MAP + 12'h3FC, 32'h0AA);
      write_register(REG_PORT_MAP + 12'h3F8, 32'h011);
      foreach (associations[i]) associations[i].tsn += 100;
      foreach (associations[i]) establish(associations[i]);
      settle();
      for (int i = 0; i < 60; i++) begin
        tb_packet_builder builder;
        a = associations[i % 4];
        builder = start_packet(a);
        add_diameter(builder, a.tsn, session_name(i), random.range(80, 400), i % 2);
        a.tsn++;
        send(builder.packet);
      end
      wait_cycles(100);
      fork
        begin
          bit [1:0] r;
          bit k;
          bus_write(REG_PORT_MAP + 12'h3FC, 32'h055, r, k);
        end
        begin
          bit [1:0] r;
          bit k;
          bit [31:0] v;
          wait_cycles(3);
          bus_sample();
          drive_axil_rst_n = 1'b0;
          drive_awvalid    = 1'b0;
          drive_wvalid     = 1'b0;
          drive_arvalid    = 1'b0;
          drive_bready     = 1'b0;
          drive_rready     = 1'b0;
          repeat (12) bus_sample();
          drive_axil_rst_n = 1'b1;
        end
      join

      // the first access after the bus reset: a read and a write together,
      // on an invalid port-map word that no routing depends on
      fork
        bus_read(REG_PORT_MAP + 12'h3F8, value, response, ok);
        begin
          bit [1:0] r;
          bit k;
          bus_write(REG_PORT_MAP + 12'h3F8, 32'h022, r, k);
          if (!k || r != RESP_OKAY) fail("write in the first cycle after the bus reset failed");
        end
      join
      if (!ok || response != RESP_OKAY) fail("read in the first cycle after the bus reset failed");
      else if (value !== 32'h011) fail($sformatf("port-map word read %08h after the bus reset, expected 00000011", value));
      model.port_map[254] = 9'h022;

      // a write cut off by the bus reset may or may not have reached the core
      read_register(REG_PORT_MAP + 12'h3FC, map_value);
      if (map_value !== 32'h0AA && map_value !== 32'h055)
        fail($sformatf("port-map word written across the bus reset reads %08h", map_value));
      model.port_map[255] = map_value[8:0];
      settle();
      check_register(REG_DEFAULT_TDEST);
      check_register(REG_PORT_MAP + 12'h3F8);
      for (int i = 0; i < 16; i++) send(data_packet(associations[i % 4], random.range(17, 300)));
      settle();
      check_counters();

      // ------------------------------------------------------------ shortest bus resets in mid-traffic
      // Pulses of two axil_clk cycles, the shortest sure one, and of one.
      // The response of a read or of a port-map write waits, unready, when
      // the pulse starts and must hold until the edge that takes the reset;
      // the write is complete in the core and stays. A read and a write of
      // one word are raised in the first cycle after the pulse, and the read
      // goes first. Routed traffic runs throughout.
      note("shortest bus resets in mid-traffic");
      foreach (associations[i]) associations[i].tsn += 100;
      foreach (associations[i]) establish(associations[i]);
      settle();
      for (int pulse = 2; pulse >= 1; pulse--) begin
        for (int pending = 0; pending < 2; pending++) begin
          bit [31:0] old_word;
          bit [31:0] new_word;
          bit        address_ok;
          bit        data_ok;
          longint    start;
          string     kind;

          kind = (pending == 0) ? "read" : "write";
          note($sformatf("bus reset pulse of %0d axil_clk cycle(s), %s response waiting", pulse, kind));
          for (int i = 0; i < 30; i++) begin
            tb_packet_builder builder;
            a = associations[i % 4];
            builder = start_packet(a);
            add_diameter(builder, a.tsn, session_name(i + 100 * pulse), random.range(80, 400), i % 2);
            a.tsn++;
            send(builder.packet);
          end
          wait_cycles(60);

          bus_sample();
          if (pending == 0) begin
            drive_araddr  = REG_PORT_MAP + 12'h3F8;
            drive_arvalid = 1'b1;
            bus_handshake(2, address_ok);
            data_ok = address_ok;
          end else begin
            new_word = 32'(9'h030 + 2 * pulse);
            fork
              bus_write_address(REG_PORT_MAP + 12'h3FC, 0, address_ok);
              bus_write_data(new_word, 0, data_ok);
            join
            model.port_map[255] = new_word[8:0];
          end
          if (!address_ok || !data_ok) fail("bench: request ahead of the bus reset pulse not taken");
          start = cycle;
          do begin
            bus_sample();
            if (cycle - start > 200) begin
              fail("no response ahead of the bus reset pulse");
              break;
            end
          end while (((pending == 0) ? vif.s_axil_rvalid : vif.s_axil_bvalid) !== 1'b1);

          drive_axil_rst_n = 1'b0;
          drive_awvalid    = 1'b0;
          drive_wvalid     = 1'b0;
          drive_arvalid    = 1'b0;
          drive_bready     = 1'b0;
          drive_rready     = 1'b0;
          repeat (pulse) bus_sample();
          drive_axil_rst_n = 1'b1;

          old_word = {23'd0, model.port_map[254]};
          new_word = 32'(9'h041 + 4 * pulse + pending);
          fork
            bus_read(REG_PORT_MAP + 12'h3F8, value, response, ok, 0, 1'b1);
            begin
              bit [1:0] r;
              bit k;
              bus_write(REG_PORT_MAP + 12'h3F8, new_word, r, k, 0, 0, 0, 1'b1);
              if (!k || r != RESP_OKAY) fail("write raised in the first cycle after a bus reset pulse failed");
            end
          join
          if (!ok || response != RESP_OKAY) fail("read raised in the first cycle after a bus reset pulse failed");
          else if (value !== old_word)
            fail($sformatf("port-map word read %08h after a bus reset pulse, expected %08h: the write went first",
                           value, old_word));
          model.port_map[254] = new_word[8:0];
          settle();
          check_register(REG_PORT_MAP + 12'h3F8);
          check_register(REG_PORT_MAP + 12'h3FC);
        end
      end
      check_register(REG_DEFAULT_TDEST);
      check_counters();
      check_idle();
    endtask

    // =========================================================================
    // Runs 9 and 10: seeded mix with every feature
    // =========================================================================

    task test_random();
      tb_association associations[$];
      tb_association colliding[$];
      tb_association base;
      tb_packet_builder builder;

      configure(0, 0, random.range(0, 3), 8'(random.next()));
      program_port_map(random.range(0, 1000));
      for (int i = 0; i < 5; i++) associations.push_back(new_association(32'(random.next())));

      // three keys on the same two indexes
      forever begin
        base = new();
        base.sport = 16'(random.range(1024, 65535));
        base.dport = 16'(random.range(1024, 65535));
        base.vtag  = random.next();
        base.tsn   = random.next();
        if (key_hash0(base.key()) != key_hash1(base.key()) &&
            !index_reserved[key_hash0(base.key())] && !index_reserved[key_hash1(base.key())]) break;
      end
      reserve_index(key_hash0(base.key()));
      reserve_index(key_hash1(base.key()));
      for (int v = 0; v < 3; v++) associations.push_back(collision_variant(base, v));

      for (int round = 0; round < 6; round++) begin
        out_ready_percent = random.chance(50) ? 100 : random.range(30, 95);
        for (int i = 0; i < 70; i++) begin
          tb_association association;
          tb_packet packet;
          int kind;
          association = associations[random.range(0, associations.size() - 1)];
          kind = random.range(0, 99);
          if (kind < 3) begin
            // a close; the association restarts its TSNs later
            send(close_packet(association, random.chance(50) ? TYPE_ABORT : TYPE_SHUTDOWN_COMPLETE));
            association.pending.delete();
            association.pending_flags.delete();
            association.in_message = 1'b0;
            association.tsn += 32'(random.range(0, 40));
          end else if (kind < 6) begin
            // a cut copy of the next chunk, which follows whole later
            builder = start_packet(association);
            if (association.pending.size() == 0) refill(association);
            add_data(builder, association.pending[0], random.range(100, 250));
            builder.cut(12 + random.range(20, 90));
            send(builder.packet);
          end else if (kind < 8) begin
            builder = start_packet(association);
            builder.add_control(TYPE_SACK, 16);
            builder.add_control(TYPE_DATA, random.range(4, 16));
            send(builder.packet);
          end else begin
            packet = random_packet(association, 256, 6, 25);
            packet.bubble_percent = random.chance(30) ? 20 : 0;
            send(packet);
          end
        end
        finish_blocks(associations);
        settle();
        out_ready_percent = 100;

        // settings change only while the block is idle
        case (round % 3)
          0: write_register(REG_LEARN_BACKOFF, random.range(0, 7));
          1: write_register(REG_DEFAULT_TDEST, random.next());
          default: for (int k = 0; k < 8; k++)
                     write_register(REG_PORT_MAP + 12'(4 * random.range(0, 255)), random.next());
        endcase
        if (round % 2 == 1) flush_windows();
        check_counters();
      end

      flush_windows();
      check_counters();
      check_idle();
    endtask

    // =========================================================================
    // Run 11: hold sweeps and flushes racing with traffic
    // =========================================================================

    // Here the time at which a sweep or a flush meets a commit decides the
    // records, which the interface leaves free. The run therefore checks the
    // invariants alone and, at the end, that every chunk was sent or counted.
    // Records, DATA chunks and duplicates counted since the given readings
    // against the chunks that were sent and the records that were seen
    task check_chunk_accounting(bit [31:0] records_before, bit [31:0] chunks_before,
                                bit [31:0] duplicates_before);
      bit [31:0] value;
      read_register(REG_COUNTERS + 4 * RECORDS, value);
      if (value - records_before != seen_uid.num())
        fail($sformatf("RECORDS rose by %0d, %0d records were seen", value - records_before, seen_uid.num()));
      read_register(REG_COUNTERS + 4 * DATA_CHUNKS, value);
      if (value - chunks_before != model.tracked.num())
        fail($sformatf("DATA_CHUNKS rose by %0d, %0d chunks were sent", value - chunks_before, model.tracked.num()));
      read_register(REG_COUNTERS + 4 * DUPLICATES, value);
      if (value - duplicates_before != model.tracked.num() - seen_uid.num())
        fail($sformatf("%0d chunks never left, but DUPLICATES rose by %0d",
                       model.tracked.num() - seen_uid.num(), value - duplicates_before));
    endtask

    task test_invariants();
      tb_association associations[$];
      bit [31:0] records_before;
      bit [31:0] duplicates_before;
      bit [31:0] chunks_before;
      bit [31:0] value;
      bit traffic_done;

      configure(0, 0, 0, 8'h4D);
      program_port_map(random.range(0, 1000));
      for (int i = 0; i < 6; i++) begin
        associations.push_back(new_association(32'(random.next())));
        establish(associations[i]);
      end
      settle();
      read_register(REG_COUNTERS + 4 * RECORDS, records_before);
      read_register(REG_COUNTERS + 4 * DUPLICATES, duplicates_before);
      read_register(REG_COUNTERS + 4 * DATA_CHUNKS, chunks_before);

      start_invariants();
      for (int round = 0; round < 4; round++) begin
        note($sformatf("round %0d", round));
        write_register(REG_HOLD_TICK, random.range(40, 200));
        write_register(REG_LEARN_BACKOFF, random.range(0, 7));
        out_ready_percent = random.chance(50) ? 100 : random.range(40, 95);
        traffic_done = 1'b0;
        fork
          begin
            for (int i = 0; i < 150; i++) begin
              tb_packet packet;
              packet = random_packet(associations[random.range(0, 5)], 400, 8, 20, 4);
              packet.bubble_percent = random.chance(20) ? 25 : 0;
              send(packet);
            end
            finish_blocks(associations);
            wait_ingress_idle();
            traffic_done = 1'b1;
          end
          begin
            while (!traffic_done) begin
              wait_cycles(random.range(300, 1200));
              if (!traffic_done) write_register(REG_CONTROL, 1);
            end
          end
        join
        settle();
        out_ready_percent = 100;
      end

      write_register(REG_HOLD_TICK, 0);
      flush_windows();
      check_idle();

      // every whole chunk was sent once or dropped as a duplicate
      check_chunk_accounting(records_before, chunks_before, duplicates_before);
      note($sformatf("%0d chunks, %0d records, %0d duplicates", model.tracked.num(), seen_uid.num(),
                     model.tracked.num() - seen_uid.num()));
    endtask

    // =========================================================================
    // Run 12: counterexamples of the protocol models
    // =========================================================================

    // A key whose first hash index is the lowest free one at or above low, so
    // that a flush reaches its entry within a few cycles of starting
    function tb_association association_at(int low, bit [31:0] first_tsn);
      tb_association association;
      int index;
      index = low;
      while (index_reserved[index] || model.entry_state[index] != ENTRY_FREE) index++;
      association = new();
      forever begin
        association.sport = 16'(random.range(1024, 65535));
        association.dport = 16'd3868;
        association.vtag  = random.next();
        association.vtag[7:0] ^= key_hash0(association.key()) ^ 8'(index);
        if (key_hash1(association.key()) != index && !index_reserved[key_hash1(association.key())]) break;
      end
      reserve_index(8'(index));
      reserve_index(key_hash1(association.key()));
      association.tsn = first_tsn;
      return association;
    endfunction

    // A key on the same two indexes as base, which takes over its entry once
    // base is closed and so meets the words that base left in the macros
    function tb_association successor(tb_association base, int variant, bit [31:0] first_tsn);
      tb_association association;
      association = collision_variant(base, variant);
      association.tsn = first_tsn;
      return association;
    endfunction

    task wait_flush_done();
      bit [31:0] value;
      for (int polls = 0; polls < 2000; polls++) begin
        read_register(REG_CONTROL, value);
        if (value[0] === 1'b0) return;
      end
      fail("CONTROL.FLUSH never returned to 0");
    endtask

    task test_model_traces();
      tb_association a;
      tb_association b;
      tb_association r;
      tb_association x;
      tb_association y;
      tb_association holders[$];
      tb_packet_builder builder;
      longint start;
      longint packets_before;
      bit [31:0] records_before;
      bit [31:0] duplicates_before;
      bit [31:0] chunks_before;
      bit [31:0] value;

      configure(0, 0, 0, 8'h5A);
      r = new_association(32'd20000);
      establish(r);
      settle();

      // ------------------------------------------------------------ first chunk held by the backoff
      // A new association's first chunk waits behind the LEARN_BACKOFF TSNs
      // until the hold sweep releases it.
      note("first chunk held by the backoff");
      write_register(REG_LEARN_BACKOFF, 2);
      a = new_association(32'd3000);
      send(data_packet(a, 64));
      settle();
      if (model.occupied_entries() != 1) fail("bench: the first chunk of a new association is not held");
      model.hold_sweep(entry_index(a));
      watch_stream = entry_index(a);
      watch_cycle = 0;
      write_register(REG_HOLD_TICK, 40);
      start = cycle;
      settle();
      expect_sweep(entry_index(a), start, 2 * 40 - 10, 3 * 40 + 40);
      write_register(REG_HOLD_TICK, 0);

      // ------------------------------------------------------------ windows take the buffer
      // Fourteen first chunks of four blocks are held, 56 blocks in all, and
      // no sweep runs. A new association's first chunk of one block would
      // make 57, so it is forced out, and in-order chunks of eight blocks
      // then pass through the reserve.
      note("windows take the buffer");
      for (int k = 0; k < 14; k++) begin
        holders.push_back(new_association(32'(random.range(1, 1000000))));
        send(data_packet(holders[k], 1024));
      end
      settle();
      check_register(REG_STATUS, 1'b1);
      a = new_association(32'd44000);
      send(data_packet(a, 64));
      for (int k = 0; k < 3; k++) send(data_packet(r, 2048));
      settle();
      check_register(REG_STATUS, 1'b1);

      // ------------------------------------------------------------ blocks freed as they are read
      // With egress stopped, a forced chunk of eight blocks waits in the
      // rewriter. Its unread blocks stay allocated, so the next in-order
      // chunk of eight blocks waits at ingress and cannot write over them.
      note("blocks freed as they are read");
      out_stop = 1'b1;
      packets_before = in_packets_total;
      a = new_association(32'd45000);
      send(data_packet(a, 2048));
      send(data_packet(r, 2048));
      wait_cycles(600);
      if (in_packets_total - packets_before != 1)
        fail($sformatf("%0d packets entered with the reserve in a stalled record, expected 1",
                       in_packets_total - packets_before));
      out_stop = 1'b0;
      out_ready_percent = 25;
      settle();
      out_ready_percent = 100;
      flush_windows();
      check_idle();
      check_counters();

      // ------------------------------------------------------------ copies of a held TSN
      // Copies of a held first chunk come through the bypass right behind it
      // and two operations later. Each is a duplicate, and the held chunk
      // itself leaves once the TSNs below it arrive.
      note("copies of a held TSN");
      a = new_association(32'd52000);
      builder = start_packet(a);
      add_data(builder, a.tsn, 40);
      add_data(builder, a.tsn, 40);
      send(builder.packet);
      send(data_packet(r, 40));
      send(tsn_packet(a, a.tsn, 40));
      settle();
      send(tsn_packet(a, a.tsn - 2, 40));
      send(tsn_packet(a, a.tsn - 1, 40));
      a.tsn++;
      settle();
      check_idle();

      // ------------------------------------------------------------ chunk right behind a learn
      // x leaves its words in the macros when it closes, and y learns over
      // x's entry 1,000 TSNs ahead. The chunk right behind y's learning one
      // must see y's fresh words through the bypass, not x's.
      note("chunk right behind a learn");
      write_register(REG_LEARN_BACKOFF, 0);
      x = new_association(32'd7000);
      establish(x);
      send(close_packet(x, TYPE_ABORT));
      settle();
      write_register(REG_LEARN_BACKOFF, 2);
      y = successor(x, 1, x.tsn + 1000);
      builder = start_packet(y);
      add_data(builder, y.tsn, 40);
      add_data(builder, y.tsn, 40);
      send(builder.packet);
      settle();
      send(tsn_packet(y, y.tsn - 2, 40));
      send(tsn_packet(y, y.tsn - 1, 40));
      y.tsn++;
      send(close_packet(y, TYPE_ABORT));
      settle();

      // in order, with no backoff
      write_register(REG_LEARN_BACKOFF, 0);
      y = successor(x, 2, y.tsn + 500);
      builder = start_packet(y);
      for (int k = 0; k < 3; k++) add_data(builder, y.tsn + k, 40);
      y.tsn += 3;
      send(builder.packet);
      send(close_packet(y, TYPE_ABORT));
      settle();
      check_idle();

      // ------------------------------------------------------------ truncated chunk that learns
      // A truncated first chunk is dropped but still writes its entry's fresh
      // words, so its retransmission leaves at once with no GAP, although
      // the entry held another association's words before.
      note("truncated chunk that learns");
      x = new_association(32'd11000);
      establish(x);
      send(close_packet(x, TYPE_SHUTDOWN_COMPLETE));
      settle();
      y = successor(x, 3, x.tsn + 3000);
      builder = start_packet(y);
      add_data(builder, y.tsn, 200);
      builder.cut(12 + 120);
      send(builder.packet);
      settle();
      send(data_packet(y, 200));
      send(close_packet(y, TYPE_ABORT));
      settle();
      check_counters();

      // ------------------------------------------------------------ close of a held window
      // The close releases the held chunks, swept and past their gaps, and
      // returns every block. The key then learns a fresh entry.
      note("close of a held window");
      write_register(REG_LEARN_BACKOFF, 2);
      a = new_association(32'd60000);
      send(data_packet(a, 300));
      send(tsn_packet(a, a.tsn + 1, 300));
      settle();
      send(close_packet(a, TYPE_ABORT));
      settle();
      check_idle();
      a.tsn += 2;
      send(data_packet(a, 64));
      send(close_packet(a, TYPE_SHUTDOWN_COMPLETE));
      settle();
      check_idle();

      // ------------------------------------------------------------ close right behind the learning chunk
      // The close follows the association's first chunk in one packet. It
      // must act after that chunk's learn and release the chunk.
      note("close right behind the learning chunk");
      a = new_association(32'd61000);
      builder = start_packet(a);
      add_data(builder, a.tsn, 64);
      a.tsn++;
      builder.add_control(TYPE_ABORT, 4);
      send(builder.packet);
      send(data_packet(a, 64));
      send(close_packet(a, TYPE_ABORT));
      settle();
      check_idle();
      check_counters();

      // ------------------------------------------------------------ release batches with egress stopped
      // With egress stopped, a copy is discarded through the release queue,
      // a chunk beyond the window releases seven and a gap fill releases
      // eight, followed at once by another association's release. Each
      // operation must wait for room rather than overrun the queue.
      note("release batches with egress stopped");
      write_register(REG_LEARN_BACKOFF, 0);
      a = new_association(32'd70000);
      b = new_association(32'd80000);
      establish(a);
      establish(b);
      settle();
      out_stop = 1'b1;
      for (int k = 1; k < WINDOW_SLOTS; k++) send(tsn_packet(a, a.tsn + k, 40));
      for (int k = 1; k < WINDOW_SLOTS; k++) send(tsn_packet(b, b.tsn + k, 40));
      send(tsn_packet(a, a.tsn + 3, 40));
      send(tsn_packet(a, a.tsn + WINDOW_SLOTS + 1, 40));
      builder = start_packet(b);
      add_data(builder, b.tsn, 40);
      add_data(builder, b.tsn + WINDOW_SLOTS, 40);
      send(builder.packet);
      builder = start_packet(a);
      add_data(builder, a.tsn + WINDOW_SLOTS, 40);
      send(builder.packet);
      a.tsn += WINDOW_SLOTS + 2;
      b.tsn += WINDOW_SLOTS + 1;
      wait_cycles(400);
      out_stop = 1'b0;
      settle();
      check_counters();
      check_idle();

      // ------------------------------------------------------------ sweep against a commit
      // A held chunk and a copy of its TSN, the copy sent at each offset from
      // -24 to 24 cycles around a flush that sweeps the window. Either order
      // gives one swept record and one duplicate. A sweep that the copy's
      // write-back undid would send the chunk again or lose its block.
      note("sweep against a commit");
      a = association_at(1, 32'd90000);
      establish(a);
      settle();
      for (int offset = -24; offset <= 24; offset++) begin
        send(tsn_packet(a, a.tsn + 1, 40));
        settle();
        model.flush();
        fork
          begin
            if (offset > 0) wait_cycles(offset);
            write_register(REG_CONTROL, 32'h1);
          end
          begin
            if (offset < 0) wait_cycles(-offset);
            send(tsn_packet(a, a.tsn + 1, 40));
          end
        join
        wait_flush_done();
        a.tsn += 2;
        settle();
      end
      check_idle();
      check_counters();

      // ------------------------------------------------------------ sweep against a changing window
      // As above, but the chunk next to the sweep fills the gap or adds a
      // held chunk, so the order decides the records. From here on only the
      // invariants are checked: each chunk sent once or counted as a
      // duplicate, TSN order within the entry, and GAP where TSNs were passed.
      // A second flush leaves the entry at one cumulative TSN either way.
      note("sweep against a changing window");
      read_register(REG_COUNTERS + 4 * RECORDS, records_before);
      read_register(REG_COUNTERS + 4 * DUPLICATES, duplicates_before);
      read_register(REG_COUNTERS + 4 * DATA_CHUNKS, chunks_before);
      start_invariants();
      for (int offset = -24; offset <= 24; offset++) begin
        send(tsn_packet(a, a.tsn + 1, 40));
        settle();
        fork
          begin
            if (offset > 0) wait_cycles(offset);
            write_register(REG_CONTROL, 32'h1);
          end
          begin
            if (offset < 0) wait_cycles(-offset);
            if (offset % 2 == 0) send(tsn_packet(a, a.tsn, 40));
            else send(tsn_packet(a, a.tsn + 3, 40));
          end
        join
        wait_flush_done();
        settle();
        write_register(REG_CONTROL, 32'h1);
        wait_flush_done();
        a.tsn += (offset % 2 == 0) ? 2 : 4;
        settle();
      end
      check_idle();

      check_chunk_accounting(records_before, chunks_before, duplicates_before);
    endtask

    // =========================================================================
    // Bus reset pulses around AXI4-Lite handshakes
    // =========================================================================

    longint    pulse_first_sample;
    bit [4:0]  pulse_outputs[$];
    int        ppid_serial;

    // Values never used as the traffic's PPID, so that no routing depends on
    // when a write of DIAMETER_PPID lands
    function bit [31:0] next_ppid();
      ppid_serial++;
      return 32'h0D1A_0000 + 32'(ppid_serial);
    endfunction

    // Starts at a sampling point. Edges 1 to edges sample the port low, and
    // the master keeps its valid and ready signals low meanwhile. Returns at
    // the sampling point ahead of the last low edge, with the handshake
    // outputs that each low edge sampled in pulse_outputs.
    task bus_reset_pulse(int edges);
      drive_axil_rst_n   = 1'b0;
      drive_awvalid      = 1'b0;
      drive_wvalid       = 1'b0;
      drive_arvalid      = 1'b0;
      drive_bready       = 1'b0;
      drive_rready       = 1'b0;
      pulse_first_sample = cycle + 2;
      pulse_outputs.delete();

      // Two clk falling edges per sampling point, waited on directly. Behind
      // a call of bus_sample() the simulator removed the write of 0 above as
      // a dead store, and the pulse never reached the port.
      repeat (2 * edges) begin
        @(negedge vif.clk);
        if (vif.axil_clk === 1'b0) pulse_outputs.push_back(bus_flow_outputs());
      end
      drive_axil_rst_n   = 1'b1;
    endtask

    // Edge of the pulse, numbered from the first that samples the port low,
    // that follows the sampling point of the given cycle
    function int pulse_edge(longint sample_cycle);
      return int'((sample_cycle - pulse_first_sample) / 2) + 1;
    endfunction

    function bit [4:0] bus_flow_outputs();
      return {vif.s_axil_awready, vif.s_axil_wready, vif.s_axil_arready, vif.s_axil_bvalid, vif.s_axil_rvalid};
    endfunction

    // From the first edge that samples the port high to edge 4 every ready
    // and response valid is low. Edge 2 after a pulse of one edge still shows
    // the state from before the pulse.
    task check_bus_quiet(int edges, string step);
      for (int number = edges + 1; number <= 4; number++) begin
        bus_sample();
        if (number >= 3 && bus_flow_outputs() !== 5'b0)
          fail($sformatf("%s: ready or response valid high at edge %0d of a %0d-edge bus reset pulse (%05b)",
                         step, number, edges, bus_flow_outputs()));
      end
    endtask

    function string request_name(int channel);
      case (channel)
        0:       return "write address";
        1:       return "write data";
        default: return "read address";
      endcase
    endfunction

    // A request raised after the pulse is taken once the bus interface is
    // out of reset, on edge edges + 5 or later
    function void check_taken_after(int channel, int edges, string step);
      int number;
      number = pulse_edge(bus_taken_cycle[channel]);
      if (number < edges + 5)
        fail($sformatf("%s: %s taken at edge %0d of a %0d-edge bus reset pulse, before the bus interface left reset",
                       step, request_name(channel), number, edges));
    endfunction

    task bus_reset_traffic(tb_association associations[$]);
      for (int i = 0; i < 12; i++) send(data_packet(associations[i % associations.size()], random.range(17, 600)));
      wait_cycles(random.range(20, 80));
    endtask

    // ------------------------------------------------------------ access raised right after the pulse
    // kind 0 reads DIAMETER_PPID, kind 1 writes it, kind 2 does both at once
    task pulse_then_access(int kind);
      string     step;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] value;
      bit [1:0]  read_response;
      bit [1:0]  write_response;
      bit        read_ok;
      bit        write_ok;

      case (kind)
        0:       step = "read raised after a one-edge bus reset pulse";
        1:       step = "write raised after a one-edge bus reset pulse";
        default: step = "read and write raised together after a one-edge bus reset pulse";
      endcase
      note(step);
      old_value = model.diameter_ppid;
      new_value = next_ppid();
      read_ok   = 1'b1;
      write_ok  = 1'b1;

      bus_sample();
      bus_reset_pulse(1);
      fork
        check_bus_quiet(1, step);
        if (kind != 1) bus_read(REG_DIAMETER_PPID, value, read_response, read_ok);
        if (kind != 0) bus_write(REG_DIAMETER_PPID, new_value, write_response, write_ok);
      join

      // The read goes first after a reset
      if (kind != 1) begin
        if (!read_ok) fail($sformatf("%s: the read got no response", step));
        else begin
          check_taken_after(2, 1, step);
          if (read_response != RESP_OKAY) fail($sformatf("%s: the read answered %0d", step, read_response));
          else if (value !== old_value)
            fail($sformatf("%s: DIAMETER_PPID read %08h, expected %08h", step, value, old_value));
        end
      end
      if (kind != 0) begin
        if (!write_ok) fail($sformatf("%s: the write got no response", step));
        else begin
          check_taken_after(0, 1, step);
          check_taken_after(1, 1, step);
          if (write_response != RESP_OKAY) fail($sformatf("%s: the write answered %0d", step, write_response));
          else model.write_register(REG_DIAMETER_PPID, new_value);
        end
        check_register(REG_DIAMETER_PPID);
      end
    endtask

    // ------------------------------------------------------------ response waiting across the pulse
    // After the pulse the master either raises RREADY and BREADY with no
    // request, or reads ID; neither may meet the response from before.
    task pulse_under_response(int edges, bit write, bit own_read);
      string     step;
      bit [31:0] value;
      bit        address_ok;
      bit        data_ok;
      longint    start;

      step = $sformatf("response waiting across a %0d-edge bus reset pulse", edges);
      if (write) step = {"write ", step};
      else step = {"read ", step};
      if (own_read) step = {step, ", then a read of ID"};
      else step = {step, ", then RREADY and BREADY high"};
      note(step);

      bus_sample();
      if (!write) begin
        drive_araddr  = REG_DIAMETER_PPID;
        drive_arvalid = 1'b1;
        bus_handshake(2, address_ok);
        data_ok = address_ok;
      end else begin
        value = next_ppid();
        fork
          bus_write_address(REG_DIAMETER_PPID, 0, address_ok);
          bus_write_data(value, 0, data_ok);
        join
      end
      if (!address_ok || !data_ok) fail($sformatf("%s: bench: request ahead of the pulse not taken", step));
      start = cycle;
      do begin
        bus_sample();
        if (cycle - start > 200) begin
          fail($sformatf("%s: no response ahead of the pulse", step));
          break;
        end
      end while ((write ? vif.s_axil_bvalid : vif.s_axil_rvalid) !== 1'b1);

      // The write is complete in the core once it is answered
      if (write) begin
        if (vif.s_axil_bresp !== RESP_OKAY) fail($sformatf("%s: the write answered %0d", step, vif.s_axil_bresp));
        else model.write_register(REG_DIAMETER_PPID, value);
      end
      repeat (2) bus_sample();

      bus_reset_pulse(edges);

      // Still valid at edge 2, the first edge that may withdraw it
      for (int number = 1; number <= edges && number <= 2; number++)
        if (pulse_outputs[number - 1][write ? 1 : 0] !== 1'b1)
          fail($sformatf("%s: %s low at edge %0d of the pulse, before the bus interface may drop the response",
                         step, write ? "bvalid" : "rvalid", number));

      fork
        check_bus_quiet(edges, step);
        if (own_read) read_after_pulse(edges, step);
        else ready_after_pulse(edges, step);
      join
      check_register(REG_DIAMETER_PPID);
    endtask

    // Both response readies high from the first edge that samples the port
    // high; any response now is one from before the pulse
    task ready_after_pulse(int edges, string step);
      bus_sample();
      drive_rready = 1'b1;
      drive_bready = 1'b1;
      for (int number = edges + 2; number <= edges + 12; number++) begin
        bus_sample();
        if (vif.s_axil_rvalid === 1'b1) begin
          fail($sformatf("%s: the master took a read response at edge %0d with no request of its own", step, number));
          break;
        end
        if (vif.s_axil_bvalid === 1'b1) begin
          fail($sformatf("%s: the master took a write response at edge %0d with no request of its own", step, number));
          break;
        end
      end
      drive_rready = 1'b0;
      drive_bready = 1'b0;
    endtask

    // ARVALID rises after the first edge that samples the port high. No
    // response may show from the next edge to the address handshake, and
    // the answer is ID.
    task read_after_pulse(int edges, string step);
      bit [31:0] value;
      bit [1:0]  response;
      bit        ok;
      longint    start;
      start = cycle;
      fork
        bus_read(REG_ID, value, response, ok);
        begin
          bus_sample();
          for (int number = edges + 2; number <= edges + 40; number++) begin
            bus_sample();
            if (bus_taken_cycle[2] > start) break;
            if (vif.s_axil_rvalid === 1'b1 || vif.s_axil_bvalid === 1'b1) begin
              fail($sformatf("%s: response valid high at edge %0d, before the read's address handshake (bvalid %0b, rvalid %0b)",
                             step, number, vif.s_axil_bvalid, vif.s_axil_rvalid));
              break;
            end
          end
        end
      join
      if (!ok) fail($sformatf("%s: the read got no response", step));
      else begin
        check_taken_after(2, edges, step);
        if (response != RESP_OKAY) fail($sformatf("%s: the read answered %0d", step, response));
        else if (value !== ID_VALUE) fail($sformatf("%s: the read returned %08h, not ID %08h", step, value, ID_VALUE));
      end
    endtask

    // ------------------------------------------------------------ read raised inside the pulse
    // A robustness case outside AXI's rules: A3.1.2 allows no master to raise
    // ARVALID before the first edge after the reset ends. Here it rises right
    // after edge 1 of a 2-edge pulse, so the bridge enters TAKE_READ on edge 2
    // with arready held low. Its operands are still those of the last access,
    // a write of CONTROL = 1, and issuing them would start a flush that
    // releases the windows held meanwhile.
    task read_inside_pulse();
      string     step;
      bit [31:0] value;
      bit [1:0]  response;
      bit        ok;
      longint    records_before;

      step = "read of ID raised after edge 1 of a 2-edge bus reset pulse, a flush written last";
      note(step);

      settle();
      model.flush();
      write_register(REG_CONTROL, 32'h1);

      // The scan visits all 256 entries one a cycle, also with no window to
      // flush. Waiting rather than polling CONTROL keeps the write as the
      // bridge's last access.
      wait_cycles(600);
      settle();

      hold_chunks(2, 40);
      settle();
      records_before = out_records_total;

      bus_sample();
      fork
        bus_reset_pulse(2);
        begin
          bus_sample();
          drive_araddr  = REG_ID;
          drive_arvalid = 1'b1;
        end
      join

      fork
        check_bus_quiet(2, step);
        begin
          bus_handshake(2, ok);
          if (!ok) fail($sformatf("%s: the read was never taken", step));
          else begin
            check_taken_after(2, 2, step);
            bus_response(1, 0, response, value, ok);
            if (!ok) fail($sformatf("%s: the read got no response", step));
            else if (response != RESP_OKAY) fail($sformatf("%s: the read answered %0d", step, response));
            else if (value !== ID_VALUE) fail($sformatf("%s: the read returned %08h, not ID %08h", step, value, ID_VALUE));
          end
        end
      join

      // No flush may have started
      read_register(REG_CONTROL, value);
      if (value[0] !== 1'b0) fail($sformatf("%s: CONTROL.FLUSH reads 1, a flush started after the pulse", step));
      wait_cycles(600);
      if (out_records_total != records_before)
        fail($sformatf("%s: %0d held chunks left after the pulse", step, out_records_total - records_before));

      flush_windows();
      fillers.delete();
    endtask

    task test_bus_resets();
      tb_association associations[$];

      configure(0, 0, 0, 8'h3A);
      for (int i = 0; i < 4; i++) begin
        associations.push_back(new_association(32'(random.next())));
        establish(associations[i]);
      end
      settle();

      for (int kind = 0; kind < 3; kind++) begin
        bus_reset_traffic(associations);
        pulse_then_access(kind);
        settle();
      end

      for (int edges = 1; edges <= 3; edges++) begin
        for (int write = 0; write < 2; write++) begin
          for (int own_read = 0; own_read < 2; own_read++) begin
            bus_reset_traffic(associations);
            pulse_under_response(edges, write, own_read);
            settle();
          end
        end
      end

      read_inside_pulse();

      check_register(REG_DEFAULT_TDEST);
      check_counters();
      check_idle();
    endtask

    // =========================================================================
    // Ingress on the edges that take a core reset
    // =========================================================================

    // The beat on the ingress port, named by its packet: P is the packet
    // that the reset cuts and Q the one after it
    function string offered_beat(tb_packet cut, tb_packet next);
      string packet_name;
      string last_mark;
      if (in_current == null || vif.s_axis_tvalid !== 1'b1) return "no beat";
      if (in_current == cut) packet_name = "packet P";
      else if (in_current == next) packet_name = "packet Q";
      else packet_name = "another packet";
      last_mark = (in_beat == in_current.beats() - 1) ? " (tlast)" : "";
      return $sformatf("beat %0d of %0d%s of %s", in_beat + 1, in_current.beats(), last_mark, packet_name);
    endfunction

    // Four-beat packets run back to back, and rst_n is sampled low on edges
    // 1 to edges, so that the tlast beat of P is offered on edge 4. The
    // registers take the reset on edges 4 to edges + 3, where s_axis_tready
    // must be low. P's tlast beat then waits through the clear and is the
    // only beat that the resynchronization discards.
    task stream_reset_pulse(tb_association association, int edges);
      tb_packet  lead[$];
      tb_packet  cut;
      tb_packet  next;
      tb_packet  packet;
      bit [31:0] later_uids[$];
      int        cut_left;
      bit [31:0] value;
      longint    start;
      string     step;

      step = $sformatf("%0d-edge core reset pulse", edges);
      note($sformatf("tlast beat of P offered on edge 4 of a %s", step));
      configure(0, 0, 0, 8'h4E);
      establish(association);
      settle();

      // one 100-byte DATA chunk a packet
      for (int i = 0; i < 4; i++) lead.push_back(data_packet(association, 100));
      cut = data_packet(association, 100);
      foreach (lead[i]) send(lead[i]);
      send(cut);
      for (int i = 0; i < 3; i++) begin
        packet = data_packet(association, 100);
        later_uids.push_back(uid_next);
        if (i == 0) next = packet;
        send(packet);
      end
      log_uid.delete();
      log_cycle.delete();
      log_in_beats.delete();
      log_out_beats.delete();

      // rst_n falls once the last lead packet's tlast beat is on the port
      start = cycle;
      while (!(in_current == lead[$] && in_beat == lead[$].beats() - 1 &&
               vif.s_axis_tvalid === 1'b1 && vif.s_axis_tready === 1'b1)) begin
        @(negedge vif.clk);
        if (cycle - start > 2000) begin
          fail($sformatf("bench: the tlast beat ahead of P never reached the port before a %s", step));
          return;
        end
      end
      drive_rst_n = 1'b0;

      // edges 1 to edges + 4
      cut_left = 0;
      for (int number = 1; number <= edges + 4; number++) begin
        @(negedge vif.clk);
        if (number == edges) drive_rst_n = 1'b1;
        if (number == 4) begin
          if (in_current == cut) cut_left = cut.beats() - in_beat;
          if (in_current != cut || in_beat != cut.beats() - 1 || vif.s_axis_tvalid !== 1'b1)
            fail($sformatf("bench: %s offered on edge 4 of a %s, not the tlast beat of P",
                           offered_beat(cut, next), step));
        end
        if (number <= 3 && vif.s_axis_tready !== 1'b1)
          fail($sformatf("s_axis_tready low on edge %0d of a %s, before the reset acts", number, step));
        if (number >= 4 && number <= edges + 3 && vif.s_axis_tready !== 1'b0) begin
          if (vif.s_axis_tvalid === 1'b1)
            fail($sformatf("s_axis_tready high on edge %0d of a %s, which takes the reset: %s is taken and lost",
                           number, step, offered_beat(cut, next)));
          else
            fail($sformatf("s_axis_tready high on edge %0d of a %s, which takes the reset", number, step));
        end
      end

      wait_clear();
      if (core_release - core_reset_start != edges)
        fail($sformatf("bench: the reset synchronizer model saw %0d edges of a %s",
                       core_release - core_reset_start, step));

      // Q and later packets learn with LEARN_BACKOFF at its reset value, so
      // their chunks wait in the window until the flush
      settle();
      if (first_beat_cycle != tready_rise_cycle)
        fail($sformatf("beat of P waiting since edge 4 of a %s taken %0d cycles after s_axis_tready rose",
                       step, first_beat_cycle - tready_rise_cycle));
      flush_windows();

      // resynchronization and the packets after P
      check_status(1'b0);
      read_register(REG_COUNTERS + 12'(4 * RESYNC_BEATS), value);
      if (value != 32'(cut_left))
        fail($sformatf("RESYNC_BEATS reads %0d after a %s, expected %0d, the beats of P still offered on edge 4",
                       value, step, cut_left));
      foreach (later_uids[i]) begin
        bit seen;
        seen = 1'b0;
        foreach (log_uid[k]) if (log_uid[k] == later_uids[i]) seen = 1'b1;
        if (!seen)
          fail($sformatf("%s after a %s (uid %08h) never left",
                         (i == 0) ? "packet Q" : $sformatf("packet %0d after Q", i), step, later_uids[i]));
      end
      check_counters();
    endtask

    task test_stream_reset_edge();
      tb_association association;

      association = new_association(32'(random.next()));
      out_ready_percent = 100;
      log_records = 1'b1;
      for (int edges = 1; edges <= 6; edges++) stream_reset_pulse(association, edges);
      log_records = 1'b0;
      check_idle();
    endtask

    // =========================================================================
    // DATA chunk cut inside its header
    // =========================================================================

    localparam int DATA_TYPE_COUNT = 16;

    // The sixteen counters, then TYPE_COUNT[0]
    task read_counts(output bit [31:0] values[17]);
      for (int i = 0; i < 16; i++) read_register(REG_COUNTERS + 12'(4 * i), values[i]);
      read_register(REG_TYPE_COUNT, values[16]);
    endtask

    function void expect_growth(string step, bit [31:0] earlier[17], bit [31:0] later[17], int index, int growth);
      string name;
      if (index < DATA_TYPE_COUNT) name = counter_name(index);
      else name = "TYPE_COUNT[0]";
      if (later[index] - earlier[index] != 32'(growth))
        fail($sformatf("%s: %s grew by %0d, expected %0d", step, name, later[index] - earlier[index], growth));
    endfunction

    // Packet 1 holds a DATA chunk of TSN 77 cut after present bytes, behind
    // a SACK of lead bytes, and ends on an empty tlast beat when empty_tail
    // is set. Packets 2 to 4 carry TSNs 77, 78 and 79 whole.
    task header_cut_case(int present, int lead = 0, bit empty_tail = 1'b0);
      tb_association    association;
      tb_packet_builder builder;
      bit [31:0]        counts_first[17];
      bit [31:0]        counts_cut[17];
      bit [31:0]        counts_whole[17];
      bit               malformed;
      string            step;

      malformed = present < DATA_HEADER;
      step = $sformatf("DATA chunk cut after %0d bytes", present);
      if (lead != 0) step = {step, $sformatf(" at packet byte %0d", 12 + lead)};
      if (empty_tail) step = {step, " before an empty tlast beat"};
      note(step);
      association = new_association(32'd77);
      read_counts(counts_first);

      builder = start_packet(association);
      if (lead != 0) builder.add_control(TYPE_SACK, lead);
      add_data(builder, 32'd77, 100);
      builder.cut(12 + lead + present);
      builder.packet.empty_tail = empty_tail;
      send(builder.packet);
      settle();
      read_counts(counts_cut);
      expect_growth(step, counts_first, counts_cut, PACKETS, 1);
      expect_growth(step, counts_first, counts_cut, DATA_TYPE_COUNT, 1);
      expect_growth(step, counts_first, counts_cut, MALFORMED, malformed ? 1 : 0);
      expect_growth(step, counts_first, counts_cut, TRUNCATED, malformed ? 0 : 1);
      expect_growth(step, counts_first, counts_cut, DATA_CHUNKS, malformed ? 0 : 1);
      expect_growth(step, counts_first, counts_cut, LEARNS, malformed ? 0 : 1);
      expect_growth(step, counts_first, counts_cut, UNMATCHED, 0);

      for (int tsn = 77; tsn <= 79; tsn++) send(tsn_packet(association, 32'(tsn), 100));
      association.tsn = 80;
      settle(64, 5000);
      read_counts(counts_whole);
      expect_growth(step, counts_cut, counts_whole, RECORDS, 3);
      expect_growth(step, counts_cut, counts_whole, DUPLICATES, 0);
      expect_growth(step, counts_cut, counts_whole, GAP_TSNS, 0);
      expect_growth(step, counts_first, counts_whole, LEARNS, 1);
      check_counters();
    endtask

    // Cut headers back to back with packets that the chunk walk already
    // finds malformed, and with whole chunks, so that both kinds of
    // MALFORMED count can fall in one cycle
    task header_cut_burst(tb_association association);
      tb_packet_builder builder;
      bytes_t           raw;

      note("cut headers back to back with other malformed packets");
      for (int k = 0; k < 24; k++) begin
        builder = start_packet(association);
        add_data(builder, association.tsn, 60);
        builder.cut(12 + 4 + k % 12);
        send(builder.packet);

        builder = start_packet(association);
        case (k % 4)
          0: ;
          1: begin
            raw = {8'd0, 8'd3, 8'd0, 8'd10};
            builder.add_raw(raw);
          end
          2: begin
            raw = {8'd3, 8'd0, 8'd0, 8'd2};
            builder.add_raw(raw);
          end
          default: begin
            add_data(builder, association.tsn, 20 + 8 * k);
            association.tsn++;
            raw = {8'd3, 8'd0, 8'd0, 8'd2};
            builder.add_raw(raw);
          end
        endcase
        send(builder.packet);
        if (k % 3 == 2) send(data_packet(association, 40));
      end
      settle();
      check_counters();
    endtask

    task test_header_cut();
      tb_association association;
      int            present[$];

      configure(0, 0, 0, 8'h2C);
      present = '{4, 5, 6, 7, 15, 16};
      foreach (present[i]) header_cut_case(present[i]);

      // Header across two beats, and a header that ends a full beat
      header_cut_case(6, 16);
      header_cut_case(4, 16);
      header_cut_case(4, 16, 1'b1);
      header_cut_case(16, 4, 1'b1);

      association = new_association(32'd500);
      establish(association);
      settle();
      header_cut_burst(association);

      flush_windows();
      check_counters();
      check_idle();
    endtask

    // =========================================================================
    // Dispatch
    // =========================================================================

    task run();
      case (test_name)
        "workload":     test_workload();
        "reordering":   test_reordering();
        "malformed": begin
          test_malformed();
          if ($test$plusargs("header_cut")) test_header_cut();
        end
        "associations": test_associations();
        "fragments":    test_fragments();
        "backpressure": test_backpressure();
        "registers":    test_registers();
        "resets": begin
          test_resets();
          if ($test$plusargs("bus_resets")) test_bus_resets();
          if ($test$plusargs("stream_edge")) test_stream_reset_edge();
        end
        "random":       test_random();
        "invariants":   test_invariants();
        "model_traces": test_model_traces();
        "bus_resets":   test_bus_resets();
        "stream_edge":  test_stream_reset_edge();
        "header_cut":   test_header_cut();
        default:        fail($sformatf("no test named %s", test_name));
      endcase
    endtask

  endclass

endpackage
