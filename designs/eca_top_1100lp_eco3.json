{
  "top": "eca_top",
  "files": [
    "build/eco3_1100lp/src/rtl/common/eca_pkg.sv",
    "build/eco3_1100lp/src/rtl/common/eca_sync.sv",
    "build/eco3_1100lp/src/rtl/common/eca_reset_sync.sv",
    "build/eco3_1100lp/src/rtl/common/eca_clock_gate.sv",
    "build/eco3_1100lp/src/rtl/common/eca_sram.sv",
    "build/eco3_1100lp/src/rtl/slice/eca_buffer_bank.sv",
    "build/eco3_1100lp/src/rtl/slice/eca_crc32c_step.sv",
    "build/eco3_1100lp/src/rtl/slice/eca_delta_array.sv",
    "build/eco3_1100lp/src/rtl/slice/eca_descriptor_control.sv",
    "build/eco3_1100lp/src/rtl/slice/eca_gf_matrix.sv",
    "build/eco3_1100lp/src/rtl/slice/eca_merge_unit.sv",
    "build/eco3_1100lp/src/rtl/slice/eca_old_intake.sv",
    "build/eco3_1100lp/src/rtl/slice/eca_output_stage.sv",
    "build/eco3_1100lp/src/rtl/slice/eca_read_sequencer.sv",
    "build/eco3_1100lp/src/rtl/slice/eca_sector_aligner.sv",
    "build/eco3_1100lp/src/rtl/slice/eca_sector_crc.sv",
    "build/eco3_1100lp/src/rtl/slice/eca_sector_intake.sv",
    "build/eco3_1100lp/src/rtl/slice/eca_slice.sv",
    "build/eco3_1100lp/src/rtl/top/eca_ahb_slave.sv",
    "build/eco3_1100lp/src/rtl/top/eca_completion_queue.sv",
    "build/eco3_1100lp/src/rtl/top/eca_core_regs.sv",
    "build/eco3_1100lp/src/rtl/top/eca_defer_queue.sv",
    "build/eco3_1100lp/src/rtl/top/eca_dispatch.sv",
    "build/eco3_1100lp/src/rtl/top/eca_done_port.sv",
    "build/eco3_1100lp/src/rtl/top/eca_issue_port.sv",
    "build/eco3_1100lp/src/rtl/top/eca_issue_queue.sv",
    "build/eco3_1100lp/src/rtl/top/eca_tracker.sv",
    "build/eco3_1100lp/src/rtl/top/eca_tracker_entry.sv",
    "build/eco3_1100lp/src/rtl/top/eca_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eca_tb",
    "files": [
      "build/eco3/src/tb/eca_ref_pkg.sv",
      "build/eco3/src/tb/eca_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=masks,pacing",
      "+test=errors,sector_retry",
      "+test=conflicts",
      "+test=limits",
      "+test=backpressure,done_credit",
      "+test=ahb,registers",
      "+test=reset_core,reset_core_reads",
      "+test=reset_ahb,ahb_alone",
      "+test=reset_both",
      "+test=start +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/eca_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "eca_slice"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ]
}
