{
  "top": "cpb",
  "files": [
    "rtl/cpb_pkg.sv",
    "rtl/cpb_sync.sv",
    "rtl/cpb_clock_gate.sv",
    "rtl/cpb_ram_256x128.sv",
    "rtl/cpb_rf_64x64.sv",
    "rtl/cpb_rf_128x64.sv"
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
  "bench": null,
  "spec": null,
  "model": null,
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
