// Configuration, status and event counters, served to the ring node across the clock domains.
module register_file
  import flow_tracker_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // ring node, held by the ring domain while request_valid is high
  input  logic        request_valid,
  input  logic        node_alive,          // ring domain: the ring node sees this domain out of reset
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        request_ready,
  output logic        response_valid,
  output logic [1:0]  response_status,
  output logic [31:0] response_data,

  // configuration
  output logic        track_enable,
  output logic [31:0] hash_seed,
  output logic [31:0] idle_timeout,
  output logic [31:0] min_evict_age,
  output logic [15:0] scan_interval,
  output logic [7:0]  tick_cycles,
  output logic        seed_write,
  output logic        mbist_start,

  // events
  input  logic        count_packet,
  input  logic        count_untracked,
  input  logic        count_exported,
  input  logic        count_evict_drop,
  input  logic        count_flush_drop,
  input  logic        count_deferred,
  input  logic        count_insert,

  // status
  input  logic        tracker_ready,
  input  logic        sweep_running,
  input  logic        mbist_mode,
  input  logic        export_in_reset,
  input  logic        mbist_done,
  input  logic        mbist_running,
  input  logic        mbist_pass,
  input  logic [MBIST_MACROS-1:0] mbist_fail,

  // port statistics
  output logic        stats_read,
  output logic [4:0]  stats_port,
  output logic [1:0]  stats_field,
  input  logic [31:0] stats_data
);

  localparam logic [1:0] STATUS_DONE     = 2'b00;
  localparam logic [1:0] STATUS_ERROR    = 2'b01;
  localparam logic [1:0] STATUS_UNMAPPED = 2'b10;

`ifdef FLOWS_2048
  localparam logic [31:0] BLOCK_ID = 32'h464C_5432;
`else
  localparam logic [31:0] BLOCK_ID = 32'h464C_5452;
`endif

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDRESS_ID            = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL       = 16'h0001;
  localparam logic [15:0] ADDRESS_HASH_SEED     = 16'h0002;
  localparam logic [15:0] ADDRESS_IDLE_TIMEOUT  = 16'h0003;
  localparam logic [15:0] ADDRESS_MIN_EVICT_AGE = 16'h0004;
  localparam logic [15:0] ADDRESS_SCAN_INTERVAL = 16'h0005;
  localparam logic [15:0] ADDRESS_TICK_CYCLES   = 16'h0006;
  localparam logic [15:0] ADDRESS_STATUS        = 16'h0008;
  localparam logic [15:0] ADDRESS_PACKETS       = 16'h0010;
  localparam logic [15:0] ADDRESS_UNTRACKED     = 16'h0011;
  localparam logic [15:0] ADDRESS_EXPORTED      = 16'h0012;
  localparam logic [15:0] ADDRESS_EXPORT_DROPS  = 16'h0013;
  localparam logic [15:0] ADDRESS_DEFERRED      = 16'h0014;
  localparam logic [15:0] ADDRESS_INSERTS       = 16'h0015;
  localparam logic [15:0] ADDRESS_MBIST_CONTROL = 16'h0020;
  localparam logic [15:0] ADDRESS_MBIST_STATUS  = 16'h0021;
`ifdef FLOWS_2048
  localparam logic [15:0] ADDRESS_MBIST_STATUS_BANK1 = 16'h0022;
`endif

  localparam logic [31:0] RESET_IDLE_TIMEOUT  = 32'd30_000_000;
  localparam logic [31:0] RESET_MIN_EVICT_AGE = 32'd1_000_000;
  localparam logic [15:0] RESET_SCAN_INTERVAL = 16'd256;
  localparam logic [7:0]  RESET_TICK_CYCLES   = 8'd118;

  typedef enum logic [2:0] {
    ACCESS_WAIT_NODE,
    ACCESS_WAIT_LOW,
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_ANSWER,
    ACCESS_HOLD
  } access_state_t;

  access_state_t state;
  logic          request_seen;
  logic          node_alive_seen;
  logic [3:0]    node_alive_count;

  logic          access_write;
  logic [15:0]   access_address;
  logic [31:0]   access_data;

  logic          port_address;
  logic          known_address;
  logic          writable;
  logic          refused;
  logic          write_accepted;
  logic [31:0]   read_value;
  logic [1:0]    answer_status;

  logic [31:0]   packets;
  logic [31:0]   untracked;
  logic [31:0]   exported;
  logic [31:0]   export_drops;
  logic [31:0]   deferred;
  logic [31:0]   inserts;

  // REQUEST VIEW
  // Without reset, so that it keeps sampling while the core domain is in
  // reset and shows the request as it is at release.
  sync_bits #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request_valid),
    .data_out (request_seen)
  );

  // The ring node's view of this domain's reset, without reset for the same
  // reason.
  sync_bits #(.WIDTH(1), .STAGES(2)) u_node_alive_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (node_alive),
    .data_out (node_alive_seen)
  );

  // HANDSHAKE
  // After reset the core side first waits until it sees the ring node's view
  // of this domain low, so that the node has seen the reset, and then until
  // it has seen that view high for 16 cycles in a row with the request low.
  // A core reset that asserts while the node's synchronizer takes the
  // release of the one before can let the view rise for one ring cycle (40
  // ns, seen for at most seven core cycles) before it falls for the new
  // reset; 16 core cycles (at least 120 ns) pass no such pulse. A request
  // that the ring side raised or answered with an error around the reset is
  // therefore never served, and request_ready, which tells the ring side
  // when it may raise one, never rises before the node has seen the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_alive_count <= '0;
    end else if (state != ACCESS_WAIT_LOW || !node_alive_seen) begin
      node_alive_count <= '0;
    end else if (node_alive_count != 4'd15) begin
      node_alive_count <= node_alive_count + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ACCESS_WAIT_NODE;
      request_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      case (state)
        ACCESS_WAIT_NODE: begin
          if (!node_alive_seen) begin
            state <= ACCESS_WAIT_LOW;
          end
        end

        ACCESS_WAIT_LOW: begin
          if (node_alive_count == 4'd15 && node_alive_seen && !request_seen) begin
            request_ready <= 1'b1;
            state <= ACCESS_IDLE;
          end
        end

        ACCESS_IDLE: begin
          if (request_seen) begin
            request_ready <= 1'b0;
            state <= ACCESS_DECODE;
          end
        end

        ACCESS_DECODE: begin
          state <= ACCESS_ANSWER;
        end

        ACCESS_ANSWER: begin
          response_valid <= 1'b1;
          state <= ACCESS_HOLD;
        end

        ACCESS_HOLD: begin
          if (!request_seen) begin
            response_valid <= 1'b0;
            request_ready <= 1'b1;
            state <= ACCESS_IDLE;
          end
        end

        default: state <= ACCESS_WAIT_NODE;
      endcase
    end
  end

  // CAPTURED REQUEST
  // The ring side holds these fields while its request is high.
  logic request_clock;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (state == ACCESS_IDLE && request_seen),
    .test_enable (test_mode),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    access_write <= request_write;
    access_address <= request_address;
    access_data <= request_data;
  end

  // DECODE
  assign port_address = access_address[15:7] == 9'h002 && access_address[6:2] < 5'd24;

  always_comb begin
    known_address = 1'b1;
    writable = 1'b0;
    case (access_address)
      ADDRESS_CONTROL,
      ADDRESS_HASH_SEED,
      ADDRESS_IDLE_TIMEOUT,
      ADDRESS_MIN_EVICT_AGE,
      ADDRESS_SCAN_INTERVAL,
      ADDRESS_TICK_CYCLES,
      ADDRESS_MBIST_CONTROL: writable = 1'b1;
      ADDRESS_ID,
      ADDRESS_STATUS,
      ADDRESS_PACKETS,
      ADDRESS_UNTRACKED,
      ADDRESS_EXPORTED,
      ADDRESS_EXPORT_DROPS,
      ADDRESS_DEFERRED,
      ADDRESS_INSERTS,
`ifdef FLOWS_2048
      ADDRESS_MBIST_STATUS_BANK1,
`endif
      ADDRESS_MBIST_STATUS:  writable = 1'b0;
      default:               known_address = port_address;
    endcase
  end

  // A refused write changes nothing and answers with an error: read-only
  // registers, the hash seed while tracking is enabled, and the self-test
  // start outside MBIST mode.
  always_comb begin
    refused = 1'b0;
    if (access_write) begin
      if (!writable) begin
        refused = 1'b1;
      end else if (access_address == ADDRESS_HASH_SEED && track_enable) begin
        refused = 1'b1;
      end else if (access_address == ADDRESS_MBIST_CONTROL && !mbist_mode) begin
        refused = 1'b1;
      end
    end
  end

  assign write_accepted = state == ACCESS_DECODE && access_write && known_address && !refused;

  logic decode_clock;

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (state == ACCESS_DECODE),
    .test_enable (test_mode),
    .gated_clk   (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    if (!known_address) begin
      answer_status <= STATUS_UNMAPPED;
    end else if (refused) begin
      answer_status <= STATUS_ERROR;
    end else begin
      answer_status <= STATUS_DONE;
    end
  end

  // CONFIGURATION
  // A gate for each register, opened only by an accepted write to it.
  logic seed_clock;
  logic timeout_clock;
  logic evict_age_clock;
  logic interval_clock;
  logic tick_clock;

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      ((write_accepted && access_address == ADDRESS_HASH_SEED) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (seed_clock)
  );

  clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      ((write_accepted && access_address == ADDRESS_IDLE_TIMEOUT) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (timeout_clock)
  );

  clock_gate u_evict_age_gate (
    .clk         (clk),
    .enable      ((write_accepted && access_address == ADDRESS_MIN_EVICT_AGE) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (evict_age_clock)
  );

  clock_gate u_interval_gate (
    .clk         (clk),
    .enable      ((write_accepted && access_address == ADDRESS_SCAN_INTERVAL) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (interval_clock)
  );

  clock_gate u_tick_gate (
    .clk         (clk),
    .enable      ((write_accepted && access_address == ADDRESS_TICK_CYCLES) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (tick_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_enable <= 1'b0;
    end else if (write_accepted && access_address == ADDRESS_CONTROL) begin
      track_enable <= access_data[0];
    end
  end

  always_ff @(posedge seed_clock or negedge rst_n) begin
    if (!rst_n) begin
      hash_seed <= '0;
    end else begin
      hash_seed <= access_data;
    end
  end

  always_ff @(posedge timeout_clock or negedge rst_n) begin
    if (!rst_n) begin
      idle_timeout <= RESET_IDLE_TIMEOUT;
    end else begin
      idle_timeout <= access_data;
    end
  end

  always_ff @(posedge evict_age_clock or negedge rst_n) begin
    if (!rst_n) begin
      min_evict_age <= RESET_MIN_EVICT_AGE;
    end else begin
      min_evict_age <= access_data;
    end
  end

  always_ff @(posedge interval_clock or negedge rst_n) begin
    if (!rst_n) begin
      scan_interval <= RESET_SCAN_INTERVAL;
    end else begin
      scan_interval <= access_data[15:0];
    end
  end

  always_ff @(posedge tick_clock or negedge rst_n) begin
    if (!rst_n) begin
      tick_cycles <= RESET_TICK_CYCLES;
    end else begin
      tick_cycles <= access_data[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_write <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      seed_write <= write_accepted && access_address == ADDRESS_HASH_SEED;
      mbist_start <= write_accepted && access_address == ADDRESS_MBIST_CONTROL && access_data[0];
    end
  end

  // PORT STATISTICS READ
  // The port counters answer in the cycle after the read, the answer cycle.
  assign stats_read = state == ACCESS_DECODE && !access_write && port_address;
  assign stats_port = access_address[6:2];
  assign stats_field = access_address[1:0];

  // EVENT COUNTERS
  // Each counter is clocked only in the cycles of its own events.
  logic packets_clock;
  logic untracked_clock;
  logic exported_clock;
  logic drops_clock;
  logic deferred_clock;
  logic inserts_clock;

  clock_gate u_packets_gate (
    .clk         (clk),
    .enable      (count_packet || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (packets_clock)
  );

  clock_gate u_untracked_gate (
    .clk         (clk),
    .enable      (count_untracked || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (untracked_clock)
  );

  clock_gate u_exported_gate (
    .clk         (clk),
    .enable      (count_exported || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (exported_clock)
  );

  clock_gate u_drops_gate (
    .clk         (clk),
    .enable      (count_evict_drop || count_flush_drop || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (drops_clock)
  );

  clock_gate u_deferred_gate (
    .clk         (clk),
    .enable      (count_deferred || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (deferred_clock)
  );

  clock_gate u_inserts_gate (
    .clk         (clk),
    .enable      (count_insert || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (inserts_clock)
  );

  always_ff @(posedge packets_clock or negedge rst_n) begin
    if (!rst_n) begin
      packets <= '0;
    end else begin
      packets <= packets + 32'd1;
    end
  end

  always_ff @(posedge untracked_clock or negedge rst_n) begin
    if (!rst_n) begin
      untracked <= '0;
    end else begin
      untracked <= untracked + 32'd1;
    end
  end

  always_ff @(posedge exported_clock or negedge rst_n) begin
    if (!rst_n) begin
      exported <= '0;
    end else begin
      exported <= exported + 32'd1;
    end
  end

  always_ff @(posedge drops_clock or negedge rst_n) begin
    if (!rst_n) begin
      export_drops <= '0;
    end else begin
      export_drops <= export_drops + 32'(count_evict_drop) + 32'(count_flush_drop);
    end
  end

  always_ff @(posedge deferred_clock or negedge rst_n) begin
    if (!rst_n) begin
      deferred <= '0;
    end else begin
      deferred <= deferred + 32'd1;
    end
  end

  always_ff @(posedge inserts_clock or negedge rst_n) begin
    if (!rst_n) begin
      inserts <= '0;
    end else begin
      inserts <= inserts + 32'd1;
    end
  end

  // READ DATA
  always_comb begin
    case (access_address)
      ADDRESS_ID:            read_value = BLOCK_ID;
      ADDRESS_CONTROL:       read_value = {31'b0, track_enable};
      ADDRESS_HASH_SEED:     read_value = hash_seed;
      ADDRESS_IDLE_TIMEOUT:  read_value = idle_timeout;
      ADDRESS_MIN_EVICT_AGE: read_value = min_evict_age;
      ADDRESS_SCAN_INTERVAL: read_value = {16'b0, scan_interval};
      ADDRESS_TICK_CYCLES:   read_value = {24'b0, tick_cycles};
      ADDRESS_STATUS:        read_value = {28'b0, export_in_reset, mbist_mode, sweep_running, tracker_ready};
      ADDRESS_PACKETS:       read_value = packets;
      ADDRESS_UNTRACKED:     read_value = untracked;
      ADDRESS_EXPORTED:      read_value = exported;
      ADDRESS_EXPORT_DROPS:  read_value = export_drops;
      ADDRESS_DEFERRED:      read_value = deferred;
      ADDRESS_INSERTS:       read_value = inserts;
`ifdef FLOWS_2048
      ADDRESS_MBIST_STATUS:  read_value = {4'b0, mbist_fail[11:0], 13'b0, mbist_pass, mbist_running, mbist_done};
      ADDRESS_MBIST_STATUS_BANK1: read_value = {22'b0, mbist_fail[21:12]};
`else
      ADDRESS_MBIST_STATUS:  read_value = {4'b0, mbist_fail, 13'b0, mbist_pass, mbist_running, mbist_done};
`endif
      default:               read_value = port_address ? stats_data : 32'b0;
    endcase
  end

  // RESPONSE REGISTER
  // Without reset: the ring side samples it while the acknowledge is high,
  // and a core reset at that moment must not change it under the sample.
  logic response_clock;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (state == ACCESS_ANSWER),
    .test_enable (test_mode),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_status <= answer_status;
    response_data <= access_write ? access_data : read_value;
  end

endmodule
