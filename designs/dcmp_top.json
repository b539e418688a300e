{
  "top": "dcmp_top",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "cfg_clk", "period_ns": 2.222, "target_ns": 2.222},
    {"port": "ch_clk0", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ch_clk1", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ch_clk2", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ch_clk3", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "ch_rst_n0", "active": "low", "sync": false},
    {"port": "ch_rst_n1", "active": "low", "sync": false},
    {"port": "ch_rst_n2", "active": "low", "sync": false},
    {"port": "ch_rst_n3", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/dcmp_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x21", "fakeregfile_128x64", "dcmp_chan"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "host_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
