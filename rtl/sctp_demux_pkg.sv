// ============================================================================
// sctp_demux_pkg.sv : sizes, field layouts and codes of the demultiplexer
// ============================================================================

package sctp_demux_pkg;

  // ---------------------------------------------------------------- sizing
  // A derivative level sets the slot count by a define in its own design
  // description. Eight is the base level's.
`ifdef SCTP_DEMUX_WINDOW_SLOTS
  parameter int WINDOW_SLOTS   = `SCTP_DEMUX_WINDOW_SLOTS;
`else
  parameter int WINDOW_SLOTS   = 8;
`endif
  parameter int WINDOW_MACROS  = (WINDOW_SLOTS > 4) ? 2 : 1;
  parameter int WINDOW_BITS    = 32 * WINDOW_SLOTS;

  parameter int LANES          = 32;
  parameter int DATA_BITS      = 8 * LANES;
  parameter int USER_BITS      = 72;
  parameter int KEY_BITS       = 64;

  parameter int ENTRIES        = 256;
  parameter int BLOCKS         = 64;
  parameter int BEATS_PER_BLOCK = 8;
  parameter int MAX_BEATS      = 64;
  parameter int RESERVE_BLOCKS = 8;

  // ---------------------------------------------------------------- chunk types
  parameter logic [7:0] TYPE_DATA              = 8'd0;
  parameter logic [7:0] TYPE_ABORT             = 8'd6;
  parameter logic [7:0] TYPE_SHUTDOWN_COMPLETE = 8'd14;

  parameter logic [31:0] AVP_SESSION_ID        = 32'd263;

  // ---------------------------------------------------------------- window slot
  // Bit positions inside one 32-bit slot of a window word.
  parameter int SLOT_VALID     = 0;
  parameter int SLOT_BLOCK_LO  = 1;
  parameter int SLOT_BANK      = 7;
  parameter int SLOT_BEATS_LO  = 8;
  parameter int SLOT_B         = 15;
  parameter int SLOT_E         = 16;
  parameter int SLOT_U         = 17;
  parameter int SLOT_TDEST_LO  = 18;

  typedef struct packed {
    logic [5:0] reserved;
    logic [7:0] tdest;
    logic       u;
    logic       e;
    logic       b;
    logic [6:0] beats;
    logic       bank;
    logic [5:0] block;
    logic       valid;
  } slot_t;

  // ---------------------------------------------------------------- state word
  typedef struct packed {
    logic [22:0] reserved;
    logic        in_message;
    logic [7:0]  message_tdest;
    logic [31:0] cum_tsn;
  } state_t;

  // ---------------------------------------------------------------- lookup result
  typedef enum logic [2:0] {
    LOOKUP_HIT        = 3'd0,
    LOOKUP_LEARN      = 3'd1,
    LOOKUP_MISS       = 3'd2,
    LOOKUP_CLOSE      = 3'd3,
    LOOKUP_CLOSE_MISS = 3'd4
  } lookup_op_e;

  // ---------------------------------------------------------------- record header flags
  parameter int FLAG_E         = 0;
  parameter int FLAG_B         = 1;
  parameter int FLAG_U         = 2;
  parameter int FLAG_SWEPT     = 5;
  parameter int FLAG_GAP       = 6;
  parameter int FLAG_UNMATCHED = 7;

endpackage
