{
  "top": "hacc_slice",
  "files": [
    "rtl/hacc_pkg.sv",
    "rtl/hacc_clock_gate.sv",
    "rtl/hacc_ram_1r1w_128x64.sv",
    "rtl/hacc_deep_lines.sv",
    "rtl/hacc_table.sv",
    "rtl/hacc_probe.sv",
    "rtl/hacc_slice_in.sv",
    "rtl/hacc_slice_drain.sv",
    "rtl/hacc_slice_mbist.sv",
    "rtl/hacc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hacc_tb",
    "files": [
      "rtl/hacc_clock_mux.sv",
      "rtl/hacc_config.sv",
      "rtl/hacc_crossbar.sv",
      "rtl/hacc_drain.sv",
      "rtl/hacc_feat_pipe.sv",
      "rtl/hacc_hash.sv",
      "rtl/hacc_ingress.sv",
      "rtl/hacc_mbist_seq.sv",
      "rtl/hacc_phase_gen.sv",
      "rtl/hacc_ram_sp_256x64.sv",
      "rtl/hacc_reset_sync.sv",
      "rtl/hacc_slice_queue.sv",
      "rtl/hacc_spill.sv",
      "rtl/hacc_spill_mbist.sv",
      "rtl/hacc_sync.sv",
      "rtl/hacc_tap.sv",
      "rtl/hacc_test.sv",
      "rtl/hacc_top.sv",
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
    "instance": "dut.u_slice0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hacc_slice/config.mk",
    "sdc": [
      "constraints/hacc_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
