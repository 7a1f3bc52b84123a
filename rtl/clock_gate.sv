// Latch-based clock gate, forced open in scan test.
// A gate in front of flops with an asynchronous reset is also opened by that
// reset, because a simulation that starts with the reset already low sees no
// edge on it and loads the reset values only on clock edges.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
