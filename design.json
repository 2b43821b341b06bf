{
  "top": "hacc_top",
  "files": [
    "rtl/hacc_pkg.sv",
    "rtl/hacc_clock_gate.sv",
    "rtl/hacc_clock_mux.sv",
    "rtl/hacc_config.sv",
    "rtl/hacc_crossbar.sv",
    "rtl/hacc_drain.sv",
    "rtl/hacc_feat_pipe.sv",
    "rtl/hacc_hash.sv",
    "rtl/hacc_ingress.sv",
    "rtl/hacc_mbist_seq.sv",
    "rtl/hacc_phase_gen.sv",
    "rtl/hacc_probe.sv",
    "rtl/hacc_ram_1r1w_128x64.sv",
    "rtl/hacc_ram_sp_256x64.sv",
    "rtl/hacc_reset_sync.sv",
    "rtl/hacc_slice.sv",
    "rtl/hacc_slice_drain.sv",
    "rtl/hacc_slice_in.sv",
    "rtl/hacc_slice_mbist.sv",
    "rtl/hacc_slice_queue.sv",
    "rtl/hacc_spill.sv",
    "rtl/hacc_spill_mbist.sv",
    "rtl/hacc_sync.sv",
    "rtl/hacc_deep_lines.sv",
    "rtl/hacc_table.sv",
    "rtl/hacc_tap.sv",
    "rtl/hacc_test.sv",
    "rtl/hacc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hacc_tb",
    "files": [
      "tb/hacc_bench_pkg.sv",
      "tb/hacc_read_rule.sv",
      "model/hacc_model.sv",
      "tb/hacc_tb_pkg.sv",
      "tb/hacc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=hazards",
      "+test=spill",
      "+test=queries",
      "+test=resets",
      "+test=crossing_resets",
      "+test=mbist",
      "+test=tap",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hacc_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "hacc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hacc_top/config.mk",
    "sdc": [
      "constraints/hacc_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
