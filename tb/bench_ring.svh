  // RING OUTPUT MONITOR
  logic [55:0] ring_frames [$];
  longint      ring_frame_cycles [$];   // ring cycle of each frame's first byte
  logic [55:0] ring_shift = '0;
  int          ring_bytes = 0;
  longint      ring_first_cycle = 0;
  longint      ring_last_byte_cycle = 0;

  always @(posedge ring_clk) begin
    if (checks_on && !ring_rst_n) begin
      if (ring_out_valid)
        mismatch("ring_out_valid high during ring reset");
      ring_bytes = 0;
    end else if (checks_on && ring_out_valid) begin
      if (ring_bytes == 0)
        ring_first_cycle = ring_cycle;
      ring_shift = {ring_shift[47:0], ring_out_data};
      ring_bytes++;
      if (ring_bytes == 7) begin
        ring_frames.push_back(ring_shift);
        ring_frame_cycles.push_back(ring_first_cycle);
        ring_bytes = 0;
      end
    end else if (checks_on && ring_bytes != 0) begin
      mismatch($sformatf("ring output frame cut short after %0d bytes", ring_bytes));
      ring_bytes = 0;
    end
  end

  // RING CODES
  localparam logic [1:0] RING_READ = 2'b00;
  localparam logic [1:0] RING_WRITE = 2'b01;

  // RING MASTER
  // Bytes go out at falling edges on consecutive ring cycles, one cycle after
  // the previous frame at the earliest.
  int ring_bytes_driven = 0;

  task automatic ring_send(logic [55:0] frame, int bytes);
    @(negedge ring_clk);
    for (int i = 0; i < bytes; i++) begin
      ring_bytes_driven = i;
      ring_in_valid = 1'b1;
      ring_in_data = frame[55 - 8 * i -: 8];
      ring_last_byte_cycle = ring_cycle;
      @(negedge ring_clk);
    end
    ring_bytes_driven = bytes;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic clear_ring_frames();
    ring_frames.delete();
    ring_frame_cycles.delete();
  endtask

  task automatic wait_ring_frame(int limit);
    int waited;
    waited = 0;
    while (ring_frames.size() == 0 && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
  endtask

  // One transaction with this block. The latency limit holds only while the
  // core domain runs, so callers that reset it pass timed = 0.
  task automatic ring_access(logic [1:0] op, logic [15:0] address, logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data, input bit timed = 1'b1);
    logic [55:0] response;
    longint latency;
    string access;
    access = (op == RING_WRITE) ? "write" : "read";
    access = $sformatf("%s of %h", access, address);
    clear_ring_frames();
    ring_send({op, 6'd0, address, data}, 7);
    wait_ring_frame(64);
    if (ring_frames.size() == 0) begin
      mismatch($sformatf("no ring response to the %s", access));
      status = 2'b11;
      read_data = '0;
      return;
    end
    response = ring_frames.pop_front();
    latency = ring_frame_cycles.pop_front() - ring_last_byte_cycle;
    status = response[49:48];
    read_data = response[31:0];
    if (response[55:50] !== 6'b100000)
      mismatch($sformatf("response to the %s starts with %h", access, response[55:48]));
    if (response[47:32] !== address)
      mismatch($sformatf("response to the %s echoes address %h", access, response[47:32]));
    if (op == 2'b01 && response[31:0] !== data)
      mismatch($sformatf("response to the %s echoes data %h, not %h", access, response[31:0], data));
    if (timed && latency > 16)
      mismatch($sformatf("response to the %s left %0d ring cycles after the request", access, latency));
  endtask

  // REGISTERS
  localparam logic [1:0] STATUS_DONE = 2'b00;
  localparam logic [1:0] STATUS_ERROR = 2'b01;
  localparam logic [1:0] STATUS_UNMAPPED = 2'b10;

  function automatic void note_register_write(logic [15:0] address, logic [31:0] value);
    case (address)
      REG_CONTROL: flow_tracker_model::track_enable = value[0];
      REG_HASH_SEED: begin
        flow_tracker_model::hash_seed = value;
        flow_tracker_model::clear_table();
      end
      REG_MIN_EVICT_AGE: flow_tracker_model::min_evict_age = value;
      default: ;
    endcase
  endfunction

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    logic [1:0] status;
    ring_access(RING_READ, address, '0, status, value);
    if (status !== STATUS_DONE)
      mismatch($sformatf("read of %h: status %b", address, status));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      mismatch($sformatf("%s (%h): expected %h, seen %h", name, address, expected, value));
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [1:0] status;
    logic [31:0] echoed;
    ring_access(RING_WRITE, address, value, status, echoed);
    if (status !== STATUS_DONE)
      mismatch($sformatf("write of %h to %h: status %b", value, address, status));
    else
      note_register_write(address, value);
  endtask

  task automatic expect_write_status(logic [15:0] address, logic [31:0] value, logic [1:0] expected, string name);
    logic [1:0] status;
    logic [31:0] echoed;
    ring_access(RING_WRITE, address, value, status, echoed);
    if (status !== expected)
      mismatch($sformatf("write of %h to %s: expected status %b, seen %b", value, name, expected, status));
  endtask

  task automatic expect_read_status(logic [15:0] address, logic [1:0] expected);
    logic [1:0] status;
    logic [31:0] value;
    ring_access(RING_READ, address, '0, status, value);
    if (status !== expected)
      mismatch($sformatf("read of %h: expected status %b, seen %b", address, expected, status));
  endtask

  task automatic check_port(int port, logic [31:0] packets, logic [39:0] bytes, logic [23:0] new_flows);
    logic [15:0] base;
    base = 16'h0100 + 16'(4 * port);
    expect_register(base, packets, $sformatf("PORT_PACKETS[%0d]", port));
    expect_register(base + 16'd1, bytes[31:0], $sformatf("PORT_BYTES_LO[%0d]", port));
    expect_register(base + 16'd2, {24'b0, bytes[39:32]}, $sformatf("PORT_BYTES_HI[%0d]", port));
    expect_register(base + 16'd3, {8'b0, new_flows}, $sformatf("PORT_NEW_FLOWS[%0d]", port));
  endtask

  task automatic check_model_counters(bit exported_checked);
    expect_register(REG_PACKETS, flow_tracker_model::packets_count, "PACKETS");
    expect_register(REG_UNTRACKED, flow_tracker_model::untracked_count, "UNTRACKED");
    expect_register(REG_INSERTS, flow_tracker_model::inserts_count, "INSERTS");
    if (exported_checked)
      expect_register(REG_EXPORTED, flow_tracker_model::exported_count, "EXPORTED");
    for (int port = 0; port < PORTS; port++)
      if (flow_tracker_model::port_packets[port] != 0)
        check_port(port, flow_tracker_model::port_packets[port], flow_tracker_model::port_bytes[port],
                   flow_tracker_model::port_new_flows[port]);
  endtask

  task automatic wait_tracker_ready(int limit);
    int waited;
    waited = 0;
    while (!tracker_ready && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!tracker_ready)
      mismatch($sformatf("tracker_ready still low %0d cycles on", limit));
  endtask
