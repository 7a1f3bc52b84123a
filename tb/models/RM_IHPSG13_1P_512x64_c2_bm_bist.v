// Simulation model of the single-port 512x64 table macro, with a stuck-at fault taken from a plusarg.
`timescale 1ns / 1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  reg [63:0] memory [0:511];
  reg [63:0] read_data;

  assign A_DOUT = read_data;

  // FAULT
  // +sram_fault=PATH,ADDRESS,BIT,VALUE holds one cell at VALUE in every macro
  // whose instance path contains PATH. A fifth field names the port, which on
  // this macro can only be A.
  reg        fault_on = 1'b0;
  reg [8:0]  fault_address = 9'd0;
  reg [63:0] fault_mask = 64'd0;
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

      if (fault_on && (fault_word < 0 || fault_word > 511 || fault_bit < 0 || fault_bit > 63 ||
                       fault_level < 0 || fault_level > 1 ||
                       !(fault_port == "" || fault_port == "A"))) begin
        $error("+sram_fault=%s names no cell of this macro", fault_text);
        fault_on = 1'b0;
      end
      if (fault_on) begin
        fault_address = 9'(fault_word);
        fault_mask = 64'd1 << fault_bit;
        fault_value = fault_level[0];
        $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_word, fault_level);
      end
    end
  end

  function automatic [63:0] faulty(input [8:0] word_address, input [63:0] word);
    if (fault_on && word_address == fault_address)
      faulty = fault_value ? (word | fault_mask) : (word & ~fault_mask);
    else
      faulty = word;
  endfunction

  // ACCESS
  // BIST_EN picks the interface and its clock. A write with REN also high
  // is a write-through, which shows the written word on A_DOUT.
  wire        bist = A_BIST_EN;
  wire        clock = bist ? A_BIST_CLK : A_CLK;
  wire        enable = bist ? A_BIST_MEN : A_MEN;
  wire        write = bist ? A_BIST_WEN : A_WEN;
  wire        read = bist ? A_BIST_REN : A_REN;
  wire [8:0]  address = bist ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = bist ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = bist ? A_BIST_BM : A_BM;

  always @(posedge clock) begin : access
    reg [63:0] word;
    if (enable && write) begin
      word = faulty(address, (memory[address] & ~mask) | (data & mask));
      memory[address] <= word;
      if (read)
        read_data <= word;
    end else if (enable && read) begin
      read_data <= faulty(address, memory[address]);
    end
  end

  // BIST_EN CHANGES
  // The datasheet allows no access in the cycle before and the cycle after a
  // change of A_BIST_EN, with A_MEN and A_BIST_MEN both low.
  reg bist_before = 1'b0;
  reg enabled_before = 1'b0;
  reg changed_before = 1'b0;

  always @(posedge A_CLK) begin
    if ((bist != bist_before && (enabled_before || A_MEN || A_BIST_MEN)) ||
        (changed_before && (A_MEN || A_BIST_MEN)))
      $error("access next to a change of A_BIST_EN");
    changed_before <= bist != bist_before;
    bist_before <= bist;
    enabled_before <= A_MEN || A_BIST_MEN;
  end

endmodule
