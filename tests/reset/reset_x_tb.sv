// Four-state run from all-X that no control output is unknown once its domain's reset has acted.
`timescale 1ns / 1ps

module reset_x_tb;

  // CLOCKS
  // core_clk slows to the 25 MHz test clock for the shift phase.
  real core_period = 8.474;

  logic core_clk = 1'bx;
  logic exp_clk = 1'bx;
  logic ring_clk = 1'bx;

  initial begin
    #1.3 core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7 exp_clk = 1'b0;
    forever #5.0 exp_clk = ~exp_clk;
  end

  initial begin
    #11.9 ring_clk = 1'b0;
    forever #20.0 ring_clk = ~ring_clk;
  end

  `include "tests/reset/port_driver.svh"

  // CHECKS
  // The resets assert asynchronously, so a domain's outputs are checked half a
  // nanosecond after its reset input falls, before any clock edge, and then at
  // every falling edge of its clock.
  bit core_armed = 1'b0;
  bit export_armed = 1'b0;
  bit ring_armed = 1'b0;
  bit scan_armed = 1'b0;
  int failures = 0;
  int annotations = 0;
  int beats = 0;
  int ring_bytes = 0;

  function automatic bit known(logic [63:0] value);
    return !$isunknown(value);
  endfunction

  task automatic unknown_output(string name, logic [63:0] value);
    failures++;
    if (failures <= 20)
      $display("%0.1f ns: %s is %h", $realtime, name, value);
  endtask

  task automatic check_core();
    if (core_armed) begin
      if (!known(meta_ready))
        unknown_output("meta_ready", meta_ready);
      if (!known(annot_valid))
        unknown_output("annot_valid", annot_valid);
      if (!known(tracker_ready))
        unknown_output("tracker_ready", tracker_ready);
      if (annot_valid === 1'b1) begin
        annotations++;
        if (!known(annot_data))
          unknown_output("annot_data with annot_valid high", annot_data);
      end
    end
  endtask

  task automatic check_export();
    if (export_armed) begin
      if (!known(exp_tvalid))
        unknown_output("exp_tvalid", exp_tvalid);
      if (!known(exp_tlast))
        unknown_output("exp_tlast", exp_tlast);
      if (exp_tvalid === 1'b1) begin
        beats++;
        if (!known(exp_tdata))
          unknown_output("exp_tdata with exp_tvalid high", exp_tdata);
      end
    end
  endtask

  task automatic check_ring();
    if (ring_armed) begin
      if (!known(ring_out_valid))
        unknown_output("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1) begin
        ring_bytes++;
        if (!known(ring_out_data))
          unknown_output("ring_out_data with ring_out_valid high", ring_out_data);
      end
    end
  endtask

  always @(negedge core_clk) begin
    check_core();
    if (scan_armed && !known(scan_out))
      unknown_output("scan_out in shift", scan_out);
  end

  always @(negedge exp_clk)
    check_export();

  always @(negedge ring_clk)
    check_ring();

  // RESETS
  // Each reset goes low a nanosecond after a falling edge of its clock, so that
  // the check half a nanosecond later comes before the next rising edge. Each
  // is held for a few cycles of its clock, and the three release at unrelated
  // times.
  task automatic reset_domains();
    fork
      begin
        repeat (2) @(negedge core_clk);
        #1 core_rst_n = 1'b0;
        #0.5 core_armed = 1'b1;
        check_core();
        repeat (6) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (3) @(negedge exp_clk);
        #1 exp_rst_n = 1'b0;
        #0.5 export_armed = 1'b1;
        check_export();
        repeat (5) @(negedge exp_clk);
        exp_rst_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        #1 ring_rst_n = 1'b0;
        #0.5 ring_armed = 1'b1;
        check_ring();
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // TRAFFIC
  // A short connection that opens and is reset, so that annotations, an
  // exported record and ring responses all appear.
  task automatic traffic();
    logic [31:0] value;
    int waited;
    waited = 0;
    while (tracker_ready !== 1'b1 && waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end
    if (tracker_ready !== 1'b1)
      $error("tracker_ready still low %0d cycles after reset", waited);
    write_register(CONTROL, 32'h1);
    @(negedge core_clk);
    send_packet(metadata(32'h0a000001, 32'h0a000002, 16'd40000, 16'd502, SYN, 32'd1000, 16'd0, 5'd3, 32'd100));
    send_packet(metadata(32'h0a000002, 32'h0a000001, 16'd502, 16'd40000, SYN | ACK, 32'd7000, 16'd0, 5'd4, 32'd101));
    send_packet(metadata(32'h0a000001, 32'h0a000002, 16'd40000, 16'd502, ACK | PSH, 32'd1001, 16'd64, 5'd3, 32'd102));
    send_packet(metadata(32'h0a000003, 32'h0a000001, 16'd1234, 16'd502, ACK, 32'd55, 16'd10, 5'd5, 32'd103));
    send_packet(metadata(32'h0a000002, 32'h0a000001, 16'd502, 16'd40000, RST, 32'd7001, 16'd0, 5'd4, 32'd104));
    repeat (200) @(negedge core_clk);
    read_register(PACKETS, value);
    if (value !== 32'd5)
      $error("PACKETS reads %h after five packets", value);
  endtask

  // SHIFT
  // Datapath flops have no reset, so scan_out is known only once the chains
  // have been flushed; it is checked from then on.
  task automatic shift_phase(int flush_cycles);
    core_armed = 1'b0;
    export_armed = 1'b0;
    ring_armed = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    exp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    core_period = 40.0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    exp_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (flush_cycles + 2) @(negedge core_clk);
    scan_armed = 1'b1;
    for (int cycle = 0; cycle < 64; cycle++) begin
      scan_in = 8'(cycle * 37);
      @(negedge core_clk);
    end
    scan_armed = 1'b0;
  endtask

  initial begin
    #2ms;
    $error("RESET X FAIL: the run did not end within 2 ms");
    $finish;
  end

  initial begin
    int flush_cycles;
    if (!$value$plusargs("flush_cycles=%d", flush_cycles)) begin
      $display("RESET X FAIL: no +flush_cycles given");
      $fatal(1);
    end
    #2 functional_pins();
    reset_domains();
    traffic();
    shift_phase(flush_cycles);
    if (failures != 0)
      $error("RESET X FAIL: %0d unknown samples of control outputs, or of data under a valid", failures);
    else if (annotations == 0 || beats == 0 || ring_bytes == 0)
      $error("RESET X FAIL: the run saw %0d annotations, %0d stream beats and %0d ring bytes; each must appear",
             annotations, beats, ring_bytes);
    else
      $display("RESET X PASS: no unknown control output after reset; %0d annotations, %0d stream beats, %0d ring bytes known",
               annotations, beats, ring_bytes);
    $finish;
  end

endmodule
