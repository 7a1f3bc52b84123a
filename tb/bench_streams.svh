  // PACKET BOOKKEEPING
  typedef struct {
    logic [15:0] expected;
    longint      cycle;
    int          index;
    bit          predicted;
    string       label;
  } pending_annotation_t;

  pending_annotation_t pending_annotations [$];
  longint              accept_cycles [$];
  realtime             accept_times [$];
  logic [15:0]         case_annotations [0:8191];

  bit     use_model = 1'b0;   // expected annotations from the model, else from the case file
  string  packet_label = "";   // names the packets of a directed case in mismatch messages
  bit     annotations_unpredicted = 1'b0;   // the run checks them from seen_annotations
  bit     latency_checked = 1'b1;
  int     packets_accepted = 0;
  int     annotations_seen = 0;
  longint max_latency = 0;

  logic [15:0] seen_annotations [int];

  function automatic void accept_packet(logic [199:0] word);
    pending_annotation_t entry;
    entry.index = packets_accepted;
    entry.cycle = core_cycle;
    entry.predicted = !annotations_unpredicted;
    entry.label = packet_label;
    if (annotations_unpredicted)
      entry.expected = '0;
    else if (use_model)
      entry.expected = process_packet(metadata_t'(word), packets_accepted);
    else
      entry.expected = case_annotations[packets_accepted];
    pending_annotations.push_back(entry);
    accept_cycles.push_back(core_cycle);
    accept_times.push_back($realtime);
    packets_accepted++;
  endfunction

  // METADATA DRIVER
  // The bench drives its inputs at falling edges and samples the block at
  // rising edges, so that no input changes on an edge the block samples.
  realtime driver_time = -1.0;   // the falling edge at which the driver last stopped

  // Returns at the falling edge after the handshake, so that a following call
  // with no delay keeps meta_valid high. A packet still offered when MBIST
  // mode starts is withdrawn.
  task automatic drive_packet(logic [199:0] word, int delay);
    int taken;
    int waited;
    if ($realtime != driver_time)
      @(negedge core_clk);
    if (delay > 0) begin
      meta_valid = 1'b0;
      repeat (delay) @(negedge core_clk);
    end
    taken = packets_accepted;
    meta_data = word;
    meta_valid = 1'b1;
    waited = 0;
    while (packets_accepted == taken) begin
      @(negedge core_clk);
      waited++;
      if (mbist_mode || waited == 40000) begin
        if (!mbist_mode)
          mismatch($sformatf("packet %0d not taken after %0d cycles", packets_accepted, waited));
        meta_valid = 1'b0;
        return;
      end
    end
    meta_valid = 1'b0;
    driver_time = $realtime;
  endtask

  task automatic idle_metadata();
    if ($realtime != driver_time)
      @(negedge core_clk);
    meta_valid = 1'b0;
    @(negedge core_clk);
  endtask

  // METADATA PORT CHECKS
  bit metadata_taken_before = 1'b0;

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (!core_rst_n && (meta_ready || tracker_ready || annot_valid))
        mismatch($sformatf("during core reset: meta_ready %b tracker_ready %b annot_valid %b",
                           meta_ready, tracker_ready, annot_valid));
      if (meta_valid && meta_ready && !tracker_ready)
        mismatch("metadata taken while tracker_ready is low");
      if (meta_valid && meta_ready && metadata_taken_before)
        mismatch("metadata taken in two consecutive cycles");
      if (mbist_mode && (meta_ready || tracker_ready))
        mismatch($sformatf("in MBIST mode: meta_ready %b tracker_ready %b", meta_ready, tracker_ready));
      if (core_rst_n && meta_valid && meta_ready)
        accept_packet(meta_data);
    end
    metadata_taken_before = meta_valid && meta_ready;
  end

  // ANNOTATION CHECKS
  logic [15:0] held_annotation = '0;
  bit          annotation_stalled = 1'b0;

  function automatic string flags_text(logic [15:0] word);
    string names [5] = '{"new", "retransmission", "out of order", "closed", "untracked"};
    logic [4:0] flags;
    string text;
    flags = annotation_flags(word);
    text = "";
    for (int i = 0; i < 5; i++)
      if (flags[4 - i])
        text = {text, text == "" ? "" : ", ", names[i]};
    return text == "" ? "no flag" : text;
  endfunction

  function automatic void check_annotation(logic [15:0] seen);
    pending_annotation_t entry;
    longint latency;
    string packet;
    if (pending_annotations.size() == 0) begin
      mismatch($sformatf("annotation %h with no packet waiting for one (%0d seen)", seen, annotations_seen));
      return;
    end
    entry = pending_annotations.pop_front();
    annotations_seen++;
    seen_annotations[entry.index] = seen;
    if (entry.predicted && seen !== entry.expected) begin
      packet = $sformatf("%0d", entry.index);
      if (entry.label != "")
        packet = $sformatf("%s (%s)", packet, entry.label);
      mismatch($sformatf("annotation of packet %s: expected %h (%s), seen %h (%s)", packet, entry.expected,
                         flags_text(entry.expected), seen, flags_text(seen)));
    end
    latency = core_cycle - entry.cycle;
    if (latency_checked) begin
      if (latency > max_latency)
        max_latency = latency;
      if (latency > 8)
        mismatch($sformatf("annotation of packet %0d came %0d cycles after its metadata", entry.index, latency));
    end
  endfunction

  always @(posedge core_clk) begin
    if (checks_on && core_rst_n) begin
      if (annotation_stalled && (!annot_valid || annot_data !== held_annotation))
        mismatch("annotation withdrawn or changed while annot_ready was low");
      if (annot_valid && annot_ready)
        check_annotation(annot_data);
    end
    annotation_stalled = core_rst_n && annot_valid && !annot_ready;
    held_annotation = annot_data;
  end

  task automatic wait_annotations(int limit);
    int waited;
    waited = 0;
    while (pending_annotations.size() > 0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (pending_annotations.size() > 0)
      mismatch($sformatf("no annotation for %0d packets, the first of them packet %0d",
                         pending_annotations.size(), pending_annotations[0].index));
  endtask

  // EXPORT CHECKS
  bit exports_ordered = 1'b1;
  bit exports_counted_only = 1'b0;
  int records_received = 0;
  record_words_t received_records [$];

  record_words_t beat_words = '0;
  int            beat_index = 0;
  bit            export_stalled = 1'b0;
  logic [64:0]   held_beat = '0;

  function automatic string record_text(record_words_t words);
    return $sformatf("%h %h %h %h %h", words[0], words[1], words[2], words[3], words[4]);
  endfunction

  function automatic string export_name(int j);
    if (expected_exports[j].packet_index < 0)
      return $sformatf("expected record %0d", j);
    return $sformatf("record of packet %0d", expected_exports[j].packet_index);
  endfunction

  function automatic int first_unseen_export();
    foreach (expected_exports[j])
      if (!expected_exports[j].seen && !expected_exports[j].optional)
        return j;
    return -1;
  endfunction

  // A record must match one expected record not seen before. Records caused by
  // packets also keep their order, while scanner exports may fall anywhere.
  function automatic void receive_record(record_words_t words);
    int found;
    int missing;
    records_received++;
    received_records.push_back(words);
    if (exports_counted_only)
      return;
    found = -1;
    foreach (expected_exports[j])
      if (found < 0 && !expected_exports[j].seen && expected_exports[j].words == words)
        found = j;
    if (found < 0) begin
      missing = first_unseen_export();
      if (missing >= 0)
        mismatch($sformatf("export record %0d: expected %s (%s), seen %s", records_received - 1,
                           record_text(expected_exports[missing].words), export_name(missing), record_text(words)));
      else
        mismatch($sformatf("export record %0d not expected: %s", records_received - 1, record_text(words)));
      return;
    end
    if (exports_ordered && expected_exports[found].kind != EXPORT_SCAN)
      for (int j = 0; j < found; j++)
        if (!expected_exports[j].seen && !expected_exports[j].optional && expected_exports[j].kind != EXPORT_SCAN)
          mismatch($sformatf("%s left ahead of %s: %s", export_name(found), export_name(j),
                             record_text(expected_exports[j].words)));
    expected_exports[found].seen = 1'b1;
  endfunction

  always @(posedge exp_clk) begin
    if (checks_on && !exp_rst_n) begin
      if (exp_tvalid)
        mismatch("exp_tvalid high during export reset");
      beat_index = 0;
    end else if (checks_on) begin
      if (export_stalled && (!exp_tvalid || {exp_tlast, exp_tdata} !== held_beat))
        mismatch("export beat withdrawn or changed while exp_tready was low");
      if (exp_tvalid && exp_tready) begin
        beat_words[beat_index] = exp_tdata;
        if (exp_tlast !== (beat_index == 4))
          mismatch($sformatf("exp_tlast %b on beat %0d of record %0d", exp_tlast, beat_index, records_received));
        if (beat_index == 4) begin
          receive_record(beat_words);
          beat_index = 0;
        end else
          beat_index++;
      end
    end
    export_stalled = exp_rst_n && exp_tvalid && !exp_tready;
    held_beat = {exp_tlast, exp_tdata};
  end

  task automatic wait_export_idle(int quiet_cycles);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles && waited < 100000) begin
      @(negedge exp_clk);
      quiet = exp_tvalid ? 0 : quiet + 1;
      waited++;
    end
    if (quiet < quiet_cycles)
      mismatch("export stream never went idle");
  endtask

  function automatic void check_exports_complete();
    int missing;
    missing = first_unseen_export();
    if (!exports_counted_only && missing >= 0)
      mismatch($sformatf("%s never left: %s", export_name(missing), record_text(expected_exports[missing].words)));
  endfunction

  function automatic int unseen_exports(export_kind_t kind);
    int count;
    count = 0;
    foreach (expected_exports[j])
      if (!expected_exports[j].seen && expected_exports[j].kind == kind)
        count++;
    return count;
  endfunction

  // RESET HOOKS
  // Annotations of packets caught by a core reset are lost, and records still
  // in staging or in the queue may be lost with them.
  function automatic void core_reset_asserted();
    checks_on = 1'b1;
    pending_annotations.delete();
    foreach (expected_exports[j])
      expected_exports[j].optional = 1'b1;
    flow_tracker_model::reset_core();
  endfunction

  function automatic void export_reset_asserted();
    foreach (expected_exports[j])
      expected_exports[j].optional = 1'b1;
  endfunction
