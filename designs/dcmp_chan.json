{
  "top": "dcmp_chan",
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
    "rtl/dcmp_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ch_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ch_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcmp_tb",
    "files": [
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
      "rtl/dcmp_top.sv",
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
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=hit",
      "+test=codes",
      "+test=registers",
      "+test=chreset",
      "+test=isolation",
      "+test=corereset",
      "+test=sweep",
      "+test=random +seed=1",
      "+test=rate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dcmp_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcmp_chan/config.mk",
    "sdc": [
      "constraints/dcmp_chan.func.sdc"
    ]
  },
  "goal": {
    "figure": "host_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
