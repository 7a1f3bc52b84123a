// Bidirectional TCP flow tracker with its table pipeline, export queue and register ring.
module flow_tracker (
  input  logic         core_clk,
  input  logic         exp_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         exp_rst_n,
  input  logic         ring_rst_n,
  input  logic         meta_valid,
  output logic         meta_ready,
  input  logic [199:0] meta_data,
  output logic         annot_valid,
  input  logic         annot_ready,
  output logic [15:0]  annot_data,
  output logic         tracker_ready,
  output logic         exp_tvalid,
  input  logic         exp_tready,
  output logic [63:0]  exp_tdata,
  output logic         exp_tlast,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan enable and chain inputs reach the flops only once the chains are stitched in layout.
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         mbist_mode
);

  import flow_tracker_pkg::*;

  localparam int FORWARD_DEPTH = 2;

  assign scan_out = '0;

  // CLOCK ROOTS
  logic export_clock;
  logic ring_clock;

  clock_mux u_export_clock_mux (
    .clock0    (exp_clk),
    .clock1    (core_clk),
    .select    (test_mode | mbist_mode),
    .clock_out (export_clock)
  );

  clock_mux u_ring_clock_mux (
    .clock0    (ring_clk),
    .clock1    (core_clk),
    .select    (test_mode),
    .clock_out (ring_clock)
  );

  // RESETS
  // The core reset also clears the macro enables synchronously, since no flop
  // that drives a macro input may have an asynchronous reset.
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic export_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_export_reset (
    .clk       (export_clock),
    .rst_n_in  (exp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (export_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // REGISTER FILE SIGNALS
  logic        track_enable;
  logic [31:0] hash_seed;
  logic [31:0] idle_timeout;
  logic [31:0] min_evict_age;
  logic [15:0] scan_interval;
  logic [7:0]  tick_cycles;
  logic        seed_write;
  logic        mbist_start;
  logic        stats_read;
  logic [4:0]  stats_port;
  logic [1:0]  stats_field;
  logic [31:0] stats_data;

  // PIPELINE SIGNALS
  logic                          read_slot;
  logic                          accept_hold;
  logic                          annotation_room;
  logic                          annotation_idle;
  logic                          accepted;
  logic                          ingress_idle;
  logic                          packet_valid;
  packet_t                       packet;
  logic                          aging_request;
  logic                          aging_grant;
  logic [SET_BITS-1:0]           aging_set;
  logic [31:0]                   aging_after;
  logic [31:0]                   aging_until;
  logic                          aging_wraps;
  logic                          issue_valid;
  logic                          issue_aging;
  logic [SET_BITS-1:0]           issue_set;
  logic                          read_valid;
  logic                          capture_valid;
  logic                          compare_valid;
  logic                          pipeline_idle;
  logic                          window_clear;
  logic                          write_clear;
  logic                          sweep_running;
  logic                          capture_enable;
  logic                          compare_enable;
  logic                          update_enable;
  logic                          write_enable;
  logic [TABLE_MACROS-1:0]       macro_enable;
  logic [TABLE_MACROS-1:0]       macro_write;
  logic [TABLE_MACROS-1:0][ADDRESS_BITS-1:0] macro_address;
`ifdef FLOWS_2048
  logic [4:0]                    read_bank;
`endif
  logic                          write_valid;
  logic [SET_BITS-1:0]           write_set;
  logic                          write_way;
  logic                          window_busy;
  logic                          entry_free;
  logic [1:0][FORWARD_DEPTH-1:0] forward_select;
  logic                          select_way;
  logic                          compare_packet_valid;
  packet_t                       compare_packet;
  logic                          compare_aging;
  logic                          compare_hit;
  logic                          compare_victim;
  logic                          compare_write;
  logic                          compare_way;
  logic                          compare_has_entry;
  logic [SET_BITS-1:0]           compare_set;
  logic [1:0]                    record_mode;
  logic [1:0]                    count_mode0;
  logic [1:0]                    count_mode1;
  logic                          count_retransmission;
  logic                          count_out_of_order;
  logic [1:0]                    sequence_take;
  logic                          first_seen_take;
  logic [2:0]                    state_next;
  logic [1:0]                    reason_next;
  logic [1:0]                    known_next;
  logic                          annotation_push;
  logic [15:0]                   annotation_word;
  logic                          export_push;
  logic                          export_from_update;
  logic [1:0]                    export_reason;
  logic                          event_valid;
  logic [4:0]                    event_port;
  logic [15:0]                   event_bytes;
  logic                          event_new;
  logic                          count_untracked;
  logic                          count_insert;
  logic                          count_deferred;
  logic                          count_evict_drop;
  logic [1:0]                    staging_write_index;
  logic [1:0]                    staging_read_index;
  logic                          chain_load;
  logic                          chain_shift;
  logic                          chain_valid;
  logic                          queue_room;
  logic                          record_written;
  logic                          record_dropped;
  logic                          export_in_reset;

  // SLICE SIGNALS
  logic [4:0][1:0][63:0] way_record;
  logic [4:0][63:0]      current_record;
  logic [4:0][7:0]       update_status;
  logic [5:0][63:0]      chain_word;
  logic [4:0][SLICE_MACROS-1:0] slice_fail;

  // MBIST BUS
  logic        mbist_enable;
  logic        mbist_memory_enable;
  logic        mbist_write;
  logic        mbist_read;
  logic [8:0]  mbist_address;
  logic        mbist_data;
  logic        mbist_port;
  logic        mbist_check;
  logic        mbist_expect;
  logic        mbist_clear;
  logic        mbist_done;
  logic        mbist_running;
  logic        mbist_active;
  logic        mbist_pass;
  logic [MBIST_MACROS-1:0] mbist_fail;
  logic [1:0]  queue_fail;

  // SELF-TEST CLOCK GATE
  // The controller and the self-test compare flops run only in MBIST mode,
  // and until a test that has started is finished.
  logic mbist_clock;

  clock_gate u_mbist_gate (
    .clk         (core_clk),
    .enable      (mbist_mode || mbist_active || !core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (mbist_clock)
  );

  // STAGE CLOCK GATES
  // One gate per pipeline stage near the root, so an idle pipeline leaves the
  // wide slice registers unclocked between aging visits.
  logic capture_clock;
  logic compare_clock;
  logic update_clock;
  logic write_clock;

  clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture_enable),
    .test_enable (test_mode),
    .gated_clk   (capture_clock)
  );

  clock_gate u_compare_gate (
    .clk         (core_clk),
    .enable      (compare_enable),
    .test_enable (test_mode),
    .gated_clk   (compare_clock)
  );

  clock_gate u_update_gate (
    .clk         (core_clk),
    .enable      (update_enable),
    .test_enable (test_mode),
    .gated_clk   (update_clock)
  );

  clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (write_clock)
  );

  // INGRESS
  meta_ingress u_meta_ingress (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .meta_valid      (meta_valid),
    .meta_ready      (meta_ready),
    .meta_data       (meta_data),
    .read_slot       (read_slot),
    .accept_hold     (accept_hold),
    .annotation_room (annotation_room),
    .track_enable    (track_enable),
    .hash_seed       (hash_seed),
    .min_evict_age   (min_evict_age),
    .accepted        (accepted),
    .ingress_idle    (ingress_idle),
    .packet_valid    (packet_valid),
    .packet          (packet)
  );

  // AGING
  aging_scanner u_aging_scanner (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .track_enable   (track_enable),
    .scan_interval  (scan_interval),
    .tick_cycles    (tick_cycles),
    .idle_timeout   (idle_timeout),
    .packet_valid   (packet_valid),
    .packet_tracked (packet.tracked),
    .packet_time    (packet.timestamp),
    .hold           (accept_hold),
    .grant          (aging_grant),
    .request        (aging_request),
    .set            (aging_set),
    .idle_after     (aging_after),
    .idle_until     (aging_until),
    .idle_wraps     (aging_wraps)
  );

  // SLOTS
  slot_scheduler u_slot_scheduler (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .mbist_mode      (mbist_mode),
    .mbist_active    (mbist_active),
    .seed_write      (seed_write),
    .packet_valid    (packet_valid),
    .packet_tracked  (packet.tracked),
    .packet_set      (packet.set),
    .aging_request   (aging_request),
    .aging_set       (aging_set),
    .write_valid     (write_valid),
    .write_set       (write_set),
    .write_way       (write_way),
    .window_busy     (window_busy),
    .ingress_idle    (ingress_idle),
    .annotation_idle (annotation_idle),
    .read_slot       (read_slot),
    .aging_grant     (aging_grant),
    .accept_hold     (accept_hold),
    .issue_valid     (issue_valid),
    .issue_aging     (issue_aging),
    .issue_set       (issue_set),
    .read_valid      (read_valid),
    .capture_valid   (capture_valid),
    .compare_valid   (compare_valid),
    .pipeline_idle   (pipeline_idle),
    .window_clear    (window_clear),
    .write_clear     (write_clear),
    .sweep_running   (sweep_running),
    .tracker_ready   (tracker_ready),
    .capture_enable  (capture_enable),
    .compare_enable  (compare_enable),
    .update_enable   (update_enable),
    .write_enable    (write_enable),
    .macro_enable    (macro_enable),
    .macro_write     (macro_write),
`ifdef FLOWS_2048
    .read_bank       (read_bank),
`endif
    .macro_address   (macro_address)
  );

  // COMPARE
  key_compare #(
    .FORWARD_DEPTH (FORWARD_DEPTH)
  ) u_key_compare (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .capture_clk          (capture_clock),
    .compare_clk          (compare_clock),
    .read_slot            (read_slot),
    .issue_valid          (issue_valid),
    .issue_aging          (issue_aging),
    .issue_set            (issue_set),
    .compare_valid        (compare_valid),
    .packet_valid         (packet_valid),
    .packet               (packet),
    .aging_after          (aging_after),
    .aging_until          (aging_until),
    .aging_wraps          (aging_wraps),
    .window_clear         (window_clear),
    .entry_free           (entry_free),
    .address_ways         (way_record[0]),
    .port_ways            (way_record[1]),
    .status_ways          (way_record[2]),
    .forward_select       (forward_select),
    .select_way           (select_way),
    .compare_packet_valid (compare_packet_valid),
    .compare_packet       (compare_packet),
    .compare_aging        (compare_aging),
    .compare_hit          (compare_hit),
    .compare_victim       (compare_victim),
    .compare_write        (compare_write),
    .compare_way          (compare_way),
    .compare_has_entry    (compare_has_entry),
    .compare_set          (compare_set),
    .write_valid          (write_valid),
    .write_set            (write_set),
    .write_way            (write_way),
    .window_busy          (window_busy)
  );

  // UPDATE
  record_update u_record_update (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .update_clk           (update_clock),
    .read_slot            (read_slot),
    .compare_valid        (compare_valid),
    .compare_packet_valid (compare_packet_valid),
    .compare_packet       (compare_packet),
    .compare_aging        (compare_aging),
    .compare_hit          (compare_hit),
    .compare_victim       (compare_victim),
    .compare_write        (compare_write),
    .compare_way          (compare_way),
    .compare_has_entry    (compare_has_entry),
    .compare_set          (compare_set),
    .status_record        (current_record[2]),
    .sequence_status      (update_status[3]),
    .counter_status       (update_status[4]),
    .record_mode          (record_mode),
    .count_mode0          (count_mode0),
    .count_mode1          (count_mode1),
    .count_retransmission (count_retransmission),
    .count_out_of_order   (count_out_of_order),
    .sequence_take        (sequence_take),
    .first_seen_take      (first_seen_take),
    .state_next           (state_next),
    .reason_next          (reason_next),
    .known_next           (known_next),
    .annotation_push      (annotation_push),
    .annotation_word      (annotation_word),
    .export_push          (export_push),
    .export_from_update   (export_from_update),
    .export_reason        (export_reason),
    .event_valid          (event_valid),
    .event_port           (event_port),
    .event_bytes          (event_bytes),
    .event_new            (event_new),
    .count_untracked      (count_untracked),
    .count_insert         (count_insert),
    .count_deferred       (count_deferred),
    .count_evict_drop     (count_evict_drop)
  );

  // STAGING AND EXPORT CHAIN
  staging_control u_staging_control (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .read_slot     (read_slot),
    .mbist_active  (mbist_active),
    .capture_valid (capture_valid),
    .export_push   (export_push),
    .queue_room    (queue_room),
    .entry_free    (entry_free),
    .write_index   (staging_write_index),
    .read_index    (staging_read_index),
    .chain_load    (chain_load),
    .chain_shift   (chain_shift),
    .chain_valid   (chain_valid)
  );

  // TABLE SLICES
  assign chain_word[0] = '0;

  table_slice #(
    .SLICE_INDEX   (0),
    .FORWARD_DEPTH (FORWARD_DEPTH)
  ) u_slice0 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .mbist_clk            (mbist_clock),
    .capture_clk          (capture_clock),
    .compare_clk          (compare_clock),
    .update_clk           (update_clock),
    .write_clk            (write_clock),
    .macro_enable         (macro_enable[SLICE_MACROS*0 +: SLICE_MACROS]),
    .macro_write          (macro_write[SLICE_MACROS*0 +: SLICE_MACROS]),
    .macro_address        (macro_address[SLICE_MACROS*0 +: SLICE_MACROS]),
`ifdef FLOWS_2048
    .read_bank            (read_bank[0]),
`endif
    .write_clear          (write_clear),
    .forward_select       (forward_select),
    .select_way           (select_way),
    .way_record           (way_record[0]),
    .current_record       (current_record[0]),
    .record_mode          (record_mode),
    .count_mode0          (count_mode0),
    .count_mode1          (count_mode1),
    .count_retransmission (count_retransmission),
    .count_out_of_order   (count_out_of_order),
    .sequence_take        (sequence_take),
    .first_seen_take      (first_seen_take),
    .state_next           (state_next),
    .reason_next          (reason_next),
    .known_next           (known_next),
    .update_packet        (compare_packet),
    .update_status        (update_status[0]),
    .staging_write        (export_push),
    .staging_write_index  (staging_write_index),
    .export_from_update   (export_from_update),
    .export_reason        (export_reason),
    .staging_read_index   (staging_read_index),
    .chain_load           (chain_load),
    .chain_shift          (chain_shift),
    .chain_in             (chain_word[0]),
    .chain_out            (chain_word[1]),
    .mbist_enable         (mbist_enable),
    .mbist_memory_enable  (mbist_memory_enable),
    .mbist_write          (mbist_write),
    .mbist_read           (mbist_read),
    .mbist_address        (mbist_address),
    .mbist_data           (mbist_data),
    .mbist_check          (mbist_check),
    .mbist_expect         (mbist_expect),
    .mbist_clear          (mbist_clear),
    .mbist_fail           (slice_fail[0])
  );

  table_slice #(
    .SLICE_INDEX   (1),
    .FORWARD_DEPTH (FORWARD_DEPTH)
  ) u_slice1 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .mbist_clk            (mbist_clock),
    .capture_clk          (capture_clock),
    .compare_clk          (compare_clock),
    .update_clk           (update_clock),
    .write_clk            (write_clock),
    .macro_enable         (macro_enable[SLICE_MACROS*1 +: SLICE_MACROS]),
    .macro_write          (macro_write[SLICE_MACROS*1 +: SLICE_MACROS]),
    .macro_address        (macro_address[SLICE_MACROS*1 +: SLICE_MACROS]),
`ifdef FLOWS_2048
    .read_bank            (read_bank[1]),
`endif
    .write_clear          (write_clear),
    .forward_select       (forward_select),
    .select_way           (select_way),
    .way_record           (way_record[1]),
    .current_record       (current_record[1]),
    .record_mode          (record_mode),
    .count_mode0          (count_mode0),
    .count_mode1          (count_mode1),
    .count_retransmission (count_retransmission),
    .count_out_of_order   (count_out_of_order),
    .sequence_take        (sequence_take),
    .first_seen_take      (first_seen_take),
    .state_next           (state_next),
    .reason_next          (reason_next),
    .known_next           (known_next),
    .update_packet        (compare_packet),
    .update_status        (update_status[1]),
    .staging_write        (export_push),
    .staging_write_index  (staging_write_index),
    .export_from_update   (export_from_update),
    .export_reason        (export_reason),
    .staging_read_index   (staging_read_index),
    .chain_load           (chain_load),
    .chain_shift          (chain_shift),
    .chain_in             (chain_word[1]),
    .chain_out            (chain_word[2]),
    .mbist_enable         (mbist_enable),
    .mbist_memory_enable  (mbist_memory_enable),
    .mbist_write          (mbist_write),
    .mbist_read           (mbist_read),
    .mbist_address        (mbist_address),
    .mbist_data           (mbist_data),
    .mbist_check          (mbist_check),
    .mbist_expect         (mbist_expect),
    .mbist_clear          (mbist_clear),
    .mbist_fail           (slice_fail[1])
  );

  table_slice #(
    .SLICE_INDEX   (2),
    .FORWARD_DEPTH (FORWARD_DEPTH)
  ) u_slice2 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .mbist_clk            (mbist_clock),
    .capture_clk          (capture_clock),
    .compare_clk          (compare_clock),
    .update_clk           (update_clock),
    .write_clk            (write_clock),
    .macro_enable         (macro_enable[SLICE_MACROS*2 +: SLICE_MACROS]),
    .macro_write          (macro_write[SLICE_MACROS*2 +: SLICE_MACROS]),
    .macro_address        (macro_address[SLICE_MACROS*2 +: SLICE_MACROS]),
`ifdef FLOWS_2048
    .read_bank            (read_bank[2]),
`endif
    .write_clear          (write_clear),
    .forward_select       (forward_select),
    .select_way           (select_way),
    .way_record           (way_record[2]),
    .current_record       (current_record[2]),
    .record_mode          (record_mode),
    .count_mode0          (count_mode0),
    .count_mode1          (count_mode1),
    .count_retransmission (count_retransmission),
    .count_out_of_order   (count_out_of_order),
    .sequence_take        (sequence_take),
    .first_seen_take      (first_seen_take),
    .state_next           (state_next),
    .reason_next          (reason_next),
    .known_next           (known_next),
    .update_packet        (compare_packet),
    .update_status        (update_status[2]),
    .staging_write        (export_push),
    .staging_write_index  (staging_write_index),
    .export_from_update   (export_from_update),
    .export_reason        (export_reason),
    .staging_read_index   (staging_read_index),
    .chain_load           (chain_load),
    .chain_shift          (chain_shift),
    .chain_in             (chain_word[2]),
    .chain_out            (chain_word[3]),
    .mbist_enable         (mbist_enable),
    .mbist_memory_enable  (mbist_memory_enable),
    .mbist_write          (mbist_write),
    .mbist_read           (mbist_read),
    .mbist_address        (mbist_address),
    .mbist_data           (mbist_data),
    .mbist_check          (mbist_check),
    .mbist_expect         (mbist_expect),
    .mbist_clear          (mbist_clear),
    .mbist_fail           (slice_fail[2])
  );

  table_slice #(
    .SLICE_INDEX   (3),
    .FORWARD_DEPTH (FORWARD_DEPTH)
  ) u_slice3 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .mbist_clk            (mbist_clock),
    .capture_clk          (capture_clock),
    .compare_clk          (compare_clock),
    .update_clk           (update_clock),
    .write_clk            (write_clock),
    .macro_enable         (macro_enable[SLICE_MACROS*3 +: SLICE_MACROS]),
    .macro_write          (macro_write[SLICE_MACROS*3 +: SLICE_MACROS]),
    .macro_address        (macro_address[SLICE_MACROS*3 +: SLICE_MACROS]),
`ifdef FLOWS_2048
    .read_bank            (read_bank[3]),
`endif
    .write_clear          (write_clear),
    .forward_select       (forward_select),
    .select_way           (select_way),
    .way_record           (way_record[3]),
    .current_record       (current_record[3]),
    .record_mode          (record_mode),
    .count_mode0          (count_mode0),
    .count_mode1          (count_mode1),
    .count_retransmission (count_retransmission),
    .count_out_of_order   (count_out_of_order),
    .sequence_take        (sequence_take),
    .first_seen_take      (first_seen_take),
    .state_next           (state_next),
    .reason_next          (reason_next),
    .known_next           (known_next),
    .update_packet        (compare_packet),
    .update_status        (update_status[3]),
    .staging_write        (export_push),
    .staging_write_index  (staging_write_index),
    .export_from_update   (export_from_update),
    .export_reason        (export_reason),
    .staging_read_index   (staging_read_index),
    .chain_load           (chain_load),
    .chain_shift          (chain_shift),
    .chain_in             (chain_word[3]),
    .chain_out            (chain_word[4]),
    .mbist_enable         (mbist_enable),
    .mbist_memory_enable  (mbist_memory_enable),
    .mbist_write          (mbist_write),
    .mbist_read           (mbist_read),
    .mbist_address        (mbist_address),
    .mbist_data           (mbist_data),
    .mbist_check          (mbist_check),
    .mbist_expect         (mbist_expect),
    .mbist_clear          (mbist_clear),
    .mbist_fail           (slice_fail[3])
  );

  table_slice #(
    .SLICE_INDEX   (4),
    .FORWARD_DEPTH (FORWARD_DEPTH)
  ) u_slice4 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .mbist_clk            (mbist_clock),
    .capture_clk          (capture_clock),
    .compare_clk          (compare_clock),
    .update_clk           (update_clock),
    .write_clk            (write_clock),
    .macro_enable         (macro_enable[SLICE_MACROS*4 +: SLICE_MACROS]),
    .macro_write          (macro_write[SLICE_MACROS*4 +: SLICE_MACROS]),
    .macro_address        (macro_address[SLICE_MACROS*4 +: SLICE_MACROS]),
`ifdef FLOWS_2048
    .read_bank            (read_bank[4]),
`endif
    .write_clear          (write_clear),
    .forward_select       (forward_select),
    .select_way           (select_way),
    .way_record           (way_record[4]),
    .current_record       (current_record[4]),
    .record_mode          (record_mode),
    .count_mode0          (count_mode0),
    .count_mode1          (count_mode1),
    .count_retransmission (count_retransmission),
    .count_out_of_order   (count_out_of_order),
    .sequence_take        (sequence_take),
    .first_seen_take      (first_seen_take),
    .state_next           (state_next),
    .reason_next          (reason_next),
    .known_next           (known_next),
    .update_packet        (compare_packet),
    .update_status        (update_status[4]),
    .staging_write        (export_push),
    .staging_write_index  (staging_write_index),
    .export_from_update   (export_from_update),
    .export_reason        (export_reason),
    .staging_read_index   (staging_read_index),
    .chain_load           (chain_load),
    .chain_shift          (chain_shift),
    .chain_in             (chain_word[4]),
    .chain_out            (chain_word[5]),
    .mbist_enable         (mbist_enable),
    .mbist_memory_enable  (mbist_memory_enable),
    .mbist_write          (mbist_write),
    .mbist_read           (mbist_read),
    .mbist_address        (mbist_address),
    .mbist_data           (mbist_data),
    .mbist_check          (mbist_check),
    .mbist_expect         (mbist_expect),
    .mbist_clear          (mbist_clear),
    .mbist_fail           (slice_fail[4])
  );

  // ANNOTATION
  annotation_queue u_annotation_queue (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .accepted    (accepted),
    .push        (annotation_push),
    .push_data   (annotation_word),
    .annot_valid (annot_valid),
    .annot_ready (annot_ready),
    .annot_data  (annot_data),
    .room        (annotation_room),
    .idle        (annotation_idle)
  );

  // EXPORT QUEUE
  export_queue u_export_queue (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .exp_clk             (export_clock),
    .exp_rst_n           (export_reset_n),
    .test_mode           (test_mode),
    .mbist_clk           (mbist_clock),
    .chain_valid         (chain_valid),
    .chain_data          (chain_word[5]),
    .queue_room          (queue_room),
    .record_written      (record_written),
    .record_dropped      (record_dropped),
    .export_in_reset     (export_in_reset),
    .exp_tvalid          (exp_tvalid),
    .exp_tready          (exp_tready),
    .exp_tdata           (exp_tdata),
    .exp_tlast           (exp_tlast),
    .mbist_enable        (mbist_enable),
    .mbist_memory_enable (mbist_memory_enable),
    .mbist_write         (mbist_write),
    .mbist_read          (mbist_read),
    .mbist_address       (mbist_address),
    .mbist_data          (mbist_data),
    .mbist_port          (mbist_port),
    .mbist_check         (mbist_check),
    .mbist_expect        (mbist_expect),
    .mbist_clear         (mbist_clear),
    .mbist_fail          (queue_fail)
  );

  // PORT STATISTICS
  port_stats u_port_stats (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .event_valid (event_valid),
    .event_port  (event_port),
    .event_bytes (event_bytes),
    .event_new   (event_new),
    .stats_read  (stats_read),
    .stats_port  (stats_port),
    .stats_field (stats_field),
    .stats_data  (stats_data)
  );

  // REGISTERS AND RING
  logic        request_valid;
  logic        node_alive;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        request_ready;
  logic        response_valid;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  register_file u_register_file (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .request_valid     (request_valid),
    .node_alive        (node_alive),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_ready     (request_ready),
    .response_valid    (response_valid),
    .response_status   (response_status),
    .response_data     (response_data),
    .track_enable      (track_enable),
    .hash_seed         (hash_seed),
    .idle_timeout      (idle_timeout),
    .min_evict_age     (min_evict_age),
    .scan_interval     (scan_interval),
    .tick_cycles       (tick_cycles),
    .seed_write        (seed_write),
    .mbist_start       (mbist_start),
    .count_packet      (accepted),
    .count_untracked   (count_untracked),
    .count_exported    (record_written),
    .count_evict_drop  (count_evict_drop),
    .count_flush_drop  (record_dropped),
    .count_deferred    (count_deferred),
    .count_insert      (count_insert),
    .tracker_ready     (tracker_ready),
    .sweep_running     (sweep_running),
    .mbist_mode        (mbist_mode),
    .export_in_reset   (export_in_reset),
    .mbist_done        (mbist_done),
    .mbist_running     (mbist_running),
    .mbist_pass        (mbist_pass),
    .mbist_fail        (mbist_fail),
    .stats_read        (stats_read),
    .stats_port        (stats_port),
    .stats_field       (stats_field),
    .stats_data        (stats_data)
  );

  ring_node u_ring_node (
    .clk             (ring_clock),
    .rst_n           (ring_reset_n),
    .core_rst_n      (core_reset_n),
    .test_mode       (test_mode),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request_valid   (request_valid),
    .core_alive      (node_alive),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_ready   (request_ready),
    .response_valid  (response_valid),
    .response_status (response_status),
    .response_data   (response_data)
  );

  // MEMORY SELF-TEST
`ifdef FLOWS_2048
  // The controller takes bank 0's flags in slice order, then bank 1's.
  logic [1:0][4:0][1:0] bank_fail;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int slice = 0; slice < 5; slice++) begin
        for (int way = 0; way < 2; way++) begin
          bank_fail[bank][slice][way] = slice_fail[slice][2*bank+way];
        end
      end
    end
  end

`endif
  mbist_controller u_mbist_controller (
    .clk                 (mbist_clock),
    .rst_n               (core_reset_n),
    .mbist_mode          (mbist_mode),
    .start               (mbist_start),
    .pipeline_idle       (pipeline_idle),
`ifdef FLOWS_2048
    .table_fail          (bank_fail),
`else
    .table_fail          (slice_fail),
`endif
    .queue_fail          (queue_fail),
    .mbist_enable        (mbist_enable),
    .mbist_memory_enable (mbist_memory_enable),
    .mbist_write         (mbist_write),
    .mbist_read          (mbist_read),
    .mbist_address       (mbist_address),
    .mbist_data          (mbist_data),
    .mbist_port          (mbist_port),
    .mbist_check         (mbist_check),
    .mbist_expect        (mbist_expect),
    .mbist_clear         (mbist_clear),
    .mbist_active        (mbist_active),
    .mbist_done          (mbist_done),
    .mbist_running       (mbist_running),
    .mbist_pass          (mbist_pass),
    .mbist_fail          (mbist_fail)
  );

endmodule
