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
`ifdef FLOWS_2048
    expect_register(REG_MBIST_STATUS_BANK1, 32'd0, "MBIST_STATUS_BANK1");
`endif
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
`ifdef FLOWS_2048
    logic [15:0] unmapped [10] = '{16'h0007, 16'h0009, 16'h000f, 16'h0016, 16'h001f, 16'h0023, 16'h00ff,
                                   16'h0160, 16'h8000, 16'hffff};
`else
    logic [15:0] unmapped [10] = '{16'h0007, 16'h0009, 16'h000f, 16'h0016, 16'h001f, 16'h0022, 16'h00ff,
                                   16'h0160, 16'h8000, 16'hffff};
`endif
    foreach (unmapped[i])
      expect_read_status(unmapped[i], STATUS_UNMAPPED);
    expect_write_status(16'h0007, 32'h1, STATUS_UNMAPPED, "unmapped address 0007");
    expect_write_status(16'h0160, 32'h1, STATUS_UNMAPPED, "unmapped address 0160");
`ifdef FLOWS_2048
    expect_write_status(REG_MBIST_STATUS_BANK1, 32'h3ff, STATUS_ERROR, "MBIST_STATUS_BANK1, which is read-only");
    expect_register(REG_MBIST_STATUS_BANK1, 32'd0, "MBIST_STATUS_BANK1 after a refused write");
`else
    expect_write_status(16'h0022, 32'h1, STATUS_UNMAPPED, "unmapped address 0022");
`endif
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

  // The bank-1 flags are read once the test is done, and are 0 in a part without bank 1.
  task automatic run_march(output logic [31:0] result, output logic [31:0] bank1);
    logic [1:0] status;
    logic [31:0] value;
    bit running_seen;
    int polls;

    expect_register(REG_STATUS, 32'h4, "STATUS in MBIST mode");
    expect_register(REG_MBIST_STATUS, 32'd0, "MBIST_STATUS before START");
`ifdef FLOWS_2048
    expect_register(REG_MBIST_STATUS_BANK1, 32'd0, "MBIST_STATUS_BANK1 before START");
`endif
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
    bank1 = '0;
`ifdef FLOWS_2048
    read_register(REG_MBIST_STATUS_BANK1, bank1);
`endif
  endtask

  task automatic expect_march_pass();
    logic [31:0] result;
    logic [31:0] bank1;
    run_march(result, bank1);
    if (result !== 32'h5 || bank1 !== 32'd0)
      mismatch($sformatf("MBIST_STATUS %h and MBIST_STATUS_BANK1 %h at the end of the test, expected done and pass",
                         result, bank1));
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
  // faulty macros: 0 to 11 in MBIST_STATUS, 12 to 21 of bank 1 in
  // MBIST_STATUS_BANK1. Their fail flags must be the only ones set.
  task automatic run_mbist_fault();
    string list;
    int macro;
    bit readable;
    logic [31:0] expected;
    logic [31:0] expected_bank1;
    logic [31:0] result;
    logic [31:0] bank1;

    expected = 32'h1;
    expected_bank1 = '0;
    readable = $value$plusargs("fault_macros=%s", list) && list.len() > 0;
    macro = 0;
    for (int i = 0; readable && i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        readable = macro < MACROS && i > 0 && list[i - 1] != ",";
        if (readable && macro < 12)
          expected[16 + macro] = 1'b1;
        else if (readable)
          expected_bank1[macro - 12] = 1'b1;
        macro = 0;
      end else if (list[i] >= "0" && list[i] <= "9") begin
        macro = 10 * macro + int'(list[i] - "0");
      end else begin
        readable = 1'b0;
      end
    end
    if (!readable) begin
      mismatch($sformatf("run mbist_fault needs +fault_macros=N[,N...], each N from 0 to %0d", MACROS - 1));
      return;
    end

    wait_tracker_ready(4000);
    enter_mbist();
    run_march(result, bank1);
    if (result !== expected)
      mismatch($sformatf("MBIST_STATUS %h with faults in macros %s, expected %h", result, list, expected));
    if (bank1 !== expected_bank1)
      mismatch($sformatf("MBIST_STATUS_BANK1 %h with faults in macros %s, expected %h", bank1, list, expected_bank1));
    leave_mbist();
  endtask

  // SYN WITH ACK ON CLOSED RECORDS
  // The client becomes the upper endpoint, so that the server sends in direction 0.
  function automatic int connection_with_lower_server();
    int id;
    connection_t connection;
    id = connection_in_free_set();
    connection = connections[id];
    connections[id].client_address = connection.server_address;
    connections[id].client_port = connection.server_port;
    connections[id].server_address = connection.client_address;
    connections[id].server_port = connection.client_port;
    return id;
  endfunction

  function automatic logic sender_direction(int id, bit from_server);
    logic [95:0] key;
    logic direction;
    canonical_key(metadata_t'(tcp_word(connections[id], from_server, 8'd0, 16'd0)), key, direction);
    return direction;
  endfunction

  function automatic void expect_flow_annotation(int index, int id, logic way, bit from_server, logic [4:0] flags,
                                                 string packet);
    logic [15:0] expected;
    expected = flow_annotation(connection_set(id), way, sender_direction(id, from_server), flags);
    if (!seen_annotations.exists(index))
      mismatch($sformatf("%s: no annotation", packet));
    else if (seen_annotations[index] !== expected)
      mismatch($sformatf("%s: annotation %h, expected %h", packet, seen_annotations[index], expected));
  endfunction

  // One closed flow. The server answers it with syn_flags, and the client
  // may send an ACK, all annotated closed. The client's next SYN restarts the
  // flow, the handshake completes, and the client's RST sends the record,
  // which must hold only the packets from that SYN on. With back_to_back,
  // every packet from the closing FIN or RST on follows the one before in the
  // next slot, so the closed record and then the restarted one reach each
  // compare through the forwarding window.
  typedef struct {
    string      name;
    bit         by_fin;
    bit         server_lower;
    logic [7:0] syn_flags;
    bit         closed_ack;
    bit         back_to_back;
  } closed_flow_t;

  typedef enum int {PHASE_CLOSE, PHASE_CLOSED_HITS, PHASE_RESTART} flow_phase_t;

  typedef struct {
    flow_phase_t phase;
    bit          from_server;
    logic [7:0]  flags;
    logic [4:0]  annotated;
    string       name;
  } flow_step_t;

  // A task with waits is compiled again at every call by the sign-off
  // simulator, so the steps and the flows each run from one call.
  task automatic syn_ack_on_closed(closed_flow_t flow);
    flow_step_t steps [$];
    int id;
    int first;
    int index;
    int records_before;
    logic way;
    logic [31:0] inserts_before;
    logic [31:0] inserts;
    logic [31:0] restart_time;
    bit phase_ends;
    logic [95:0] key;
    logic direction;
    record_words_t record;
    logic [1:0][15:0] packets;

    id = flow.server_lower ? connection_with_lower_server() : connection_in_free_set();
    first = packets_accepted;
    open_connection(id);
    exchange_data(id, 1);
    finish_traffic();
    way = annotation_way(seen_annotations[first]);
    expect_flow_annotation(first, id, way, 1'b0, ANNOTATED_NEW, {flow.name, ", first SYN"});
    read_register(REG_INSERTS, inserts_before);
    records_before = records_received;

    if (flow.by_fin)
      steps.push_back('{PHASE_CLOSE, 1'b0, FLAGS_FIN, ANNOTATED_NONE, "client FIN"});
    steps.push_back('{PHASE_CLOSE, 1'b1, flow.by_fin ? FLAGS_FIN : FLAGS_RST, ANNOTATED_CLOSED, "close"});
    steps.push_back('{PHASE_CLOSED_HITS, 1'b1, flow.syn_flags, ANNOTATED_CLOSED, "SYN with ACK on the closed record"});
    if (flow.closed_ack)
      steps.push_back('{PHASE_CLOSED_HITS, 1'b0, FLAGS_ACK, ANNOTATED_CLOSED, "ACK on the closed record"});
    steps.push_back('{PHASE_RESTART, 1'b0, FLAGS_SYN, ANNOTATED_NEW, "restarting SYN"});
    steps.push_back('{PHASE_RESTART, 1'b1, FLAGS_SYN_ACK, ANNOTATED_NONE, "SYN with ACK after the restart"});
    steps.push_back('{PHASE_RESTART, 1'b0, FLAGS_ACK, ANNOTATED_NONE, "ACK after the restart"});
    steps.push_back('{PHASE_RESTART, 1'b0, FLAGS_RST, ANNOTATED_CLOSED, "RST after the restart"});

    // packets, with the traffic drained after each phase unless back to back
    index = packets_accepted;
    foreach (steps[i]) begin
      if (i > 0 && steps[i].phase != steps[i - 1].phase)
        packet_time_us += 32'd16;
      if (steps[i].flags == FLAGS_SYN) begin
        restart_time = packet_time_us;
        connections[id].client_sequence = $urandom;
        connections[id].server_sequence = $urandom;
      end
      send_segment(id, steps[i].from_server, steps[i].flags, 16'd0);
      phase_ends = i == steps.size() - 1 || steps[i + 1].phase != steps[i].phase;
      if (phase_ends && (!flow.back_to_back || steps[i].phase == PHASE_RESTART))
        finish_traffic();
      if (phase_ends && !flow.back_to_back && steps[i].phase == PHASE_CLOSED_HITS) begin
        read_register(REG_INSERTS, inserts);
        if (inserts != inserts_before)
          mismatch($sformatf("%s: INSERTS rose by %0d on a closed record", flow.name, inserts - inserts_before));
        if (records_received != records_before + 1)
          mismatch($sformatf("%s: %0d records left for the close", flow.name, records_received - records_before));
      end
    end

    foreach (steps[i])
      expect_flow_annotation(index + i, id, way, steps[i].from_server, steps[i].annotated,
                             {flow.name, ", ", steps[i].name});

    // one insert and two records
    read_register(REG_INSERTS, inserts);
    if (inserts != inserts_before + 1)
      mismatch($sformatf("%s: INSERTS rose by %0d, expected 1", flow.name, inserts - inserts_before));
    if (records_received != records_before + 2) begin
      mismatch($sformatf("%s: %0d records left, expected 2", flow.name, records_received - records_before));
      return;
    end

    // the restarted record
    canonical_key(metadata_t'(tcp_word(connections[id], 1'b0, 8'd0, 16'd0)), key, direction);
    record = received_records[$];
    packets[0] = record[2][23:8];
    packets[1] = record[4][23:8];
    if (record[0] !== key[95:32] || record[1][31:0] !== key[31:0])
      mismatch($sformatf("%s: last record is of another flow: %s", flow.name, record_text(record)));
    else if (record[2][62:60] !== STATE_CLOSED_RST || record[2][55:24] !== restart_time
             || packets[direction] !== 16'd3 || packets[!direction] !== 16'd1)
      mismatch($sformatf("%s: restarted record %s, expected CLOSED_RST, first seen %h, 3 client and 1 server packets",
                         flow.name, record_text(record), restart_time));
  endtask

  // The flows start from a core reset, so that the model holds the whole table.
  task automatic closed_record_flows();
    closed_flow_t flows [7] = '{
      '{"RST close, SYN with ACK in direction 1", 1'b0, 1'b0, FLAGS_SYN_ACK, 1'b1, 1'b0},
      '{"RST close, SYN with ACK in direction 0", 1'b0, 1'b1, FLAGS_SYN_ACK, 1'b1, 1'b0},
      '{"FIN close, SYN with ACK in direction 1", 1'b1, 1'b0, FLAGS_SYN_ACK, 1'b1, 1'b0},
      '{"FIN close, SYN with ACK in direction 0", 1'b1, 1'b1, FLAGS_SYN_ACK, 1'b1, 1'b0},
      '{"RST close, SYN with ACK and RST", 1'b0, 1'b0, FLAGS_SYN_ACK | FLAG_RST, 1'b1, 1'b0},
      '{"RST close, SYN with ACK in the next slot", 1'b0, 1'b0, FLAGS_SYN_ACK, 1'b1, 1'b1},
      '{"FIN close, SYN with ACK in the next slot", 1'b1, 1'b1, FLAGS_SYN_ACK, 1'b0, 1'b1}
    };

    hold_core_reset(4);
    start_tracking();
    foreach (flows[i])
      syn_ack_on_closed(flows[i]);
    every_slice_flows();
    check_model_counters(1'b1);
    expect_register(REG_DEFERRED, 32'd0, "DEFERRED");
  endtask

  // ONE FLOW IN EVERY SLOT
  // Each packet follows the one before in the next slot and moves every
  // slice of the record: last seen (slices 1 and 2), state and counters (2
  // and 4) and the next sequences (3). The model predicts every annotation,
  // and the sixteenth out-of-order segment and the RST each export the whole
  // record, so a slice that misses the same-flow bypass shows. One flow runs
  // in the last set of each half of the table, which with two banks is the
  // last set of each bank.
  typedef struct {
    bit          from_server;
    logic [7:0]  flags;
    logic [15:0] length;
    logic [31:0] skip;   // added to the sender's sequence first: ahead for out of order, back for a retransmission
  } slot_step_t;

  function automatic set_t free_set_below(int set);
    while (set > 0 && set_used[set])
      set--;
    return set_t'(set);
  endfunction

  task automatic every_slice_flows();
    slot_step_t steps [$];
    int id;

    steps.push_back('{1'b0, FLAGS_SYN, 16'd0, 32'd0});
    steps.push_back('{1'b1, FLAGS_SYN_ACK, 16'd0, 32'd0});
    steps.push_back('{1'b0, FLAGS_ACK, 16'd0, 32'd0});
    for (int i = 0; i < 16; i++) begin
      steps.push_back('{1'b0, FLAGS_DATA, 16'(100 + i), 32'd0});
      steps.push_back('{1'b1, FLAGS_DATA, 16'(200 + i), 32'd300});
      if (i % 5 == 4)
        steps.push_back('{1'b0, FLAGS_DATA, 16'd100, -32'd100});
    end
    steps.push_back('{1'b1, FLAGS_DATA, 16'd64, 32'd0});
    steps.push_back('{1'b0, FLAGS_FIN, 16'd0, 32'd0});
    steps.push_back('{1'b1, FLAGS_ACK, 16'd0, 32'd0});
    steps.push_back('{1'b1, FLAGS_RST, 16'd0, 32'd0});

    for (int half = 1; half <= 2; half++) begin
      id = connection_in_set(free_set_below(half * SETS / 2 - 1));
      packet_time_us += 32'd16;
      foreach (steps[i]) begin
        if (steps[i].from_server)
          connections[id].server_sequence += steps[i].skip;
        else
          connections[id].client_sequence += steps[i].skip;
        packet_time_us += 32'd1;
        send_segment(id, steps[i].from_server, steps[i].flags, steps[i].length);
      end
      finish_traffic();
    end
  endtask
