// Annotation output register and queue with room for every packet in flight.
module annotation_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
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

  assign pop = annot_valid && annot_ready;
  assign room = {1'b0, pending} + {{(INDEX_WIDTH+1){1'b0}}, accepted} < (INDEX_WIDTH+3)'(DEPTH + 1);
  assign idle = pending == '0 && !accepted;

  always_ff @(posedge clk or negedge rst_n) begin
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

  assign output_free = !annot_valid || pop;
  assign from_storage = output_free && count != '0;
  assign bypass = output_free && count == '0 && push;
  assign store = push && !bypass;

  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk) begin
    if (store) begin
      storage[write_index] <= push_data;
    end
    if (from_storage) begin
      annot_data <= storage[read_index];
    end else if (bypass) begin
      annot_data <= push_data;
    end
  end

endmodule
