// Read and write slots of the table macros, with aging and init sweep arbitration.
module slot_scheduler
  import flow_tracker_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            mbist_mode,
  input  logic            mbist_active,
  input  logic            seed_write,
  input  logic            packet_valid,
  input  logic            packet_tracked,
  input  logic [SET_BITS-1:0] packet_set,
  input  logic            aging_request,
  input  logic [SET_BITS-1:0] aging_set,
  input  logic            write_valid,
  input  logic [SET_BITS-1:0] write_set,
  input  logic            write_way,
  input  logic            window_busy,
  input  logic            ingress_idle,
  input  logic            annotation_idle,
  output logic            read_slot,
  output logic            aging_grant,
  output logic            accept_hold,
  output logic            issue_valid,
  output logic            issue_aging,
  output logic [SET_BITS-1:0] issue_set,
  output logic            read_valid,
  output logic            capture_valid,
  output logic            compare_valid,
  output logic            pipeline_idle,
  output logic            window_clear,
  output logic            write_clear,
  output logic            sweep_running,
  output logic            tracker_ready,
  output logic            capture_enable,
  output logic            compare_enable,
  output logic            update_enable,
  output logic            write_enable,
  output logic [TABLE_MACROS-1:0] macro_enable,     // slice k bank b way w at SLICE_MACROS k + 2b + w
  output logic [TABLE_MACROS-1:0] macro_write,
`ifdef FLOWS_2048
  output logic [4:0]      read_bank,                  // bank of the read, one copy per slice
`endif
  output logic [TABLE_MACROS-1:0][ADDRESS_BITS-1:0] macro_address
);

  // SLOT PHASE
  // read_slot is high in the cycles that end on a read-issue edge; the other
  // cycles end on write-issue edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  // INIT SWEEP
  logic       sweep_request;
  logic       sweep_start;
  logic       sweep_step;
  logic       sweep_clock;
  logic [SET_BITS-1:0] sweep_set;

  assign pipeline_idle = ingress_idle && annotation_idle && !issue_valid && !read_valid
                      && !capture_valid && !compare_valid && !window_busy;
  assign sweep_start = sweep_request && !mbist_mode && !mbist_active && pipeline_idle;
  assign sweep_step = sweep_running && !read_slot;
  assign window_clear = sweep_start;
  assign write_clear = sweep_running;
  assign accept_hold = sweep_request || sweep_running || mbist_mode || mbist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_request <= 1'b1;
      sweep_running <= 1'b0;
      tracker_ready <= 1'b0;
    end else begin
      if (seed_write || mbist_mode) begin
        sweep_request <= 1'b1;
      end else if (sweep_start) begin
        sweep_request <= 1'b0;
      end

      if (sweep_start) begin
        sweep_running <= 1'b1;
      end else if (sweep_step && sweep_set == SET_BITS'(SETS - 1)) begin
        sweep_running <= 1'b0;
      end

      if (sweep_start || mbist_mode) begin
        tracker_ready <= 1'b0;
      end else if (sweep_running && !read_slot && sweep_set == SET_BITS'(SETS - 1)) begin
        tracker_ready <= 1'b1;
      end
    end
  end

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_start || sweep_step || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (sweep_clock)
  );

  always_ff @(posedge sweep_clock or negedge rst_n) begin
    if (!rst_n) begin
      sweep_set <= '0;
    end else if (sweep_start) begin
      sweep_set <= '0;
    end else begin
      sweep_set <= sweep_set + SET_BITS'(1);
    end
  end

  // ISSUE
  logic issue_packet;
  logic issue_next;

  assign issue_packet = packet_valid && packet_tracked;
  assign aging_grant = read_slot && aging_request && !issue_packet && !accept_hold;
  assign issue_next = issue_packet || aging_grant;

  // STAGE VALIDS
  // Each flag loads on the edge parity of its stage and holds for a whole slot.
  // With no operation issued or in flight they are all low and stay so.
  logic valid_clock;
  logic issue_clock;

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (issue_next || issue_valid || read_valid || capture_valid || compare_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (valid_clock)
  );

  always_ff @(posedge valid_clock or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_aging <= 1'b0;
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else if (read_slot) begin
      issue_valid <= issue_next;
      issue_aging <= aging_grant;
      capture_valid <= read_valid;
    end else begin
      read_valid <= issue_valid;
      compare_valid <= capture_valid;
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (read_slot && issue_next),
    .test_enable (test_mode),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_set <= issue_packet ? packet_set : aging_set;
  end

  // STAGE CLOCK ENABLES
  assign capture_enable = (read_slot && read_valid) || mbist_mode;
  assign compare_enable = !read_slot && capture_valid;
  assign update_enable = read_slot && compare_valid;
  assign write_enable = !read_slot && (window_busy || sweep_running);

  // MACRO ADDRESS AND ENABLES
  // No asynchronous reset here: a reset arriving mid-cycle must not move an
  // address or data pin while the macro may still see its enable.
  // The enables load with every address and once more to fall back low, and
  // stand still while every macro rests.
  logic [SET_BITS-1:0] write_address;
  logic       address_load;
  logic       address_clock;
  logic       enable_clock;

  assign write_address = sweep_running ? sweep_set : write_set;
  assign address_load = read_slot ? issue_next : write_valid || sweep_running;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (test_mode),
    .gated_clk   (address_clock)
  );

  clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (address_load || |macro_enable || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (enable_clock)
  );

  // BANK CHOICE
  // The top set bit chooses the one bank of each way that takes the access.
  logic [TABLE_BANKS-1:0] read_banks;
  logic [TABLE_BANKS-1:0] write_banks;

  if (TABLE_BANKS > 1) begin : g_bank_choice
    logic [SET_BITS-1:0] read_set;

    assign read_set = issue_packet ? packet_set : aging_set;
    assign read_banks = {read_set[SET_BITS-1], !read_set[SET_BITS-1]};
    assign write_banks = {write_address[SET_BITS-1], !write_address[SET_BITS-1]};
  end else begin : g_one_bank
    assign read_banks = 1'b1;
    assign write_banks = 1'b1;
  end

  always_ff @(posedge enable_clock) begin
    for (int slice = 0; slice < 5; slice++) begin
      for (int bank = 0; bank < TABLE_BANKS; bank++) begin
        for (int way = 0; way < 2; way++) begin
          if (!rst_n) begin
            macro_enable[SLICE_MACROS*slice+2*bank+way] <= 1'b0;
            macro_write[SLICE_MACROS*slice+2*bank+way] <= 1'b0;
          end else if (read_slot) begin
            macro_enable[SLICE_MACROS*slice+2*bank+way] <= issue_next && read_banks[bank];
            macro_write[SLICE_MACROS*slice+2*bank+way] <= 1'b0;
          end else begin
            macro_enable[SLICE_MACROS*slice+2*bank+way] <= (sweep_running || (write_valid && write_way == way[0])) && write_banks[bank];
            macro_write[SLICE_MACROS*slice+2*bank+way] <= (sweep_running || (write_valid && write_way == way[0])) && write_banks[bank];
          end
        end
      end
    end
  end

`ifdef FLOWS_2048
  // READ BANK
  // Loaded on the edge that starts the read and held through its capture edge,
  // so the slices' bank mux selects from a register. MBIST mode holds it at
  // bank 0, whose macros the self-test compares through the capture register.
  logic bank_clock;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      ((!read_slot && issue_valid) || mbist_mode),
    .test_enable (test_mode),
    .gated_clk   (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    read_bank <= {5{issue_set[SET_BITS-1] && !mbist_mode}};
  end

`endif
  always_ff @(posedge address_clock) begin
    for (int macro = 0; macro < TABLE_MACROS; macro++) begin
      macro_address[macro] <= read_slot ? (issue_packet ? packet_set[ADDRESS_BITS-1:0] : aging_set[ADDRESS_BITS-1:0]) : write_address[ADDRESS_BITS-1:0];
    end
  end

endmodule
