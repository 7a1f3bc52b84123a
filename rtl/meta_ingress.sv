// Metadata input register, endpoint ordering and seeded set hash.
module meta_ingress
  import flow_tracker_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         meta_valid,
  output logic         meta_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Reserved metadata bits and bit 0 of the eviction age are ignored by the specification.
  input  logic [199:0] meta_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         read_slot,
  input  logic         accept_hold,
  input  logic         annotation_room,
  input  logic         track_enable,
  input  logic [31:0]  hash_seed,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  min_evict_age,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         accepted,
  output logic         ingress_idle,
  output logic         packet_valid,
  output packet_t      packet
);

  // INPUT REGISTER
  logic        input_valid;
  logic [31:0] source_address;
  logic [31:0] destination_address;
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [7:0]  protocol;
  logic        syn;
  logic        fin;
  logic        rst;
  logic        ack;
  logic [31:0] sequence_number;
  logic [15:0] length;
  logic [4:0]  ingress_port;
  logic [31:0] timestamp;

  // A word is taken only in cycles that end on a read-issue edge, so every
  // packet meets its read slot without waiting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_ready <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      meta_ready <= !read_slot && !accept_hold && annotation_room;
      input_valid <= meta_valid && meta_ready;
    end
  end

  logic input_clock;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (meta_valid && meta_ready),
    .test_enable (test_mode),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    source_address <= meta_data[199:168];
    destination_address <= meta_data[167:136];
    source_port <= meta_data[135:120];
    destination_port <= meta_data[119:104];
    protocol <= meta_data[103:96];
    fin <= meta_data[88];
    syn <= meta_data[89];
    rst <= meta_data[90];
    ack <= meta_data[92];
    sequence_number <= meta_data[87:56];
    length <= meta_data[55:40];
    ingress_port <= meta_data[39:35];
    timestamp <= meta_data[31:0];
  end

  assign accepted = input_valid;
  assign ingress_idle = !meta_ready && !input_valid && !packet_valid;

  // CANONICAL KEY
  logic        source_is_lower;
  logic [95:0] key;

  assign source_is_lower = {source_address, source_port} <= {destination_address, destination_port};
  assign key = source_is_lower ? {source_address, destination_address, source_port, destination_port}
                               : {destination_address, source_address, destination_port, source_port};

  // SET HASH
  // The seeded sums are formed for both endpoint orders while the endpoints
  // are compared, so the compare and the adders run side by side.
  logic [31:0] rotated_seed11;
  logic [31:0] rotated_seed22;
  logic [31:0] mixed_source_lower;
  logic [31:0] mixed_destination_lower;
  logic [31:0] mixed;
  logic [SET_BITS-1:0] set;

  assign rotated_seed11 = {hash_seed[20:0], hash_seed[31:21]};
  assign rotated_seed22 = {hash_seed[9:0], hash_seed[31:10]};
  assign mixed_source_lower = (source_address + hash_seed)
                            ^ (destination_address + rotated_seed11)
                            ^ ({source_port, destination_port} + rotated_seed22);
  assign mixed_destination_lower = (destination_address + hash_seed)
                                 ^ (source_address + rotated_seed11)
                                 ^ ({destination_port, source_port} + rotated_seed22);
  assign mixed = source_is_lower ? mixed_source_lower : mixed_destination_lower;

  if (SET_BITS == 10) begin : g_set_2048
    assign set = mixed[9:0] ^ mixed[19:10] ^ mixed[29:20] ^ {8'b0, mixed[31:30]};
  end else begin : g_set_1024
    assign set = mixed[8:0] ^ mixed[17:9] ^ mixed[26:18] ^ {4'b0, mixed[31:27]};
  end

  // EVICTION BOUNDS
  // Idle time is ts[31:1] - last_seen[31:1] as a signed 31-bit number, so a
  // last-seen time ahead of the packet is never old enough. The interval
  // [ts[31:1] + 2^30 + 1, ts[31:1] - MIN_EVICT_AGE[31:1]] wraps exactly when
  // ts[31:1] is at least the minimum age and below 2^30 - 1, which needs no
  // sum.
  logic [30:0] evict_after;
  logic [30:0] evict_until;
  logic        evict_wraps;

  assign evict_after = timestamp[31:1] + 31'h4000_0001;
  assign evict_until = timestamp[31:1] - min_evict_age[31:1];
  assign evict_wraps = timestamp[31:1] >= min_evict_age[31:1] && timestamp[31:1] < 31'h3fff_ffff;

  // PACKET REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else if (!read_slot) begin
      packet_valid <= input_valid;
    end
  end

  logic packet_clock;

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (!read_slot && input_valid),
    .test_enable (test_mode),
    .gated_clk   (packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    packet.key <= key;
    packet.direction <= !source_is_lower;
    packet.set <= set;
    packet.timestamp <= timestamp;
    packet.sequence_number <= sequence_number;
    packet.sequence_end <= sequence_number + {16'b0, length} + {31'b0, syn} + {31'b0, fin};
    packet.length <= length;
    packet.has_segment <= length != 16'd0 || syn || fin;
    packet.syn <= syn;
    packet.fin <= fin;
    packet.rst <= rst;
    packet.ack <= ack;
    packet.port <= ingress_port;
    packet.evict_after <= {evict_after, 1'b0};
    packet.evict_until <= {evict_until, 1'b1};
    packet.evict_wraps <= evict_wraps;
    packet.tracked <= track_enable && protocol == 8'd6;
  end

endmodule
