// Register ring node: frame forwarding and the request handshake into the core domain.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,        // core domain reset, asynchronous to clk
  input  logic        test_mode,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        request_valid,
  output logic        core_alive,        // this node's view of the core domain out of reset
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        request_ready,     // core domain
  input  logic        response_valid,    // core domain
  input  logic [1:0]  response_status,   // core domain, stable while response_valid is high
  input  logic [31:0] response_data      // core domain, stable while response_valid is high
);

  localparam logic [1:0] STATUS_ERROR = 2'b01;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_ISSUE,
    NODE_REQUEST,
    NODE_RESPOND
  } node_state_t;

  typedef enum logic [1:0] {
    FRAME_DISCARD,
    FRAME_FORWARD,
    FRAME_CONSUME
  } frame_kind_t;

  node_state_t state;
  frame_kind_t frame_kind;
  logic [3:0]  byte_count;
  logic        frame_start;
  logic        frame_end;
  logic [1:0]  byte0_op;
  logic [5:0]  byte0_hop;
  logic        take_frame;

  logic        core_alive_n;
  logic        ack_seen;
  logic        ready_seen;

  logic [1:0]  answer_status;
  logic [31:0] answer_data;
  logic [2:0]  answer_index;
  logic [7:0]  answer_byte;

  // CORE DOMAIN STATE
  // The core reset is caught at once by a reset synchronizer of this domain
  // and leaves it two ring cycles after the core domain, so even the
  // shortest core reset is seen here. The sequence takes it only through two
  // more flops, as core_alive, which changes on ring clock edges alone. The
  // acknowledge and ready views are cleared by the ring reset only. The core
  // reset clears their sources, and core_alive rises again no earlier than
  // the fourth ring edge after the core reset asserts, when the views hold
  // only values sampled after it.
  reset_sync u_core_alive (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_alive_n)
  );

  sync_bits #(.WIDTH(1), .STAGES(2)) u_alive_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_alive_n),
    .data_out (core_alive)
  );

  sync_bits #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (response_valid),
    .data_out (ack_seen)
  );

  sync_bits #(.WIDTH(1), .STAGES(2)) u_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_ready),
    .data_out (ready_seen)
  );

  // FRAME POSITION
  assign frame_start = ring_in_valid && byte_count == 4'd0;
  assign frame_end = !ring_in_valid && byte_count != 4'd0;
  assign byte0_op = ring_in_data[7:6];
  assign byte0_hop = ring_in_data[5:0];

  // The count leaves reset at zero, so a frame that starts in the first
  // sampled cycle is served. The tail of a frame cut by the ring reset is
  // shorter than seven bytes and is discarded as a cut frame.
  logic position_clock;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (ring_in_valid || byte_count != 4'd0 || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (position_clock)
  );

  always_ff @(posedge position_clock or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
    end else if (!ring_in_valid) begin
      byte_count <= '0;
    end else if (byte_count != 4'd8) begin
      byte_count <= byte_count + 4'd1;
    end
  end

  always_ff @(posedge position_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_kind <= FRAME_DISCARD;
    end else if (frame_start) begin
      if (state != NODE_IDLE) begin
        frame_kind <= FRAME_DISCARD;
      end else if (take_frame) begin
        frame_kind <= FRAME_CONSUME;
      end else begin
        frame_kind <= FRAME_FORWARD;
      end
    end
  end

  // HELD REQUEST
  // No reset, so that a ring reset cannot change the fields while the core
  // domain takes them. Only a frame for this node loads them.
  assign take_frame = state == NODE_IDLE && byte0_op[1] == 1'b0 && byte0_hop == 6'd0;

  logic held_clock;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      ((frame_start && take_frame) || (ring_in_valid && frame_kind == FRAME_CONSUME)),
    .test_enable (test_mode),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (frame_start && take_frame) begin
      request_write <= byte0_op[0];
    end
    if (ring_in_valid && frame_kind == FRAME_CONSUME) begin
      case (byte_count)
        4'd1: request_address[15:8] <= ring_in_data;
        4'd2: request_address[7:0] <= ring_in_data;
        4'd3: request_data[31:24] <= ring_in_data;
        4'd4: request_data[23:16] <= ring_in_data;
        4'd5: request_data[15:8] <= ring_in_data;
        4'd6: request_data[7:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // ACCESS SEQUENCE
  // The state and request flag run on the ring clock. The answer registers
  // move only outside idle.
  logic answer_clock;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (state != NODE_IDLE || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= NODE_IDLE;
      request_valid <= 1'b0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (frame_end && frame_kind == FRAME_CONSUME && byte_count == 4'd7) begin
            state <= NODE_ISSUE;
          end
        end

        // A request is raised only when the core side has dropped the
        // acknowledge of the last one and is ready, which it is only after
        // it has seen the request low since its own reset.
        NODE_ISSUE: begin
          if (!core_alive) begin
            state <= NODE_RESPOND;
          end else if (ready_seen && !ack_seen) begin
            request_valid <= 1'b1;
            state <= NODE_REQUEST;
          end
        end

        NODE_REQUEST: begin
          if (!core_alive || ack_seen) begin
            request_valid <= 1'b0;
            state <= NODE_RESPOND;
          end
        end

        NODE_RESPOND: begin
          if (answer_index == 3'd6) begin
            state <= NODE_IDLE;
          end
        end

        default: state <= NODE_IDLE;
      endcase
    end
  end

  always_ff @(posedge answer_clock or negedge rst_n) begin
    if (!rst_n) begin
      answer_status <= '0;
      answer_data <= '0;
      answer_index <= '0;
    end else if (state == NODE_RESPOND) begin
      answer_index <= answer_index + 3'd1;
    end else if (!core_alive) begin
      answer_status <= STATUS_ERROR;
      answer_data <= request_data;
      answer_index <= '0;
    end else if (state == NODE_REQUEST && ack_seen) begin
      answer_status <= response_status;
      answer_data <= response_data;
      answer_index <= '0;
    end
  end

  // RESPONSE BYTES
  always_comb begin
    case (answer_index)
      3'd0: answer_byte = {6'b100000, answer_status};
      3'd1: answer_byte = request_address[15:8];
      3'd2: answer_byte = request_address[7:0];
      3'd3: answer_byte = answer_data[31:24];
      3'd4: answer_byte = answer_data[23:16];
      3'd5: answer_byte = answer_data[15:8];
      default: answer_byte = answer_data[7:0];
    endcase
  end

  // RING OUTPUT
  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (state == NODE_RESPOND || ring_in_valid || ring_out_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (state == NODE_RESPOND) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= answer_byte;
    end else if (frame_start && state == NODE_IDLE && !take_frame) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= byte0_op[1] ? ring_in_data : {byte0_op, byte0_hop - 6'd1};
    end else if (ring_in_valid && byte_count != 4'd0 && frame_kind == FRAME_FORWARD) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

endmodule
