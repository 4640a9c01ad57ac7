{
  "top": "txsched",
  "files": [
    "rtl/txsched_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x64_1r1w.sv",
    "rtl/sram_128x64_1r1w.sv",
    "rtl/sram_256x64_1rw.sv",
    "rtl/sram_256x32_1rw.sv",
    "rtl/age_matrix.sv",
    "rtl/class_arbiter.sv",
    "rtl/sched_window.sv",
    "rtl/doorbell_intake.sv",
    "rtl/ready_bitmap.sv",
    "rtl/context_tags.sv",
    "rtl/line_state.sv",
    "rtl/context_pipe.sv",
    "rtl/descriptor_out.sv",
    "rtl/miss_handler.sv",
    "rtl/go_back_n.sv",
    "rtl/ahb_regs.sv",
    "rtl/register_bridge.sv",
    "rtl/txsched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.2,
      "target_ns": 1.2
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txsched_tb",
    "files": [
      "model/txsched_model.sv",
      "tb/txsched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=miss",
      "+test=gobackn",
      "+test=limit",
      "+test=overflow",
      "+test=backpressure +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=race",
      "+test=classes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/txsched_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txsched/setup.tcl",
    "sdc": [
      "constraints/txsched_func.sdc",
      "constraints/txsched_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}