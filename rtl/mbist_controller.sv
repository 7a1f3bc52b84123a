// March C- memory self-test sequencer for all table and queue macros.
module mbist_controller
  import flow_tracker_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,
  input  logic        start,
  input  logic        pipeline_idle,
  input  logic [TABLE_MACROS-1:0] table_fail,  // bank b slice k way w at bit 10b + 2k + w
  input  logic [1:0]  queue_fail,             // low word, high word
  output logic        mbist_enable,
  output logic        mbist_memory_enable,
  output logic        mbist_write,
  output logic        mbist_read,
  output logic [8:0]  mbist_address,
  output logic        mbist_data,
  output logic        mbist_port,
  output logic        mbist_check,
  output logic        mbist_expect,
  output logic        mbist_clear,
  output logic        mbist_active,
  output logic        mbist_done,
  output logic        mbist_running,
  output logic        mbist_pass,
  output logic [MBIST_MACROS-1:0] mbist_fail   // by macro number
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } state_t;

  // The macros forbid any access in the cycle before and after a change of BIST_EN.
  // Two quiet cycles on each side leave one cycle of margin.
  localparam logic [1:0] GUARD_CYCLES = 2'd2;

  state_t     state;
  logic [1:0] guard_count;
  logic [1:0] pass;                           // port, background
  logic [2:0] element;
  logic       phase;                          // 0 read, 1 write
  logic [8:0] address;
  logic       read_first;
  logic       expect_first;

  // MARCH ELEMENT DECODE
  logic element_single;
  logic element_down;
  logic operation_write;
  logic operation_last;
  logic read_value;
  logic write_value;
  logic address_last;
  logic element_last;

  assign element_single  = (element == 3'd0) || (element == 3'd5);
  assign element_down    = (element == 3'd3) || (element == 3'd4);
  assign operation_write = (element == 3'd0) || phase;
  assign operation_last  = element_single || phase;
  assign read_value      = pass[0] ^ ~element[0];
  assign write_value     = (element == 3'd0) ? pass[0] : ~read_value;
  assign address_last    = element_down ? (address == 9'd0) : (address == 9'd511);
  assign element_last    = element == 3'd5;

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      guard_count <= '0;
      pass <= '0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      mbist_enable <= 1'b0;
      mbist_memory_enable <= 1'b0;
      mbist_write <= 1'b0;
      mbist_read <= 1'b0;
      mbist_address <= '0;
      mbist_data <= 1'b0;
      mbist_clear <= 1'b0;
      mbist_active <= 1'b0;
      mbist_done <= 1'b0;
      mbist_pass <= 1'b0;
    end else begin
      mbist_memory_enable <= 1'b0;
      mbist_write <= 1'b0;
      mbist_read <= 1'b0;
      mbist_clear <= 1'b0;

      case (state)
        IDLE: begin
          if (start && mbist_mode && pipeline_idle) begin
            state <= SETTLE;
            guard_count <= GUARD_CYCLES;
            mbist_active <= 1'b1;
            mbist_clear <= 1'b1;
            mbist_done <= 1'b0;
            mbist_pass <= 1'b0;
          end
        end

        // An operation issued in the cycle of the start may still be in flight.
        SETTLE: begin
          if (guard_count != 2'd0) begin
            guard_count <= guard_count - 2'd1;
          end else if (pipeline_idle) begin
            state <= ENTER;
            guard_count <= GUARD_CYCLES;
            mbist_enable <= 1'b1;
          end
        end

        ENTER: begin
          if (guard_count != 2'd0) begin
            guard_count <= guard_count - 2'd1;
          end else begin
            state <= MARCH;
            element <= '0;
            phase <= 1'b0;
            address <= '0;
          end
        end

        MARCH: begin
          mbist_memory_enable <= 1'b1;
          mbist_write <= operation_write;
          mbist_read <= ~operation_write;
          mbist_address <= address;
          mbist_data <= operation_write ? write_value : read_value;
          phase <= ~operation_last;
          if (operation_last) begin
            if (!address_last) begin
              address <= element_down ? address - 9'd1 : address + 9'd1;
            end else if (!element_last) begin
              element <= element + 3'd1;
              address <= (element == 3'd2) || (element == 3'd3) ? 9'd511 : 9'd0;
            end else begin
              state <= DRAIN;
              guard_count <= GUARD_CYCLES;
            end
          end
        end

        // Lets the last reads reach their compare before the port changes.
        DRAIN: begin
          if (guard_count != 2'd0) begin
            guard_count <= guard_count - 2'd1;
          end else if (pass != 2'd3) begin
            state <= MARCH;
            pass <= pass + 2'd1;
            element <= '0;
            address <= '0;
          end else begin
            state <= LEAVE;
            guard_count <= GUARD_CYCLES;
            mbist_enable <= 1'b0;
          end
        end

        LEAVE: begin
          if (guard_count != 2'd0) begin
            guard_count <= guard_count - 2'd1;
          end else begin
            state <= IDLE;
            pass <= '0;
            mbist_active <= 1'b0;
            mbist_done <= 1'b1;
            mbist_pass <= ~|mbist_fail;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMPARE TIMING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      expect_first <= 1'b0;
      mbist_check <= 1'b0;
      mbist_expect <= 1'b0;
    end else begin
      read_first <= mbist_read;
      expect_first <= mbist_data;
      mbist_check <= read_first;
      mbist_expect <= expect_first;
    end
  end

  assign mbist_port = pass[1];
  assign mbist_running = mbist_active;
`ifdef FLOWS_2048
  assign mbist_fail = {table_fail[19:10], queue_fail, table_fail[9:0]};
`else
  assign mbist_fail = {queue_fail, table_fail};
`endif

endmodule
