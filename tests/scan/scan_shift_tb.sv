// Scan shift through every chain of the stitched netlist at the 25 MHz test clock.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam real SHIFT_PERIOD = 40.0;

  // CLOCKS
  // The export and ring clocks keep running at their own rates, so a root mux
  // that fails to select core_clk in test mode breaks the shift.
  logic core_clk = 1'b0;
  logic exp_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #2.0;
    forever #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #5.0 exp_clk = ~exp_clk;
  end

  initial begin
    #7.9;
    forever #13.0 ring_clk = ~ring_clk;
  end

  // PORTS
  // The tester holds the reset pins high in scan test.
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
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         mbist_mode = 1'b0;

  flow_tracker dut (
    .core_clk       (core_clk),
    .exp_clk        (exp_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .exp_rst_n      (exp_rst_n),
    .ring_rst_n     (ring_rst_n),
    .meta_valid     (meta_valid),
    .meta_ready     (meta_ready),
    .meta_data      (meta_data),
    .annot_valid    (annot_valid),
    .annot_ready    (annot_ready),
    .annot_data     (annot_data),
    .tracker_ready  (tracker_ready),
    .exp_tvalid     (exp_tvalid),
    .exp_tready     (exp_tready),
    .exp_tdata      (exp_tdata),
    .exp_tlast      (exp_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode)
  );

  // CHAIN LENGTHS
  int lengths [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), lengths[chain])) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", chain);
        $fatal(1);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
  end

  // PATTERN
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // SHIFT
  logic [15:0] lfsr [CHAINS];
  int cycles;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hACE1 ^ (16'h1357 * 16'(chain + 1));
    #1;
    cycles = longest + PATTERN_BITS;
    @(negedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        lfsr[chain] = lfsr_step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(scan_in[chain]);
      end
      @(negedge core_clk);
    end
    check_chains();
    $finish;
  end

  // CHECK
  // The bit driven in cycle c must appear on scan_out in cycle c + length.
  // On a mismatch the delay at which the output does follow the input is
  // searched for, to tell a shortened or lengthened chain from a broken one.
  function automatic int matching_delay(int chain);
    for (int delay = 1; delay < cycles - 32; delay++) begin
      bit same = 1'b1;
      for (int cycle = delay; cycle < cycles && same; cycle++)
        same = (seen[chain][cycle] === sent[chain][cycle - delay]);
      if (same)
        return delay;
    end
    return -1;
  endfunction

  task automatic check_chains();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first_error;
      int unknown;
      errors = 0;
      unknown = 0;
      first_error = -1;
      for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - lengths[chain]]) begin
          errors++;
          if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1)
            unknown++;
          if (first_error < 0)
            first_error = cycle;
        end
      end
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %0d bits out in order", chain, lengths[chain], cycles - lengths[chain]);
      end else begin
        failures++;
        $display("chain %0d: %0d of %0d bits wrong (%0d unknown), first in cycle %0d; output follows input at a delay of %0d, expected %0d",
                 chain, errors, cycles - lengths[chain], unknown, first_error, matching_delay(chain), lengths[chain]);
      end
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains shifted %0d bits each at %0.1f MHz", CHAINS, PATTERN_BITS, 1000.0 / SHIFT_PERIOD);
    else
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
  endtask

endmodule
