// One 64-bit slice of both table ways with its forwarding, update, staging and export chain stage.
module table_slice
  import flow_tracker_pkg::*;
#(
  parameter int SLICE_INDEX   = 0,
  parameter int FORWARD_DEPTH = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          mbist_clk,
  input  logic                          capture_clk,
  input  logic                          compare_clk,
  input  logic                          update_clk,
  input  logic                          write_clk,
  input  logic [SLICE_MACROS-1:0]       macro_enable,     // bank b way w at 2b + w
  input  logic [SLICE_MACROS-1:0]       macro_write,
  input  logic [SLICE_MACROS-1:0][ADDRESS_BITS-1:0] macro_address,
`ifdef FLOWS_2048
  input  logic                          read_bank,
`endif
  input  logic                          write_clear,
  input  logic [1:0][FORWARD_DEPTH-1:0] forward_select,
  input  logic                          select_way,
  output logic [1:0][63:0]              way_record,
  output logic [63:0]                   current_record,
  input  logic [1:0]                    record_mode,
  input  logic [1:0]                    count_mode0,
  input  logic [1:0]                    count_mode1,
  input  logic                          count_retransmission,
  input  logic                          count_out_of_order,
  input  logic [1:0]                    sequence_take,
  input  logic                          first_seen_take,
  input  logic [2:0]                    state_next,
  input  logic [1:0]                    reason_next,
  input  logic [1:0]                    known_next,
  input  packet_t                       update_packet,
  output logic [7:0]                    update_status,
  input  logic                          staging_write,
  input  logic [1:0]                    staging_write_index,
  input  logic                          export_from_update,
  input  logic [1:0]                    export_reason,
  input  logic [1:0]                    staging_read_index,
  input  logic                          chain_load,
  input  logic                          chain_shift,
  input  logic [63:0]                   chain_in,
  output logic [63:0]                   chain_out,
  input  logic                          mbist_enable,
  input  logic                          mbist_memory_enable,
  input  logic                          mbist_write,
  input  logic                          mbist_read,
  input  logic [8:0]                    mbist_address,
  input  logic                          mbist_data,
  input  logic                          mbist_check,
  input  logic                          mbist_expect,
  input  logic                          mbist_clear,
  output logic [SLICE_MACROS-1:0]       mbist_fail
);

  // MACROS
  logic [1:0][63:0] read_data;
  logic [63:0]      write_data;

  sram_table u_way0 (
    .clk                (clk),
    .enable             (macro_enable[0]),
    .write              (macro_write[0]),
    .address            (macro_address[0]),
    .write_data         (write_data),
    .read_data          (read_data[0]),
    .bist_enable        (mbist_enable),
    .bist_memory_enable (mbist_memory_enable),
    .bist_write         (mbist_write),
    .bist_read          (mbist_read),
    .bist_address       (mbist_address),
    .bist_write_data    ({64{mbist_data}})
  );

  sram_table u_way1 (
    .clk                (clk),
    .enable             (macro_enable[1]),
    .write              (macro_write[1]),
    .address            (macro_address[1]),
    .write_data         (write_data),
    .read_data          (read_data[1]),
    .bist_enable        (mbist_enable),
    .bist_memory_enable (mbist_memory_enable),
    .bist_write         (mbist_write),
    .bist_read          (mbist_read),
    .bist_address       (mbist_address),
    .bist_write_data    ({64{mbist_data}})
  );

`ifdef FLOWS_2048
  logic [1:0][63:0] bank1_read_data;

  sram_table u_bank1_way0 (
    .clk                (clk),
    .enable             (macro_enable[2]),
    .write              (macro_write[2]),
    .address            (macro_address[2]),
    .write_data         (write_data),
    .read_data          (bank1_read_data[0]),
    .bist_enable        (mbist_enable),
    .bist_memory_enable (mbist_memory_enable),
    .bist_write         (mbist_write),
    .bist_read          (mbist_read),
    .bist_address       (mbist_address),
    .bist_write_data    ({64{mbist_data}})
  );

  sram_table u_bank1_way1 (
    .clk                (clk),
    .enable             (macro_enable[3]),
    .write              (macro_write[3]),
    .address            (macro_address[3]),
    .write_data         (write_data),
    .read_data          (bank1_read_data[1]),
    .bist_enable        (mbist_enable),
    .bist_memory_enable (mbist_memory_enable),
    .bist_write         (mbist_write),
    .bist_read          (mbist_read),
    .bist_address       (mbist_address),
    .bist_write_data    ({64{mbist_data}})
  );

`endif
  // CAPTURE
  // Straight from the macro pins on the stage clock, with nothing in between
  // but the bank mux of the 2,048-flow part, whose select is a register.
  logic [1:0][63:0] capture;

  always_ff @(posedge capture_clk) begin
`ifdef FLOWS_2048
    capture <= read_bank ? bank1_read_data : read_data;
`else
    capture <= read_data;
`endif
  end

  // FORWARDING WINDOW
  // Entry 0 is the update register, entries 1 and up are the write stages.
  logic [63:0]                    update_record;
  logic [FORWARD_DEPTH-2:0][63:0] write_stage;
  logic [FORWARD_DEPTH-1:0][63:0] window;

  always_comb begin
    window[0] = update_record;
    for (int entry = 1; entry < FORWARD_DEPTH; entry++) begin
      window[entry] = write_stage[entry-1];
    end
  end

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      way_record[way] = (|forward_select[way]) ? '0 : capture[way];
      for (int entry = 0; entry < FORWARD_DEPTH; entry++) begin
        way_record[way] = way_record[way] | ({64{forward_select[way][entry]}} & window[entry]);
      end
    end
  end

  // CURRENT RECORD
  always_ff @(posedge compare_clk) begin
    current_record <= way_record[select_way];
  end

  // UPDATE DATAPATH
  logic [63:0] update_value;

  function automatic logic [19:0] counter_next(
    input logic [1:0]  mode,
    input logic [19:0] count,
    input logic [19:0] increment
  );
    case (mode)
      COUNT_ADD:   counter_next = count + increment;
      COUNT_SET:   counter_next = increment;
      COUNT_CLEAR: counter_next = '0;
      default:     counter_next = count;
    endcase
  endfunction

  logic        packet_time_taken;
  logic [19:0] length;

  assign packet_time_taken = record_mode == RECORD_INSERT || record_mode == RECORD_UPDATE;
  assign length = {4'b0, update_packet.length};

  generate
    if (SLICE_INDEX == 0) begin : g_addresses
      always_comb begin
        case (record_mode)
          RECORD_INSERT: update_value = update_packet.key[95:32];
          RECORD_CLEAR:  update_value = '0;
          default:       update_value = current_record;
        endcase
      end

      assign update_status = '0;
    end else if (SLICE_INDEX == 1) begin : g_ports
      always_comb begin
        case (record_mode)
          RECORD_INSERT: update_value = {1'b1, update_packet.timestamp[31:1], update_packet.key[31:0]};
          RECORD_UPDATE: update_value = {1'b1, update_packet.timestamp[31:1], current_record[31:0]};
          RECORD_CLEAR:  update_value = '0;
          default:       update_value = current_record;
        endcase
      end

      assign update_status = '0;
    end else if (SLICE_INDEX == 2) begin : g_status
      logic [19:0] packets;
      logic [19:0] retransmissions;
      logic [19:0] out_of_order;

      assign packets = counter_next(count_mode0, {4'b0, current_record[PACKETS0_HIGH:PACKETS0_LOW]}, 20'd1);
      assign retransmissions = counter_next(count_mode0, {16'b0, current_record[RETRANSMIT0_HIGH:RETRANSMIT0_LOW]}, {19'b0, count_retransmission});
      assign out_of_order = counter_next(count_mode0, {16'b0, current_record[OUT_OF_ORDER0_HIGH:OUT_OF_ORDER0_LOW]}, {19'b0, count_out_of_order});

      always_comb begin
        if (record_mode == RECORD_CLEAR) begin
          update_value = '0;
        end else begin
          update_value[LAST_SEEN_BIT0] = packet_time_taken ? update_packet.timestamp[0] : current_record[LAST_SEEN_BIT0];
          update_value[STATE_HIGH:STATE_LOW] = state_next;
          update_value[REASON_HIGH:REASON_LOW] = reason_next;
          update_value[KNOWN_HIGH:KNOWN_LOW] = known_next;
          update_value[FIRST_SEEN_HIGH:FIRST_SEEN_LOW] = first_seen_take ? update_packet.timestamp : current_record[FIRST_SEEN_HIGH:FIRST_SEEN_LOW];
          update_value[PACKETS0_HIGH:PACKETS0_LOW] = packets[15:0];
          update_value[RETRANSMIT0_HIGH:RETRANSMIT0_LOW] = retransmissions[3:0];
          update_value[OUT_OF_ORDER0_HIGH:OUT_OF_ORDER0_LOW] = out_of_order[3:0];
        end
      end

      assign update_status = '0;
    end else if (SLICE_INDEX == 3) begin : g_sequence
      logic [31:0] base0;
      logic [31:0] base1;
      logic [31:0] own_next;
      logic [31:0] difference;

      assign base0 = record_mode == RECORD_INSERT || record_mode == RECORD_CLEAR ? 32'd0 : current_record[63:32];
      assign base1 = record_mode == RECORD_INSERT || record_mode == RECORD_CLEAR ? 32'd0 : current_record[31:0];
      assign update_value[63:32] = sequence_take[0] ? update_packet.sequence_end : base0;
      assign update_value[31:0] = sequence_take[1] ? update_packet.sequence_end : base1;

      // SEQUENCE CHECK OF THE PACKET'S DIRECTION
      assign own_next = update_packet.direction ? current_record[31:0] : current_record[63:32];
      assign difference = update_packet.sequence_number - own_next;
      assign update_status = {6'b0, difference[31], update_packet.sequence_number == own_next};
    end else begin : g_counters
      logic [19:0] bytes0;
      logic [19:0] bytes1;
      logic [19:0] packets;
      logic [19:0] retransmissions;
      logic [19:0] out_of_order;
      logic [19:0] own_bytes;
      logic [20:0] own_bytes_sum;

      assign bytes0 = counter_next(count_mode0, current_record[BYTES0_HIGH:BYTES0_LOW], length);
      assign bytes1 = counter_next(count_mode1, current_record[BYTES1_HIGH:BYTES1_LOW], length);
      assign packets = counter_next(count_mode1, {4'b0, current_record[PACKETS1_HIGH:PACKETS1_LOW]}, 20'd1);
      assign retransmissions = counter_next(count_mode1, {16'b0, current_record[RETRANSMIT1_HIGH:RETRANSMIT1_LOW]}, {19'b0, count_retransmission});
      assign out_of_order = counter_next(count_mode1, {16'b0, current_record[OUT_OF_ORDER1_HIGH:OUT_OF_ORDER1_LOW]}, {19'b0, count_out_of_order});

      always_comb begin
        if (record_mode == RECORD_CLEAR) begin
          update_value = '0;
        end else begin
          update_value = {bytes0, bytes1, packets[15:0], retransmissions[3:0], out_of_order[3:0]};
        end
      end

      // SATURATION FLAGS
      assign own_bytes = update_packet.direction ? current_record[BYTES1_HIGH:BYTES1_LOW] : current_record[BYTES0_HIGH:BYTES0_LOW];
      assign own_bytes_sum = {1'b0, own_bytes} + {1'b0, length};
      assign update_status = {4'b0,
                              &current_record[OUT_OF_ORDER1_HIGH:OUT_OF_ORDER1_LOW],
                              &current_record[RETRANSMIT1_HIGH:RETRANSMIT1_LOW],
                              &current_record[PACKETS1_HIGH:PACKETS1_LOW],
                              own_bytes_sum[20]};
    end
  endgenerate

  always_ff @(posedge update_clk) begin
    update_record <= update_value;
  end

  // WRITE STAGES
  always_ff @(posedge write_clk) begin
    for (int stage = 0; stage < FORWARD_DEPTH - 1; stage++) begin
      if (stage == FORWARD_DEPTH - 2 && write_clear) begin
        write_stage[stage] <= '0;
      end else if (stage == 0) begin
        write_stage[stage] <= update_record;
      end else begin
        write_stage[stage] <= write_stage[stage-1];
      end
    end
  end

  assign write_data = write_stage[FORWARD_DEPTH-2];

  // STAGING WORDS
  logic [63:0]      export_word;
  logic [3:0][63:0] staging;

  always_comb begin
    export_word = export_from_update ? update_record : current_record;
    if (SLICE_INDEX == 2) begin
      export_word[REASON_HIGH:REASON_LOW] = export_reason;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_staging
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (staging_write && staging_write_index == 2'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      staging[entry] <= export_word;
    end
  end

  // EXPORT CHAIN STAGE
  logic chain_clock;

  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_load || chain_shift),
    .test_enable (test_mode),
    .gated_clk   (chain_clock)
  );

  always_ff @(posedge chain_clock) begin
    chain_out <= chain_load ? staging[staging_read_index] : chain_in;
  end

`ifdef FLOWS_2048
  // BANK 1 SELF-TEST FLAGS
  // MBIST mode holds the capture at bank 0, so bank 1 is checked beside it,
  // in parallel. On the capture edge every 4 bits of its read data load a flag
  // for a one and a flag for a zero among them: one gate off the macro pins,
  // like the capture's bank mux, at half the flops of a second capture. The
  // flags are compared with the expected value on the next edge, as the
  // capture is, and only the self-test clock loads them.
  logic [1:0][15:0] bank1_ones;
  logic [1:0][15:0] bank1_zeros;

  always_ff @(posedge mbist_clk) begin
    for (int way = 0; way < 2; way++) begin
      for (int group = 0; group < 16; group++) begin
        bank1_ones[way][group] <= |bank1_read_data[way][4*group +: 4];
        bank1_zeros[way][group] <= !(&bank1_read_data[way][4*group +: 4]);
      end
    end
  end

`endif
  // MBIST COMPARE
  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= '0;
    end else if (mbist_clear) begin
      mbist_fail <= '0;
    end else if (mbist_check) begin
      for (int way = 0; way < 2; way++) begin
        if (capture[way] != {64{mbist_expect}}) begin
          mbist_fail[way] <= 1'b1;
        end
`ifdef FLOWS_2048
        if (mbist_expect ? |bank1_zeros[way] : |bank1_ones[way]) begin
          mbist_fail[2+way] <= 1'b1;
        end
`endif
      end
    end
  end

endmodule
