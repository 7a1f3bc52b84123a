// Per-port packet, payload byte and new-flow counters with a snapshot read.
module port_stats (
  input  logic        clk,
  input  logic        rst_n,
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_port <= '0;
      pending_bytes <= '0;
      pending_new <= 1'b0;
    end else if (event_valid) begin
      pending_valid <= 1'b1;
      pending_port <= event_port;
      pending_bytes <= event_bytes;
      pending_new <= event_new;
    end else if (!stats_read) begin
      pending_valid <= 1'b0;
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
  assign update = pending_valid && !stats_read && (pending_port < 5'(PORTS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        packets[p] <= '0;
        bytes[p] <= '0;
        new_flows[p] <= '0;
      end
    end else if (update) begin
      packets[pending_port] <= select_packets + 32'd1;
      bytes[pending_port] <= select_bytes + 40'(pending_bytes);
      new_flows[pending_port] <= select_new_flows + 24'(pending_new);
    end
  end

  // READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_bytes <= '0;
      snapshot_new_flows <= '0;
      stats_data <= '0;
    end else if (stats_read) begin
      case (stats_field)
        2'd0: begin
          snapshot_bytes <= select_bytes;
          snapshot_new_flows <= select_new_flows;
          stats_data <= select_packets;
        end
        2'd1: stats_data <= snapshot_bytes[31:0];
        2'd2: stats_data <= 32'(snapshot_bytes[39:32]);
        default: stats_data <= 32'(snapshot_new_flows);
      endcase
    end
  end

endmodule
