{
  "top": "dcmp_chan",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ch_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ch_rst_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/dcmp_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "host_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
