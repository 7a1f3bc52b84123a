// Expected behaviour of the flow tracker, for bench runs that have no case file.
package flow_tracker_model;

  // WORDS AND RECORDS
  typedef struct packed {
    logic [31:0] source_address;
    logic [31:0] destination_address;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [7:0]  protocol;
    logic [7:0]  flags;
    logic [31:0] sequence_number;
    logic [15:0] payload_length;
    logic [4:0]  ingress_port;
    logic [2:0]  reserved;
    logic [31:0] timestamp;
  } metadata_t;

  // PART
  // FLOWS_2048 selects the part with a 10-bit set, two banks of table
  // macros and an annotation word without the closed flag.
`ifdef FLOWS_2048
  localparam int          SET_BITS = 10;
  localparam int          MACROS   = 22;
  localparam logic [31:0] ID_VALUE = 32'h464C5432;
`else
  localparam int          SET_BITS = 9;
  localparam int          MACROS   = 12;
  localparam logic [31:0] ID_VALUE = 32'h464C5452;
`endif

  localparam int SETS = 1 << SET_BITS;

  typedef logic [SET_BITS-1:0] set_t;

  // The outcome of a packet. Its flags keep the order of the 1,024-flow
  // part's annotation bits 4:0, and annotation_word places them in the
  // part's own word.
  typedef struct packed {
    set_t set;
    logic way;
    logic direction;
    logic new_flow;
    logic retransmission;
    logic out_of_order;
    logic closed;
    logic untracked;
  } outcome_t;

  // outcome flags {new, retransmission, out of order, closed, untracked}
  localparam logic [4:0] ANNOTATED_NONE      = 5'b00000;
  localparam logic [4:0] ANNOTATED_NEW       = 5'b10000;
  localparam logic [4:0] ANNOTATED_CLOSED    = 5'b00010;
  localparam logic [4:0] ANNOTATED_UNTRACKED = 5'b00001;
`ifdef FLOWS_2048
  localparam logic [4:0] ANNOTATED_SHOWN     = 5'b11101;
`else
  localparam logic [4:0] ANNOTATED_SHOWN     = 5'b11111;
`endif

  typedef struct packed {
    logic             valid;
    logic [2:0]       state;
    logic [1:0]       reason;
    logic [31:0]      lower_address;
    logic [31:0]      upper_address;
    logic [15:0]      lower_port;
    logic [15:0]      upper_port;
    logic [31:0]      first_seen;
    logic [31:0]      last_seen;
    logic [1:0]       sequence_known;
    logic [1:0][31:0] next_sequence;
    logic [1:0][15:0] packets;
    logic [1:0][19:0] bytes;
    logic [1:0][3:0]  retransmissions;
    logic [1:0][3:0]  out_of_order;
  } flow_record_t;

  typedef logic [4:0][63:0] record_words_t;

  // An eviction may be dropped when staging is full, a close or saturation
  // may wait in the table for the scanner, an aged record leaves only by scan.
  typedef enum int {EXPORT_EVICTION, EXPORT_CLOSE, EXPORT_SATURATION, EXPORT_SCAN} export_kind_t;

  typedef struct {
    record_words_t words;
    export_kind_t  kind;
    bit            optional;
    bit            seen;
    int            packet_index;
  } expected_export_t;

  // FIELD CODES
  localparam logic [7:0] FLAG_FIN = 8'h01;
  localparam logic [7:0] FLAG_SYN = 8'h02;
  localparam logic [7:0] FLAG_RST = 8'h04;
  localparam logic [7:0] FLAG_PSH = 8'h08;
  localparam logic [7:0] FLAG_ACK = 8'h10;

  localparam logic [2:0] STATE_MIDSTREAM   = 3'd0;
  localparam logic [2:0] STATE_SYN_SENT    = 3'd1;
  localparam logic [2:0] STATE_SYN_ACKED   = 3'd2;
  localparam logic [2:0] STATE_ESTABLISHED = 3'd3;
  localparam logic [2:0] STATE_FIN_LOWER   = 3'd4;
  localparam logic [2:0] STATE_FIN_UPPER   = 3'd5;
  localparam logic [2:0] STATE_CLOSED_FIN  = 3'd6;
  localparam logic [2:0] STATE_CLOSED_RST  = 3'd7;

  localparam logic [1:0] REASON_NONE      = 2'd0;
  localparam logic [1:0] REASON_CLOSED    = 2'd1;
  localparam logic [1:0] REASON_AGED      = 2'd2;
  localparam logic [1:0] REASON_SATURATED = 2'd3;

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CONTROL       = 16'h0001;
  localparam logic [15:0] REG_HASH_SEED     = 16'h0002;
  localparam logic [15:0] REG_IDLE_TIMEOUT  = 16'h0003;
  localparam logic [15:0] REG_MIN_EVICT_AGE = 16'h0004;
  localparam logic [15:0] REG_SCAN_INTERVAL = 16'h0005;
  localparam logic [15:0] REG_TICK_CYCLES   = 16'h0006;
  localparam logic [15:0] REG_STATUS        = 16'h0008;
  localparam logic [15:0] REG_PACKETS       = 16'h0010;
  localparam logic [15:0] REG_UNTRACKED     = 16'h0011;
  localparam logic [15:0] REG_EXPORTED      = 16'h0012;
  localparam logic [15:0] REG_EXPORT_DROPS  = 16'h0013;
  localparam logic [15:0] REG_DEFERRED      = 16'h0014;
  localparam logic [15:0] REG_INSERTS       = 16'h0015;
  localparam logic [15:0] REG_MBIST_CONTROL = 16'h0020;
  localparam logic [15:0] REG_MBIST_STATUS  = 16'h0021;
  localparam logic [15:0] REG_MBIST_STATUS_BANK1 = 16'h0022;
  localparam logic [15:0] REG_PORT_BASE     = 16'h0100;

  localparam logic [31:0] DEFAULT_IDLE_TIMEOUT  = 32'd30000000;
  localparam logic [31:0] DEFAULT_MIN_EVICT_AGE = 32'd1000000;
  localparam logic [31:0] DEFAULT_SCAN_INTERVAL = 32'd256;
  localparam logic [31:0] DEFAULT_TICK_CYCLES   = 32'd118;

  localparam int PORTS = 24;

  // MODEL STATE
  flow_record_t table_records [SETS][2];

  logic        track_enable;
  logic [31:0] hash_seed;
  logic [31:0] min_evict_age;

  logic [31:0] packets_count;
  logic [31:0] untracked_count;
  logic [31:0] exported_count;
  logic [31:0] inserts_count;
  logic [31:0] port_packets [PORTS];
  logic [39:0] port_bytes [PORTS];
  logic [23:0] port_new_flows [PORTS];

  expected_export_t expected_exports [$];
  bit               exports_optional = 1'b0;
  int               saturations;

  // HASH AND KEY
  function automatic logic [31:0] rotate_left(logic [31:0] value, int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic set_t flow_set(logic [95:0] key, logic [31:0] seed);
    logic [31:0] mixed;
    mixed = (key[95:64] + seed) ^ (key[63:32] + rotate_left(seed, 11)) ^ (key[31:0] + rotate_left(seed, 22));
`ifdef FLOWS_2048
    return mixed[9:0] ^ mixed[19:10] ^ mixed[29:20] ^ {8'b0, mixed[31:30]};
`else
    return mixed[8:0] ^ mixed[17:9] ^ mixed[26:18] ^ {4'b0, mixed[31:27]};
`endif
  endfunction

  function automatic void canonical_key(metadata_t word, output logic [95:0] key, output logic direction);
    logic [47:0] source;
    logic [47:0] destination;
    source = {word.source_address, word.source_port};
    destination = {word.destination_address, word.destination_port};
    direction = source > destination;
    if (direction)
      key = {word.destination_address, word.source_address, word.destination_port, word.source_port};
    else
      key = {word.source_address, word.destination_address, word.source_port, word.destination_port};
  endfunction

  function automatic set_t packet_set(metadata_t word);
    logic [95:0] key;
    logic direction;
    canonical_key(word, key, direction);
    return flow_set(key, hash_seed);
  endfunction

  // ANNOTATION WORD
  function automatic logic [15:0] annotation_word(outcome_t outcome);
`ifdef FLOWS_2048
    return {outcome.set, outcome.way, outcome.direction, outcome.new_flow, outcome.retransmission,
            outcome.out_of_order, outcome.untracked};
`else
    return {outcome.set, outcome.way, outcome.direction, outcome.new_flow, outcome.retransmission,
            outcome.out_of_order, outcome.closed, outcome.untracked};
`endif
  endfunction

  function automatic logic [15:0] flow_annotation(set_t set, logic way, logic direction, logic [4:0] flags);
    outcome_t outcome;
    outcome = {set, way, direction, flags};
    return annotation_word(outcome);
  endfunction

  function automatic set_t annotation_set(logic [15:0] word);
    return word[15 -: SET_BITS];
  endfunction

  function automatic logic annotation_way(logic [15:0] word);
    return word[15 - SET_BITS];
  endfunction

  // set and way
  function automatic logic [SET_BITS:0] annotation_index(logic [15:0] word);
    return word[15 -: SET_BITS + 1];
  endfunction

  // flags in the outcome's order, closed reading 0 where the part has no such bit
  function automatic logic [4:0] annotation_flags(logic [15:0] word);
`ifdef FLOWS_2048
    return {word[3:1], 1'b0, word[0]};
`else
    return word[4:0];
`endif
  endfunction

  function automatic record_words_t record_words(flow_record_t record, logic [1:0] reason);
    record_words_t words;
    words[0] = {record.lower_address, record.upper_address};
    words[1] = {record.valid, record.last_seen[31:1], record.lower_port, record.upper_port};
    words[2] = {record.last_seen[0], record.state, reason, record.sequence_known[1], record.sequence_known[0],
                record.first_seen, record.packets[0], record.retransmissions[0], record.out_of_order[0]};
    words[3] = {record.next_sequence[0], record.next_sequence[1]};
    words[4] = {record.bytes[0], record.bytes[1], record.packets[1], record.retransmissions[1], record.out_of_order[1]};
    return words;
  endfunction

  function automatic bit is_closed(flow_record_t record);
    return record.state == STATE_CLOSED_FIN || record.state == STATE_CLOSED_RST;
  endfunction

  // RESETS AND SWEEPS
  function automatic void clear_table();
    foreach (table_records[set, way])
      table_records[set][way] = '0;
  endfunction

  function automatic void reset_core();
    clear_table();
    track_enable = 1'b0;
    hash_seed = '0;
    min_evict_age = DEFAULT_MIN_EVICT_AGE;
    packets_count = '0;
    untracked_count = '0;
    exported_count = '0;
    inserts_count = '0;
    saturations = 0;
    for (int port = 0; port < PORTS; port++) begin
      port_packets[port] = '0;
      port_bytes[port] = '0;
      port_new_flows[port] = '0;
    end
  endfunction

  // EXPORTS
  function automatic void push_export(flow_record_t record, logic [1:0] reason, export_kind_t kind, int packet_index);
    expected_export_t entry;
    entry.words = record_words(record, reason);
    entry.kind = kind;
    entry.optional = exports_optional;
    entry.seen = 1'b0;
    entry.packet_index = packet_index;
    expected_exports.push_back(entry);
    exported_count++;
  endfunction

  // PACKET PROCESSING
  function automatic logic [2:0] inserted_state(logic [7:0] flags, logic direction);
    if (flags & FLAG_SYN)
      return (flags & FLAG_ACK) ? STATE_SYN_ACKED : STATE_SYN_SENT;
    if (flags & FLAG_FIN)
      return direction ? STATE_FIN_UPPER : STATE_FIN_LOWER;
    return STATE_MIDSTREAM;
  endfunction

  function automatic logic [2:0] next_state(logic [2:0] state, logic [7:0] flags, logic direction);
    logic syn;
    logic ack;
    syn = (flags & FLAG_SYN) != 0;
    ack = (flags & FLAG_ACK) != 0;
    if (flags & FLAG_RST)
      return STATE_CLOSED_RST;
    if ((flags & FLAG_FIN) && state <= STATE_ESTABLISHED)
      return direction ? STATE_FIN_UPPER : STATE_FIN_LOWER;
    if ((flags & FLAG_FIN) && state == (direction ? STATE_FIN_LOWER : STATE_FIN_UPPER))
      return STATE_CLOSED_FIN;
    if (syn && !ack && state == STATE_MIDSTREAM)
      return STATE_SYN_SENT;
    if (syn && ack && (state == STATE_MIDSTREAM || state == STATE_SYN_SENT))
      return STATE_SYN_ACKED;
    if (ack && !syn && state == STATE_SYN_ACKED)
      return STATE_ESTABLISHED;
    return state;
  endfunction

  function automatic flow_record_t inserted_record(metadata_t word, logic [95:0] key, logic direction);
    flow_record_t record;
    logic [31:0] segment_length;
    segment_length = word.payload_length + ((word.flags & FLAG_SYN) ? 1 : 0) + ((word.flags & FLAG_FIN) ? 1 : 0);
    record = '0;
    record.valid = 1'b1;
    record.state = inserted_state(word.flags, direction);
    {record.lower_address, record.upper_address, record.lower_port, record.upper_port} = key;
    record.first_seen = word.timestamp;
    record.last_seen = word.timestamp;
    record.sequence_known[direction] = 1'b1;
    record.next_sequence[direction] = word.sequence_number + segment_length;
    record.packets[direction] = 16'd1;
    record.bytes[direction] = 20'(word.payload_length);
    return record;
  endfunction

  // Open hit; returns the flags of the update and whatever leaves the table.
  function automatic void update_record(metadata_t word, logic direction, int set, int way, int packet_index,
                                        output logic retransmission, output logic out_of_order, output logic closing);
    flow_record_t previous;
    flow_record_t record;
    logic [31:0] segment_length;
    logic [31:0] difference;
    logic saturating;
    previous = table_records[set][way];
    record = previous;
    retransmission = 1'b0;
    out_of_order = 1'b0;
    segment_length = word.payload_length + ((word.flags & FLAG_SYN) ? 1 : 0) + ((word.flags & FLAG_FIN) ? 1 : 0);

    // sequence check
    if (!record.sequence_known[direction]) begin
      record.next_sequence[direction] = word.sequence_number + segment_length;
      record.sequence_known[direction] = 1'b1;
    end else begin
      difference = word.sequence_number - record.next_sequence[direction];
      if (difference == 0)
        record.next_sequence[direction] = word.sequence_number + segment_length;
      else if (difference[31] && segment_length != 0)
        retransmission = 1'b1;
      else if (!difference[31] && segment_length != 0) begin
        out_of_order = 1'b1;
        record.next_sequence[direction] = word.sequence_number + segment_length;
      end
    end

    // saturation
    saturating = (previous.packets[direction] == 16'hffff)
              || ({1'b0, previous.bytes[direction]} + 21'(word.payload_length) > 21'hfffff)
              || (retransmission && previous.retransmissions[direction] == 4'hf)
              || (out_of_order && previous.out_of_order[direction] == 4'hf);

    // counters
    if (saturating) begin
      record.packets = '0;
      record.bytes = '0;
      record.retransmissions = '0;
      record.out_of_order = '0;
      record.first_seen = word.timestamp;
    end
    record.packets[direction] = record.packets[direction] + 16'd1;
    record.bytes[direction] = record.bytes[direction] + 20'(word.payload_length);
    record.retransmissions[direction] = record.retransmissions[direction] + 4'(retransmission);
    record.out_of_order[direction] = record.out_of_order[direction] + 4'(out_of_order);
    record.last_seen = word.timestamp;

    // state
    record.state = next_state(previous.state, word.flags, direction);
    closing = is_closed(record);

    // exports
    if (saturating) begin
      saturations++;
      push_export(previous, REASON_SATURATED, EXPORT_SATURATION, packet_index);
      record.reason = closing ? REASON_CLOSED : REASON_NONE;
    end else if (closing) begin
      push_export(record, REASON_CLOSED, EXPORT_CLOSE, packet_index);
      record.reason = REASON_NONE;
    end
    table_records[set][way] = record;
  endfunction

  function automatic logic [15:0] process_packet(metadata_t word, int packet_index);
    outcome_t annotation;
    logic [95:0] key;
    logic direction;
    set_t set;
    int hit_way;
    int victim;
    logic signed [30:0] idle [2];
    bit evictable [2];
    logic retransmission;
    logic out_of_order;
    logic closing;
    flow_record_t record;

    annotation = '0;
    packets_count++;

    if (!track_enable || word.protocol != 8'd6) begin
      annotation.untracked = 1'b1;
    end else begin
      canonical_key(word, key, direction);
      set = flow_set(key, hash_seed);
      hit_way = -1;
      for (int way = 0; way < 2; way++)
        if (table_records[set][way].valid
            && {table_records[set][way].lower_address, table_records[set][way].upper_address,
                table_records[set][way].lower_port, table_records[set][way].upper_port} == key)
          hit_way = way;

      if (hit_way >= 0) begin
        record = table_records[set][hit_way];
        annotation.set = set;
        annotation.way = hit_way[0];
        annotation.direction = direction;
        if (!is_closed(record)) begin
          update_record(word, direction, set, hit_way, packet_index, retransmission, out_of_order, closing);
          annotation.retransmission = retransmission;
          annotation.out_of_order = out_of_order;
          annotation.closed = closing;
        end else if ((word.flags & FLAG_SYN) && !(word.flags & (FLAG_ACK | FLAG_RST))) begin
          if (record.reason != REASON_NONE)
            push_export(record, record.reason, EXPORT_EVICTION, packet_index);
          table_records[set][hit_way] = inserted_record(word, key, direction);
          annotation.new_flow = 1'b1;
          inserts_count++;
        end else begin
          annotation.closed = 1'b1;
        end
      end else if (word.flags & FLAG_RST) begin
        annotation.untracked = 1'b1;
        untracked_count++;
      end else begin
        victim = -1;
        for (int way = 1; way >= 0; way--)
          if (!table_records[set][way].valid)
            victim = way;
        if (victim < 0) begin
          // A last seen ahead of the timestamp gives a negative idle time.
          for (int way = 0; way < 2; way++) begin
            idle[way] = $signed(word.timestamp[31:1] - table_records[set][way].last_seen[31:1]);
            evictable[way] = is_closed(table_records[set][way])
                          || (idle[way] >= 0 && $unsigned(idle[way]) >= min_evict_age[31:1]);
          end
          if (evictable[0] && evictable[1])
            victim = (idle[1] > idle[0]) ? 1 : 0;
          else if (evictable[0])
            victim = 0;
          else if (evictable[1])
            victim = 1;
          if (victim >= 0) begin
            record = table_records[set][victim];
            if (!(is_closed(record) && record.reason == REASON_NONE))
              push_export(record, (record.reason != REASON_NONE) ? record.reason : REASON_AGED, EXPORT_EVICTION, packet_index);
          end
        end
        if (victim < 0) begin
          annotation.untracked = 1'b1;
          untracked_count++;
        end else begin
          table_records[set][victim] = inserted_record(word, key, direction);
          annotation.set = set;
          annotation.way = victim[0];
          annotation.direction = direction;
          annotation.new_flow = 1'b1;
          inserts_count++;
        end
      end
    end

    if (word.ingress_port < PORTS) begin
      port_packets[word.ingress_port]++;
      port_bytes[word.ingress_port] += 40'(word.payload_length);
      port_new_flows[word.ingress_port] += 24'(annotation.new_flow);
    end
    return annotation_word(annotation);
  endfunction

  // AGING SCANNER
  // The state that many rounds of the scanner reach with no packets, at a fixed now.
  function automatic void settle_scan(logic [31:0] now, logic [31:0] idle_timeout, int packet_index);
    flow_record_t record;
    logic signed [31:0] idle;
    bit changed;
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < 2; way++)
        do begin
          changed = 1'b0;
          record = table_records[set][way];
          idle = $signed(now - record.last_seen);
          if (record.valid) begin
            if (record.reason != REASON_NONE) begin
              push_export(record, record.reason, EXPORT_SCAN, packet_index);
              if (!is_closed(record)) begin
                record.packets = '0;
                record.bytes = '0;
                record.retransmissions = '0;
                record.out_of_order = '0;
              end
              record.reason = REASON_NONE;
              changed = 1'b1;
            end else if (idle >= 0 && $unsigned(idle) >= idle_timeout) begin
              if (!is_closed(record))
                push_export(record, REASON_AGED, EXPORT_SCAN, packet_index);
              record = '0;
              changed = 1'b1;
            end
            table_records[set][way] = record;
          end
        end while (changed);
  endfunction

endpackage
