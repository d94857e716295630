{
  "top": "abalone_tra",
  "files": [
    "build/fix-src/rtl/tra_pkg.sv",
    "build/fix-src/rtl/abalone_tra.sv",
    "build/fix-src/rtl/align_buffer_ram.sv",
    "build/fix-src/rtl/align_writer.sv",
    "build/fix-src/rtl/aligner.sv",
    "build/fix-src/rtl/clock_gate.sv",
    "build/fix-src/rtl/codeword_decoder.sv",
    "build/fix-src/rtl/counter_bank.sv",
    "build/fix-src/rtl/event_serializer.sv",
    "build/fix-src/rtl/forward_decoder.sv",
    "build/fix-src/rtl/pass_through.sv",
    "build/fix-src/rtl/read_crossbar.sv",
    "build/fix-src/rtl/record_control.sv",
    "build/fix-src/rtl/recovery_dispatcher.sv",
    "build/fix-src/rtl/recovery_engine.sv",
    "build/fix-src/rtl/register_file.sv",
    "build/fix-src/rtl/register_ring.sv",
    "build/fix-src/rtl/reset_sync.sv",
    "build/fix-src/rtl/ring_bridge.sv",
    "build/fix-src/rtl/ring_node.sv",
    "build/fix-src/rtl/sync_cell.sv",
    "build/fix-src/rtl/track_buffer_ram.sv",
    "build/fix-src/rtl/track_framer.sv",
    "build/fix-src/rtl/track_merge.sv",
    "build/fix-src/rtl/track_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "abalone_tra_tb",
    "files": [
      "build/fix-src/tb/tra_model_pkg.sv",
      "build/fix-src/tb/abalone_tra_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=full_drop +seed=1",
      "+test=max_skew +seed=1",
      "+test=c1_stall +seed=1",
      "+test=slips +seed=1",
      "+test=edges +seed=1",
      "+test=buffer_pair +seed=1",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=1",
      "+test=registers +seed=1",
      "+test=missed_marks +seed=1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fix-src/tb/tra_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/abalone_tra_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
