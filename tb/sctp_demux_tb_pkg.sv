// =============================================================================
// sctp_demux_tb_pkg.sv : packet builder and reference model
// =============================================================================

`timescale 1ns/1ps

package sctp_demux_tb_pkg;

  typedef byte unsigned bytes_t[$];

  // ---------------------------------------------------------------- register map
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_STATUS        = 12'h004;
  localparam bit [11:0] REG_CONTROL       = 12'h008;
  localparam bit [11:0] REG_DEFAULT_TDEST = 12'h00C;
  localparam bit [11:0] REG_HOLD_TICK     = 12'h010;
  localparam bit [11:0] REG_AGE_STEP      = 12'h014;
  localparam bit [11:0] REG_LEARN_BACKOFF = 12'h018;
  localparam bit [11:0] REG_DIAMETER_PPID = 12'h01C;
  localparam bit [11:0] REG_COUNTERS      = 12'h100;
  localparam bit [11:0] REG_TYPE_COUNT    = 12'h180;
  localparam bit [11:0] REG_PORT_MAP      = 12'h400;

  localparam bit [31:0] ID_VALUE          = 32'h5343_7001;

  localparam bit [1:0]  RESP_OKAY         = 2'd0;
  localparam bit [1:0]  RESP_SLVERR       = 2'd2;

  // ---------------------------------------------------------------- counters
  localparam int PACKETS        = 0;
  localparam int DATA_CHUNKS    = 1;
  localparam int RECORDS        = 2;
  localparam int DUPLICATES     = 3;
  localparam int GAP_TSNS       = 4;
  localparam int MALFORMED      = 5;
  localparam int TRUNCATED      = 6;
  localparam int OVERSIZE       = 7;
  localparam int UNMATCHED      = 8;
  localparam int LEARNS         = 9;
  localparam int CLOSES         = 10;
  localparam int AGED           = 11;
  localparam int HOLD_RELEASES  = 12;
  localparam int FORCED         = 13;
  localparam int RESYNC_BEATS   = 14;
  localparam int SESSION_ROUTED = 15;

  function automatic string counter_name(int index);
    case (index)
      PACKETS:        return "PACKETS";
      DATA_CHUNKS:    return "DATA_CHUNKS";
      RECORDS:        return "RECORDS";
      DUPLICATES:     return "DUPLICATES";
      GAP_TSNS:       return "GAP_TSNS";
      MALFORMED:      return "MALFORMED";
      TRUNCATED:      return "TRUNCATED";
      OVERSIZE:       return "OVERSIZE";
      UNMATCHED:      return "UNMATCHED";
      LEARNS:         return "LEARNS";
      CLOSES:         return "CLOSES";
      AGED:           return "AGED";
      HOLD_RELEASES:  return "HOLD_RELEASES";
      FORCED:         return "FORCED";
      RESYNC_BEATS:   return "RESYNC_BEATS";
      default:        return "SESSION_ROUTED";
    endcase
  endfunction

  // ---------------------------------------------------------------- protocol codes
  localparam byte unsigned TYPE_DATA              = 8'd0;
  localparam byte unsigned TYPE_SACK              = 8'd3;
  localparam byte unsigned TYPE_HEARTBEAT         = 8'd4;
  localparam byte unsigned TYPE_HEARTBEAT_ACK     = 8'd5;
  localparam byte unsigned TYPE_ABORT             = 8'd6;
  localparam byte unsigned TYPE_SHUTDOWN_COMPLETE = 8'd14;

  localparam byte unsigned FLAG_E         = 8'h01;
  localparam byte unsigned FLAG_B         = 8'h02;
  localparam byte unsigned FLAG_U         = 8'h04;
  localparam byte unsigned FLAG_SWEPT     = 8'h20;
  localparam byte unsigned FLAG_GAP       = 8'h40;
  localparam byte unsigned FLAG_UNMATCHED = 8'h80;

  localparam int DIAMETER_PPID_RESET = 46;
  localparam int SESSION_ID_CODE     = 263;

  localparam int BLOCKS         = 64;
  localparam int RESERVE_BLOCKS = 8;
  localparam int MAX_CHUNK      = 2048;
  localparam int DATA_HEADER    = 16;

  localparam int RESET_STAGES   = 3;
  localparam int CLEAR_CYCLES   = 256;

  // ---------------------------------------------------------------- helpers
  function automatic bit [7:0] rotate_left8(bit [7:0] value, int amount);
    bit [15:0] both;
    both = {value, value} << (amount % 8);
    return both[15:8];
  endfunction

  function automatic bit [7:0] key_hash0(bit [63:0] key);
    bit [7:0] hash;
    hash = 8'd0;
    for (int i = 0; i < 8; i++) hash ^= key[8*i +: 8];
    return hash;
  endfunction

  function automatic bit [7:0] key_hash1(bit [63:0] key);
    bit [7:0] hash;
    hash = 8'd0;
    for (int i = 0; i < 8; i++) hash ^= rotate_left8(key[8*i +: 8], i);
    return hash;
  endfunction

  function automatic int blocks_of(int length);
    int beats;
    beats = (length + 31) / 32;
    return (beats + 7) / 8;
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // Kept apart from $urandom so that a reseeded simulator gives the same traffic.
  class tb_random;
    bit [63:0] state;

    function new(bit [63:0] seed = 64'h9E37_79B9_7F4A_7C15);
      state = seed ^ 64'hD1B5_4A32_D192_ED03;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    // Uniform in [low, high]
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ===========================================================================
  // Packets
  // ===========================================================================

  class tb_packet;
    bytes_t     bytes;
    bit [71:0]  user;
    int         idle_before;     // invalid cycles ahead of the first beat
    int         bubble_percent;  // chance of an invalid cycle between beats

    function new(bit [71:0] user = '0);
      this.user = user;
      idle_before = 0;
      bubble_percent = 0;
    endfunction

    // A last beat with no tkeep bit set after the bytes
    bit         empty_tail;

    function int beats();
      return (bytes.size() + 31) / 32 + (empty_tail ? 1 : 0);
    endfunction
  endclass

  // Builds one SCTP packet, common header first.
  class tb_packet_builder;
    tb_packet packet;

    function new(bit [15:0] sport, bit [15:0] dport, bit [31:0] vtag, bit [71:0] user);
      packet = new(user);
      put16(sport);
      put16(dport);
      put32(vtag);
      put32(32'h0);
    endfunction

    function void put8(bit [7:0] value);
      packet.bytes.push_back(value);
    endfunction

    function void put16(bit [15:0] value);
      put8(value[15:8]);
      put8(value[7:0]);
    endfunction

    function void put24(bit [23:0] value);
      put8(value[23:16]);
      put16(value[15:0]);
    endfunction

    function void put32(bit [31:0] value);
      put16(value[31:16]);
      put16(value[15:0]);
    endfunction

    function void pad();
      while (packet.bytes.size() % 4 != 0) put8(8'h00);
    endfunction

    // Any chunk: header, then the body as given, then padding
    function void add_chunk(byte unsigned chunk_type, byte unsigned flags, bytes_t body,
                            int length_field = -1);
      int length;
      length = (length_field < 0) ? body.size() + 4 : length_field;
      put8(chunk_type);
      put8(flags);
      put16(length[15:0]);
      foreach (body[i]) put8(body[i]);
      pad();
    endfunction

    // A control chunk of the given total length, filled with a pattern
    function void add_control(byte unsigned chunk_type, int length, bit [7:0] fill = 8'hC5);
      bytes_t body;
      for (int i = 0; i < length - 4; i++) body.push_back(fill + i[7:0]);
      add_chunk(chunk_type, 8'h00, body);
    endfunction

    // A DATA chunk. The stream identifier and sequence number carry the uid,
    // which the block never reads, so every record can be traced to its chunk.
    function void add_data(bit [31:0] tsn, byte unsigned flags, bit [31:0] ppid,
                           bytes_t payload, bit [31:0] uid, int length_field = -1);
      bytes_t body;
      body.push_back(tsn[31:24]);
      body.push_back(tsn[23:16]);
      body.push_back(tsn[15:8]);
      body.push_back(tsn[7:0]);
      body.push_back(uid[31:24]);
      body.push_back(uid[23:16]);
      body.push_back(uid[15:8]);
      body.push_back(uid[7:0]);
      body.push_back(ppid[31:24]);
      body.push_back(ppid[23:16]);
      body.push_back(ppid[15:8]);
      body.push_back(ppid[7:0]);
      foreach (payload[i]) body.push_back(payload[i]);
      add_chunk(TYPE_DATA, flags, body, length_field);
    endfunction

    // Raw bytes with no header or padding
    function void add_raw(bytes_t raw);
      foreach (raw[i]) put8(raw[i]);
    endfunction

    // Cuts the packet to the given length, as a lost tail would
    function void cut(int length);
      while (packet.bytes.size() > length) void'(packet.bytes.pop_back());
    endfunction

    function int size();
      return packet.bytes.size();
    endfunction
  endclass

  // ---------------------------------------------------------------- payloads
  function automatic bytes_t filler_payload(int length, tb_random random);
    bytes_t payload;
    for (int i = 0; i < length; i++) payload.push_back(random.next() & 8'hFF);
    return payload;
  endfunction

  // Diameter message whose first AVP is the Session-Id. The chunk is the
  // 16-byte DATA header plus this payload, so the AVP code lands at byte 36.
  function automatic bytes_t diameter_payload(string session, int total_length, bit vendor_flag,
                                              tb_random random, int avp_code = SESSION_ID_CODE,
                                              int avp_length = -1);
    bytes_t payload;
    int header_length;
    int length;
    header_length = vendor_flag ? 12 : 8;
    length = (avp_length < 0) ? header_length + session.len() : avp_length;

    // Diameter header: version, length, flags, command, application, identifiers
    payload.push_back(8'h01);
    payload.push_back(8'h00);
    payload.push_back(total_length[15:8]);
    payload.push_back(total_length[7:0]);
    payload.push_back(8'h80);
    payload.push_back(8'h00);
    payload.push_back(8'h01);
    payload.push_back(8'h10);
    for (int i = 0; i < 12; i++) payload.push_back(random.next() & 8'hFF);

    // Session-Id AVP
    payload.push_back(avp_code[31:24]);
    payload.push_back(avp_code[23:16]);
    payload.push_back(avp_code[15:8]);
    payload.push_back(avp_code[7:0]);
    payload.push_back(vendor_flag ? 8'hC0 : 8'h40);
    payload.push_back(length[23:16]);
    payload.push_back(length[15:8]);
    payload.push_back(length[7:0]);
    if (vendor_flag) begin
      payload.push_back(8'h00);
      payload.push_back(8'h00);
      payload.push_back(8'h28);
      payload.push_back(8'hAF);
    end
    for (int i = 0; i < session.len(); i++) payload.push_back(session[i]);
    while (payload.size() % 4 != 0) payload.push_back(8'h00);

    // Further AVPs as filler
    while (payload.size() < total_length) payload.push_back(random.next() & 8'hFF);
    return payload;
  endfunction

  // ---------------------------------------------------------------- associations
  class tb_association;
    bit [15:0]    sport;
    bit [15:0]    dport;
    bit [31:0]    vtag;
    bit [31:0]    tsn;             // next TSN in order
    int           held;            // chunks a test left behind a gap
    bit [31:0]    pending[$];      // TSNs of the current block, in sending order
    byte unsigned pending_flags[$];
    bit [31:0]    sent[$];         // recent TSNs, for retransmissions
    bit           in_message;

    function bit [63:0] key();
      return {vtag, sport, dport};
    endfunction
  endclass

  // Port-map bucket of a Session-Id value as diameter_payload places it
  function automatic bit [7:0] session_bucket(string session, bit vendor_flag);
    bit [7:0] fold[32];
    bit [7:0] bucket;
    int start;
    start = vendor_flag ? 48 : 44;
    foreach (fold[i]) fold[i] = 8'd0;
    for (int i = 0; i < session.len(); i++) fold[(start + i) % 32] ^= session[i];
    bucket = 8'd0;
    for (int lane = 0; lane < 32; lane++) bucket ^= rotate_left8(fold[lane], lane % 8);
    return bucket;
  endfunction

  // ===========================================================================
  // Chunks and records
  // ===========================================================================

  class tb_chunk;
    bytes_t     body;          // chunk bytes from the type byte, padding removed
    int         length;        // length field
    bit [31:0]  tsn;
    bit [31:0]  uid;
    bit [31:0]  ppid;
    bit         b;
    bit         e;
    bit         u;
    bit [63:0]  key;
    bit [71:0]  user;
    longint     first_cycle;   // first ingress beat of its packet
    bit         error;
    int         blocks;
    bit [7:0]   session_tdest;
    bit         routed;
  endclass

  class tb_record;
    tb_chunk    chunk;
    bit [7:0]   association;
    bit [7:0]   flags;
    bit [7:0]   tdest;
    int         stream;        // entry index, or -1 when unmatched

    function bytes_t bytes();
      bytes_t result;
      for (int i = 0; i < 8; i++) result.push_back(chunk.user[71 - 8*i -: 8]);
      result.push_back(chunk.user[7:0]);
      result.push_back(association);
      result.push_back(flags);
      result.push_back(tdest);
      result.push_back(chunk.length[15:8]);
      result.push_back(chunk.length[7:0]);
      result.push_back(8'h00);
      result.push_back(8'h00);
      foreach (chunk.body[i]) result.push_back(chunk.body[i]);
      return result;
    endfunction

    function string describe();
      return $sformatf("uid %08h tsn %0d assoc %0d flags %02h tdest %02h length %0d",
                       chunk.uid, chunk.tsn, association, flags, tdest, chunk.length);
    endfunction
  endclass

  // ===========================================================================
  // Reset synchronizer
  // ===========================================================================

  // A reset as the registers of its domain take it. sample() is called once
  // ahead of each edge of the domain's clock, with the port level that this
  // edge samples.
  class tb_reset_sync;
    int     stages;
    bit     port_low[$];     // levels taken by the last edges, oldest first
    bit     taking;          // the coming edge takes the reset
    bit     took;            // the edge just gone took it
    longint edges;

    function new(int stages = RESET_STAGES);
      this.stages = stages;
      for (int i = 0; i < stages; i++) port_low.push_back(1'b1);
      taking = 1'b1;
    endfunction

    function void sample(bit port_high);
      took = taking;
      taking = port_low.pop_front();
      port_low.push_back(!port_high);
      edges++;
    endfunction

    // The coming edge is the first of a reset
    function bit starts();
      return taking && !took;
    endfunction

    // The coming edge is the first out of a reset
    function bit ends();
      return took && !taking;
    endfunction

    // Outputs are judged once the port level of the first edge has come through
    function bit settled();
      return edges > stages + 1;
    endfunction

    // A flip-flop after the first holds a low sample, so the outputs formed
    // on the edge just gone may already answer to it. The first flip-flop
    // alone never counts, since a bus interface that acted on it would drop
    // a held response one edge early.
    function bit later_stage_low();
      if (taking) return 1'b1;
      for (int i = 0; i < stages - 2; i++) if (port_low[i]) return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // ===========================================================================
  // Reference model
  // ===========================================================================

  typedef enum int {ENTRY_FREE, ENTRY_LIVE, ENTRY_AGED} entry_state_e;
  typedef enum int {RELEASE_NORMAL, RELEASE_SWEPT} release_kind_e;

  class tb_model;

    int window_slots;

    // configuration
    bit [7:0]  default_tdest;
    bit [23:0] hold_tick;
    bit [23:0] age_step;
    bit [2:0]  learn_backoff;
    bit [31:0] diameter_ppid;
    bit [8:0]  port_map[256];

    // key table
    entry_state_e entry_state[256];
    bit [63:0]    entry_key[256];

    // reorder state
    bit [31:0]  cum_tsn[256];
    bit [7:0]   message_tdest[256];
    bit         in_message[256];
    tb_chunk    window[256][8];
    bit         skipped[256];
    int         held_blocks;

    // counters, with the slack that an undecided case allows above the count
    int unsigned counter[16];
    int unsigned counter_slack[16];
    int unsigned type_count[16];
    int unsigned type_slack[16];

    // expected records in release order
    tb_record expected[$];

    // packet being received
    bytes_t    packet_bytes;
    bit [71:0] packet_user;
    longint    packet_cycle;
    int        packet_offset;
    bit        packet_stopped;
    bit        header_counted;

    bit verbose;

    // With track_only set the splitter is followed and every whole DATA chunk
    // is kept by uid, for checks that need no release order
    bit      track_only;
    tb_chunk tracked[bit [31:0]];

    // cases that the specification leaves open; a test must not make them
    int ambiguous;
    string ambiguous_note;

    function new(int window_slots);
      this.window_slots = window_slots;
      reset();
    endfunction

    // ------------------------------------------------------------ reset
    function void reset();
      default_tdest = 8'd0;
      hold_tick     = 24'h000400;
      age_step      = 24'h000100;
      learn_backoff = 3'd2;
      diameter_ppid = DIAMETER_PPID_RESET;
      for (int i = 0; i < 256; i++) begin
        port_map[i]      = 9'd0;
        entry_state[i]   = ENTRY_FREE;
        entry_key[i]     = 64'd0;
        cum_tsn[i]       = 32'd0;
        message_tdest[i] = 8'd0;
        in_message[i]    = 1'b0;
        skipped[i]       = 1'b0;
        for (int s = 0; s < 8; s++) window[i][s] = null;
      end
      held_blocks = 0;
      packet_bytes.delete();
      packet_stopped = 1'b1;
      for (int i = 0; i < 16; i++) begin
        counter[i]       = 0;
        counter_slack[i] = 0;
        type_count[i]    = 0;
        type_slack[i]    = 0;
      end
      expected.delete();
    endfunction

    function void note_ambiguous(string text);
      ambiguous++;
      ambiguous_note = text;
    endfunction

    // ------------------------------------------------------------ registers
    function void write_register(bit [11:0] address, bit [31:0] data);
      if (address >= REG_PORT_MAP) begin
        port_map[(address - REG_PORT_MAP) >> 2] = data[8:0];
        return;
      end
      case (address)
        REG_DEFAULT_TDEST: default_tdest = data[7:0];
        REG_HOLD_TICK:     hold_tick     = data[23:0];
        REG_AGE_STEP:      age_step      = data[23:0];
        REG_LEARN_BACKOFF: learn_backoff = data[2:0];
        REG_DIAMETER_PPID: diameter_ppid = data;
        default: ;
      endcase
    endfunction

    // Expected read value, and the bits that the check compares
    function void expect_register(bit [11:0] address, output bit [31:0] value,
                                  output bit [31:0] mask, output int slack);
      value = 32'd0;
      mask  = 32'hFFFF_FFFF;
      slack = 0;
      if (address >= REG_PORT_MAP) begin
        value = {23'd0, port_map[(address - REG_PORT_MAP) >> 2]};
      end else if (address >= REG_TYPE_COUNT && address < REG_TYPE_COUNT + 64) begin
        value = type_count[(address - REG_TYPE_COUNT) >> 2];
        slack = type_slack[(address - REG_TYPE_COUNT) >> 2];
      end else if (address >= REG_COUNTERS && address < REG_COUNTERS + 64) begin
        value = counter[(address - REG_COUNTERS) >> 2];
        slack = counter_slack[(address - REG_COUNTERS) >> 2];
      end else begin
        case (address)
          REG_ID:            value = ID_VALUE;
          REG_STATUS: begin
            value = {12'd0, window_slots[3:0], 1'b0, 7'(BLOCKS - held_blocks), 5'd0, 3'b001};
            // RESYNC and FLUSH_BUSY are checked by the tests that control them
            mask  = 32'hFFFF_FFF9;
          end
          REG_CONTROL:       value = 32'd0;
          REG_DEFAULT_TDEST: value = {24'd0, default_tdest};
          REG_HOLD_TICK:     value = {8'd0, hold_tick};
          REG_AGE_STEP:      value = {8'd0, age_step};
          REG_LEARN_BACKOFF: value = {29'd0, learn_backoff};
          REG_DIAMETER_PPID: value = diameter_ppid;
          default:           value = 32'd0;
        endcase
      end
    endfunction

    // ------------------------------------------------------------ splitter
    function void count(int index, int amount = 1);
      counter[index] += amount;
    endfunction

    // The splitter is followed byte by byte, because the block sends the
    // early chunks of a long packet before the packet has ended.
    function void packet_start(bit [71:0] user, longint first_cycle);
      packet_bytes.delete();
      packet_user     = user;
      packet_cycle    = first_cycle;
      packet_offset   = 12;
      packet_stopped  = 1'b0;
      header_counted  = 1'b0;
    endfunction

    function void packet_data(bytes_t more);
      foreach (more[i]) packet_bytes.push_back(more[i]);
      walk(1'b0);
    endfunction

    function void packet_end();
      count(PACKETS);
      if (packet_bytes.size() <= 12) begin
        count(MALFORMED);
        return;
      end
      walk(1'b1);
    endfunction

    function void walk(bit at_end);
      bit [63:0] key;
      int size;
      size = packet_bytes.size();
      if (packet_stopped || size < 12) return;
      key = {packet_bytes[4], packet_bytes[5], packet_bytes[6], packet_bytes[7],
             packet_bytes[0], packet_bytes[1], packet_bytes[2], packet_bytes[3]};

      while (packet_offset < size) begin
        int offset;
        int left;
        int chunk_type;
        int length;
        offset = packet_offset;
        left = size - offset;

        // A header cut short: whether its type is counted is left open
        if (left < 4) begin
          if (at_end) begin
            type_slack[(packet_bytes[offset] >= 15) ? 15 : packet_bytes[offset]]++;
            count(MALFORMED);
            packet_stopped = 1'b1;
          end
          break;
        end

        chunk_type = packet_bytes[offset];
        length = {packet_bytes[offset + 2], packet_bytes[offset + 3]};
        if (!header_counted) begin
          type_count[(chunk_type >= 15) ? 15 : chunk_type]++;
          header_counted = 1'b1;
          if (chunk_type == TYPE_DATA && length > MAX_CHUNK) count(OVERSIZE);
        end

        if (length < 4 || (chunk_type == TYPE_DATA && length < 17)) begin
          count(MALFORMED);
          packet_stopped = 1'b1;
          break;
        end

        // A DATA header cut short by tlast has no whole TSN, so the chunk is
        // malformed rather than truncated and never reaches the lookup
        if (chunk_type == TYPE_DATA && length <= MAX_CHUNK && at_end && left < DATA_HEADER) begin
          count(MALFORMED);
          packet_stopped = 1'b1;
          break;
        end

        if (chunk_type == TYPE_DATA && length <= MAX_CHUNK) begin
          if (left < length && !at_end) break;
          emit_data(key, offset, length, left);
          if (left < length) begin
            packet_stopped = 1'b1;
            break;
          end
        end else if (chunk_type == TYPE_ABORT || chunk_type == TYPE_SHUTDOWN_COMPLETE) begin
          close_item(key);
        end

        packet_offset += (length + 3) & ~3;
        header_counted = 1'b0;
      end
    endfunction

    function void emit_data(bit [63:0] key, int offset, int length, int left);
      tb_chunk chunk;
      int kept;
      kept = (length > left) ? left : length;
      chunk = new();
      for (int i = 0; i < kept; i++) chunk.body.push_back(packet_bytes[offset + i]);
      chunk.length = length;
      chunk.b = packet_bytes[offset + 1][1];
      chunk.e = packet_bytes[offset + 1][0];
      chunk.u = packet_bytes[offset + 1][2];
      chunk.key = key;
      chunk.user = packet_user;
      chunk.first_cycle = packet_cycle;
      chunk.blocks = blocks_of(length);
      chunk.error = length > left;
      if (kept >= 8) chunk.tsn = {chunk.body[4], chunk.body[5], chunk.body[6], chunk.body[7]};
      if (kept >= 12) chunk.uid = {chunk.body[8], chunk.body[9], chunk.body[10], chunk.body[11]};
      if (kept >= 16) chunk.ppid = {chunk.body[12], chunk.body[13], chunk.body[14], chunk.body[15]};
      count(DATA_CHUNKS);
      if (chunk.error) count(TRUNCATED);
      if (track_only) begin
        session(chunk);
        if (!chunk.error) tracked[chunk.uid] = chunk;
        return;
      end
      data_item(chunk, kept);
    endfunction

    // ------------------------------------------------------------ session stage
    function void session(tb_chunk chunk);
      int start;
      int avp_length;
      int value_length;
      bit [7:0] fold[32];
      bit [7:0] bucket;
      bit [31:0] code;

      chunk.routed = 1'b0;
      chunk.session_tdest = default_tdest;
      if (!chunk.b || chunk.ppid != diameter_ppid || chunk.body.size() < 44) return;

      code = {chunk.body[36], chunk.body[37], chunk.body[38], chunk.body[39]};
      if (code != SESSION_ID_CODE) return;
      avp_length = {chunk.body[41], chunk.body[42], chunk.body[43]};
      start = chunk.body[40][7] ? 48 : 44;
      value_length = avp_length - (start - 36);
      if (start + value_length > chunk.body.size()) value_length = chunk.body.size() - start;
      if (value_length < 1) return;

      foreach (fold[i]) fold[i] = 8'd0;
      for (int p = start; p < start + value_length; p++) fold[p % 32] ^= chunk.body[p];
      bucket = 8'd0;
      for (int lane = 0; lane < 32; lane++) bucket ^= rotate_left8(fold[lane], lane % 8);

      if (port_map[bucket][8]) begin
        chunk.routed = 1'b1;
        chunk.session_tdest = port_map[bucket][7:0];
      end
    endfunction

    // ------------------------------------------------------------ lookup
    function int find_entry(bit [63:0] key);
      int candidates[2];
      candidates[0] = key_hash0(key);
      candidates[1] = key_hash1(key);
      foreach (candidates[i])
        if (entry_state[candidates[i]] != ENTRY_FREE && entry_key[candidates[i]] == key)
          return candidates[i];
      return -1;
    endfunction

    function int learn_index(bit [63:0] key);
      int candidates[2];
      candidates[0] = key_hash0(key);
      candidates[1] = key_hash1(key);
      foreach (candidates[i]) if (entry_state[candidates[i]] == ENTRY_FREE) return candidates[i];
      foreach (candidates[i]) if (entry_state[candidates[i]] == ENTRY_AGED) return candidates[i];
      return -1;
    endfunction

    function void data_item(tb_chunk chunk, int kept);
      int index;
      session(chunk);
      index = find_entry(chunk.key);
      if (verbose) $display("model: chunk uid %08h tsn %0d entry %0d h0 %0d h1 %0d", chunk.uid, chunk.tsn,
                            index, key_hash0(chunk.key), key_hash1(chunk.key));

      if (index < 0) begin
        index = learn_index(chunk.key);
        if (index >= 0) begin
          int backoff;
          if (chunk.error && kept < 8) note_ambiguous("learn from a chunk cut before its TSN");
          backoff = (learn_backoff >= window_slots) ? window_slots - 1 : learn_backoff;
          entry_state[index]   = ENTRY_LIVE;
          entry_key[index]     = chunk.key;
          cum_tsn[index]       = chunk.tsn - 32'd1 - backoff;
          message_tdest[index] = 8'd0;
          in_message[index]    = 1'b0;
          skipped[index]       = 1'b0;
          for (int s = 0; s < 8; s++) window[index][s] = null;
          count(LEARNS);
        end
      end else begin
        entry_state[index] = ENTRY_LIVE;
      end

      if (chunk.routed) begin
        count(SESSION_ROUTED);
        // A routed chunk that is never sent with its tdest may or may not count
        if (chunk.error || index < 0) begin
          counter[SESSION_ROUTED]--;
          counter_slack[SESSION_ROUTED]++;
        end
      end

      // Every miss counts as it is decided, a truncated chunk's too
      if (chunk.error && index < 0) count(UNMATCHED);
      if (chunk.error) return;

      if (index < 0) begin
        tb_record record;
        record = new();
        record.chunk       = chunk;
        record.association = 8'd0;
        record.flags       = FLAG_UNMATCHED | {5'd0, chunk.u, chunk.b, chunk.e};
        record.tdest       = default_tdest;
        record.stream      = -1;
        expected.push_back(record);
        count(UNMATCHED);
        count(RECORDS);
        return;
      end

      commit(index, chunk);
    endfunction

    function void close_item(bit [63:0] key);
      int index;
      if (track_only) return;
      index = find_entry(key);
      if (index < 0) return;
      sweep_window(index, RELEASE_SWEPT);
      entry_state[index] = ENTRY_FREE;
      count(CLOSES);
    endfunction

    // ------------------------------------------------------------ window
    function bit window_empty(int index);
      for (int s = 0; s < window_slots; s++) if (window[index][s] != null) return 1'b0;
      return 1'b1;
    endfunction

    function void shift_window(int index);
      for (int s = 0; s < 7; s++) window[index][s] = window[index][s + 1];
      window[index][7] = null;
    endfunction

    function void release_chunk(int index, tb_chunk chunk, release_kind_e kind, bit was_held);
      tb_record record;
      record = new();
      record.chunk       = chunk;
      record.association = index[7:0];
      record.stream      = index;
      record.flags       = {5'd0, chunk.u, chunk.b, chunk.e};
      if (kind == RELEASE_SWEPT) record.flags |= FLAG_SWEPT;

      // The state word keeps a skip until the next release, whichever
      // operation makes it
      if (skipped[index]) record.flags |= FLAG_GAP;
      skipped[index] = 1'b0;

      if (chunk.b) begin
        record.tdest = chunk.session_tdest;
        message_tdest[index] = chunk.session_tdest;
        in_message[index] = 1'b1;
      end else begin
        record.tdest = in_message[index] ? message_tdest[index] : default_tdest;
      end
      if (chunk.e) in_message[index] = 1'b0;

      if (was_held) held_blocks -= chunk.blocks;
      if (verbose) $display("model: release %s", record.describe());
      expected.push_back(record);
      count(RECORDS);
    endfunction

    // Moves cum_tsn up to target, releasing held chunks on the way and
    // counting every TSN passed without a chunk.
    function void advance(int index, bit [31:0] target, release_kind_e kind);
      while (int'(target - cum_tsn[index]) > 0 && !window_empty(index)) begin
        tb_chunk head;
        head = window[index][0];
        shift_window(index);
        cum_tsn[index] += 32'd1;
        if (head != null) begin
          release_chunk(index, head, kind, 1'b1);
        end else begin
          count(GAP_TSNS);
          skipped[index] = 1'b1;
        end
      end
      if (int'(target - cum_tsn[index]) > 0) begin
        count(GAP_TSNS, int'(target - cum_tsn[index]));
        skipped[index] = 1'b1;
        cum_tsn[index] = target;
      end
    endfunction

    function void release_leading(int index, release_kind_e kind);
      while (window[index][0] != null) begin
        tb_chunk head;
        head = window[index][0];
        shift_window(index);
        cum_tsn[index] += 32'd1;
        release_chunk(index, head, kind, 1'b1);
      end
    endfunction

    // Releases every held chunk in order; cum_tsn stops at the last one
    function void sweep_window(int index, release_kind_e kind);
      int last;
      last = -1;
      for (int s = 0; s < window_slots; s++) if (window[index][s] != null) last = s;
      if (last < 0) return;
      advance(index, cum_tsn[index] + last + 1, kind);
    endfunction

    function void commit(int index, tb_chunk chunk);
      int offset;
      int held_before;
      bit would_hold;

      offset = int'(chunk.tsn - cum_tsn[index] - 32'd1);

      if (offset < 0 || (offset < window_slots && window[index][offset] != null)) begin
        count(DUPLICATES);
        return;
      end

      // The forced rule takes the held count from before the operation, also
      // when a jump past the window has released chunks first
      held_before = held_blocks;
      if (offset >= window_slots) begin
        advance(index, chunk.tsn - window_slots, RELEASE_NORMAL);
        offset = window_slots - 1;
      end

      would_hold = 1'b0;
      for (int s = 0; s < offset; s++) if (window[index][s] == null) would_hold = 1'b1;

      if (would_hold && held_before + chunk.blocks > BLOCKS - RESERVE_BLOCKS) begin
        count(FORCED);
        advance(index, chunk.tsn - 32'd1, RELEASE_NORMAL);
        cum_tsn[index] = chunk.tsn;
        shift_window(index);
        release_chunk(index, chunk, RELEASE_NORMAL, 1'b0);
        release_leading(index, RELEASE_NORMAL);
        return;
      end

      window[index][offset] = chunk;
      held_blocks += chunk.blocks;
      release_leading(index, RELEASE_NORMAL);
    endfunction

    // ------------------------------------------------------------ timed operations
    // Called by a test once it has arranged that the operation takes place.
    function void hold_sweep(int index);
      if (entry_state[index] == ENTRY_FREE || window_empty(index)) return;
      sweep_window(index, RELEASE_SWEPT);
      count(HOLD_RELEASES);
    endfunction

    function void flush();
      for (int i = 0; i < 256; i++)
        if (entry_state[i] != ENTRY_FREE && !window_empty(i)) begin
          sweep_window(i, RELEASE_SWEPT);
        end
    endfunction

    function int occupied_entries();
      int total;
      total = 0;
      for (int i = 0; i < 256; i++) if (entry_state[i] != ENTRY_FREE && !window_empty(i)) total++;
      return total;
    endfunction

    // Every live entry with an empty window, after two full aging sweeps
    function void age_idle_entries();
      for (int i = 0; i < 256; i++) begin
        if (entry_state[i] == ENTRY_LIVE && window_empty(i)) begin
          entry_state[i] = ENTRY_AGED;
          count(AGED);
        end
      end
    endfunction

    // Entry that a key would use now, or -1
    function int entry_of(bit [63:0] key);
      return find_entry(key);
    endfunction

  endclass

endpackage
