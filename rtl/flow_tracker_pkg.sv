// Record layout, state codes and the packet word shared by the table pipeline.
package flow_tracker_pkg;

  // TABLE SIZE
  // FLOWS_2048 selects the 2,048-flow part, whose way slices are two banks
  // chosen by the top set bit.
`ifdef FLOWS_2048
  localparam int SET_BITS    = 10;
  localparam int TABLE_BANKS = 2;
`else
  localparam int SET_BITS    = 9;
  localparam int TABLE_BANKS = 1;
`endif
  localparam int SETS          = 2 ** SET_BITS;
  localparam int ADDRESS_BITS  = 9;                             // words of one bank
  localparam int SLICE_MACROS  = 2 * TABLE_BANKS;
  localparam int TABLE_MACROS  = 5 * SLICE_MACROS;
  localparam int MBIST_MACROS  = TABLE_MACROS + 2;              // and the queue's two

  // TCP STATES
  localparam logic [2:0] STATE_MIDSTREAM   = 3'd0;
  localparam logic [2:0] STATE_SYN_SENT    = 3'd1;
  localparam logic [2:0] STATE_SYN_ACKED   = 3'd2;
  localparam logic [2:0] STATE_ESTABLISHED = 3'd3;
  localparam logic [2:0] STATE_FIN_LOWER   = 3'd4;
  localparam logic [2:0] STATE_FIN_UPPER   = 3'd5;
  localparam logic [2:0] STATE_CLOSED_FIN  = 3'd6;
  localparam logic [2:0] STATE_CLOSED_RST  = 3'd7;

  // EXPORT REASONS
  localparam logic [1:0] REASON_NONE      = 2'd0;
  localparam logic [1:0] REASON_CLOSED    = 2'd1;
  localparam logic [1:0] REASON_AGED      = 2'd2;
  localparam logic [1:0] REASON_SATURATED = 2'd3;

  // RECORD WRITE MODES
  localparam logic [1:0] RECORD_KEEP   = 2'd0;    // aging visit, fields as read
  localparam logic [1:0] RECORD_UPDATE = 2'd1;    // packet on an open record
  localparam logic [1:0] RECORD_INSERT = 2'd2;    // new or restarted flow
  localparam logic [1:0] RECORD_CLEAR  = 2'd3;    // invalidated

  // COUNTER MODES, PER DIRECTION
  localparam logic [1:0] COUNT_KEEP  = 2'd0;
  localparam logic [1:0] COUNT_ADD   = 2'd1;
  localparam logic [1:0] COUNT_SET   = 2'd2;      // this packet's own contribution
  localparam logic [1:0] COUNT_CLEAR = 2'd3;

  // SLICE 1 FIELDS
  localparam int VALID_BIT      = 63;
  localparam int LAST_SEEN_HIGH = 62;
  localparam int LAST_SEEN_LOW  = 32;

  // SLICE 2 FIELDS
  localparam int LAST_SEEN_BIT0    = 63;
  localparam int STATE_HIGH        = 62;
  localparam int STATE_LOW         = 60;
  localparam int REASON_HIGH       = 59;
  localparam int REASON_LOW        = 58;
  localparam int KNOWN_HIGH        = 57;
  localparam int KNOWN_LOW         = 56;
  localparam int FIRST_SEEN_HIGH   = 55;
  localparam int FIRST_SEEN_LOW    = 24;
  localparam int PACKETS0_HIGH     = 23;
  localparam int PACKETS0_LOW      = 8;
  localparam int RETRANSMIT0_HIGH  = 7;
  localparam int RETRANSMIT0_LOW   = 4;
  localparam int OUT_OF_ORDER0_HIGH = 3;
  localparam int OUT_OF_ORDER0_LOW  = 0;

  // SLICE 4 FIELDS
  localparam int BYTES0_HIGH        = 63;
  localparam int BYTES0_LOW         = 44;
  localparam int BYTES1_HIGH        = 43;
  localparam int BYTES1_LOW         = 24;
  localparam int PACKETS1_HIGH      = 23;
  localparam int PACKETS1_LOW       = 8;
  localparam int RETRANSMIT1_HIGH   = 7;
  localparam int RETRANSMIT1_LOW    = 4;
  localparam int OUT_OF_ORDER1_HIGH = 3;
  localparam int OUT_OF_ORDER1_LOW  = 0;

  // PACKET WORD
  // The eviction bounds are 32-bit forms of the 2 us comparison: a last-seen
  // time L is idle long enough when it lies in [evict_after, evict_until] on
  // the 2^32 circle, with evict_after = {ts[31:1] + 2^30 + 1, 0} and
  // evict_until = {ts[31:1] - MIN_EVICT_AGE[31:1], 1}.
  typedef struct packed {
    logic [95:0] key;
    logic        direction;
    logic [SET_BITS-1:0] set;
    logic [31:0] timestamp;
    logic [31:0] sequence_number;
    logic [31:0] sequence_end;
    logic [15:0] length;
    logic        has_segment;
    logic        syn;
    logic        fin;
    logic        rst;
    logic        ack;
    logic [4:0]  port;
    logic [31:0] evict_after;
    logic [31:0] evict_until;
    logic        evict_wraps;
    logic        tracked;
  } packet_t;

endpackage
