  // CASE FILES
  // A bench that runs outside the project root defines its own CASES_FOLDER.
`ifndef CASES_FOLDER
`ifdef FLOWS_2048
`define CASES_FOLDER "tests/cases/flows_2048/"
`else
`define CASES_FOLDER "tests/cases/"
`endif
`endif

  logic [31:0]  case_sizes [0:4];
  logic [47:0]  case_config [0:63];
  logic [255:0] case_packets [0:8191];
  logic [63:0]  case_exports [0:8191];
  logic [31:0]  case_counters [0:5];
  logic [95:0]  case_ports [0:23];

  localparam logic [31:0] NOT_PREDICTED = 32'hffffffff;

  task automatic load_case(string name);
    string folder;
    expected_export_t entry;
    folder = {`CASES_FOLDER, name, "/"};
    $readmemh({folder, "sizes.hex"}, case_sizes);
    if ($isunknown(case_sizes[1]) || case_sizes[1] == 0)
      mismatch($sformatf("no case files in %s", folder));
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "packets.hex"}, case_packets);
    $readmemh({folder, "annotations.hex"}, case_annotations);
    $readmemh({folder, "counters.hex"}, case_counters);
    $readmemh({folder, "ports.hex"}, case_ports);
    if (case_sizes[2] != NOT_PREDICTED) begin
      $readmemh({folder, "exports.hex"}, case_exports);
      for (int r = 0; r < case_sizes[2]; r++) begin
        for (int k = 0; k < 5; k++)
          entry.words[k] = case_exports[5 * r + k];
        entry.kind = EXPORT_CLOSE;
        entry.optional = 1'b0;
        entry.seen = 1'b0;
        entry.packet_index = -1;
        expected_exports.push_back(entry);
      end
    end
    exports_counted_only = case_sizes[2] == NOT_PREDICTED;
  endtask

  // THROUGHPUT FIGURES
  // The window leaves out the first and last 16 acceptances, where the
  // pipeline fills and drains.
  task automatic report_figures();
    int first;
    int last;
    real mpps;
    first = 16;
    last = accept_cycles.size() - 17;
    if (last - first < 100) begin
      mismatch($sformatf("only %0d packets accepted, too few to measure throughput", accept_cycles.size()));
      return;
    end
    mpps = real'(last - first) * 1000.0 / (real'(accept_cycles[last] - accept_cycles[first]) * core_period);
    $display("FIGURE throughput_mpps %.3f", mpps);
    $display("FIGURE annotation_latency_cycles %0d", max_latency);
    // The window of the measured rate gives the activity of the full-rate phase for power.
    $display("FIGURE full_rate_start_ns %.1f", accept_times[first]);
    $display("FIGURE full_rate_end_ns %.1f", accept_times[last]);
    if (mpps < 59.0)
      mismatch($sformatf("throughput %.3f Mpps, below 59.0", mpps));
    if (max_latency > 8)
      mismatch($sformatf("annotation latency %0d cycles, above 8", max_latency));
  endtask

  // CASE RUN
  task automatic run_case(string name);
    logic [31:0] exported;
    logic [31:0] drops;
    bit throughput_run;

    load_case(name);
    // The SYN flood also offers a packet every second cycle, so it is measured as well.
    throughput_run = case_sizes[4][0] || name == "synflood";
    use_model = 1'b0;

    wait_tracker_ready(4000);
    for (int i = 0; i < case_sizes[0]; i++)
      write_register(case_config[i][47:32], case_config[i][31:0]);

    for (int i = 0; i < case_sizes[1]; i++)
      drive_packet(case_packets[i][199:0], int'(case_packets[i][231:200]));
    idle_metadata();
    wait_annotations(200);
    wait_export_idle(64);
    check_exports_complete();
    if (packets_accepted != case_sizes[1])
      mismatch($sformatf("%0d of %0d packets accepted", packets_accepted, case_sizes[1]));

    // counters
    expect_register(REG_PACKETS, case_counters[0], "PACKETS");
    expect_register(REG_UNTRACKED, case_counters[1], "UNTRACKED");
    expect_register(REG_DEFERRED, 32'd0, "DEFERRED");
    expect_register(REG_INSERTS, case_counters[5], "INSERTS");
    read_register(REG_EXPORTED, exported);
    read_register(REG_EXPORT_DROPS, drops);
    if (case_counters[2] != NOT_PREDICTED && exported !== case_counters[2])
      mismatch($sformatf("EXPORTED: expected %h, seen %h", case_counters[2], exported));
    if (case_counters[3] != NOT_PREDICTED && drops !== case_counters[3])
      mismatch($sformatf("EXPORT_DROPS: expected %h, seen %h", case_counters[3], drops));
    if (case_sizes[2] == NOT_PREDICTED && exported + drops !== case_sizes[3])
      mismatch($sformatf("EXPORTED %0d plus EXPORT_DROPS %0d, expected %0d offered", exported, drops, case_sizes[3]));
    if (records_received != exported)
      mismatch($sformatf("%0d records left on the stream, EXPORTED says %0d", records_received, exported));

    // ports
    for (int port = 0; port < PORTS; port++)
      check_port(port, case_ports[port][95:64], case_ports[port][63:24], case_ports[port][23:0]);

    if (throughput_run)
      report_figures();
  endtask
