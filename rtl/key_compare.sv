// Key compare in both ways, forwarding window match and hit or victim choice.
module key_compare
  import flow_tracker_pkg::*;
#(
  parameter int FORWARD_DEPTH = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              capture_clk,
  input  logic                              compare_clk,
  input  logic                              read_slot,
  input  logic                              issue_valid,
  input  logic                              issue_aging,
  input  logic [SET_BITS-1:0]               issue_set,
  input  logic                              compare_valid,
  input  logic                              packet_valid,
  input  packet_t                           packet,
  input  logic [31:0]                       aging_after,
  input  logic [31:0]                       aging_until,
  input  logic                              aging_wraps,
  input  logic                              window_clear,
  input  logic                              entry_free,
  input  logic [1:0][63:0]                  address_ways,
  input  logic [1:0][63:0]                  port_ways,
  input  logic [1:0][63:0]                  status_ways,
  output logic [1:0][FORWARD_DEPTH-1:0]     forward_select,
  output logic                              select_way,
  output logic                              compare_packet_valid,
  output packet_t                           compare_packet,
  output logic                              compare_aging,
  output logic                              compare_hit,
  output logic                              compare_victim,
  output logic                              compare_write,
  output logic                              compare_way,
  output logic                              compare_has_entry,
  output logic [SET_BITS-1:0]               compare_set,
  output logic                              write_valid,
  output logic [SET_BITS-1:0]               write_set,
  output logic                              write_way,
  output logic                              window_busy
);

  // OPERATION REGISTER
  logic        slot_packet_valid;
  packet_t     slot_packet;
  logic        op_aging;
  logic [SET_BITS-1:0] op_set;
  logic [31:0] op_after;
  logic [31:0] op_until;
  logic        op_wraps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_packet_valid <= 1'b0;
    end else if (!read_slot) begin
      slot_packet_valid <= packet_valid;
    end
  end

  logic slot_clock;
  logic operation_clock;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (!read_slot && packet_valid),
    .test_enable (test_mode),
    .gated_clk   (slot_clock)
  );

  clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (!read_slot && issue_valid),
    .test_enable (test_mode),
    .gated_clk   (operation_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_packet <= packet;
  end

  always_ff @(posedge operation_clock) begin
    op_aging <= issue_aging;
    op_set <= issue_set;
    op_after <= issue_aging ? aging_after : packet.evict_after;
    op_until <= issue_aging ? aging_until : packet.evict_until;
    op_wraps <= issue_aging ? aging_wraps : packet.evict_wraps;
  end

  // WINDOW TAGS
  // Entry 0 follows the update register of the slices and entries 1 and up
  // follow their write stages, so a tag moves exactly as its record does.
  logic [FORWARD_DEPTH-1:0]      tag_valid;
  logic [FORWARD_DEPTH-1:0][SET_BITS-1:0] tag_set;
  logic [FORWARD_DEPTH-1:0]      tag_way;
  logic [FORWARD_DEPTH-1:0]      next_valid;
  logic [FORWARD_DEPTH-1:0][SET_BITS-1:0] next_set;
  logic [FORWARD_DEPTH-1:0]      next_way;

  always_comb begin
    next_valid = tag_valid;
    next_set = tag_set;
    next_way = tag_way;
    next_valid[0] = compare_valid && compare_write;
    next_set[0] = compare_set;
    next_way[0] = compare_way;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (window_clear) begin
      tag_valid <= '0;
    end else if (read_slot) begin
      tag_valid[0] <= next_valid[0];
    end else begin
      for (int entry = 1; entry < FORWARD_DEPTH; entry++) begin
        tag_valid[entry] <= tag_valid[entry-1];
      end
    end
  end

  // A tag's set and way load only with a valid entry, since nothing reads
  // them behind an invalid one.
  for (genvar entry = 0; entry < FORWARD_DEPTH; entry++) begin : g_tag
    logic tag_clock;
    logic tag_load;

    if (entry == 0) begin : g_first
      assign tag_load = read_slot && next_valid[0];

      always_ff @(posedge tag_clock) begin
        tag_set[0] <= next_set[0];
        tag_way[0] <= next_way[0];
      end
    end else begin : g_later
      assign tag_load = !read_slot && tag_valid[entry-1];

      always_ff @(posedge tag_clock) begin
        tag_set[entry] <= tag_set[entry-1];
        tag_way[entry] <= tag_way[entry-1];
      end
    end

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load),
      .test_enable (test_mode),
      .gated_clk   (tag_clock)
    );
  end

  assign write_valid = tag_valid[FORWARD_DEPTH-2];
  assign write_set = tag_set[FORWARD_DEPTH-2];
  assign write_way = tag_way[FORWARD_DEPTH-2];
  assign window_busy = |tag_valid;

  // WINDOW MATCH
  // Matched against the tags as they will stand during the compare, and
  // registered with the capture, so the compare sees ready mux selects.
  logic [1:0][FORWARD_DEPTH-1:0] window_hit;
  logic [1:0][FORWARD_DEPTH-1:0] select_next;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      for (int entry = 0; entry < FORWARD_DEPTH; entry++) begin
        window_hit[way][entry] = next_valid[entry] && next_set[entry] == op_set && next_way[entry] == way[0];
      end
    end
    for (int way = 0; way < 2; way++) begin
      select_next[way] = '0;
      for (int entry = FORWARD_DEPTH - 1; entry >= 0; entry--) begin
        if (window_hit[way][entry]) begin
          select_next[way] = '0;
          select_next[way][entry] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    forward_select <= select_next;
  end

  // WAY FIELDS
  logic [1:0]       way_valid;
  logic [1:0][31:0] last_seen;
  logic [1:0]       closed;
  logic [1:0]       waiting;
  logic [1:0]       key_match;
  logic [1:0]       after_start;
  logic [1:0]       before_end;
  logic [1:0]       idle_enough;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      way_valid[way] = port_ways[way][VALID_BIT];
      last_seen[way] = {port_ways[way][LAST_SEEN_HIGH:LAST_SEEN_LOW], status_ways[way][LAST_SEEN_BIT0]};
      closed[way] = status_ways[way][STATE_HIGH] && status_ways[way][STATE_HIGH-1];
      waiting[way] = status_ways[way][REASON_HIGH:REASON_LOW] != REASON_NONE;
      key_match[way] = way_valid[way] && {address_ways[way], port_ways[way][31:0]} == slot_packet.key;
      after_start[way] = last_seen[way] >= op_after;
      before_end[way] = last_seen[way] <= op_until;
      idle_enough[way] = op_wraps ? after_start[way] || before_end[way] : after_start[way] && before_end[way];
    end
  end

  // PACKET CHOICE
  // Idle order at 2 us resolution, by the signed idle time from the packet's
  // own time. The start of the interval is the idlest last-seen time, and
  // way 1 is idler when it lies nearer to it going round the circle.
  logic       hit;
  logic       hit_way;
  logic [1:0] evictable;
  logic       way1_idler;
  logic       victim_way;
  logic       insert_possible;
  logic       packet_way;
  logic       packet_write;

  assign hit = key_match[0] || key_match[1];
  assign hit_way = !key_match[0];
  assign evictable = closed | idle_enough;
  assign way1_idler = after_start[0] == after_start[1] ? last_seen[1][31:1] < last_seen[0][31:1] : after_start[1];
  assign victim_way = evictable[0] && evictable[1] ? way1_idler : !evictable[0];
  assign insert_possible = !way_valid[0] || !way_valid[1] || evictable[0] || evictable[1];
  assign packet_way = hit ? hit_way : (!way_valid[0] ? 1'b0 : (!way_valid[1] ? 1'b1 : victim_way));

  // A closed record restarts only on a SYN without ACK and without RST: a
  // SYN-ACK on it answers a handshake that has already ended.
  always_comb begin
    if (hit) begin
      packet_write = !closed[hit_way] || (slot_packet.syn && !slot_packet.ack && !slot_packet.rst);
    end else begin
      packet_write = !slot_packet.rst && insert_possible;
    end
  end

  // AGING CHOICE
  // One way a visit, way 0 first. A way whose record must leave waits for a
  // visit with a staging entry.
  logic [1:0] qualifies;
  logic       aging_way;
  logic       aging_exports;
  logic       aging_write;

  assign qualifies = way_valid & (waiting | idle_enough);
  assign aging_way = !qualifies[0];
  assign aging_exports = waiting[aging_way] || !closed[aging_way];
  assign aging_write = (qualifies[0] || qualifies[1]) && (!aging_exports || entry_free);

  assign select_way = op_aging ? aging_way : packet_way;

  // COMPARE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_packet_valid <= 1'b0;
    end else if (!read_slot) begin
      compare_packet_valid <= slot_packet_valid;
    end
  end

  logic compare_packet_clock;

  clock_gate u_compare_packet_gate (
    .clk         (clk),
    .enable      (!read_slot && slot_packet_valid),
    .test_enable (test_mode),
    .gated_clk   (compare_packet_clock)
  );

  always_ff @(posedge compare_packet_clock) begin
    compare_packet <= slot_packet;
  end

  always_ff @(posedge compare_clk) begin
    compare_aging <= op_aging;
    compare_hit <= hit;
    compare_victim <= !hit && way_valid[0] && way_valid[1];
    compare_write <= op_aging ? aging_write : packet_write;
    compare_way <= select_way;
    compare_has_entry <= entry_free;
    compare_set <= op_set;
  end

endmodule
