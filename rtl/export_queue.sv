// Export record queue: core-side writes, export-side AXI4-Stream reads and the flush handshake between them.
module export_queue (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,               // also taken through flops as data
  /* verilator lint_on SYNCASYNCNET */
  input  logic        exp_clk,
  input  logic        exp_rst_n,
  input  logic        test_mode,
  input  logic        mbist_clk,

  // export chain, core domain
  input  logic        chain_valid,
  input  logic [63:0] chain_data,
  output logic        queue_room,
  output logic        record_written,
  output logic        record_dropped,
  output logic        export_in_reset,

  // stream, export domain
  output logic        exp_tvalid,
  input  logic        exp_tready,
  output logic [63:0] exp_tdata,
  output logic        exp_tlast,

  // memory self-test, core domain
  input  logic        mbist_enable,
  input  logic        mbist_memory_enable,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic [8:0]  mbist_address,
  input  logic        mbist_data,
  input  logic        mbist_port,
  input  logic        mbist_check,
  input  logic        mbist_expect,
  input  logic        mbist_clear,
  output logic [1:0]  mbist_fail
);

  // The queue holds 64 records in slots of eight words, so the pointers
  // count records and step one Gray bit a record. The sixth bit tells a full
  // queue from an empty one.
  localparam int SLOTS = 64;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // CORE DOMAIN
  logic        write_allow;
  logic        export_alive_n;
  logic        export_running;

  logic        chain_valid_held;
  logic [63:0] chain_data_held;
  logic        dropping;
  logic        export_stopped;
  logic        export_stopped_before;

  logic        flush;
  logic        flush_ack_seen;
  logic [6:0]  read_view_gray;
  logic [6:0]  read_view;
  logic [6:0]  read_confirmed;
  logic [6:0]  write_gray;
  logic [6:0]  write_slot;
  logic [2:0]  word_count;
  logic        record_keep;
  logic        word_kept;
  logic        last_word;
  logic [6:0]  occupancy;
  logic [7:0]  slots_needed;
  logic        publish;
  logic [6:0]  drop_backlog;
  logic        offered_drop;

  logic        port_a_enable;
  logic [8:0]  port_a_address;
  logic [63:0] port_a_data;
  logic [63:0] port_a_read_data;
  logic [63:0] port_a_capture;
  logic [63:0] compare_data;

  // EXPORT DOMAIN
  logic        core_up_n;
  logic        core_running;
  logic        writes_open;
  logic        flush_ack;
  logic        flush_ack_next;
  logic        flush_ack_out_reset_n;
  logic        flush_ack_out;
  logic        flush_seen;
  logic [6:0]  write_view_gray;
  logic [6:0]  read_slot;
  logic [6:0]  read_gray;
  logic        sending;
  logic [2:0]  issue_beat;
  logic        record_ready;
  logic        pop;
  logic [1:0]  buffered;
  logic        can_issue;
  logic        issue;
  logic        issue_last;
  logic [2:0]  issue_word;
  logic        read_pending;
  logic        pending_last;
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_last;
  logic [63:0] port_b_read_data;

  // CORE DOMAIN RESETS
  // Queue writes stop on a copy of the core reset taken through two flops,
  // so that the port A flops and their counters change only on clock edges.
  sync_bits #(.WIDTH(1), .STAGES(2)) u_write_allow (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (write_allow)
  );

  // The export reset is caught at once by a reset synchronizer of this
  // domain, so that even the shortest one is seen, and reaches the core-side
  // logic only through two more flops, as export_running, which changes on
  // core clock edges alone.
  reset_sync u_export_alive (
    .clk       (clk),
    .rst_n_in  (exp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (export_alive_n)
  );

  sync_bits #(.WIDTH(1), .STAGES(2)) u_export_running (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (export_alive_n),
    .data_out (export_running)
  );

  assign export_in_reset = !export_running;

  // EXPORT SIDE VIEWS
  // Only the core reset clears them. The read pointer passes one flop more
  // than export_running: the export reset clears the pointer as it reaches
  // export_alive, so the view shows the cleared pointer in the cycle in
  // which export_running has fallen or later, and every use of the view
  // is qualified by export_running. The acknowledge passes as many flops as
  // the pointer: the export side sets its pointer to zero, which may change
  // several bits, on the edge at which it raises the acknowledge, and the
  // flush flag, which the view clears one edge later, keeps the room rule
  // off the pointer until its view has settled.
  sync_bits #(.WIDTH(7), .STAGES(3)) u_read_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (read_gray),
    .data_out (read_view_gray)
  );

  sync_bits #(.WIDTH(1), .STAGES(3)) u_flush_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (flush_ack_out),
    .data_out (flush_ack_seen)
  );

  assign read_view = from_gray(read_view_gray);

  // FLUSH REQUEST
  // Set by the core reset together with the write pointer, and cleared when
  // the export side has finished its record and moved its read pointer to zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b1;
    end else if (flush_ack_seen) begin
      flush <= 1'b0;
    end
  end

  // CHAIN INPUT REGISTERS
  // No reset. The port A flops and their counters see the chain and the
  // reset state only through these, so a reset that arrives between two
  // edges can disturb one of these flops but never a macro address.
  logic held_clock;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (chain_valid),
    .test_enable (test_mode),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge clk) begin
    chain_valid_held <= chain_valid;
    dropping <= flush || !export_running;
    export_stopped <= !export_running;
    export_stopped_before <= export_stopped;
  end

  always_ff @(posedge held_clock) begin
    chain_data_held <= chain_data;
  end

  // ROOM
  // A record that has started holds its slot, and one more slot must be free
  // for a record to start in the next cycle. While the core side flushes or
  // the export side is in reset, records are dropped, so there is room. No
  // record may start until the word counter runs after a core reset.
  assign occupancy = write_slot - read_view;
  assign slots_needed = {1'b0, occupancy} + 8'(chain_valid_held || word_count != 3'd0) + 8'd1;
  assign queue_room = write_allow && (flush || !export_running || slots_needed <= 8'(SLOTS));

  // CHAIN WORDS
  // A record arrives slice 4 first and is written at slot base + slice, so
  // the stream sends slice 0 first. It is dropped whole or from the word at
  // which the flush or the export reset is seen.
  assign word_kept = !dropping && (word_count == 3'd0 || record_keep);
  assign last_word = word_count == 3'd4;

  // The word counter and the slot move only with a chain word held, and are
  // cleared while writes stop.
  logic slot_step;
  logic word_clock;
  logic slot_clock;

  assign slot_step = chain_valid_held && last_word && word_kept;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (chain_valid_held || !write_allow),
    .test_enable (test_mode),
    .gated_clk   (word_clock)
  );

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_step || !write_allow || export_stopped),
    .test_enable (test_mode),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge word_clock) begin
    if (!write_allow) begin
      word_count <= '0;
      record_keep <= 1'b0;
    end else begin
      word_count <= last_word ? 3'd0 : word_count + 3'd1;
      record_keep <= word_kept;
    end
  end

  always_ff @(posedge slot_clock) begin
    if (!write_allow || export_stopped) begin
      write_slot <= '0;
    end else begin
      write_slot <= write_slot + 7'd1;
    end
  end

  // PORT A REGISTERS
  // No reset: an asynchronous core reset must not move the address or the
  // enable of a write under way, or a stored record could be overwritten.
  // Address and data load with every held chain word, the only time that
  // the enable can rise behind them.
  logic port_clock;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (chain_valid_held),
    .test_enable (test_mode),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge clk) begin
    port_a_enable <= chain_valid_held && word_kept && write_allow;
    publish <= slot_step && write_allow;
  end

  always_ff @(posedge port_clock) begin
    port_a_address <= {write_slot[5:0], 3'd4 - word_count};
    port_a_data <= chain_data_held;
  end

  // PUBLISHED WRITE POINTER
  // Moves when the last word of a record is written into the macros, and
  // stays at zero from the cycle in which export_running falls until it
  // rises again. The export side reads only while it sees export_running
  // high after its own reset, so it never takes a pointer from before it.
  logic publish_clock;

  clock_gate u_publish_gate (
    .clk         (clk),
    .enable      (publish || !export_running || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (publish_clock)
  );

  always_ff @(posedge publish_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_gray <= '0;
    end else if (!export_running) begin
      write_gray <= '0;
    end else begin
      write_gray <= to_gray(from_gray(write_gray) + 7'd1);
    end
  end

  // DROP COUNT
  // After an export reset the records that the queue held are counted, one
  // a cycle, between the drops of offered records. read_confirmed follows
  // the read view one record at a time and only while export_running is
  // high, so it keeps its value when the reset clears the pointer.
  logic confirm_clock;
  logic backlog_clock;

  clock_gate u_confirm_gate (
    .clk         (clk),
    .enable      (flush || export_stopped || read_view != read_confirmed || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (confirm_clock)
  );

  always_ff @(posedge confirm_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_confirmed <= '0;
    end else if (flush || export_stopped) begin
      read_confirmed <= '0;
    end else if (export_running && read_view == read_confirmed + 7'd1) begin
      read_confirmed <= read_view;
    end
  end

  assign offered_drop = chain_valid_held && last_word && !word_kept;

  clock_gate u_backlog_gate (
    .clk         (clk),
    .enable      ((export_stopped && !export_stopped_before) || drop_backlog != 7'd0 || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (backlog_clock)
  );

  always_ff @(posedge backlog_clock or negedge rst_n) begin
    if (!rst_n) begin
      drop_backlog <= '0;
    end else if (export_stopped && !export_stopped_before) begin
      drop_backlog <= write_slot - read_confirmed;
    end else if (!offered_drop && drop_backlog != 7'd0) begin
      drop_backlog <= drop_backlog - 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_written <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      record_written <= slot_step;
      record_dropped <= offered_drop || drop_backlog != 7'd0;
    end
  end

  // QUEUE MACROS
  sram_queue u_queue_low (
    .a_clk                (clk),
    .a_enable             (port_a_enable),
    .a_write              (1'b1),
    .a_address            (port_a_address),
    .a_write_data         (port_a_data[31:0]),
    .a_read_data          (port_a_read_data[31:0]),
    .a_bist_enable        (mbist_enable),
    .a_bist_memory_enable (mbist_memory_enable && !mbist_port),
    .a_bist_write         (mbist_write),
    .a_bist_read          (mbist_read),
    .a_bist_address       (mbist_address),
    .a_bist_write_data    ({32{mbist_data}}),
    .b_clk                (exp_clk),
    .b_enable             (issue),
    .b_write              (1'b0),
    .b_address            ({read_slot[5:0], issue_word}),
    .b_write_data         (32'b0),
    .b_read_data          (port_b_read_data[31:0]),
    .b_bist_enable        (mbist_enable),
    .b_bist_memory_enable (mbist_memory_enable && mbist_port),
    .b_bist_write         (mbist_write),
    .b_bist_read          (mbist_read),
    .b_bist_address       (mbist_address),
    .b_bist_write_data    ({32{mbist_data}})
  );

  sram_queue u_queue_high (
    .a_clk                (clk),
    .a_enable             (port_a_enable),
    .a_write              (1'b1),
    .a_address            (port_a_address),
    .a_write_data         (port_a_data[63:32]),
    .a_read_data          (port_a_read_data[63:32]),
    .a_bist_enable        (mbist_enable),
    .a_bist_memory_enable (mbist_memory_enable && !mbist_port),
    .a_bist_write         (mbist_write),
    .a_bist_read          (mbist_read),
    .a_bist_address       (mbist_address),
    .a_bist_write_data    ({32{mbist_data}}),
    .b_clk                (exp_clk),
    .b_enable             (issue),
    .b_write              (1'b0),
    .b_address            ({read_slot[5:0], issue_word}),
    .b_write_data         (32'b0),
    .b_read_data          (port_b_read_data[63:32]),
    .b_bist_enable        (mbist_enable),
    .b_bist_memory_enable (mbist_memory_enable && mbist_port),
    .b_bist_write         (mbist_write),
    .b_bist_read          (mbist_read),
    .b_bist_address       (mbist_address),
    .b_bist_write_data    ({32{mbist_data}})
  );

  // SELF-TEST COMPARE
  // Port A is read only by the self-test. Port B data is captured in the
  // stream register, which in MBIST mode runs on the core clock.
  always_ff @(posedge mbist_clk) begin
    port_a_capture <= port_a_read_data;
  end

  assign compare_data = mbist_port ? exp_tdata : port_a_capture;

  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= '0;
    end else if (mbist_clear) begin
      mbist_fail <= '0;
    end else if (mbist_check) begin
      if (compare_data[31:0] != {32{mbist_expect}}) begin
        mbist_fail[0] <= 1'b1;
      end
      if (compare_data[63:32] != {32{mbist_expect}}) begin
        mbist_fail[1] <= 1'b1;
      end
    end
  end

  // EXPORT DOMAIN RESETS
  // The core reset is caught at once by a reset synchronizer of this domain,
  // which clears the copy of the flush acknowledge that the core side reads,
  // so that an acknowledge from before a core reset is never taken for the
  // flush that it starts. The export side's own logic sees the core reset
  // only through two more flops, as core_running, and through the flush flag.
  reset_sync u_core_up (
    .clk       (exp_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_up_n)
  );

  sync_bits #(.WIDTH(1), .STAGES(2)) u_core_running (
    .clk      (exp_clk),
    .rst_n    (exp_rst_n),
    .data_in  (core_up_n),
    .data_out (core_running)
  );

  // CORE SIDE VIEWS
  // The write pointer passes one flop more than the flush flag. A core
  // reset changes both at once, and the export side sees the flush first or
  // in the same cycle, and then ignores the pointer.
  sync_bits #(.WIDTH(7), .STAGES(3)) u_write_sync (
    .clk      (exp_clk),
    .rst_n    (exp_rst_n),
    .data_in  (write_gray),
    .data_out (write_view_gray)
  );

  sync_bits #(.WIDTH(1), .STAGES(2)) u_flush_sync (
    .clk      (exp_clk),
    .rst_n    (exp_rst_n),
    .data_in  (flush),
    .data_out (flush_seen)
  );

  // After an export reset the core side holds the write pointer at zero
  // until export_running rises, which it does at least two core cycles
  // after this side leaves reset; records start only once this side has
  // seen export_running high.
  sync_bits #(.WIDTH(1), .STAGES(2)) u_writes_open (
    .clk      (exp_clk),
    .rst_n    (exp_rst_n),
    .data_in  (export_running),
    .data_out (writes_open)
  );

  // RECORD READS
  // A record starts only when all its words are written, no flush is seen
  // and the core side takes records. A record that has started is read to
  // its end, flush or not.
  assign record_ready = write_view_gray != read_gray && !flush_seen && !flush_ack && writes_open;
  assign pop = exp_tvalid && exp_tready;
  assign buffered = 2'(exp_tvalid) + 2'(hold_valid) + 2'(read_pending) - 2'(pop);
  assign can_issue = buffered < 2'd2;
  assign issue = can_issue && (sending || record_ready);
  assign issue_word = sending ? issue_beat : 3'd0;
  assign issue_last = issue_word == 3'd4;

  logic read_clock;

  clock_gate u_read_gate (
    .clk         (exp_clk),
    .enable      (sending || record_ready || flush_seen || !exp_rst_n),
    .test_enable (test_mode),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge exp_rst_n) begin
    if (!exp_rst_n) begin
      sending <= 1'b0;
      issue_beat <= '0;
      read_slot <= '0;
      read_gray <= '0;
    end else if (issue) begin
      sending <= !issue_last;
      issue_beat <= issue_word + 3'd1;
      if (issue_last) begin
        read_slot <= read_slot + 7'd1;
        read_gray <= to_gray(read_slot + 7'd1);
      end
    end else if (!sending && flush_seen && !flush_ack) begin
      read_slot <= '0;
      read_gray <= '0;
    end
  end

  // FLUSH ACKNOWLEDGE
  // Raised with the read pointer at zero, once no record is being read, and
  // lowered when the flush flag is seen low or core_running low. flush_ack
  // serves this side's logic; flush_ack_out, the copy that the core side
  // reads, takes the same value and is also cleared by the core reset at
  // once, and stays clear until core_running has fallen behind it.
  assign flush_ack_next = core_running && flush_seen && (flush_ack || !sending);

  always_ff @(posedge exp_clk or negedge exp_rst_n) begin
    if (!exp_rst_n) begin
      flush_ack <= 1'b0;
    end else begin
      flush_ack <= flush_ack_next;
    end
  end

  assign flush_ack_out_reset_n = exp_rst_n & core_up_n;

  always_ff @(posedge exp_clk or negedge flush_ack_out_reset_n) begin
    if (!flush_ack_out_reset_n) begin
      flush_ack_out <= 1'b0;
    end else begin
      flush_ack_out <= flush_ack_next;
    end
  end

  // STREAM REGISTERS
  // A word read in one cycle arrives in the next. Reads are issued only while
  // the output and hold registers can take every word in flight.
  always_ff @(posedge exp_clk or negedge exp_rst_n) begin
    if (!exp_rst_n) begin
      read_pending <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      read_pending <= issue;
      pending_last <= issue_last;
    end
  end

  // Data and last change only with a word, so they rest while the stream
  // is idle.
  logic stream_clock;
  logic hold_clock;

  clock_gate u_stream_gate (
    .clk         (exp_clk),
    .enable      (mbist_enable || exp_tvalid || hold_valid || read_pending || !exp_rst_n),
    .test_enable (test_mode),
    .gated_clk   (stream_clock)
  );

  always_ff @(posedge stream_clock or negedge exp_rst_n) begin
    if (!exp_rst_n) begin
      exp_tvalid <= 1'b0;
      exp_tdata <= '0;
      exp_tlast <= 1'b0;
      hold_valid <= 1'b0;
    end else if (mbist_enable) begin
      exp_tdata <= port_b_read_data;
    end else if (pop || !exp_tvalid) begin
      if (hold_valid) begin
        exp_tvalid <= 1'b1;
        exp_tdata <= hold_data;
        exp_tlast <= hold_last;
        hold_valid <= read_pending;
      end else begin
        exp_tvalid <= read_pending;
        if (read_pending) begin
          exp_tdata <= port_b_read_data;
          exp_tlast <= pending_last;
        end
      end
    end else if (read_pending) begin
      hold_valid <= 1'b1;
    end
  end

  clock_gate u_hold_gate (
    .clk         (exp_clk),
    .enable      (read_pending),
    .test_enable (test_mode),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= port_b_read_data;
    hold_last <= pending_last;
  end

endmodule
