{
  "top": "fgs_tracker",
  "files": [
    "rtl/axi_regs.sv",
    "rtl/clk_rst.sv",
    "rtl/clock_gate.sv",
    "rtl/fgs_tracker.sv",
    "rtl/jac_lane.sv",
    "rtl/nls_solver.sv",
    "rtl/normal_acc.sv",
    "rtl/pix_correct.sv",
    "rtl/pix_fifo.sv",
    "rtl/pix_pass.sv",
    "rtl/psf_table.sv",
    "rtl/recip_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/result_out.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sum_scaler.sv",
    "rtl/sync_2ff.sv",
    "rtl/track_ctrl.sv",
    "rtl/win_buffer.sv",
    "rtl/win_capture.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.523,
      "target_ns": 9.523
    },
    {
      "port": "pix_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fgs_tb",
    "files": [
      "tb/release_counter.sv",
      "tb/fgs_bench.sv",
      "tb/fgs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tables +seed=2",
      "+test=during +seed=3",
      "+test=edges +seed=4",
      "+test=psf_edge +seed=5",
      "+test=flux +seed=6",
      "+test=limits +seed=11",
      "+test=backpressure +seed=7",
      "+test=reset_pix +case=reset +seed=8",
      "+test=reset_core +case=reset +seed=9",
      "+test=reset_both +case=workload +seed=10",
      "+test=short_line +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tracker.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_track_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
