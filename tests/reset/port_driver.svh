// Ports, register ring and metadata helpers shared by the reset and power benches.

  // PORTS
  // Every input starts unknown; the bench gives each one a value after time 0.
  logic         core_rst_n;
  logic         exp_rst_n;
  logic         ring_rst_n;
  logic         meta_valid;
  logic         meta_ready;
  logic [199:0] meta_data;
  logic         annot_valid;
  logic         annot_ready;
  logic [15:0]  annot_data;
  logic         tracker_ready;
  logic         exp_tvalid;
  logic         exp_tready;
  logic [63:0]  exp_tdata;
  logic         exp_tlast;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         mbist_mode;

  flow_tracker dut (
    .core_clk       (core_clk),
    .exp_clk        (exp_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .exp_rst_n      (exp_rst_n),
    .ring_rst_n     (ring_rst_n),
    .meta_valid     (meta_valid),
    .meta_ready     (meta_ready),
    .meta_data      (meta_data),
    .annot_valid    (annot_valid),
    .annot_ready    (annot_ready),
    .annot_data     (annot_data),
    .tracker_ready  (tracker_ready),
    .exp_tvalid     (exp_tvalid),
    .exp_tready     (exp_tready),
    .exp_tdata      (exp_tdata),
    .exp_tlast      (exp_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode)
  );

  // FUNCTIONAL PIN VALUES
  task automatic functional_pins();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_mode = 1'b0;
    meta_valid = 1'b0;
    annot_ready = 1'b1;
    exp_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // REGISTER RING
  // Frames of seven bytes leave at falling edges of ring_clk; the response is
  // collected from ring_out_* byte by byte.
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] SCAN_INTERVAL = 16'h0005;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] PACKETS = 16'h0010;

  logic [55:0] ring_response;
  int          ring_response_bytes = 0;
  int          ring_responses = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_response = {ring_response[47:0], ring_out_data};
      ring_response_bytes++;
      if (ring_response_bytes == 7) begin
        ring_responses++;
        ring_response_bytes = 0;
      end
    end else begin
      ring_response_bytes = 0;
    end
  end

  task automatic ring_access(logic write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    logic [55:0] frame;
    int responses;
    frame = {1'b0, write, 6'd0, address, data};
    responses = ring_responses;
    @(negedge ring_clk);
    for (int i = 0; i < 7; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[55 - 8 * i -: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int wait_cycles = 0; wait_cycles < 64 && ring_responses == responses; wait_cycles++)
      @(negedge ring_clk);
    if (ring_responses == responses)
      $error("no ring response to the access of %h", address);
    else if (ring_response[49:48] !== 2'b00)
      $error("ring access of %h ended with status %b", address, ring_response[49:48]);
    read_data = ring_response[31:0];
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] echoed;
    ring_access(1'b1, address, data, echoed);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    ring_access(1'b0, address, '0, data);
  endtask

  // METADATA
  localparam logic [7:0] FIN = 8'h01;
  localparam logic [7:0] SYN = 8'h02;
  localparam logic [7:0] RST = 8'h04;
  localparam logic [7:0] PSH = 8'h08;
  localparam logic [7:0] ACK = 8'h10;

  function automatic logic [199:0] metadata(logic [31:0] source, logic [31:0] destination,
                                            logic [15:0] source_port, logic [15:0] destination_port,
                                            logic [7:0] flags, logic [31:0] sequence_number,
                                            logic [15:0] length, logic [4:0] ingress, logic [31:0] timestamp);
    return {source, destination, source_port, destination_port, 8'd6, flags, sequence_number, length,
            ingress, 3'b000, timestamp};
  endfunction

  // One word offered from a falling edge until the block takes it, or given up
  // after a thousand cycles.
  int packets_taken = 0;

  task automatic send_packet(logic [199:0] word);
    int waited;
    meta_valid = 1'b1;
    meta_data = word;
    for (waited = 0; meta_ready !== 1'b1 && waited < 1000; waited++)
      @(negedge core_clk);
    if (meta_ready !== 1'b1) begin
      $error("metadata word not taken in %0d cycles", waited);
    end else begin
      @(negedge core_clk);
      packets_taken++;
    end
    meta_valid = 1'b0;
  endtask
