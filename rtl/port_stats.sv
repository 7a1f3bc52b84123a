// Per-port packet, payload byte and new-flow counters with a snapshot read.
module port_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        event_valid,
  input  logic [4:0]  event_port,
  input  logic [15:0] event_bytes,
  input  logic        event_new,
  input  logic        stats_read,
  input  logic [4:0]  stats_port,
  input  logic [1:0]  stats_field,
  output logic [31:0] stats_data
);

  localparam int PORTS = 24;

  logic [31:0] packets   [PORTS];
  logic [39:0] bytes     [PORTS];
  logic [23:0] new_flows [PORTS];

  logic        pending_valid;
  logic [4:0]  pending_port;
  logic [15:0] pending_bytes;
  logic        pending_new;

  logic [4:0]  select_port;
  logic [31:0] select_packets;
  logic [39:0] select_bytes;
  logic [23:0] select_new_flows;
  logic        update;

  logic [39:0] snapshot_bytes;
  logic [23:0] snapshot_new_flows;

  // EVENT REGISTER
  // A read takes the counter mux for its cycle and the event waits one cycle.
  // Events come at most every second cycle and reads never on consecutive cycles, so one entry is enough.
  logic event_clock;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (event_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (event_valid) begin
      pending_valid <= 1'b1;
    end else if (!stats_read) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge event_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_port <= '0;
      pending_bytes <= '0;
      pending_new <= 1'b0;
    end else begin
      pending_port <= event_port;
      pending_bytes <= event_bytes;
      pending_new <= event_new;
    end
  end

  // COUNTER SELECT
  assign select_port = stats_read ? stats_port : pending_port;

  always_comb begin
    select_packets = '0;
    select_bytes = '0;
    select_new_flows = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (select_port == 5'(p)) begin
        select_packets = packets[p];
        select_bytes = bytes[p];
        select_new_flows = new_flows[p];
      end
    end
  end

  // COUNTER UPDATE
  // Each port's counters have a clock gate of their own, so a port without
  // traffic, and every port in idle, sees no clock edge.
  assign update = pending_valid && !stats_read && (pending_port < 5'(PORTS));

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic port_clock;

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      ((update && pending_port == 5'(p)) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock or negedge rst_n) begin
      if (!rst_n) begin
        packets[p] <= '0;
        bytes[p] <= '0;
        new_flows[p] <= '0;
      end else begin
        packets[p] <= select_packets + 32'd1;
        bytes[p] <= select_bytes + 40'(pending_bytes);
        new_flows[p] <= select_new_flows + 24'(pending_new);
      end
    end
  end

  // READ
  logic read_clock;
  logic snapshot_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stats_read || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (read_clock)
  );

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      ((stats_read && stats_field == 2'd0) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_bytes <= '0;
      snapshot_new_flows <= '0;
    end else begin
      snapshot_bytes <= select_bytes;
      snapshot_new_flows <= select_new_flows;
    end
  end

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      stats_data <= '0;
    end else begin
      case (stats_field)
        2'd0: stats_data <= select_packets;
        2'd1: stats_data <= snapshot_bytes[31:0];
        2'd2: stats_data <= 32'(snapshot_bytes[39:32]);
        default: stats_data <= 32'(snapshot_new_flows);
      endcase
    end
  end

endmodule
