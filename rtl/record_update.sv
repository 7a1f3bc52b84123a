// TCP state machine, sequence checks, saturation, export request and annotation in one cycle.
module record_update
  import flow_tracker_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        update_clk,
  input  logic        read_slot,
  input  logic        compare_valid,
  input  logic        compare_packet_valid,
  input  packet_t     compare_packet,
  input  logic        compare_aging,
  input  logic        compare_hit,
  input  logic        compare_victim,
  input  logic        compare_write,
  input  logic        compare_way,
  input  logic        compare_has_entry,
  input  logic [SET_BITS-1:0] compare_set,
  input  logic [63:0] status_record,
  input  logic [7:0]  sequence_status,
  input  logic [7:0]  counter_status,
  output logic [1:0]  record_mode,
  output logic [1:0]  count_mode0,
  output logic [1:0]  count_mode1,
  output logic        count_retransmission,
  output logic        count_out_of_order,
  output logic [1:0]  sequence_take,
  output logic        first_seen_take,
  output logic [2:0]  state_next,
  output logic [1:0]  reason_next,
  output logic [1:0]  known_next,
  output logic        annotation_push,
  output logic [15:0] annotation_word,
  output logic        export_push,
  output logic        export_from_update,
  output logic [1:0]  export_reason,
  output logic        event_valid,
  output logic [4:0]  event_port,
  output logic [15:0] event_bytes,
  output logic        event_new,
  output logic        count_untracked,
  output logic        count_insert,
  output logic        count_deferred,
  output logic        count_evict_drop
);

  // RECORD FIELDS
  logic       direction;
  logic [2:0] state;
  logic [1:0] reason;
  logic [1:0] known;
  logic       closed;
  logic [1:0] own_bit;

  assign direction = compare_packet.direction;
  assign state = status_record[STATE_HIGH:STATE_LOW];
  assign reason = status_record[REASON_HIGH:REASON_LOW];
  assign known = status_record[KNOWN_HIGH:KNOWN_LOW];
  assign closed = state[2] && state[1];
  assign own_bit = direction ? 2'b10 : 2'b01;

  // SEQUENCE CHECK
  logic own_known;
  logic sequence_equal;
  logic sequence_behind;
  logic retransmission;
  logic out_of_order;
  logic take_sequence;

  assign own_known = known[direction];
  assign sequence_equal = sequence_status[0];
  assign sequence_behind = sequence_status[1];
  assign retransmission = own_known && !sequence_equal && sequence_behind && compare_packet.has_segment;
  assign out_of_order = own_known && !sequence_equal && !sequence_behind && compare_packet.has_segment;
  assign take_sequence = !own_known || sequence_equal || out_of_order;

  // STATE MACHINE
  logic [2:0] own_fin_state;
  logic [2:0] other_fin_state;
  logic [2:0] moved_state;
  logic [2:0] inserted_state;
  logic       closes;

  assign own_fin_state = direction ? STATE_FIN_UPPER : STATE_FIN_LOWER;
  assign other_fin_state = direction ? STATE_FIN_LOWER : STATE_FIN_UPPER;

  always_comb begin
    if (compare_packet.rst) begin
      moved_state = STATE_CLOSED_RST;
    end else if (compare_packet.fin && !state[2]) begin
      moved_state = own_fin_state;
    end else if (compare_packet.fin && state == other_fin_state) begin
      moved_state = STATE_CLOSED_FIN;
    end else if (compare_packet.syn && !compare_packet.ack && state == STATE_MIDSTREAM) begin
      moved_state = STATE_SYN_SENT;
    end else if (compare_packet.syn && compare_packet.ack && (state == STATE_MIDSTREAM || state == STATE_SYN_SENT)) begin
      moved_state = STATE_SYN_ACKED;
    end else if (compare_packet.ack && !compare_packet.syn && state == STATE_SYN_ACKED) begin
      moved_state = STATE_ESTABLISHED;
    end else begin
      moved_state = state;
    end
  end

  always_comb begin
    if (compare_packet.syn) begin
      inserted_state = compare_packet.ack ? STATE_SYN_ACKED : STATE_SYN_SENT;
    end else if (compare_packet.fin) begin
      inserted_state = own_fin_state;
    end else begin
      inserted_state = STATE_MIDSTREAM;
    end
  end

  assign closes = moved_state[2] && moved_state[1];

  // SATURATION
  logic own_packets_full;
  logic own_retransmissions_full;
  logic own_out_of_order_full;
  logic saturates;

  assign own_packets_full = direction ? counter_status[1] : &status_record[PACKETS0_HIGH:PACKETS0_LOW];
  assign own_retransmissions_full = direction ? counter_status[2] : &status_record[RETRANSMIT0_HIGH:RETRANSMIT0_LOW];
  assign own_out_of_order_full = direction ? counter_status[3] : &status_record[OUT_OF_ORDER0_HIGH:OUT_OF_ORDER0_LOW];
  assign saturates = own_packets_full || counter_status[0]
                  || (retransmission && own_retransmissions_full)
                  || (out_of_order && own_out_of_order_full);

  // CASES
  logic packet_op;
  logic aging_op;
  logic open_hit;
  logic closed_hit;
  logic restart;
  logic insert;
  logic untracked_miss;
  logic eviction_export;
  logic [1:0] eviction_reason;

  assign packet_op = compare_valid && !compare_aging;
  assign aging_op = compare_valid && compare_aging && compare_write;
  assign open_hit = packet_op && compare_hit && !closed;
  assign closed_hit = packet_op && compare_hit && closed;
  assign restart = closed_hit && compare_write;
  assign insert = packet_op && !compare_hit && compare_write;
  assign untracked_miss = packet_op && !compare_hit && !compare_write;

  // A victim closed with reason 0 has left already; a waiting one leaves with its reason.
  assign eviction_export = (restart && reason != REASON_NONE)
                        || (insert && compare_victim && !(closed && reason == REASON_NONE));
  assign eviction_reason = reason != REASON_NONE ? reason : REASON_AGED;

  // SLICE CONTROL
  logic [1:0] own_mode;
  logic [1:0] other_mode;

  always_comb begin
    record_mode = RECORD_KEEP;
    own_mode = COUNT_KEEP;
    other_mode = COUNT_KEEP;
    count_retransmission = 1'b0;
    count_out_of_order = 1'b0;
    sequence_take = 2'b00;
    first_seen_take = 1'b0;
    state_next = state;
    reason_next = REASON_NONE;
    known_next = known;

    if (restart || insert) begin
      record_mode = RECORD_INSERT;
      own_mode = COUNT_SET;
      other_mode = COUNT_CLEAR;
      sequence_take = own_bit;
      first_seen_take = 1'b1;
      state_next = inserted_state;
      known_next = own_bit;
    end else if (open_hit) begin
      record_mode = RECORD_UPDATE;
      count_retransmission = retransmission;
      count_out_of_order = out_of_order;
      sequence_take = take_sequence ? own_bit : 2'b00;
      state_next = moved_state;
      known_next = known | own_bit;
      if (saturates && compare_has_entry) begin
        own_mode = COUNT_SET;
        other_mode = COUNT_CLEAR;
        first_seen_take = 1'b1;
        reason_next = closes ? REASON_CLOSED : REASON_NONE;
      end else if (saturates) begin
        reason_next = closes ? REASON_CLOSED : REASON_SATURATED;
      end else begin
        own_mode = COUNT_ADD;
        if (closes && !compare_has_entry) begin
          reason_next = REASON_CLOSED;
        end else if (!closes) begin
          reason_next = reason;
        end
      end
    end else if (aging_op) begin
      if (reason != REASON_NONE) begin
        if (reason == REASON_SATURATED) begin
          own_mode = COUNT_CLEAR;
          other_mode = COUNT_CLEAR;
        end
      end else begin
        record_mode = RECORD_CLEAR;
      end
    end
  end

  assign count_mode0 = direction ? other_mode : own_mode;
  assign count_mode1 = direction ? own_mode : other_mode;

  // EXPORT
  logic export_next;
  logic export_from_update_next;
  logic [1:0] export_reason_next;

  always_comb begin
    export_next = 1'b0;
    export_from_update_next = 1'b0;
    export_reason_next = REASON_AGED;
    if (open_hit && saturates) begin
      export_next = compare_has_entry;
      export_reason_next = REASON_SATURATED;
    end else if (open_hit && closes) begin
      export_next = compare_has_entry;
      export_from_update_next = 1'b1;
      export_reason_next = REASON_CLOSED;
    end else if (eviction_export) begin
      export_next = compare_has_entry;
      export_reason_next = eviction_reason;
    end else if (aging_op && (reason != REASON_NONE || !closed)) begin
      export_next = 1'b1;
      export_reason_next = eviction_reason;
    end
  end

  // ANNOTATION
  logic        tracked;
  logic        flow_new;

  assign tracked = compare_packet.tracked && !untracked_miss;
  assign flow_new = restart || insert;

`ifndef FLOWS_2048
  logic        flow_closed;

  assign flow_closed = (open_hit && closes) || (closed_hit && !restart);
`endif

  // The annotation goes straight into the output register of the annotation
  // queue on the update edge, which keeps the handshake distance at 7.
  assign annotation_push = read_slot && compare_packet_valid;

  always_comb begin
    if (tracked) begin
`ifdef FLOWS_2048
      // The tenth set bit takes the place of the closed flag, so the export
      // reason alone tells of a close in the 2,048-flow part.
      annotation_word = {compare_set, compare_way, direction, flow_new,
                         open_hit && retransmission, open_hit && out_of_order, 1'b0};
`else
      annotation_word = {compare_set, compare_way, direction, flow_new,
                         open_hit && retransmission, open_hit && out_of_order, flow_closed, 1'b0};
`endif
    end else begin
      annotation_word = 16'h0001;
    end
  end

  // RESULT REGISTERS
  // Loaded on the update edge and cleared on the next one, so every flag below
  // is a single-cycle pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      export_push <= 1'b0;
      count_untracked <= 1'b0;
      count_insert <= 1'b0;
      count_deferred <= 1'b0;
      count_evict_drop <= 1'b0;
    end else begin
      event_valid <= annotation_push;
      export_push <= read_slot && export_next;
      count_untracked <= read_slot && untracked_miss && compare_packet.tracked;
      count_insert <= read_slot && (restart || insert);
      count_deferred <= read_slot && open_hit && (saturates || closes) && !compare_has_entry;
      count_evict_drop <= read_slot && eviction_export && !compare_has_entry;
    end
  end

  logic event_clock;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (annotation_push),
    .test_enable (test_mode),
    .gated_clk   (event_clock)
  );

  always_ff @(posedge event_clock) begin
    event_port <= compare_packet.port;
    event_bytes <= compare_packet.length;
    event_new <= flow_new;
  end

  // Loaded at every update, so the export request's deep logic stays off the
  // gate enable. The staging write reads them only after an export request.
  always_ff @(posedge update_clk) begin
    export_from_update <= export_from_update_next;
    export_reason <= export_reason_next;
  end

endmodule
