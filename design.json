{
  "top": "shehnai_rob",
  "files": [
    "rtl/shehnai_pkg.sv",
    "rtl/iso_clamp.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ram_rob_payload.sv",
    "rtl/ram_store_data.sv",
    "rtl/ram_fault_log.sv",
    "rtl/rob_dispatch.sv",
    "rtl/rob_status.sv",
    "rtl/rob_row_pc.sv",
    "rtl/rob_commit.sv",
    "rtl/rob_upper.sv",
    "rtl/lsq_load_queue.sv",
    "rtl/lsq_store_queue.sv",
    "rtl/lsq_store_data.sv",
    "rtl/fault_log.sv",
    "rtl/ctl_regs.sv",
    "rtl/mbist.sv",
    "rtl/power_ctl.sv",
    "rtl/shehnai_rob.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.666667,
      "target_ns": 1.666667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shehnai_rob_tb",
    "files": [
      "tb/shehnai_rob_tb_faults_pkg.sv",
      "tb/shehnai_rob_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/fault_classes.hex",
      "tests/cases/sweep_classes.hex",
      "tests/cases/forward_cases.hex",
      "tests/cases/mbist_classes.hex",
      "tests/cases/reset_classes.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=faults",
      "+test=sweep",
      "+test=disable",
      "+test=power",
      "+test=resets",
      "+test=flush",
      "+test=registers",
      "+test=mbist",
      "+test=reset_phases",
      "+test=exception_rollback"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/shehnai_model.py",
  "macros": [
    {
      "name": "fakeregfile_32x46",
      "model": "rtl/models/fakeregfile_32x46.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "rtl/models/fakeregfile_64x64.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/models/fakeregfile_128x64.v"
    },
    {
      "name": "rob_upper",
      "model": "rtl/rob_upper.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_shehnai_rob.tcl",
    "sdc": [
      "constraints/shehnai_rob_full_window.sdc"
    ]
  },
  "goal": {
    "figure": "bench_commit_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
