// Staging entry reservation, staging word pointers and export chain sequencing.
module staging_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       read_slot,
  input  logic       mbist_active,
  input  logic       capture_valid,
  input  logic       export_push,
  input  logic       queue_room,
  output logic       entry_free,
  output logic [1:0] write_index,
  output logic [1:0] read_index,
  output logic       chain_load,
  output logic       chain_shift,
  output logic       chain_valid
);

  // RESERVATIONS
  // Every table operation reserves an entry at its compare, and the update
  // either fills it or hands it back in the following cycle. The handback is
  // counted as free at once, so back-to-back operations never see a phantom.
  logic [2:0] occupied;
  logic       reserved;
  logic       reserve;
  logic       release_entry;
  logic [2:0] fifo_count;
  logic [2:0] chain_count;

  // ACTIVITY GATE
  // Every count and pointer here moves only through a reservation, a
  // handback, a staging write or the chain, so with none of them under way
  // the whole unit is left unclocked.
  logic staging_clock;

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (capture_valid || reserved || export_push || fifo_count != 3'd0 || chain_count != 3'd0 || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (staging_clock)
  );

  assign release_entry = !read_slot && reserved && !export_push;
  assign entry_free = occupied != 3'd4 || release_entry;
  assign reserve = !read_slot && capture_valid && entry_free;

  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      reserved <= 1'b0;
    end else begin
      occupied <= occupied + {2'b0, reserve} - {2'b0, release_entry} - {2'b0, chain_load};
      if (!read_slot) begin
        reserved <= reserve;
      end
    end
  end

  // STAGING WORDS
  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      fifo_count <= fifo_count + {2'b0, export_push} - {2'b0, chain_load};
      if (export_push) begin
        write_index <= write_index + 2'd1;
      end
      if (chain_load) begin
        read_index <= read_index + 2'd1;
      end
    end
  end

  // EXPORT CHAIN
  // No record starts into the queue while the self-test owns its macros.
  assign chain_load = chain_count <= 3'd1 && fifo_count != 3'd0 && queue_room && !mbist_active;
  assign chain_shift = chain_count > 3'd1;

  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      chain_count <= '0;
    end else begin
      if (chain_load) begin
        chain_count <= 3'd5;
      end else if (chain_count != 3'd0) begin
        chain_count <= chain_count - 3'd1;
      end
    end
  end

  assign chain_valid = chain_count != 3'd0;

endmodule
