{
  "top": "dpd_adapt",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_64x64.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_boundary.sv",
    "rtl/dpd_lane_inner.sv",
    "rtl/dpd_lane.sv",
    "rtl/dpd_binning.sv",
    "rtl/dpd_sequencer.sv",
    "rtl/dpd_registers.sv",
    "rtl/dpd_coef_port.sv",
    "rtl/dpd_ring_node.sv",
    "rtl/dpd_adapt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "ring_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_adapt_tb",
    "files": [
      "tb/dpd_adapt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=borrow +seed=2",
      "+test=busy +seed=3",
      "+test=halt +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_ring +seed=6",
      "+test=reset_both +seed=7",
      "+test=capture +seed=8",
      "+test=bins +seed=9",
      "+test=bin_limit +seed=10",
      "+test=ring +seed=11",
      "+test=hold_coefficients +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
