{
  "top": "fre_top",
  "files": ["rtl/fre_pkg.sv", "rtl/common/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.73529, "target_ns": 0.73529},
    {"port": "tb_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "tb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fre_tb",
    "files": ["tb/fre_ref_pkg.sv", "tb/fre_stim_pkg.sv", "tb/fre_tb.sv"],
    "inc": [],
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
  "macros": ["fre_slice", "fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/fre_top/setup.tcl", "sdc": ["constraints/fre_top.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["hwtLib documentation, package hwtLib.amba.axi_comp.lsu, class FifoOutOfOrderReadFiltered"]
  }
}
