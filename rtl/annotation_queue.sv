// Annotation output register and queue with room for every packet in flight.
module annotation_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        accepted,
  input  logic        push,
  input  logic [15:0] push_data,
  output logic        annot_valid,
  input  logic        annot_ready,
  output logic [15:0] annot_data,
  output logic        room,
  output logic        idle
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  // CREDITS
  // Every accepted packet holds a credit until its annotation leaves, and the
  // queue plus the output register hold DEPTH + 1, so taking a packet only
  // while a credit is free can never overflow.
  logic [INDEX_WIDTH+1:0] pending;
  logic                   pop;
  logic                   control_clock;

  assign pop = annot_valid && annot_ready;
  assign room = {1'b0, pending} + {{(INDEX_WIDTH+1){1'b0}}, accepted} < (INDEX_WIDTH+3)'(DEPTH + 1);
  assign idle = pending == '0 && !accepted;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + {{(INDEX_WIDTH+1){1'b0}}, accepted} - {{(INDEX_WIDTH+1){1'b0}}, pop};
    end
  end

  // QUEUE
  logic [DEPTH-1:0][15:0] storage;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   count;
  logic                   output_free;
  logic                   from_storage;
  logic                   bypass;
  logic                   store;

  // CONTROL GATE
  // Credits, pointers and the output flag move only with a packet taken or in
  // flight, or an annotation waiting.
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (accepted || push || annot_valid || count != '0 || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (control_clock)
  );

  assign output_free = !annot_valid || pop;
  assign from_storage = output_free && count != '0;
  assign bypass = output_free && count == '0 && push;
  assign store = push && !bypass;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      annot_valid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (output_free) begin
        annot_valid <= from_storage || bypass;
      end
      if (store) begin
        write_index <= write_index + 1'b1;
      end
      if (from_storage) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + {{INDEX_WIDTH{1'b0}}, store} - {{INDEX_WIDTH{1'b0}}, from_storage};
    end
  end

  // An entry is written at every push, also one that bypasses the queue: the
  // entry at the write index is free then and the next store overwrites it.
  // This keeps the handshake at the output off the entry gates.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_WIDTH'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      storage[entry] <= push_data;
    end
  end

  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (from_storage || bypass),
    .test_enable (test_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    annot_data <= from_storage ? storage[read_index] : push_data;
  end

endmodule
