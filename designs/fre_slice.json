{
  "top": "fre_slice",
  "files": [
    "rtl/fre_pkg.sv",
    "rtl/common/fre_clock_gate.sv",
    "rtl/common/fre_sram_256x128.sv",
    "rtl/common/fre_sram_256x64.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.73529,
      "target_ns": 0.73529
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fre_tb",
    "files": [
      "rtl/common/fre_rf_128x64.sv",
      "rtl/common/fre_sync.sv",
      "rtl/common/fre_reset_sync.sv",
      "rtl/top/*.sv",
      "tb/fre_ref_pkg.sv",
      "tb/fre_stim_pkg.sv",
      "tb/fre_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=late_first",
      "+test=same_bucket",
      "+test=full",
      "+test=overlap",
      "+test=ageing",
      "+test=core_reset",
      "+test=timebase_reset",
      "+test=both_resets",
      "+test=random +seed=1",
      "+test=victim"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/fre_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fre_slice/setup.tcl",
    "sdc": [
      "constraints/fre_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "hwtLib documentation, package hwtLib.amba.axi_comp.lsu, class FifoOutOfOrderReadFiltered"
    ]
  }
}
