// Test clock mux at a domain root.
module clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock_out
);

  // A kit cell keeps synthesis from rebuilding the mux out of gates on the clock path.
  sg13g2_mux2_2 u_cell (
    .A0 (clock0),
    .A1 (clock1),
    .S  (select),
    .X  (clock_out)
  );

endmodule
