{
  "top": "flow_tracker",
  "files": [
    "rtl/flow_tracker_pkg.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_table.sv",
    "rtl/sram_queue.sv",
    "rtl/meta_ingress.sv",
    "rtl/slot_scheduler.sv",
    "rtl/aging_scanner.sv",
    "rtl/key_compare.sv",
    "rtl/record_update.sv",
    "rtl/staging_control.sv",
    "rtl/table_slice.sv",
    "rtl/annotation_queue.sv",
    "rtl/export_queue.sv",
    "rtl/port_stats.sv",
    "rtl/register_file.sv",
    "rtl/ring_node.sv",
    "rtl/mbist_controller.sv",
    "rtl/flow_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "exp_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "exp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flow_tracker_tb",
    "files": [
      "tb/flow_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=synflood",
      "+test=tcp_states",
      "+test=collisions",
      "+test=reset_core",
      "+test=reset_export",
      "+test=reset_ring",
      "+test=ring",
      "+test=aging",
      "+test=mbist",
      "+test=backpressure",
      "+test=mbist_fault +sram_fault=u_slice3.u_way1,300,40,0 +sram_decoder_fault=u_queue_high,400,300,B +fault_macros=7,11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/flow_tracker_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow_tracker_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
