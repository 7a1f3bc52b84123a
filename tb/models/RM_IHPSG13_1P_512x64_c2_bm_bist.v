// Simulation model of the single-port 512x64 table macro, with a stuck-at fault taken from a plusarg.
`timescale 1ns / 1ps

// Functional enables of the table macros, noted by every instance of the
// model under the path of its way slice's bank-0 macro.
package table_macro_enables;
  realtime last_edge [string];
  bit      last_bank [string];
endpackage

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

  // FAULTS
  // Two plusargs place a fault in every macro whose instance path contains
  // PATH. PORT can only be A on this macro.
  //   +sram_fault=PATH,WORD,BIT,VALUE[,PORT]
  //     the cell holds VALUE
  //   +sram_decoder_fault=PATH,WORD,OTHER[,PORT]
  //     every write to WORD also writes OTHER
  reg        stuck_on = 1'b0;
  reg [8:0]  stuck_address = 9'd0;
  reg [63:0] stuck_mask = 64'd0;
  reg        stuck_value = 1'b0;
  reg        decoder_on = 1'b0;
  reg [8:0]  decoder_address = 9'd0;
  reg [8:0]  decoder_other = 9'd0;

  string scope;
  string own_path;
  string way_slice;
  bit    bank1;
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

    // bank 1 of way slice u_sliceK.u_wayW is u_sliceK.u_bank1_wayW
    way_slice = own_path;
    bank1 = 1'b0;
    for (int i = 0; i + 11 <= own_path.len(); i++)
      if (own_path.substr(i, i + 10) == "u_bank1_way") begin
        way_slice = {own_path.substr(0, i - 1), "u_way", own_path.substr(i + 11, own_path.len() - 1)};
        bank1 = 1'b1;
      end

    if (fault_here("sram_fault", 3, fault_number, fault_port)) begin
      if (fault_number[0] > 511 || fault_number[1] > 63 || fault_number[2] > 1 ||
          !(fault_port == "" || fault_port == "A")) begin
        $error("+sram_fault names no cell of %s", scope);
      end else begin
        stuck_on = 1'b1;
        stuck_address = 9'(fault_number[0]);
        stuck_mask = 64'd1 << fault_number[1];
        stuck_value = fault_number[2] != 0;
        $display("%s: bit %0d of word %0d stuck at %0d", scope, fault_number[1], fault_number[0],
                 fault_number[2]);
      end
    end

    if (fault_here("sram_decoder_fault", 2, fault_number, fault_port)) begin
      if (fault_number[0] > 511 || fault_number[1] > 511 || fault_number[0] == fault_number[1] ||
          !(fault_port == "" || fault_port == "A")) begin
        $error("+sram_decoder_fault names no word of %s", scope);
      end else begin
        decoder_on = 1'b1;
        decoder_address = 9'(fault_number[0]);
        decoder_other = 9'(fault_number[1]);
        $display("%s: writes to word %0d also write word %0d", scope, fault_number[0], fault_number[1]);
      end
    end
  end

  function automatic [63:0] stuck(input [8:0] word_address, input [63:0] word);
    if (stuck_on && word_address == stuck_address)
      stuck = stuck_value ? (word | stuck_mask) : (word & ~stuck_mask);
    else
      stuck = word;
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
      word = stuck(address, (memory[address] & ~mask) | (data & mask));
      memory[address] <= word;
      if (decoder_on && address == decoder_address)
        memory[decoder_other] <= stuck(decoder_other, (memory[decoder_other] & ~mask) | (data & mask));
      if (read)
        read_data <= word;
    end else if (enable && read) begin
      read_data <= stuck(address, memory[address]);
    end
  end

  // BANKS
  // A functional access enables one bank of a way slice, never both, so no
  // two models of one way slice may see A_MEN on the same edge. A model
  // takes part from its first edge with A_MEN low, since the enables are
  // unknown until the core reset has acted.
  bit banks_checked = 1'b0;

  always @(posedge A_CLK) begin
    if (!A_BIST_EN && A_MEN === 1'b1 && banks_checked) begin
      if (table_macro_enables::last_edge.exists(way_slice) && table_macro_enables::last_edge[way_slice] == $realtime
          && table_macro_enables::last_bank[way_slice] != bank1)
        $error("both banks of %s enabled on one edge", way_slice);
      table_macro_enables::last_edge[way_slice] = $realtime;
      table_macro_enables::last_bank[way_slice] = bank1;
    end
    if (A_MEN === 1'b0)
      banks_checked = 1'b1;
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
