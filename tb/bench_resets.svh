  // BACKGROUND TRAFFIC
  int          live_connections [16];
  bit          traffic_running = 1'b0;

  task automatic open_live_connections(int count);
    for (int i = 0; i < count; i++) begin
      live_connections[i] = connection_in_free_set();
      open_connection(live_connections[i]);
    end
  endtask

  task automatic background_traffic(int count);
    int i;
    i = 0;
    while (traffic_running) begin
      if (i % 13 == 5)
        retransmit(live_connections[i % count]);
      else if (i % 17 == 9)
        skip_ahead(live_connections[i % count]);
      else
        send_segment(live_connections[i % count], i[0], FLAGS_DATA, 16'(64 + i % 500), i % 3);
      i++;
    end
  endtask

  // PORT COUNTERS ACROSS A CORE RESET
  // Every port takes traffic until a core reset meets it. Afterwards the
  // counters hold only what was taken since the reset, so the ports that
  // stay quiet read zero.
  task automatic check_ports_after_reset();
    int flows [PORTS];
    int late [3];
    bit sending;

    start_tracking();
    for (int port = 0; port < PORTS; port++) begin
      flows[port] = connection_in_free_set();
      connections[flows[port]].ingress_port = 5'(port);
      open_connection(flows[port]);
    end

    sending = 1'b1;
    fork
      for (int i = 0; sending; i++)
        exchange_data(flows[i % PORTS], 1);
      begin
        core_cycles(200);
        sending = 1'b0;
        hold_core_reset(4);
      end
    join
    finish_traffic();

    start_tracking();
    for (int i = 0; i < 3; i++) begin
      late[i] = connection_in_free_set();
      connections[late[i]].ingress_port = 5'(11 * i);
      open_connection(late[i]);
      exchange_data(late[i], 2);
    end
    finish_traffic();
    for (int port = 0; port < PORTS; port++)
      check_port(port, flow_tracker_model::port_packets[port], flow_tracker_model::port_bytes[port],
                 flow_tracker_model::port_new_flows[port]);
  endtask

  // RING WRITE MET BY A SHORT CORE RESET
  task automatic expect_error_response(string access);
    wait_ring_frame(64);
    if (ring_frames.size() == 0)
      mismatch($sformatf("no ring response to the %s", access));
    else if (ring_frames[0][49:48] !== STATUS_ERROR)
      mismatch($sformatf("%s: status %b, expected error", access, ring_frames[0][49:48]));
    clear_ring_frames();
  endtask

  // The core sees request_valid through two flops, and the response reaches
  // the ring node no earlier than two ring edges (9.4 core cycles) after the
  // last byte is sampled. A reset 0 to 8 core cycles after that edge
  // therefore meets the request before it is served, and covers one core
  // cycle after request_valid rises whether it rises on that edge or the next.
  task automatic reset_after_request();
    for (int offset = 0; offset <= 8; offset++) begin
      clear_ring_frames();
      fork
        ring_send({RING_WRITE, 6'd0, REG_IDLE_TIMEOUT, 32'h0bad_0000 + 32'(offset)}, 7);
        begin
          ring_bytes_driven = -1;
          wait (ring_bytes_driven == 6);
          @(posedge ring_clk);
          repeat (offset) @(posedge core_clk);
          hold_core_reset(2);
        end
      join
      expect_error_response($sformatf("write %0d core cycles before a core reset", offset));
      repeat (10) @(negedge ring_clk);
      expect_register(REG_IDLE_TIMEOUT, DEFAULT_IDLE_TIMEOUT, "IDLE_TIMEOUT after a write met by core reset");
    end
  endtask

  // The last byte is driven 20 ns before the edge that samples it. A reset
  // asserted 11 to 21 ns after the byte is driven and held for two core
  // cycles spans that edge.
  task automatic reset_during_last_byte();
    for (int delay = 8; delay <= 18; delay += 2) begin
      clear_ring_frames();
      fork
        ring_send({RING_WRITE, 6'd0, REG_IDLE_TIMEOUT, 32'h0bad_1000 + 32'(delay)}, 7);
        begin
          ring_bytes_driven = -1;
          wait (ring_bytes_driven == 6);
          #(1.0 * delay);
          hold_core_reset(2);
        end
      join
      expect_error_response($sformatf("write whose last byte meets a core reset %0d ns in", delay));
      repeat (10) @(negedge ring_clk);
      expect_register(REG_IDLE_TIMEOUT, DEFAULT_IDLE_TIMEOUT, "IDLE_TIMEOUT after a write cut by core reset");
    end
  endtask

  // CORE RESET UNDER THE QUEUE
  // The reset meets each beat of the only record on the stream in turn. The
  // record has begun to leave, so it finishes whole, and nothing follows it
  // until new records are offered.
  task automatic reset_during_only_record();
    int flow;
    int received;
    int waited;

    for (int beat = 0; beat < 5; beat++) begin
      start_tracking();
      flow = connection_in_free_set();
      send_segment(flow, 1'b0, FLAGS_SYN, 16'd0);
      reset_connection(flow);
      idle_metadata();
      received = records_received;
      waited = 0;
      do begin
        @(negedge exp_clk);
        waited++;
      end while (!(exp_tvalid && beat_index == beat) && waited < 2000);
      if (waited == 2000) begin
        mismatch("the only record never reached the stream");
        continue;
      end
      hold_core_reset(2);

      waited = 0;
      while (!tracker_ready && waited < 4000) begin
        @(negedge core_clk);
        waited++;
      end
      repeat (50) @(negedge exp_clk);
      if (records_received != received + 1 || beat_index != 0)
        mismatch($sformatf("core reset at beat %0d of the only record: %0d records and %0d beats left after it",
                           beat, records_received - received, beat_index));
      start_tracking();
      repeat (20) @(negedge exp_clk);
      if (records_received != received + 1 || beat_index != 0)
        mismatch($sformatf("beats on the stream after a core reset at beat %0d with no record offered", beat));

      send_segment(flow, 1'b0, FLAGS_SYN, 16'd0);
      reset_connection(flow);
      finish_traffic();
    end
  endtask

  // Three records wait behind the stalled stream while a fourth is written
  // into the queue. Its close is taken 4 to 15 core cycles before the reset,
  // so that one offset meets the third of its five words.
  task automatic reset_during_queue_write();
    int flows [4];

    for (int offset = 3; offset <= 14; offset++) begin
      start_tracking();
      for (int i = 0; i < 4; i++) begin
        flows[i] = connection_in_free_set();
        open_connection(flows[i]);
      end
      finish_traffic();
      @(negedge exp_clk);
      exp_tready = 1'b0;
      for (int i = 0; i < 3; i++)
        send_segment(flows[i], 1'b1, FLAGS_RST, 16'd0, 12);
      send_segment(flows[3], 1'b1, FLAGS_RST, 16'd0, 30);
      core_cycles(offset);
      hold_core_reset(2);
      @(negedge exp_clk);
      exp_tready = 1'b1;
      finish_traffic();
    end
  endtask

  // Each hold of exp_clk falls 2 to 6 export cycles after the first core
  // reset, which covers the cycle in which the export side acknowledges the
  // flush: the flag crosses two flops and the acknowledge follows on the next
  // edge. The records offered before the clock restarts may be dropped.
  task automatic core_resets_with_export_clock_held();
    int flow;

    for (int hold = 2; hold <= 6; hold++) begin
      fork
        hold_core_reset(2);
        begin
          wait (!core_rst_n);
          repeat (hold) @(posedge exp_clk);
          exp_clock_held = 1'b1;
        end
      join
      flow_tracker_model::exports_optional = 1'b1;
      for (int reset = 0; reset < 2; reset++) begin
        start_tracking();
        flow = connection_in_free_set();
        send_segment(flow, 1'b0, FLAGS_SYN, 16'd0);
        reset_connection(flow);
        idle_metadata();
        wait_annotations(200);
        core_cycles(40);
        if (reset == 0)
          hold_core_reset(2);
      end
      exp_clock_held = 1'b0;
      flow_tracker_model::exports_optional = 1'b0;
      wait_export_idle(64);

      send_segment(flow, 1'b0, FLAGS_SYN, 16'd0);
      reset_connection(flow);
      finish_traffic();
    end
  endtask

  // INIT SWEEP AFTER A CORE RESET
  // The sweep starts in the first cycle out of reset and writes one set
  // every two cycles. tracker_ready rises on the edge that ends its last
  // write slot, counted in core_clk edges from the release of core_rst_n.
  localparam int READY_EDGES = 2 * SETS + 3;

  task automatic check_sweep_after_reset();
    int edges;
    hold_core_reset(4);
    edges = 0;
    while (!tracker_ready && edges < 2 * READY_EDGES) begin
      @(posedge core_clk);
      edges++;
      @(negedge core_clk);
    end
    if (edges != READY_EDGES)
      mismatch($sformatf("tracker_ready rose on core_clk edge %0d after the core reset, expected edge %0d for %0d sets",
                         edges, READY_EDGES, SETS));
  endtask

  // CORE RESET ALONE
  // The reset follows a FIN close and an RST close by a swept number of
  // cycles, so that it meets their records on the way into the queue and on
  // the stream.
  task automatic run_reset_core();
    int flows [12];
    logic [1:0] status;
    logic [31:0] value;
    longint close_cycle;

    check_sweep_after_reset();
    start_tracking();
    for (int i = 0; i < 12; i++)
      flows[i] = connection_in_free_set();

    for (int offset = 1; offset <= 45; offset += 4) begin
      if (offset > 1)
        start_tracking();
      for (int i = 0; i < 12; i++)
        open_connection(flows[i]);
      for (int i = 2; i < 12; i++)
        exchange_data(flows[i], 1);
      close_cycle = -1;
      fork
        begin
          close_connection(flows[0]);
          exchange_data(flows[2], 1);
          reset_connection(flows[1]);
          close_cycle = core_cycle;
          for (int i = 2; i < 12; i++)
            exchange_data(flows[i], 2);
        end
        begin
          wait (close_cycle >= 0);
          core_cycles(offset);
          hold_core_reset(4);
        end
      join
      expect_register(REG_CONTROL, 32'd0, "CONTROL after core reset");
    end

    // ring access during the reset
    fork
      hold_core_reset(400);
      begin
        wait (!core_rst_n);
        ring_access(RING_READ, REG_ID, 32'd0, status, value, 1'b0);
        if (status !== STATUS_ERROR)
          mismatch($sformatf("ring read during core reset: status %b, expected error", status));
      end
    join

    // accesses in the first cycle after the reset ends
    fork
      hold_core_reset(6);
      begin
        wait (!core_rst_n);
        wait (core_rst_n);
        ring_access(RING_READ, REG_ID, 32'd0, status, value, 1'b0);
        if (status === STATUS_DONE && value !== ID_VALUE)
          mismatch($sformatf("ID read just after core reset: %h", value));
        if (status !== STATUS_DONE && status !== STATUS_ERROR)
          mismatch($sformatf("ring read just after core reset: status %b", status));
      end
      begin
        wait (!core_rst_n);
        wait (core_rst_n);
        send_segment(flows[2], 1'b0, FLAGS_DATA, 16'd100);
      end
    join

    start_tracking();
    for (int i = 0; i < 12; i++)
      open_connection(flows[i]);
    for (int i = 0; i < 12; i++)
      exchange_data(flows[i], 2);
    for (int i = 0; i < 6; i++)
      close_connection(flows[i]);
    finish_traffic();
    check_model_counters(1'b1);
    check_ports_after_reset();

    reset_after_request();
    reset_during_last_byte();
    reset_during_only_record();
    reset_during_queue_write();
    core_resets_with_export_clock_held();
  endtask

  // EXPORT RESET ALONE
  // Records offered while the export domain is in reset, and those still in
  // the queue, are dropped and counted, so every offered record either leaves
  // whole or is counted.
  task automatic run_reset_export();
    int flows [48];
    logic [31:0] value;
    logic [31:0] drops;
    logic [31:0] exported;

    start_tracking();
    for (int i = 0; i < 48; i++) begin
      flows[i] = connection_in_free_set();
      open_connection(flows[i]);
    end

    fork
      for (int i = 0; i < 32; i++) begin
        exchange_data(flows[32 + i % 16], 1);
        reset_connection(flows[i]);
      end
      begin
        while (!(records_received >= 4 && exp_tvalid && beat_index == 2))
          @(negedge exp_clk);
        flow_tracker_model::exports_optional = 1'b1;
        fork
          hold_export_reset(250);
          begin
            wait (!exp_rst_n);
            exp_tready = 1'b0;
            wait (exp_rst_n);
            exp_tready = 1'b1;
          end
          begin
            repeat (20) @(negedge exp_clk);
            read_register(REG_STATUS, value);
            if (value[3] !== 1'b1)
              mismatch($sformatf("STATUS %h during export reset", value));
          end
        join
        core_cycles(40);
        flow_tracker_model::exports_optional = 1'b0;
      end
    join

    for (int i = 32; i < 48; i++)
      close_connection(flows[i]);
    finish_traffic();
    expect_register(REG_STATUS, 32'h1, "STATUS after export reset");
    read_register(REG_EXPORT_DROPS, drops);
    read_register(REG_EXPORTED, exported);
    if (records_received + drops != flow_tracker_model::exported_count)
      mismatch($sformatf("%0d records left and %0d dropped, of %0d offered", records_received, drops,
                         flow_tracker_model::exported_count));
    if (exported < records_received || exported > flow_tracker_model::exported_count)
      mismatch($sformatf("EXPORTED %0d with %0d records left and %0d offered", exported, records_received,
                         flow_tracker_model::exported_count));
    check_model_counters(1'b0);
    export_reset_after_records(127);
  endtask

  // EXPORT RESET WITH THE QUEUE EMPTY
  // After a core reset the given number of evictions, one every 14 core
  // cycles, all leave on the stream, and an export reset then finds the queue
  // empty. EXPORT_DROPS is exact to one record, so it may rise by one at most.
  // The run passes 127 records, which takes the queue's record pointers,
  // counted modulo 128 from the last core or export reset, to one short of a
  // whole turn.
  task automatic export_reset_after_records(int count);
    int pair [2];
    int evicting;
    int received;
    logic [31:0] exported;
    logic [31:0] drops_before;
    logic [31:0] drops_after;

    hold_core_reset(4);
    start_tracking();
    write_register(REG_MIN_EVICT_AGE, 32'd0);
    pair[0] = connection_in_free_set();
    pair[1] = connection_in_set(connection_set(pair[0]));
    for (int k = 0; k < 2; k++)
      send_segment(pair[k], 1'b0, FLAGS_SYN, 16'd0);
    received = records_received;
    for (int i = 0; i < count; i++) begin
      evicting = connection_in_set(connection_set(pair[0]));
      send_segment(evicting, 1'b0, FLAGS_SYN, 16'd0, 13);
    end
    finish_traffic();
    read_register(REG_EXPORTED, exported);
    if (records_received - received != count || exported != 32'(count))
      mismatch($sformatf("%0d evictions after a core reset: %0d records left and EXPORTED %0d", count,
                         records_received - received, exported));

    read_register(REG_EXPORT_DROPS, drops_before);
    hold_export_reset(3);
    core_cycles(400);
    read_register(REG_EXPORT_DROPS, drops_after);
    $display("reset_export: EXPORT_DROPS %0d before and %0d after an export reset, the queue empty after %0d records",
             drops_before, drops_after, count);
    if (drops_after - drops_before > 32'd1)
      mismatch({$sformatf("export reset with the queue empty after %0d records: EXPORT_DROPS %0d before and %0d after",
                          count, drops_before, drops_after), ", expected a rise of at most 1"});
    expect_register(REG_STATUS, 32'h1, "STATUS after an export reset with the queue empty");
  endtask

  // RING RESET ALONE
  // The ring has no handshake, so the first frame after a ring reset has its
  // first byte sampled on the third rising edge after the release, the
  // earliest that the master may start.
  task automatic first_frame_wait();
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic ring_reset_sequence();
    logic [31:0] value;
    int waited;

    // in the middle of a request
    clear_ring_frames();
    fork
      ring_send({RING_WRITE, 6'd0, REG_IDLE_TIMEOUT, 32'h0000_1234}, 7);
      begin
        ring_bytes_driven = -1;
        wait (ring_bytes_driven == 4);
        hold_ring_reset(5);
      end
    join
    if (ring_frames.size() != 0)
      mismatch("a request cut by ring reset was answered");
    first_frame_wait();
    expect_register(REG_IDLE_TIMEOUT, 32'h0004_3210, "IDLE_TIMEOUT after a request cut by ring reset");

    // while a response leaves
    clear_ring_frames();
    ring_send({RING_READ, 6'd0, REG_ID, 32'd0}, 7);
    waited = 0;
    while (ring_bytes < 3 && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_bytes < 3)
      mismatch("no response started before the ring reset");
    hold_ring_reset(4);
    if (ring_frames.size() != 0)
      mismatch("a response caught by ring reset left whole");
    first_frame_wait();
    expect_register(REG_ID, ID_VALUE, "ID after a response cut by ring reset");

    // just after the last byte of a write, with the core access under way
    clear_ring_frames();
    ring_send({RING_WRITE, 6'd0, REG_MIN_EVICT_AGE, 32'h0000_0777}, 7);
    hold_ring_reset(3);
    repeat (30) @(negedge ring_clk);
    if (ring_frames.size() != 0)
      mismatch("the response of an access caught by ring reset was sent");
    read_register(REG_MIN_EVICT_AGE, value);
    if (value === 32'h0000_0777)
      note_register_write(REG_MIN_EVICT_AGE, value);
    else if (value !== DEFAULT_MIN_EVICT_AGE)
      mismatch($sformatf("MIN_EVICT_AGE %h after a write caught by ring reset", value));
  endtask

  // request_valid is not seen at the ports, so the ring resets start 28 to
  // 138 ns after the edge that samples the last byte, in steps of 10 ns. The
  // early ones withdraw the request before the core side takes it and the
  // late ones come after, so one falls three core cycles after it rises.
  // Each lasts two ring cycles, and the next frame starts at once after the
  // release.
  task automatic ring_reset_after_request();
    logic [31:0] written;
    logic [31:0] value;
    logic [1:0] status;
    int completed;

    completed = 0;
    for (int step = 0; step < 12; step++) begin
      written = 32'h0002_0000 + 32'(step);
      clear_ring_frames();
      fork
        ring_send({RING_WRITE, 6'd0, REG_IDLE_TIMEOUT, written}, 7);
        begin
          ring_bytes_driven = -1;
          wait (ring_bytes_driven == 6);
          @(posedge ring_clk);
          #(20.0 + 10.0 * step);
          hold_ring_reset(2);
        end
      join
      first_frame_wait();
      if (ring_frames.size() != 0)
        mismatch($sformatf("a write withdrawn by ring reset %0d was answered", step));
      ring_access(RING_WRITE, REG_MIN_EVICT_AGE, 32'h0000_0500 + 32'(step), status, value);
      if (status !== STATUS_DONE)
        mismatch($sformatf("write just after ring reset %0d: status %b", step, status));
      else
        note_register_write(REG_MIN_EVICT_AGE, 32'h0000_0500 + 32'(step));
      expect_register(REG_MIN_EVICT_AGE, 32'h0000_0500 + 32'(step), "MIN_EVICT_AGE written just after a ring reset");
      read_register(REG_IDLE_TIMEOUT, value);
      if (value === written)
        completed++;
      else if (value !== 32'h0004_3210)
        mismatch($sformatf("IDLE_TIMEOUT %h after a write withdrawn by ring reset, expected %h or %h", value,
                           written, 32'h0004_3210));
      write_register(REG_IDLE_TIMEOUT, 32'h0004_3210);
    end
    if (completed == 0)
      mismatch("no write met by a ring reset up to 138 ns after its last byte completed");
  endtask

  task automatic run_reset_ring();
    start_tracking();
    write_register(REG_IDLE_TIMEOUT, 32'h0004_3210);
    open_live_connections(8);
    traffic_running = 1'b1;
    fork
      background_traffic(8);
      begin
        ring_reset_sequence();
        ring_reset_after_request();
        traffic_running = 1'b0;
      end
    join
    finish_traffic();
    check_model_counters(1'b1);
  endtask
