{
  "top": "dcmp_top",
  "files": [
    "rtl/dcmp_clock_gate.sv",
    "rtl/dcmp_clock_mux.sv",
    "rtl/dcmp_sync.sv",
    "rtl/dcmp_reset_sync.sv",
    "rtl/dcmp_sram_landing.sv",
    "rtl/dcmp_chan_reset.sv",
    "rtl/dcmp_scoreboard.sv",
    "rtl/dcmp_issue.sv",
    "rtl/dcmp_landing.sv",
    "rtl/dcmp_shift_nibbles.sv",
    "rtl/dcmp_extract_word.sv",
    "rtl/dcmp_header_decode.sv",
    "rtl/dcmp_decomp.sv",
    "rtl/dcmp_line_out.sv",
    "rtl/dcmp_chan.sv",
    "rtl/dcmp_sram_meta_tag.sv",
    "rtl/dcmp_sram_meta_data.sv",
    "rtl/dcmp_req_intake.sv",
    "rtl/dcmp_plru.sv",
    "rtl/dcmp_meta_cache.sv",
    "rtl/dcmp_replay_queue.sv",
    "rtl/dcmp_meta_miss.sv",
    "rtl/dcmp_dispatch.sv",
    "rtl/dcmp_error_queue.sv",
    "rtl/dcmp_rsp_merge.sv",
    "rtl/dcmp_csr.sv",
    "rtl/dcmp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "ch_clk0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch_clk1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch_clk2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ch_clk3",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcmp_tb",
    "files": [
      "tb/dcmp_tb_pkg.sv",
      "tb/dcmp_tb_host.sv",
      "tb/dcmp_tb_scoreboard.sv",
      "tb/dcmp_tb_axil.sv",
      "tb/dcmp_tb_controller.sv",
      "tb/dcmp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hit",
      "+test=codes",
      "+test=registers",
      "+test=chreset",
      "+test=isolation",
      "+test=corereset",
      "+test=sweep",
      "+test=fill",
      "+test=misses",
      "+test=random +seed=1",
      "+test=rate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dcmp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x21",
    "fakeregfile_128x64",
    "dcmp_chan"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "host_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
