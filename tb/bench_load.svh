  // AGING RUN
  // Closes in consecutive slots can find every staging entry taken and wait
  // in the table for the scanner. The open flows sit two to a set in sixteen
  // consecutive sets, so that the scanner ages them in one burst. With two
  // banks the sets run across the end of bank 0 into bank 1.
`ifdef FLOWS_2048
  localparam int BURST_SET = 504;
`else
  localparam int BURST_SET = 200;
`endif

  task automatic run_aging();
    int burst [32];
    int closing [16];
    logic [31:0] deferred;
    logic [31:0] exported;

    start_tracking();
    exports_ordered = 1'b0;
    write_register(REG_IDLE_TIMEOUT, 32'd1000);
    write_register(REG_SCAN_INTERVAL, 32'd2);

    for (int i = 0; i < 32; i++)
      burst[i] = connection_in_set(set_t'(BURST_SET + i / 2));
    for (int i = 0; i < 16; i++)
      closing[i] = connection_in_free_set();
    for (int i = 0; i < 32; i++) begin
      open_connection(burst[i]);
      exchange_data(burst[i], 1);
    end
    for (int i = 0; i < 16; i++) begin
      open_connection(closing[i]);
      exchange_data(closing[i], 2);
    end

    // back-to-back closes, by RST and by FIN
    for (int i = 0; i < 10; i++)
      reset_connection(closing[i]);
    for (int i = 10; i < 16; i++)
      send_segment(closing[i], 1'b0, FLAGS_FIN, 16'd0);
    for (int i = 10; i < 16; i++)
      send_segment(closing[i], 1'b1, FLAGS_FIN, 16'd0);
    for (int i = 10; i < 16; i++)
      send_segment(closing[i], 1'b0, FLAGS_ACK, 16'd0);
    idle_metadata();
    wait_annotations(200);
    core_cycles(2500);

    // aging burst: now runs at one microsecond a cycle
    settle_scan(packet_time_us + 32'd5000, 32'd1000, packets_accepted);
    write_register(REG_TICK_CYCLES, 32'd1);
    core_cycles(9000);
    write_register(REG_SCAN_INTERVAL, 32'd0);
    write_register(REG_TICK_CYCLES, DEFAULT_TICK_CYCLES);
    finish_traffic();

    read_register(REG_DEFERRED, deferred);
    read_register(REG_EXPORTED, exported);
    $display("aging: %0d records left, %0d closes deferred", records_received, deferred);
    if (exported != records_received || exported != flow_tracker_model::exported_count)
      mismatch($sformatf("EXPORTED %0d, %0d records left, %0d expected", exported, records_received,
                         flow_tracker_model::exported_count));

    // aged and closed records are gone, so packets without SYN insert again
    for (int i = 0; i < 4; i++) begin
      send_segment(closing[i], 1'b0, FLAGS_DATA, 16'd10);
      send_segment(burst[i], 1'b1, FLAGS_DATA, 16'd10);
    end
    finish_traffic();
    check_model_counters(1'b1);
    scanner_between_packets();
    timestamps_out_of_order();
  endtask

  // SCANNER VISIT BETWEEN TWO PACKETS OF ONE FLOW
  // With SCAN_INTERVAL at 1 a visit waits for every free slot. Each trial
  // sends a packet of a new flow, the same flow again, and its RST in the
  // next slot, with one empty slot before each of the first two. The visits
  // advance two sets a trial and the flows one set, so over one trial for
  // each set, in consecutive sets, one empty slot between the two packets of
  // a flow carries the visit of its set. With IDLE_TIMEOUT at 0 that visit exports
  // the flow as aged with one packet, and the second packet is new. The RSTs
  // leave every other flow closed, so that visits elsewhere invalidate it
  // without an export and staging keeps a free entry.
  task automatic scanner_between_packets();
    connection_t trials [SETS];
    bit found [SETS];
    int first_index [SETS];
    int left;
    int visited;
    bit aged;
    logic [95:0] key;
    logic direction;
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] closing;
    bit second_new;
    logic [1:0] reason;
    logic [16:0] packets;

    // the flows of before age first
    exports_counted_only = 1'b1;
    write_register(REG_IDLE_TIMEOUT, 32'd0);
    write_register(REG_SCAN_INTERVAL, 32'd1);
    core_cycles(3 * SETS);
    finish_traffic();
    annotations_unpredicted = 1'b1;
    received_records.delete();

    left = SETS;
    while (left > 0) begin
      connection_t candidate;
      candidate = random_connection();
      if (!found[key_set(candidate)]) begin
        found[key_set(candidate)] = 1'b1;
        trials[key_set(candidate)] = candidate;
        left--;
      end
    end

    for (int set = 0; set < SETS; set++) begin
      first_index[set] = packets_accepted;
      drive_packet(tcp_word(trials[set], 1'b0, FLAGS_DATA, 16'd60), 2);
      trials[set].client_sequence += 32'd60;
      drive_packet(tcp_word(trials[set], 1'b0, FLAGS_DATA, 16'd60), 2);
      trials[set].client_sequence += 32'd60;
      drive_packet(tcp_word(trials[set], 1'b0, FLAGS_RST, 16'd0), 0);
    end
    idle_metadata();
    wait_annotations(200);
    write_register(REG_SCAN_INTERVAL, 32'd0);
    wait_export_idle(64);

    visited = 0;
    for (int set = 0; set < SETS; set++) begin
      first = seen_annotations[first_index[set]];
      second = seen_annotations[first_index[set] + 1];
      closing = seen_annotations[first_index[set] + 2];
      second_new = annotation_flags(second) == ANNOTATED_NEW;
      if (annotation_flags(first) !== ANNOTATED_NEW || annotation_set(first) !== set_t'(set)
          || annotation_index(second) !== annotation_index(first)
          || (!second_new && annotation_flags(second) !== ANNOTATED_NONE)
          || annotation_index(closing) !== annotation_index(first)
          || annotation_flags(closing) !== (ANNOTATED_CLOSED & ANNOTATED_SHOWN))
        mismatch($sformatf("flow in set %0d: annotations %h, %h and %h", set, first, second, closing));
      if (second_new)
        visited++;
      aged = 1'b0;
      canonical_key(metadata_t'(tcp_word(trials[set], 1'b0, 8'd0, 16'd0)), key, direction);
      foreach (received_records[r])
        if (received_records[r][0] == key[95:32] && received_records[r][1][31:0] == key[31:0]) begin
          reason = received_records[r][2][59:58];
          packets = 17'(received_records[r][2][23:8]) + 17'(received_records[r][4][23:8]);
          if (reason == REASON_AGED)
            aged = 1'b1;
          if (reason == REASON_AGED ? !second_new || packets != 17'd1
                                    : reason != REASON_CLOSED || packets != (second_new ? 17'd2 : 17'd3))
            mismatch($sformatf("flow in set %0d, second packet %s: record left with reason %0d and %0d packets",
                               set, second_new ? "new" : "not new", reason, packets));
        end
      if (second_new && !aged)
        mismatch($sformatf("flow in set %0d: second packet new, but no aged record left", set));
    end
    $display("aging: %0d of %0d visits fell between the two packets of a flow", visited, SETS);
    if (visited == 0)
      mismatch("no scanner visit fell between the two packets of a flow");
    annotations_unpredicted = 1'b0;
  endtask

  // TIMESTAMPS OUT OF ORDER
  // Headers stamped on different ports may reach the block a microsecond or
  // two out of order, so now and a packet's timestamp can lie behind a last
  // seen. That idle time is negative and reaches neither limit. The cases
  // expect no record to leave and check that themselves.

  // The count and reasons of the records of one flow that left from record first on.
  function automatic string records_left_of(int id, int first);
    string reasons [4] = '{"none", "closed", "aged", "saturated"};
    logic [95:0] key;
    logic direction;
    int count;
    string text;
    canonical_key(metadata_t'(tcp_word(connections[id], 1'b0, 8'd0, 16'd0)), key, direction);
    count = 0;
    text = "";
    for (int r = first; r < received_records.size(); r++)
      if (received_records[r][0] == key[95:32] && received_records[r][1][31:0] == key[31:0]) begin
        text = {text, count == 0 ? " as " : " and ", reasons[received_records[r][2][59:58]]};
        count++;
      end
    return $sformatf("%0d%s", count, text);
  endfunction

  function automatic void expect_no_records(int pair [2], int first, string name);
    int left;
    left = received_records.size() - first;
    if (left != 0)
      mismatch($sformatf("%s: %0d records left, A's %s, B's %s, expected none", name, left,
                         records_left_of(pair[0], first), records_left_of(pair[1], first)));
  endfunction

  task automatic send_labelled(int id, bit from_server, logic [7:0] flags, int delay, string label);
    packet_label = label;
    send_segment(id, from_server, flags, 16'd0, delay);
    packet_label = "";
  endtask

  // The next packet of each flow of the pair must hit its way.
  task automatic expect_pair_kept(int pair [2], string name);
    int first;
    first = packets_accepted;
    send_labelled(pair[0], 1'b1, FLAGS_SYN_ACK, 0, {name, ", SYN with ACK of A"});
    send_labelled(pair[1], 1'b1, FLAGS_SYN_ACK, 0, {name, ", SYN with ACK of B"});
    finish_traffic();
    for (int k = 0; k < 2; k++)
      expect_flow_annotation(first + k, pair[k], 1'(k), 1'b1, ANNOTATED_NONE,
                             $sformatf("%s, SYN with ACK of %s", name, k == 0 ? "A" : "B"));
  endtask

  // A miss stamped 2 us before the last seen of both ways, with MIN_EVICT_AGE
  // at its reset value of 1 s, finds no way old enough.
  task automatic earlier_timestamp_eviction(logic [31:0] stamp);
    string name;
    int pair [2];
    int late;
    int late_index;
    int first_record;
    logic [31:0] untracked_before;
    logic [31:0] untracked;

    name = "eviction by a SYN stamped 2 us early";
    pair[0] = connection_in_free_set();
    pair[1] = connection_in_set(connection_set(pair[0]));
    late = connection_in_set(connection_set(pair[0]));
    read_register(REG_UNTRACKED, untracked_before);
    first_record = received_records.size();
    exports_counted_only = 1'b1;

    // A and B two slots apart, then C
    packet_time_us = stamp;
    send_labelled(pair[0], 1'b0, FLAGS_SYN, 0, {name, ", SYN of A"});
    send_labelled(pair[1], 1'b0, FLAGS_SYN, 2, {name, ", SYN of B"});
    packet_time_us = stamp - 32'd2;
    late_index = packets_accepted;
    send_labelled(late, 1'b0, FLAGS_SYN, 2, {name, ", SYN of C"});
    finish_traffic();
    packet_time_us = stamp;

    if (seen_annotations[late_index] !== flow_annotation('0, 1'b0, 1'b0, ANNOTATED_UNTRACKED))
      mismatch($sformatf("%s: C annotated %h (%s), expected untracked", name, seen_annotations[late_index],
                         flags_text(seen_annotations[late_index])));
    read_register(REG_UNTRACKED, untracked);
    if (untracked - untracked_before != 32'd1)
      mismatch($sformatf("%s: UNTRACKED rose by %0d, expected 1", name, untracked - untracked_before));
    expect_no_records(pair, first_record, name);
    expect_pair_kept(pair, name);
    expect_no_records(pair, first_record, name);
    exports_counted_only = 1'b0;
  endtask

  // With SCAN_INTERVAL at 2 and IDLE_TIMEOUT at its reset value of 30 s,
  // packets of another flow stamped 1 us before the pair's last seen hold now
  // there while the scanner goes round three times. A tick can move now up
  // to the last seen between two of those packets, never past it.
  task automatic earlier_timestamp_aging(logic [31:0] stamp);
    string name;
    int pair [2];
    int other;
    int first_record;
    int first_packet;
    longint end_cycle;

    name = "aging with now 1 us behind the last seen";
    pair[0] = connection_in_free_set();
    pair[1] = connection_in_set(connection_set(pair[0]));
    other = connection_in_free_set();
    write_register(REG_SCAN_INTERVAL, 32'd2);
    first_record = received_records.size();
    exports_counted_only = 1'b1;

    packet_time_us = stamp;
    send_labelled(pair[0], 1'b0, FLAGS_SYN, 0, {name, ", SYN of A"});
    send_labelled(pair[1], 1'b0, FLAGS_SYN, 2, {name, ", SYN of B"});
    packet_time_us = stamp - 32'd1;
    packet_label = {name, ", packet of the other flow"};
    first_packet = packets_accepted;
    open_connection(other);
    end_cycle = core_cycle + 3 * 2 * SETS;
    for (int i = 0; core_cycle < end_cycle; i++)
      send_segment(other, i[0], FLAGS_DATA, 16'd64, 10);
    packet_label = "";
    finish_traffic();
    settle_scan(stamp - 32'd1, DEFAULT_IDLE_TIMEOUT, packets_accepted);
    write_register(REG_SCAN_INTERVAL, 32'd0);
    finish_traffic();
    packet_time_us = stamp;

    $display("aging: %0d packets of another flow stamped 1 us behind the last seen of a pair in set %0d",
             packets_accepted - first_packet, connection_set(pair[0]));
    expect_no_records(pair, first_record, name);
    expect_pair_kept(pair, name);
    exports_counted_only = 1'b0;
  endtask

  // From a core reset, so that MIN_EVICT_AGE and IDLE_TIMEOUT hold their reset values.
  task automatic timestamps_out_of_order();
    hold_core_reset(4);
    annotations_unpredicted = 1'b0;
    start_tracking();
    earlier_timestamp_eviction(packet_time_us + 32'd1000);
    earlier_timestamp_aging(packet_time_us + 32'd1000);
    check_model_counters(1'b1);
  endtask

  // BACKPRESSURE RUN
  task automatic stall_annotations(int cycles);
    @(negedge core_clk);
    annot_ready = 1'b0;
    repeat (cycles) @(negedge core_clk);
    annot_ready = 1'b1;
  endtask

  // A long stall must stop the block taking packets before its annotation
  // queue overflows, and no annotation may be lost or reordered.
  task automatic annotation_backpressure();
    int flows [16];
    int taken_midway;
    bit traffic_done;

    latency_checked = 1'b0;
    for (int i = 0; i < 16; i++) begin
      flows[i] = connection_in_free_set();
      open_connection(flows[i]);
    end
    traffic_done = 1'b0;
    fork
      begin
        for (int round = 0; round < 25; round++)
          for (int i = 0; i < 16; i++) begin
            exchange_data(flows[i], 1);
            if ((round + i) % 7 == 0)
              retransmit(flows[i]);
            if ((round + i) % 11 == 0)
              skip_ahead(flows[i]);
          end
        traffic_done = 1'b1;
      end
      begin
        for (int i = 0; i < 12; i++) begin
          stall_annotations(3 + (i * 7) % 23);
          core_cycles(1 + (i * 5) % 11);
        end
        fork
          stall_annotations(400);
          begin
            core_cycles(200);
            taken_midway = packets_accepted;
            core_cycles(190);
            if (packets_accepted != taken_midway)
              mismatch($sformatf("%0d packets taken in the last 190 cycles of a 400-cycle annotation stall",
                                 packets_accepted - taken_midway));
            if (pending_annotations.size() == 0)
              mismatch("no annotation waiting during a long annotation stall");
          end
        join
        while (!traffic_done) begin
          stall_annotations(2 + $urandom % 40);
          core_cycles(1 + $urandom % 20);
        end
      end
    join
    finish_traffic();
    latency_checked = 1'b1;
  endtask

  // With the stream stalled, the queue fills, closes then wait in the table
  // and evictions are dropped. Every record that leaves is whole and in order,
  // and every one that does not is counted. A scanner round afterwards sends
  // every close that waited, as it stood at its close.
  task automatic export_backpressure();
    int closing [48];
    int others [8];
    int evicting;
    set_t targets [8];
    logic [31:0] deferred;
    logic [31:0] drops;
    logic [31:0] exported;
    bit traffic_done;

    write_register(REG_MIN_EVICT_AGE, 32'd0);
    for (int i = 0; i < 8; i++) begin
      others[i] = connection_in_free_set();
      targets[i] = connection_set(others[i]);
      open_connection(others[i]);
      evicting = connection_in_set(targets[i]);
      open_connection(evicting);
    end
    for (int i = 0; i < 48; i++) begin
      closing[i] = connection_in_free_set();
      open_connection(closing[i]);
    end
    finish_traffic();

    flow_tracker_model::exports_optional = 1'b1;
    traffic_done = 1'b0;
    fork
      begin
        for (int i = 0; i < 48; i++) begin
          exchange_data(closing[(i + 24) % 48], 1);
          reset_connection(closing[i]);
          evicting = connection_in_set(targets[i % 8]);
          send_segment(evicting, 1'b0, FLAGS_SYN, 16'd0);
          evicting = connection_in_set(targets[(i + 3) % 8]);
          send_segment(evicting, 1'b0, FLAGS_SYN, 16'd0);
        end
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          @(negedge exp_clk);
          exp_tready = 1'b0;
          repeat (150) @(negedge exp_clk);
          exp_tready = 1'b1;
          repeat (4) @(negedge exp_clk);
        end
        exp_tready = 1'b0;
        repeat (300) @(negedge exp_clk);
        exp_tready = 1'b1;
      end
    join
    finish_traffic();
    flow_tracker_model::exports_optional = 1'b0;

    read_register(REG_DEFERRED, deferred);
    read_register(REG_EXPORT_DROPS, drops);
    read_register(REG_EXPORTED, exported);
    $display("backpressure: %0d records left, %0d closes deferred, %0d evictions dropped", records_received,
             deferred, drops);
    if (deferred != unseen_exports(EXPORT_CLOSE))
      mismatch($sformatf("%0d closes never left, DEFERRED says %0d", unseen_exports(EXPORT_CLOSE), deferred));
    if (drops != unseen_exports(EXPORT_EVICTION))
      mismatch($sformatf("%0d evictions never left, EXPORT_DROPS says %0d", unseen_exports(EXPORT_EVICTION),
                         drops));
    if (exported != records_received)
      mismatch($sformatf("%0d records left, EXPORTED says %0d", records_received, exported));
    if (deferred == 0 && drops == 0)
      mismatch("the stalled stream never filled the queue");

    // waiting closes
    foreach (expected_exports[j])
      if (!expected_exports[j].seen && expected_exports[j].kind == EXPORT_CLOSE) begin
        expected_exports[j].kind = EXPORT_SCAN;
        expected_exports[j].optional = 1'b0;
      end
    write_register(REG_SCAN_INTERVAL, 32'd2);
    core_cycles(4 * SETS + 200);
    write_register(REG_SCAN_INTERVAL, 32'd0);
    finish_traffic();
    if (unseen_exports(EXPORT_SCAN) != 0)
      mismatch($sformatf("%0d of %0d waiting closes never left", unseen_exports(EXPORT_SCAN), deferred));
    expect_register(REG_DEFERRED, deferred, "DEFERRED after the waiting closes left");
  endtask

  // STAGING RESERVED AT THE COMPARE
  // With the stream stalled, 64 records fill the queue and the rest wait in
  // the four staging entries. RSTs of A and B then follow in consecutive
  // slots. With 66, 67 and 68 records ahead, A and B meet two, one and no
  // free entries, so one round leaves exactly one free: A's compare reserves
  // it, and B must find none although A's record is not yet loaded. B waits
  // in the table with reason closed until a scanner visit sends it. A record
  // that waits leaves as a scanner export, in the scanner's set order, so it
  // keeps no order with the other waiting record.
  task automatic staging_reservation();
    int fillers [68];
    int pair [2];
    int index [2];
    bit left [2];
    logic [31:0] deferred_before;
    logic [31:0] deferred;
    int single_rounds;

    single_rounds = 0;
    for (int ahead = 66; ahead <= 68; ahead++) begin
      for (int i = 0; i < ahead; i++) begin
        fillers[i] = connection_in_free_set();
        open_connection(fillers[i]);
      end
      for (int k = 0; k < 2; k++) begin
        pair[k] = connection_in_free_set();
        open_connection(pair[k]);
      end
      finish_traffic();
      read_register(REG_DEFERRED, deferred_before);

      @(negedge exp_clk);
      exp_tready = 1'b0;
      for (int i = 0; i < ahead; i++)
        send_segment(fillers[i], 1'b1, FLAGS_RST, 16'd0, 12);
      core_cycles(40);
      for (int k = 0; k < 2; k++) begin
        index[k] = expected_exports.size();
        send_segment(pair[k], 1'b0, FLAGS_RST, 16'd0);
      end
      idle_metadata();
      wait_annotations(200);
      core_cycles(20);
      read_register(REG_DEFERRED, deferred);
      @(negedge exp_clk);
      exp_tready = 1'b1;
      wait_export_idle(64);

      for (int k = 0; k < 2; k++) begin
        left[k] = expected_exports[index[k]].seen;
        if (!left[k])
          expected_exports[index[k]].kind = EXPORT_SCAN;
      end
      if (deferred - deferred_before != 32'(!left[0]) + 32'(!left[1]))
        mismatch($sformatf("%0d records ahead: DEFERRED rose by %0d, A %s and B %s", ahead,
                           deferred - deferred_before, left[0] ? "left" : "waits", left[1] ? "left" : "waits"));
      if (deferred - deferred_before == 32'd1) begin
        single_rounds++;
        if (!left[0] || left[1])
          mismatch($sformatf("%0d records ahead: with one free entry A %s and B %s", ahead,
                             left[0] ? "left" : "waits", left[1] ? "left" : "waits"));
      end

      write_register(REG_SCAN_INTERVAL, 32'd2);
      core_cycles(2 * SETS + 200);
      write_register(REG_SCAN_INTERVAL, 32'd0);
      finish_traffic();
    end
    if (single_rounds == 0)
      mismatch("no round left exactly one staging entry free for the RSTs of A and B");
  endtask

  task automatic run_backpressure();
    start_tracking();
    annotation_backpressure();
    export_backpressure();
    staging_reservation();
    check_model_counters(1'b0);
  endtask
