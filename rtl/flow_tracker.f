rtl/flow_tracker_pkg.sv
rtl/sync_bits.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sram_table.sv
rtl/sram_queue.sv
rtl/meta_ingress.sv
rtl/slot_scheduler.sv
rtl/aging_scanner.sv
rtl/key_compare.sv
rtl/record_update.sv
rtl/staging_control.sv
rtl/table_slice.sv
rtl/annotation_queue.sv
rtl/export_queue.sv
rtl/port_stats.sv
rtl/register_file.sv
rtl/ring_node.sv
rtl/mbist_controller.sv
rtl/flow_tracker.sv
