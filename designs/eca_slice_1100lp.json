{
  "top": "eca_slice",
  "files": [
    "rtl_1100lp/common/eca_pkg.sv",
    "rtl_1100lp/common/eca_sync.sv",
    "rtl_1100lp/common/eca_reset_sync.sv",
    "rtl_1100lp/common/eca_clock_gate.sv",
    "rtl_1100lp/common/eca_sram.sv",
    "rtl_1100lp/slice/eca_buffer_bank.sv",
    "rtl_1100lp/slice/eca_crc32c_step.sv",
    "rtl_1100lp/slice/eca_delta_array.sv",
    "rtl_1100lp/slice/eca_descriptor_control.sv",
    "rtl_1100lp/slice/eca_gf_matrix.sv",
    "rtl_1100lp/slice/eca_merge_unit.sv",
    "rtl_1100lp/slice/eca_old_intake.sv",
    "rtl_1100lp/slice/eca_output_stage.sv",
    "rtl_1100lp/slice/eca_read_sequencer.sv",
    "rtl_1100lp/slice/eca_sector_aligner.sv",
    "rtl_1100lp/slice/eca_sector_crc.sv",
    "rtl_1100lp/slice/eca_sector_intake.sv",
    "rtl_1100lp/slice/eca_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "rtl_1100lp/top/eca_ahb_slave.sv",
      "rtl_1100lp/top/eca_completion_queue.sv",
      "rtl_1100lp/top/eca_core_regs.sv",
      "rtl_1100lp/top/eca_defer_queue.sv",
      "rtl_1100lp/top/eca_dispatch.sv",
      "rtl_1100lp/top/eca_done_port.sv",
      "rtl_1100lp/top/eca_issue_port.sv",
      "rtl_1100lp/top/eca_issue_queue.sv",
      "rtl_1100lp/top/eca_tracker.sv",
      "rtl_1100lp/top/eca_tracker_entry.sv",
      "rtl_1100lp/top/eca_top.sv",
      "build/eco2/src/tb/eca_ref_pkg.sv",
      "build/eco2/src/tb/eca_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=masks,pacing",
      "+test=errors,sector_retry",
      "+test=conflicts",
      "+test=limits",
      "+test=backpressure,done_credit",
      "+test=ahb,registers",
      "+test=reset_core",
      "+test=reset_ahb,ahb_alone",
      "+test=reset_both",
      "+test=start +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/eca_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
