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

  // FAULTS
  // Two plusargs place a fault in every macro whose instance path contains
  // PATH. With PORT, A or B, the fault lies in that port's own access path.
  //   +sram_fault=PATH,WORD,BIT,VALUE[,PORT]
  //     the cell holds VALUE, or with PORT, reads through PORT see VALUE
  //   +sram_decoder_fault=PATH,WORD,OTHER[,PORT]
  //     every write to WORD, through PORT or either port, also writes OTHER
  reg        stuck_on = 1'b0;
  reg [8:0]  stuck_address = 9'd0;
  reg [31:0] stuck_mask = 32'd0;
  reg        stuck_value = 1'b0;
  reg        stuck_cell = 1'b0;
  reg        stuck_port_a = 1'b0;
  reg        stuck_port_b = 1'b0;
  reg        decoder_on = 1'b0;
  reg [8:0]  decoder_address = 9'd0;
  reg [8:0]  decoder_other = 9'd0;
  reg        decoder_port_a = 1'b0;
  reg        decoder_port_b = 1'b0;

  string scope;
  string own_path;
  string fault_port;
  int    fault_number [3];

  // Reads PATH,NUMBER,...[,PORT] from plusarg NAME and tells whether PATH is
  // part of this macro's instance path.
  function automatic bit fault_here(input string name, input int count, output int number [3],
                                    output string port);
    string text;
    string fields [$];
    string field;
    bit    readable;

    number = '{0, 0, 0};
    port = "";
    fault_here = 1'b0;
    if (!$value$plusargs({name, "=%s"}, text))
      return 1'b0;

    field = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        fields.push_back(field);
        field = "";
      end else begin
        field = {field, text.substr(i, i)};
      end
    end
    fields.push_back(field);

    readable = fields.size() == count + 1 || fields.size() == count + 2;
    if (readable)
      readable = fields[0].len() > 0;
    for (int k = 1; readable && k <= count; k++) begin
      readable = fields[k].len() > 0;
      for (int i = 0; i < fields[k].len(); i++)
        if (fields[k][i] < "0" || fields[k][i] > "9")
          readable = 1'b0;
      number[k - 1] = fields[k].atoi();
    end
    if (readable && fields.size() == count + 2)
      port = fields[count + 1];
    if (!readable) begin
      $error("cannot read +%s=%s", name, text);
      return 1'b0;
    end

    for (int i = 0; i + fields[0].len() <= own_path.len(); i++)
      if (own_path.substr(i, i + fields[0].len() - 1) == fields[0])
        fault_here = 1'b1;
  endfunction

  initial begin
    // Netlists escape the flattened instance names.
    scope = $sformatf("%m");
    own_path = "";
    for (int i = 0; i < scope.len(); i++)
      if (scope[i] != "\\" && scope[i] != " ")
        own_path = {own_path, scope.substr(i, i)};

    if (fault_here("sram_fault", 3, fault_number, fault_port)) begin
      if (fault_number[0] > 511 || fault_number[1] > 31 || fault_number[2] > 1 ||
          !(fault_port == "" || fault_port == "A" || fault_port == "B")) begin
        $error("+sram_fault names no cell of %s", scope);
      end else begin
        stuck_on = 1'b1;
        stuck_address = 9'(fault_number[0]);
        stuck_mask = 32'd1 << fault_number[1];
        stuck_value = fault_number[2] != 0;
        stuck_cell = fault_port == "";
        stuck_port_a = fault_port != "B";
        stuck_port_b = fault_port != "A";
        if (stuck_cell)
          $display("%s: bit %0d of word %0d stuck at %0d", scope, fault_number[1], fault_number[0],
                   fault_number[2]);
        else
          $display("%s: bit %0d of word %0d reads %0d through port %s", scope, fault_number[1],
                   fault_number[0], fault_number[2], fault_port);
      end
    end

    if (fault_here("sram_decoder_fault", 2, fault_number, fault_port)) begin
      if (fault_number[0] > 511 || fault_number[1] > 511 || fault_number[0] == fault_number[1] ||
          !(fault_port == "" || fault_port == "A" || fault_port == "B")) begin
        $error("+sram_decoder_fault names no word of %s", scope);
      end else begin
        decoder_on = 1'b1;
        decoder_address = 9'(fault_number[0]);
        decoder_other = 9'(fault_number[1]);
        decoder_port_a = fault_port != "B";
        decoder_port_b = fault_port != "A";
        if (fault_port == "")
          $display("%s: writes to word %0d also write word %0d", scope, fault_number[0], fault_number[1]);
        else
          $display("%s: writes to word %0d through port %s also write word %0d", scope, fault_number[0],
                   fault_port, fault_number[1]);
      end
    end
  end

  function automatic [31:0] stuck(input bit applies, input [8:0] word_address, input [31:0] word);
    if (stuck_on && applies && word_address == stuck_address)
      stuck = stuck_value ? (word | stuck_mask) : (word & ~stuck_mask);
    else
      stuck = word;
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
      word = stuck(stuck_cell, a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask));
      memory[a_address] <= word;
      if (decoder_on && decoder_port_a && a_address == decoder_address)
        memory[decoder_other] <= stuck(stuck_cell, decoder_other,
                                       (memory[decoder_other] & ~a_mask) | (a_data & a_mask));
      if (a_read)
        a_read_data <= stuck(stuck_port_a, a_address, word);
    end else if (a_enable && a_read) begin
      a_read_data <= stuck(stuck_port_a, a_address, memory[a_address]);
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
      word = stuck(stuck_cell, b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask));
      memory[b_address] <= word;
      if (decoder_on && decoder_port_b && b_address == decoder_address)
        memory[decoder_other] <= stuck(stuck_cell, decoder_other,
                                       (memory[decoder_other] & ~b_mask) | (b_data & b_mask));
      if (b_read)
        b_read_data <= stuck(stuck_port_b, b_address, word);
    end else if (b_enable && b_read) begin
      b_read_data <= stuck(stuck_port_b, b_address, memory[b_address]);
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
