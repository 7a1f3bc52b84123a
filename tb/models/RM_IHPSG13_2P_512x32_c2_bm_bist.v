// Simulation model of the two-port 512x32 queue macro, with a stuck-at fault taken from a plusarg.
`timescale 1ns / 1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg [31:0] memory [0:511];
  reg [31:0] a_read_data;
  reg [31:0] b_read_data;

  assign A_DOUT = a_read_data;
  assign B_DOUT = b_read_data;

  // FAULT
  // +sram_fault=PATH,ADDRESS,BIT,VALUE holds one cell at VALUE in every macro
  // whose instance path contains PATH. A fifth field A or B puts the fault in
  // that port's access to the cell instead, so that only reads through that
  // port see VALUE.
  reg        fault_on = 1'b0;
  reg        fault_cell = 1'b0;
  reg        fault_port_a = 1'b0;
  reg        fault_port_b = 1'b0;
  reg [8:0]  fault_address = 9'd0;
  reg [31:0] fault_mask = 32'd0;
  reg        fault_value = 1'b0;

  string fault_text;
  string fault_path;
  string fault_port;
  string scope;
  string own_path;
  int    fault_word;
  int    fault_bit;
  int    fault_level;
  int    commas;
  int    fields;

  initial begin
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      fault_path = "";
      commas = 0;
      for (int i = 0; i < fault_text.len(); i++) begin
        if (fault_text[i] == ",") begin
          if (commas == 0)
            fault_path = fault_text.substr(0, i - 1);
          commas++;
        end
      end

      fault_port = "";
      fields = 0;
      if (commas == 3)
        fields = $sscanf(fault_text.substr(fault_path.len() + 1, fault_text.len() - 1), "%d,%d,%d",
                         fault_word, fault_bit, fault_level);
      else if (commas == 4)
        fields = $sscanf(fault_text.substr(fault_path.len() + 1, fault_text.len() - 1), "%d,%d,%d,%s",
                         fault_word, fault_bit, fault_level, fault_port) - 1;
      if (fault_path.len() == 0 || fields != 3)
        $error("cannot read +sram_fault=%s, expected PATH,ADDRESS,BIT,VALUE[,PORT]", fault_text);

      // Netlists escape the flattened instance names.
      scope = $sformatf("%m");
      own_path = "";
      for (int i = 0; i < scope.len(); i++)
        if (scope[i] != "\\" && scope[i] != " ")
          own_path = {own_path, scope.substr(i, i)};
      if (fields == 3)
        for (int i = 0; i + fault_path.len() <= own_path.len(); i++)
          if (own_path.substr(i, i + fault_path.len() - 1) == fault_path)
            fault_on = 1'b1;

      if (fault_on && (fault_word < 0 || fault_word > 511 || fault_bit < 0 || fault_bit > 31 ||
                       fault_level < 0 || fault_level > 1 ||
                       !(fault_port == "" || fault_port == "A" || fault_port == "B"))) begin
        $error("+sram_fault=%s names no cell of this macro", fault_text);
        fault_on = 1'b0;
      end
      if (fault_on) begin
        fault_address = 9'(fault_word);
        fault_mask = 32'd1 << fault_bit;
        fault_value = fault_level[0];
        fault_cell = fault_port == "";
        fault_port_a = fault_port != "B";
        fault_port_b = fault_port != "A";
        if (fault_cell)
          $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_word, fault_level);
        else
          $display("%m: bit %0d of word %0d reads %0d through port %s", fault_bit, fault_word, fault_level,
                   fault_port);
      end
    end
  end

  function automatic [31:0] faulty(input bit applies, input [8:0] word_address, input [31:0] word);
    if (fault_on && applies && word_address == fault_address)
      faulty = fault_value ? (word | fault_mask) : (word & ~fault_mask);
    else
      faulty = word;
  endfunction

  // PORT A
  // Each port runs on its own clock, and the macro resolves no collision of
  // the two ports on one word.
  wire        a_bist = A_BIST_EN;
  wire        a_clock = a_bist ? A_BIST_CLK : A_CLK;
  wire        a_enable = a_bist ? A_BIST_MEN : A_MEN;
  wire        a_write = a_bist ? A_BIST_WEN : A_WEN;
  wire        a_read = a_bist ? A_BIST_REN : A_REN;
  wire [8:0]  a_address = a_bist ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data = a_bist ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask = a_bist ? A_BIST_BM : A_BM;

  always @(posedge a_clock) begin : a_access
    reg [31:0] word;
    if (a_enable && a_write) begin
      word = faulty(fault_cell, a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask));
      memory[a_address] <= word;
      if (a_read)
        a_read_data <= faulty(fault_port_a, a_address, word);
    end else if (a_enable && a_read) begin
      a_read_data <= faulty(fault_port_a, a_address, memory[a_address]);
    end
  end

  // PORT B
  wire        b_bist = B_BIST_EN;
  wire        b_clock = b_bist ? B_BIST_CLK : B_CLK;
  wire        b_enable = b_bist ? B_BIST_MEN : B_MEN;
  wire        b_write = b_bist ? B_BIST_WEN : B_WEN;
  wire        b_read = b_bist ? B_BIST_REN : B_REN;
  wire [8:0]  b_address = b_bist ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data = b_bist ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask = b_bist ? B_BIST_BM : B_BM;

  always @(posedge b_clock) begin : b_access
    reg [31:0] word;
    if (b_enable && b_write) begin
      word = faulty(fault_cell, b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask));
      memory[b_address] <= word;
      if (b_read)
        b_read_data <= faulty(fault_port_b, b_address, word);
    end else if (b_enable && b_read) begin
      b_read_data <= faulty(fault_port_b, b_address, memory[b_address]);
    end
  end

  // BIST_EN CHANGES
  // The datasheet allows no access on a port in the cycle before and the
  // cycle after a change of its BIST_EN, with MEN and BIST_MEN both low.
  reg a_bist_before = 1'b0;
  reg a_enabled_before = 1'b0;
  reg a_changed_before = 1'b0;
  reg b_bist_before = 1'b0;
  reg b_enabled_before = 1'b0;
  reg b_changed_before = 1'b0;

  always @(posedge A_CLK) begin
    if ((a_bist != a_bist_before && (a_enabled_before || A_MEN || A_BIST_MEN)) ||
        (a_changed_before && (A_MEN || A_BIST_MEN)))
      $error("port A access next to a change of A_BIST_EN");
    a_changed_before <= a_bist != a_bist_before;
    a_bist_before <= a_bist;
    a_enabled_before <= A_MEN || A_BIST_MEN;
  end

  always @(posedge B_CLK) begin
    if ((b_bist != b_bist_before && (b_enabled_before || B_MEN || B_BIST_MEN)) ||
        (b_changed_before && (B_MEN || B_BIST_MEN)))
      $error("port B access next to a change of B_BIST_EN");
    b_changed_before <= b_bist != b_bist_before;
    b_bist_before <= b_bist;
    b_enabled_before <= B_MEN || B_BIST_MEN;
  end

endmodule
