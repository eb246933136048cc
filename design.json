{
  "top": "cpb",
  "files": [
    "rtl/cpb_pkg.sv",
    "rtl/cpb_sync.sv",
    "rtl/cpb_clock_gate.sv",
    "rtl/cpb_ram_256x128.sv",
    "rtl/cpb_rf_64x64.sv",
    "rtl/cpb_rf_128x64.sv",
    "rtl/cpb_reset_sync.sv",
    "rtl/cpb_cross_reset.sv",
    "rtl/cpb_cross_word.sv",
    "rtl/cpb_ingress.sv",
    "rtl/cpb_pes_parser.sv",
    "rtl/cpb_scanner.sv",
    "rtl/cpb_packer_align.sv",
    "rtl/cpb_packer_merge.sv",
    "rtl/cpb_packer_programs.sv",
    "rtl/cpb_packer.sv",
    "rtl/cpb_bank.sv",
    "rtl/cpb_drain_arbiter.sv",
    "rtl/cpb_drain_fifo.sv",
    "rtl/cpb_drain_acked.sv",
    "rtl/cpb_drain_recover.sv",
    "rtl/cpb_drain.sv",
    "rtl/cpb_desc_alloc.sv",
    "rtl/cpb_desc.sv",
    "rtl/cpb_timing_arbiter.sv",
    "rtl/cpb_timing.sv",
    "rtl/cpb_ahb.sv",
    "rtl/cpb_regs.sv",
    "rtl/cpb_stc.sv",
    "rtl/cpb_counters.sv",
    "rtl/cpb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.851, "target_ns": 0.851},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "stc_clk", "period_ns": 37.037, "target_ns": 37.037}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "stc_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cpb_tb",
    "files": ["tb/cpb_stim_pkg.sv", "tb/cpb_ref_pkg.sv", "tb/cpb_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=discontinuity",
      "+test=overflow",
      "+test=descriptors",
      "+test=malformed",
      "+test=stc",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_stc",
      "+test=reset_all",
      "+test=latency"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/cpb_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
