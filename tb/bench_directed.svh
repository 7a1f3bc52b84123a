  // FORWARDING
  // A frame for another node leaves byte for byte one ring cycle after it
  // arrives, and this block sends nothing of its own for it.
  task automatic check_forwarding(logic [55:0] frame, logic [55:0] expected);
    clear_ring_frames();
    ring_send(frame, 7);
    wait_ring_frame(8);
    if (ring_frames.size() == 0) begin
      mismatch($sformatf("frame %h not forwarded", frame));
      return;
    end
    if (ring_frames[0] !== expected)
      mismatch($sformatf("frame %h forwarded as %h, expected %h", frame, ring_frames[0], expected));
    if (ring_frame_cycles[0] != ring_last_byte_cycle - 5)
      mismatch($sformatf("frame %h forwarded %0d ring cycles after it arrived", frame,
                         ring_frame_cycles[0] - ring_last_byte_cycle + 6));
    clear_ring_frames();
    repeat (24) @(negedge ring_clk);
    if (ring_frames.size() != 0)
      mismatch($sformatf("frame %h was forwarded and also answered", frame));
  endtask

  // RING RUN
  task automatic check_defaults();
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'd0, "CONTROL");
    expect_register(REG_HASH_SEED, 32'd0, "HASH_SEED");
    expect_register(REG_IDLE_TIMEOUT, DEFAULT_IDLE_TIMEOUT, "IDLE_TIMEOUT");
    expect_register(REG_MIN_EVICT_AGE, DEFAULT_MIN_EVICT_AGE, "MIN_EVICT_AGE");
    expect_register(REG_SCAN_INTERVAL, DEFAULT_SCAN_INTERVAL, "SCAN_INTERVAL");
    expect_register(REG_TICK_CYCLES, DEFAULT_TICK_CYCLES, "TICK_CYCLES");
    expect_register(REG_STATUS, 32'h1, "STATUS");
    for (int address = REG_PACKETS; address <= REG_INSERTS; address++)
      expect_register(16'(address), 32'd0, "counter");
    expect_register(REG_MBIST_CONTROL, 32'd0, "MBIST_CONTROL");
    expect_register(REG_MBIST_STATUS, 32'd0, "MBIST_STATUS");
    check_port(0, 32'd0, 40'd0, 24'd0);
    check_port(23, 32'd0, 40'd0, 24'd0);
  endtask

  task automatic check_read_write();
    logic [31:0] value;
    write_register(REG_IDLE_TIMEOUT, 32'hffff_ffff);
    expect_register(REG_IDLE_TIMEOUT, 32'hffff_ffff, "IDLE_TIMEOUT");
    write_register(REG_IDLE_TIMEOUT, 32'h5a5a_0001);
    expect_register(REG_IDLE_TIMEOUT, 32'h5a5a_0001, "IDLE_TIMEOUT");
    write_register(REG_MIN_EVICT_AGE, 32'hffff_ffff);
    expect_register(REG_MIN_EVICT_AGE, 32'hffff_ffff, "MIN_EVICT_AGE");
    write_register(REG_MIN_EVICT_AGE, DEFAULT_MIN_EVICT_AGE);
    expect_register(REG_MIN_EVICT_AGE, DEFAULT_MIN_EVICT_AGE, "MIN_EVICT_AGE");
    write_register(REG_SCAN_INTERVAL, 32'hffff_a5c3);
    expect_register(REG_SCAN_INTERVAL, 32'h0000_a5c3, "SCAN_INTERVAL");
    write_register(REG_SCAN_INTERVAL, 32'd0);
    expect_register(REG_SCAN_INTERVAL, 32'd0, "SCAN_INTERVAL");
    write_register(REG_TICK_CYCLES, 32'hffff_ff5a);
    expect_register(REG_TICK_CYCLES, 32'h0000_005a, "TICK_CYCLES");
    write_register(REG_TICK_CYCLES, DEFAULT_TICK_CYCLES);
    expect_register(REG_TICK_CYCLES, DEFAULT_TICK_CYCLES, "TICK_CYCLES");

    // an accepted seed write starts a sweep
    write_register(REG_HASH_SEED, 32'h9e37_79b9);
    read_register(REG_STATUS, value);
    if (value[1:0] !== 2'b10)
      mismatch($sformatf("STATUS %h just after a seed write, expected a sweep running", value));
    wait_tracker_ready(4000);
    expect_register(REG_HASH_SEED, 32'h9e37_79b9, "HASH_SEED");
    expect_register(REG_STATUS, 32'h1, "STATUS after the sweep");

    write_register(REG_CONTROL, 32'hffff_ffff);
    expect_register(REG_CONTROL, 32'h1, "CONTROL");

    // refused writes
    expect_write_status(REG_HASH_SEED, 32'h0000_1234, STATUS_ERROR, "HASH_SEED with tracking enabled");
    expect_register(REG_HASH_SEED, 32'h9e37_79b9, "HASH_SEED after a refused write");
    expect_register(REG_STATUS, 32'h1, "STATUS after a refused seed write");
    expect_write_status(REG_MBIST_CONTROL, 32'h1, STATUS_ERROR, "MBIST_CONTROL outside MBIST mode");
    expect_register(REG_MBIST_STATUS, 32'd0, "MBIST_STATUS after a refused START");
  endtask

  task automatic check_addresses();
    logic [15:0] unmapped [10] = '{16'h0007, 16'h0009, 16'h000f, 16'h0016, 16'h001f, 16'h0022, 16'h00ff,
                                   16'h0160, 16'h8000, 16'hffff};
    foreach (unmapped[i])
      expect_read_status(unmapped[i], STATUS_UNMAPPED);
    expect_write_status(16'h0007, 32'h1, STATUS_UNMAPPED, "unmapped address 0007");
    expect_write_status(16'h0160, 32'h1, STATUS_UNMAPPED, "unmapped address 0160");
  endtask

  task automatic check_frames();
    logic [1:0] status;
    logic [31:0] value;

    // forwarding
    check_forwarding({2'b00, 6'd3, 16'h0001, 32'h0}, {2'b00, 6'd2, 16'h0001, 32'h0});
    check_forwarding({2'b01, 6'd63, REG_HASH_SEED, 32'hdead_beef}, {2'b01, 6'd62, REG_HASH_SEED, 32'hdead_beef});
    check_forwarding({2'b01, 6'd1, REG_CONTROL, 32'h0}, {2'b01, 6'd0, REG_CONTROL, 32'h0});
    check_forwarding({2'b10, 6'd1, 16'h0003, 32'h1}, {2'b10, 6'd1, 16'h0003, 32'h1});
    check_forwarding({2'b11, 6'd63, 16'h1234, 32'h5678_9abc}, {2'b11, 6'd63, 16'h1234, 32'h5678_9abc});
    expect_register(REG_HASH_SEED, 32'h9e37_79b9, "HASH_SEED after forwarded writes");
    expect_register(REG_CONTROL, 32'h1, "CONTROL after forwarded writes");

    // a frame cut short
    clear_ring_frames();
    ring_send({RING_WRITE, 6'd0, REG_IDLE_TIMEOUT, 32'h0000_4444}, 4);
    repeat (30) @(negedge ring_clk);
    if (ring_frames.size() != 0)
      mismatch("a cut-short frame was answered");
    expect_register(REG_IDLE_TIMEOUT, 32'h5a5a_0001, "IDLE_TIMEOUT after a cut-short frame");

    // a frame while the block still serves the previous one
    clear_ring_frames();
    ring_send({RING_WRITE, 6'd0, REG_IDLE_TIMEOUT, 32'h0000_5555}, 7);
    ring_send({RING_WRITE, 6'd0, REG_IDLE_TIMEOUT, 32'h0000_6666}, 7);
    repeat (40) @(negedge ring_clk);
    if (ring_frames.size() != 1)
      mismatch($sformatf("%0d responses to a request and a frame sent while it was served", ring_frames.size()));
    expect_register(REG_IDLE_TIMEOUT, 32'h0000_5555, "IDLE_TIMEOUT after a frame sent while serving");
  endtask

  // Reads of PORT_BYTES_*[p] and PORT_NEW_FLOWS[p] return what the last read of
  // PORT_PACKETS[p] captured, not the live counts.
  task automatic check_port_snapshots();
    int flow;
    logic [31:0] packets;
    logic [39:0] bytes;
    logic [23:0] new_flows;

    flow = connection_in_free_set();
    connections[flow].ingress_port = 5'd5;
    open_connection(flow);
    exchange_data(flow, 2);
    finish_traffic();
    packets = flow_tracker_model::port_packets[5];
    bytes = flow_tracker_model::port_bytes[5];
    new_flows = flow_tracker_model::port_new_flows[5];
    expect_register(16'h0114, packets, "PORT_PACKETS[5]");
    exchange_data(flow, 2);
    finish_traffic();
    expect_register(16'h0115, bytes[31:0], "PORT_BYTES_LO[5] snapshot");
    expect_register(16'h0116, {24'b0, bytes[39:32]}, "PORT_BYTES_HI[5] snapshot");
    expect_register(16'h0117, {8'b0, new_flows}, "PORT_NEW_FLOWS[5] snapshot");
    check_port(5, flow_tracker_model::port_packets[5], flow_tracker_model::port_bytes[5],
               flow_tracker_model::port_new_flows[5]);
  endtask

  // A seed write while packets flow, with tracking off. The flows of before
  // come back as new, and after the scanner has aged everything nothing of
  // before the sweep may leave.
  task automatic check_seed_change();
    int flows [8];
    logic [31:0] value;

    for (int i = 0; i < 8; i++) begin
      flows[i] = connection_in_free_set();
      open_connection(flows[i]);
      exchange_data(flows[i], 2);
    end
    close_connection(flows[0]);
    reset_connection(flows[1]);
    finish_traffic();
    write_register(REG_CONTROL, 32'd0);

    fork
      for (int i = 0; i < 30; i++)
        exchange_data(flows[i % 8], 1);
      begin
        core_cycles(20);
        write_register(REG_HASH_SEED, 32'h0bad_5eed);
        read_register(REG_STATUS, value);
        if (value[0] !== 1'b0)
          mismatch($sformatf("STATUS %h just after a seed write in traffic", value));
      end
    join
    finish_traffic();
    wait_tracker_ready(4000);
    write_register(REG_CONTROL, 32'd1);

    for (int i = 0; i < 8; i++)
      exchange_data(flows[i], 2);
    for (int i = 2; i < 6; i++)
      close_connection(flows[i]);
    finish_traffic();

    settle_scan(packet_time_us + 32'd100, 32'd4, packets_accepted);
    write_register(REG_IDLE_TIMEOUT, 32'd4);
    write_register(REG_SCAN_INTERVAL, 32'd2);
    core_cycles(3500);
    write_register(REG_SCAN_INTERVAL, 32'd0);
    finish_traffic();
  endtask

  // A seed write with meta_valid held high, so that a packet waits in every
  // slot. None may be taken from the response's first byte until the sweep
  // ends, and afterwards every flow of before is new.
  task automatic check_seed_drain();
    int flows [8];
    bit sending;
    bit blocked;
    bit swept;
    int waited;

    for (int i = 0; i < 8; i++) begin
      flows[i] = connection_in_free_set();
      open_connection(flows[i]);
    end
    finish_traffic();
    write_register(REG_CONTROL, 32'd0);

    sending = 1'b1;
    blocked = 1'b0;
    swept = 1'b0;
    fork
      for (int i = 0; sending; i++)
        exchange_data(flows[i % 8], 1);
      while (!swept) begin
        @(posedge core_clk);
        if (blocked && meta_valid && meta_ready)
          mismatch("packet taken between a seed write and the end of its sweep");
      end
      begin
        core_cycles(10);
        fork
          write_register(REG_HASH_SEED, 32'h7f4a_7c15);
          begin
            @(posedge ring_clk iff ring_out_valid);
            blocked = 1'b1;
          end
        join
        waited = 0;
        while (tracker_ready && waited < 1000) begin
          @(negedge core_clk);
          waited++;
        end
        if (tracker_ready)
          mismatch("tracker_ready never fell after a seed write in traffic");
        wait_tracker_ready(4000);
        blocked = 1'b0;
        core_cycles(2);
        swept = 1'b1;
        sending = 1'b0;
      end
    join
    finish_traffic();

    write_register(REG_CONTROL, 32'd1);
    for (int i = 0; i < 8; i++)
      exchange_data(flows[i], 1);
    finish_traffic();
  endtask

  task automatic run_ring();
    use_model = 1'b1;
    wait_tracker_ready(4000);
    check_defaults();
    check_read_write();
    check_addresses();
    check_frames();
    check_port_snapshots();
    check_seed_change();
    check_seed_drain();
    check_model_counters(1'b1);
    expect_register(REG_DEFERRED, 32'd0, "DEFERRED");
  endtask

  // MEMORY SELF-TEST
  task automatic enter_mbist();
    fork
      hold_core_reset(8);
      begin
        wait (!core_rst_n);
        mbist_mode = 1'b1;
      end
    join
  endtask

  task automatic leave_mbist();
    fork
      hold_core_reset(8);
      begin
        wait (!core_rst_n);
        mbist_mode = 1'b0;
      end
    join
    wait_tracker_ready(4000);
    expect_register(REG_STATUS, 32'h1, "STATUS after leaving MBIST mode");
  endtask

  task automatic run_march(output logic [31:0] result);
    logic [1:0] status;
    logic [31:0] value;
    bit running_seen;
    int polls;

    expect_register(REG_STATUS, 32'h4, "STATUS in MBIST mode");
    expect_register(REG_MBIST_STATUS, 32'd0, "MBIST_STATUS before START");
    write_register(REG_MBIST_CONTROL, 32'h1);
    expect_register(REG_MBIST_CONTROL, 32'd0, "MBIST_CONTROL after START");

    // a START while the test runs is ignored
    ring_access(RING_WRITE, REG_MBIST_CONTROL, 32'h1, status, value);

    running_seen = 1'b0;
    polls = 0;
    do begin
      read_register(REG_MBIST_STATUS, value);
      if (value[1])
        running_seen = 1'b1;
      polls++;
    end while (!value[0] && polls < 400);
    if (!running_seen)
      mismatch("MBIST_STATUS never showed the test running");
    result = value;
  endtask

  task automatic expect_march_pass();
    logic [31:0] result;
    run_march(result);
    if (result !== 32'h5)
      mismatch($sformatf("MBIST_STATUS %h at the end of the test, expected done and pass", result));
  endtask

  // Entry during the sweep that follows a reset, and again in mid-traffic.
  task automatic run_mbist();
    core_cycles(200);
    if (tracker_ready)
      mismatch("tracker_ready high during the first init sweep");
    enter_mbist();
    expect_march_pass();
    leave_mbist();

    start_tracking();
    open_live_connections(8);
    traffic_running = 1'b1;
    fork
      background_traffic(8);
      begin
        core_cycles(100);
        enter_mbist();
        traffic_running = 1'b0;
      end
    join
    expect_march_pass();
    leave_mbist();

    expect_write_status(REG_MBIST_CONTROL, 32'h1, STATUS_ERROR, "MBIST_CONTROL in functional mode");
    expect_register(REG_MBIST_STATUS, 32'd0, "MBIST_STATUS after a refused START");
  endtask

  // The macro models place the faults that +sram_fault and
  // +sram_decoder_fault name, and +fault_macros lists the numbers of the
  // faulty macros in MBIST_STATUS. Their fail flags must be the only ones set.
  task automatic run_mbist_fault();
    string list;
    int macro;
    bit readable;
    logic [31:0] expected;
    logic [31:0] result;

    expected = 32'h1;
    readable = $value$plusargs("fault_macros=%s", list) && list.len() > 0;
    macro = 0;
    for (int i = 0; readable && i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        readable = macro <= 11 && i > 0 && list[i - 1] != ",";
        if (readable)
          expected[16 + macro] = 1'b1;
        macro = 0;
      end else if (list[i] >= "0" && list[i] <= "9") begin
        macro = 10 * macro + int'(list[i] - "0");
      end else begin
        readable = 1'b0;
      end
    end
    if (!readable) begin
      mismatch("run mbist_fault needs +fault_macros=N[,N...], each N from 0 to 11");
      return;
    end

    wait_tracker_ready(4000);
    enter_mbist();
    run_march(result);
    if (result !== expected)
      mismatch($sformatf("MBIST_STATUS %h with faults in macros %s, expected %h", result, list, expected));
    leave_mbist();
  endtask
