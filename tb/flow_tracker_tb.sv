// Self-checking testbench of the flow tracker, driven and observed at its ports only.
`timescale 1ns / 1ps

`include "tb/flow_tracker_model.svh"

module flow_tracker_tb;
  import flow_tracker_model::*;

  // CLOCKS
  real core_period;

  logic core_clk = 1'b0;
  logic exp_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.474;
    #1.3;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // A held clock stops low.
  bit exp_clock_held = 1'b0;

  initial begin
    #3.7;
    forever begin
      #5.0;
      if (!exp_clock_held || exp_clk)
        exp_clk = ~exp_clk;
    end
  end

  initial begin
    #11.9;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // PORTS
  logic         core_rst_n = 1'b1;
  logic         exp_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         meta_valid = 1'b0;
  logic         meta_ready;
  logic [199:0] meta_data = '0;
  logic         annot_valid;
  logic         annot_ready = 1'b1;
  logic [15:0]  annot_data;
  logic         tracker_ready;
  logic         exp_tvalid;
  logic         exp_tready = 1'b1;
  logic [63:0]  exp_tdata;
  logic         exp_tlast;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         mbist_mode = 1'b0;

  flow_tracker dut (
    .core_clk      (core_clk),
    .exp_clk       (exp_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .exp_rst_n     (exp_rst_n),
    .ring_rst_n    (ring_rst_n),
    .meta_valid    (meta_valid),
    .meta_ready    (meta_ready),
    .meta_data     (meta_data),
    .annot_valid   (annot_valid),
    .annot_ready   (annot_ready),
    .annot_data    (annot_data),
    .tracker_ready (tracker_ready),
    .exp_tvalid    (exp_tvalid),
    .exp_tready    (exp_tready),
    .exp_tdata     (exp_tdata),
    .exp_tlast     (exp_tlast),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_mode    (mbist_mode)
  );

  // RUN STATE
  string test_name;
  int    errors = 0;
  bit    checks_on = 1'b0;   // set by the first reset, before which outputs are unknown

  // Every mismatch goes through here, so that the last line can say whether any was seen.
  function automatic void mismatch(string text);
    errors++;
    $error("%s", text);
  endfunction

  // CYCLE COUNTERS
  longint core_cycle = 0;
  longint exp_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge exp_clk)
    exp_cycle <= exp_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  `include "tb/bench_streams.svh"
  `include "tb/bench_ring.svh"
  `include "tb/bench_cases.svh"
  `include "tb/bench_traffic.svh"
  `include "tb/bench_resets.svh"
  `include "tb/bench_directed.svh"
  `include "tb/bench_load.svh"

  // RESETS
  // Each reset is asserted and released away from its clock edges, as the block must allow.
  task automatic hold_core_reset(int cycles);
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    core_reset_asserted();
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.41);
    core_rst_n = 1'b1;
  endtask

  task automatic hold_export_reset(int cycles);
    #3.1;
    exp_rst_n = 1'b0;
    export_reset_asserted();
    repeat (cycles) @(posedge exp_clk);
    #4.3;
    exp_rst_n = 1'b1;
  endtask

  task automatic hold_ring_reset(int cycles);
    #7.7;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #13.3;
    ring_rst_n = 1'b1;
  endtask

  task automatic reset_all();
    fork
      hold_core_reset(24);
      hold_export_reset(20);
      hold_ring_reset(5);
    join
  endtask

  // WATCHDOG
  initial begin
    #2_000_000;
    mismatch($sformatf("watchdog: run %s still going at %0t", test_name, $time));
    $display("BENCH FAIL");
    $finish;
  end

  // RUNS
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    reset_all();
    case (test_name)
      "workload", "synflood", "tcp_states", "collisions": begin
        run_case(test_name);
        if (test_name == "tcp_states")
          closed_record_flows();
      end
      "reset_core": run_reset_core();
      "reset_export": run_reset_export();
      "reset_ring": run_reset_ring();
      "ring": run_ring();
      "aging": run_aging();
      "mbist": run_mbist();
      "mbist_fault": run_mbist_fault();
      "backpressure": run_backpressure();
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d packets taken, %0d annotations and %0d export records checked", test_name,
             packets_accepted, annotations_seen, records_received);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
