// Activity of the netlist under full load, idle or the memory self-test, written as a VCD over one
// measured window.
`timescale 1ns / 1ps

module power_tb;

  // The core clock's period: the 118 MHz part's, or a speed grade's by +period_ns.
  real CORE_PERIOD = 8.474;
  initial void'($value$plusargs("period_ns=%f", CORE_PERIOD));
  localparam int CONNECTIONS = 48;

  // CLOCKS
  logic core_clk = 1'b0;
  logic exp_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #5.0 exp_clk = ~exp_clk;
  end

  initial begin
    #11.9;
    forever #20.0 ring_clk = ~ring_clk;
  end

  `include "tests/reset/port_driver.svh"

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h5eed1d1e;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // TIME BASE
  longint core_cycles = 0;

  always @(posedge core_clk)
    core_cycles++;

  function automatic logic [31:0] timestamp();
    return 32'd5000 + 32'(core_cycles / 118);
  endfunction

  // CONNECTIONS
  // Each connection opens with a handshake, carries data both ways with an
  // occasional retransmission, and closes with FIN from both ends, which
  // exports its record. A closed connection is replaced by a new one.
  logic [31:0] client_address [CONNECTIONS];
  logic [31:0] server_address [CONNECTIONS];
  logic [15:0] client_port [CONNECTIONS];
  logic [15:0] server_port [CONNECTIONS];
  logic [31:0] client_sequence [CONNECTIONS];
  logic [31:0] server_sequence [CONNECTIONS];
  logic [4:0]  ingress [CONNECTIONS];
  int          step [CONNECTIONS];
  int          data_packets [CONNECTIONS];

  task automatic open_connection(int slot);
    client_address[slot] = 32'h0a000000 | (random_word() & 32'h00ffffff);
    server_address[slot] = 32'hc0a80000 | (random_word() & 32'h0000ffff);
    client_port[slot] = 16'd1024 + 16'(random_below(32768));
    server_port[slot] = 16'd80 + 16'(random_below(8));
    client_sequence[slot] = random_word();
    server_sequence[slot] = random_word();
    ingress[slot] = 5'(random_below(24));
    step[slot] = 0;
    data_packets[slot] = 8 + random_below(40);
  endtask

  function automatic logic [199:0] from_client(int slot, logic [7:0] flags, logic [31:0] sequence_number,
                                               logic [15:0] length);
    return metadata(client_address[slot], server_address[slot], client_port[slot], server_port[slot], flags,
                    sequence_number, length, ingress[slot], timestamp());
  endfunction

  function automatic logic [199:0] from_server(int slot, logic [7:0] flags, logic [31:0] sequence_number,
                                               logic [15:0] length);
    return metadata(server_address[slot], client_address[slot], server_port[slot], client_port[slot], flags,
                    sequence_number, length, ingress[slot], timestamp());
  endfunction

  function automatic logic [199:0] next_packet(int slot);
    logic [199:0] word;
    logic [15:0] length;
    int last;
    last = 3 + data_packets[slot];
    length = 16'(random_below(1461));
    if (step[slot] == 0) begin
      word = from_client(slot, SYN, client_sequence[slot], 16'd0);
      client_sequence[slot]++;
    end else if (step[slot] == 1) begin
      word = from_server(slot, SYN | ACK, server_sequence[slot], 16'd0);
      server_sequence[slot]++;
    end else if (step[slot] == 2) begin
      word = from_client(slot, ACK, client_sequence[slot], 16'd0);
    end else if (step[slot] < last) begin
      if (random_below(100) < 3) begin
        word = from_client(slot, ACK | PSH, client_sequence[slot] - 32'd1460, 16'd1460);
      end else if (random_below(2) == 0) begin
        word = from_client(slot, ACK | PSH, client_sequence[slot], length);
        client_sequence[slot] += 32'(length);
      end else begin
        word = from_server(slot, ACK | PSH, server_sequence[slot], length);
        server_sequence[slot] += 32'(length);
      end
    end else if (step[slot] == last) begin
      word = from_client(slot, FIN | ACK, client_sequence[slot], 16'd0);
      client_sequence[slot]++;
    end else begin
      word = from_server(slot, FIN | ACK, server_sequence[slot], 16'd0);
      server_sequence[slot]++;
    end
    step[slot]++;
    if (step[slot] > last + 1)
      open_connection(slot);
    return word;
  endfunction

  // TRAFFIC
  // Bursts of two to eight packets of one connection, offered back to back
  // with meta_valid held high, so the block takes one every two cycles.
  task automatic offer_packets(int count);
    int sent;
    sent = 0;
    while (sent < count) begin
      int slot;
      int burst;
      slot = random_below(CONNECTIONS);
      burst = 2 + random_below(7);
      for (int i = 0; i < burst && sent < count; i++) begin
        send_packet(next_packet(slot));
        sent++;
      end
    end
  endtask

  task automatic offer_until(ref bit stop);
    while (!stop)
      offer_packets(1);
  endtask

  // MEASURED WINDOW
  int window_cycles;
  int taken_before;
  int annotations = 0;
  int beats = 0;
  bit window_done = 1'b0;

  always @(posedge core_clk)
    if (annot_valid === 1'b1 && annot_ready === 1'b1)
      annotations++;

  always @(posedge exp_clk)
    if (exp_tvalid === 1'b1 && exp_tready === 1'b1)
      beats++;

  task automatic measure(string workload, string vcd);
    int annotations_before;
    int beats_before;
    @(negedge core_clk);
    taken_before = packets_taken;
    annotations_before = annotations;
    beats_before = beats;
    $dumpfile(vcd);
    $dumpvars(2, dut);
    repeat (window_cycles) @(negedge core_clk);
    $dumpflush;
    window_done = 1'b1;
    $display("FIGURE window_start_ns %.1f", $realtime - window_cycles * CORE_PERIOD);
    $display("FIGURE window_end_ns %.1f", $realtime);
    $display("window %s: %0d core cycles of %0.3f ns from %0.1f ns, %0d packets taken, %0d annotations, %0d stream beats",
             workload, window_cycles, CORE_PERIOD, $realtime - window_cycles * CORE_PERIOD,
             packets_taken - taken_before, annotations - annotations_before, beats - beats_before);
  endtask

  // MEMORY SELF-TEST
  // The self-test mode is entered with mbist_mode set while the core reset is
  // held (Memory self-test in the specification). START then runs March C- on
  // all macros at once, 12 or 22 with FLOWS_2048; the window opens once START
  // is written and must end while the test still runs, so that every cycle in
  // it accesses every macro. The test must then end with pass, or the
  // activity was not a test.
  localparam logic [15:0] MBIST_CONTROL = 16'h0020;
  localparam logic [15:0] MBIST_STATUS = 16'h0021;
`ifdef FLOWS_2048
  localparam logic [15:0] MBIST_STATUS_BANK1 = 16'h0022;
`endif

  task automatic run_self_test(string vcd);
    logic [31:0] value;
    int polls;
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    mbist_mode = 1'b1;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int waited = 0; waited < 4000; waited++) begin
      read_register(STATUS, value);
      if (value === 32'h4)
        break;
    end
    if (value !== 32'h4) begin
      $display("POWER BENCH FAIL: STATUS reads %h in self-test mode, expected 4", value);
      $fatal(1);
    end
    write_register(MBIST_CONTROL, 32'h1);
    measure("mbist", vcd);
    read_register(MBIST_STATUS, value);
    if (value !== 32'h2) begin
      $display("POWER BENCH FAIL: MBIST_STATUS reads %h after the window, expected 2 (running)", value);
      $fatal(1);
    end
    polls = 0;
    do begin
      read_register(MBIST_STATUS, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 400);
    if (value !== 32'h5) begin
      $display("POWER BENCH FAIL: MBIST_STATUS reads %h at the end of the test, expected 5 (done, pass)", value);
      $fatal(1);
    end
`ifdef FLOWS_2048
    read_register(MBIST_STATUS_BANK1, value);
    if (value !== 32'h0) begin
      $display("POWER BENCH FAIL: MBIST_STATUS_BANK1 reads %h at the end of the test, expected 0", value);
      $fatal(1);
    end
`endif
  endtask

  // SEQUENCE
  // Full load offers packets through the window. Idle fills the table with a
  // first burst, lets the pipeline and the export queue drain, and then offers
  // nothing while the aging scanner visits one set every SCAN_INTERVAL cycles.
  // +idle_offers keeps offering packets in the idle window, as a bad input.
  initial begin
    string workload;
    string vcd;
    int warmup_packets;
    logic [31:0] status;
    logic [31:0] interval;
    if (!$value$plusargs("workload=%s", workload) || !(workload inside {"full", "idle", "mbist"})) begin
      $display("POWER BENCH FAIL: +workload=full, idle or mbist is required");
      $fatal(1);
    end
    if (!$value$plusargs("vcd=%s", vcd)) begin
      $display("POWER BENCH FAIL: no +vcd file given");
      $fatal(1);
    end
    if (!$value$plusargs("window_cycles=%d", window_cycles))
      window_cycles = 4096;
    if (!$value$plusargs("warmup_packets=%d", warmup_packets))
      warmup_packets = 1500;
    for (int slot = 0; slot < CONNECTIONS; slot++)
      open_connection(slot);

    functional_pins();
    core_rst_n = 1'b0;
    exp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    core_rst_n = 1'b1;
    exp_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    for (int waited = 0; tracker_ready !== 1'b1 && waited < 4000; waited++)
      @(negedge core_clk);
    write_register(CONTROL, 32'h1);
    read_register(STATUS, status);
    if (tracker_ready !== 1'b1 || status[0] !== 1'b1) begin
      $display("POWER BENCH FAIL: tracker not ready after reset and the CONTROL write");
      $fatal(1);
    end
    read_register(SCAN_INTERVAL, interval);
    if (interval !== 32'd256) begin
      $display("POWER BENCH FAIL: SCAN_INTERVAL reads %0d, not its default of 256", interval);
      $fatal(1);
    end

    @(negedge core_clk);
    if (workload == "mbist") begin
      run_self_test(vcd);
      $display("POWER BENCH PASS: mbist workload ran to its end, the self-test passed");
      $finish;
    end
    offer_packets(warmup_packets);
    if (workload == "full") begin
      fork
        offer_until(window_done);
        measure(workload, vcd);
      join
    end else begin
      repeat (400) @(negedge core_clk);
      if ($test$plusargs("idle_offers")) begin
        fork
          offer_until(window_done);
          measure(workload, vcd);
        join
      end else begin
        measure(workload, vcd);
      end
    end
    $display("POWER BENCH PASS: %s workload ran to its end, %0d packets taken in all", workload, packets_taken);
    $finish;
  end

  initial begin
    #20ms;
    $display("POWER BENCH FAIL: the run did not end within 20 ms");
    $fatal(1);
  end

endmodule
