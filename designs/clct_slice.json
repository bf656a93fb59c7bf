{
  "top": "clct_slice",
  "files": [
    "rtl/common/clct_clock_gate.sv",
    "rtl/common/clct_reset_sync.sv",
    "rtl/common/clct_sync.sv",
    "rtl/slice/clct_bank.sv",
    "rtl/slice/clct_slice.sv",
    "rtl/slice/clct_slice_channel.sv",
    "rtl/slice/clct_slice_control.sv",
    "rtl/slice/clct_slice_engine.sv",
    "rtl/slice/clct_slice_rows.sv",
    "rtl/slice/clct_slice_sorter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.3166,
      "target_ns": 8.3166
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "clct_top_tb",
    "files": [
      "rtl/common/clct_clock_gate.sv",
      "rtl/common/clct_reset_sync.sv",
      "rtl/common/clct_sync.sv",
      "rtl/top/clct_top_apb.sv",
      "rtl/top/clct_top_bist.sv",
      "rtl/top/clct_top_counter.sv",
      "rtl/top/clct_top_framer.sv",
      "rtl/top/clct_top_regfile.sv",
      "rtl/top/clct_top_sorter.sv",
      "rtl/top/clct_top_window.sv",
      "model/clct_model_pkg.sv",
      "tb/clct_tb_pkg.sv",
      "tb/clct_slice_port_check.sv",
      "tb/clct_slice_harness.sv",
      "tb/clct_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=framing",
      "+test=classes",
      "+test=parity",
      "+test=config",
      "+test=resets",
      "+test=apb",
      "+test=trigger"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "CLCT_BENCH_DUT=clct_slice_harness"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/clct_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/clct_slice/config.mk",
    "sdc": [
      "constraints/clct_slice/clct_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}