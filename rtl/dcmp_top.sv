// Kyllini-DCMP top level

module dcmp_top (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         ch_clk0,
  input  logic         ch_clk1,
  input  logic         ch_clk2,
  input  logic         ch_clk3,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         ch_rst_n0,
  input  logic         ch_rst_n1,
  input  logic         ch_rst_n2,
  input  logic         ch_rst_n3,
  input  logic         test_mode,
  input  logic         scan_en,
  // Bits [19:16] feed the top's own chains, stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [511:0] rsp_data,
  output logic [11:0]  rsp_tag,
  output logic [1:0]   rsp_status,
  output logic         mc0_req_valid,
  input  logic         mc0_req_ready,
  output logic [27:0]  mc0_req_addr,
  output logic [2:0]   mc0_req_len,
  input  logic         mc0_rd_valid,
  input  logic [255:0] mc0_rd_data,
  output logic         mc1_req_valid,
  input  logic         mc1_req_ready,
  output logic [27:0]  mc1_req_addr,
  output logic [2:0]   mc1_req_len,
  input  logic         mc1_rd_valid,
  input  logic [255:0] mc1_rd_data,
  output logic         mc2_req_valid,
  input  logic         mc2_req_ready,
  output logic [27:0]  mc2_req_addr,
  output logic [2:0]   mc2_req_len,
  input  logic         mc2_rd_valid,
  input  logic [255:0] mc2_rd_data,
  output logic         mc3_req_valid,
  input  logic         mc3_req_ready,
  output logic [27:0]  mc3_req_addr,
  output logic [2:0]   mc3_req_len,
  input  logic         mc3_rd_valid,
  input  logic [255:0] mc3_rd_data,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  // Write strobes are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  logic                   core_clock;
  logic                   cfg_clock;
  logic                   core_reset_n;
  logic                   cfg_reset_n;
  logic                   test_enable;

  logic                   op_valid;
  logic [38:6]            op_address;
  logic [11:0]            op_tag;
  logic                   op_take;
  logic                   credit_return;
  logic                   sweep_busy;

  logic                   head_valid;
  logic [38:6]            head_address;
  logic [11:0]            head_tag;
  logic                   head_take;
  logic [26:0]            s1_key;
  logic                   s1_advance;
  logic                   s1_match_valid;
  logic [2:0]             s1_match_index;
  logic                   s2_valid;
  logic [38:6]            s2_address;
  logic [11:0]            s2_tag;
  logic                   s2_unavail;
  logic                   s2_hit;
  logic [31:0]            s2_entry;
  logic                   s2_match_valid;
  logic [2:0]             s2_match_index;
  logic                   stall;
  logic [1:0]             bank_idle;
  logic                   probe_valid;
  logic [26:0]            probe_key;
  logic                   probe_present;

  logic                   fill_valid;
  logic [2:0]             fill_miss;
  logic [26:0]            miss_key [8];
  logic [7:0]             keep;
  logic [1:0]             fill_row;
  logic [127:0]           fill_row_data;
  logic                   fill_release;
  logic                   fill_done;
  logic                   fill_abort;
  logic [2:0]             fill_done_index;
  logic [7:0]             dispatch_fail;
  logic [7:0]             merge_fail;

  logic [3:0]             meta_slot_free;
  logic                   meta_valid;
  logic [2:0]             meta_index;
  logic [24:0]            meta_line;
  logic [1:0]             meta_home;

  logic                   error_full;
  logic                   error_push;
  logic [11:0]            error_push_tag;
  logic [1:0]             error_push_status;
  logic                   error_valid;
  logic [11:0]            error_tag;
  logic [1:0]             error_status;
  logic                   error_pop;

  logic [3:0]             chan_enable;
  logic                   prefetch_enable;
  logic [3:0]             chan_reset;
  logic [3:0]             channel_down;

  logic [3:0]             cmd_valid;
  logic [3:0]             cmd_ready;
  logic [3:0]             cmd_kind;
  logic [28:0]            cmd_block [4];
  logic [27:0]            cmd_base [4];
  logic [2:0]             cmd_count [4];
  logic [1:0]             cmd_line [4];
  logic [11:0]            cmd_tag [4];
  logic [3:0]             line_valid;
  logic [3:0]             line_ready;
  logic [511:0]           line_data [4];
  logic [11:0]            line_tag [4];
  logic [3:0]             line_kind;
  logic [1:0]             line_status [4];
  logic [3:0]             sts_ch_reset;

  // Root clock muxes
  dcmp_clock_mux u_core_clock_mux (
    .clk_func    (core_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (core_clock)
  );

  dcmp_clock_mux u_cfg_clock_mux (
    .clk_func    (cfg_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (cfg_clock)
  );

  // Reset synchronizers
  dcmp_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  dcmp_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clock),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_reset_n)
  );

  assign test_enable = scan_en | test_mode;

  // Request intake
  dcmp_req_intake u_req_intake (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .sweep_busy    (sweep_busy),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .take          (op_take),
    .credit_return (credit_return),
    .op_valid      (op_valid),
    .op_address    (op_address),
    .op_tag        (op_tag)
  );

  // Metadata cache
  dcmp_meta_cache u_meta_cache (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .op_valid        (op_valid),
    .op_address      (op_address),
    .op_tag          (op_tag),
    .op_take         (op_take),
    .head_valid      (head_valid),
    .head_address    (head_address),
    .head_tag        (head_tag),
    .head_take       (head_take),
    .channel_down    (channel_down),
    .stall           (stall),
    .s1_key          (s1_key),
    .s1_advance      (s1_advance),
    .s1_match_valid  (s1_match_valid),
    .s1_match_index  (s1_match_index),
    .s2_valid        (s2_valid),
    .s2_address      (s2_address),
    .s2_tag          (s2_tag),
    .s2_unavail      (s2_unavail),
    .s2_hit          (s2_hit),
    .s2_entry        (s2_entry),
    .s2_match_valid  (s2_match_valid),
    .s2_match_index  (s2_match_index),
    .bank_idle       (bank_idle),
    .probe_valid     (probe_valid),
    .probe_key       (probe_key),
    .probe_present   (probe_present),
    .fill_valid      (fill_valid),
    .fill_miss       (fill_miss),
    .miss_key        (miss_key),
    .keep            (keep),
    .fill_row        (fill_row),
    .fill_row_data   (fill_row_data),
    .fill_release    (fill_release),
    .fill_done       (fill_done),
    .fill_abort      (fill_abort),
    .fill_done_index (fill_done_index),
    .sweep_busy      (sweep_busy)
  );

  // Miss registers, replay and prefetch
  dcmp_meta_miss u_meta_miss (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .test_enable     (test_enable),
    .prefetch_enable (prefetch_enable),
    .s1_key          (s1_key),
    .s1_advance      (s1_advance),
    .s1_match_valid  (s1_match_valid),
    .s1_match_index  (s1_match_index),
    .s2_valid        (s2_valid),
    .stall           (stall),
    .s2_unavail      (s2_unavail),
    .s2_hit          (s2_hit),
    .s2_address      (s2_address),
    .s2_tag          (s2_tag),
    .s2_match_valid  (s2_match_valid),
    .s2_match_index  (s2_match_index),
    .head_valid      (head_valid),
    .head_address    (head_address),
    .head_tag        (head_tag),
    .head_take       (head_take),
    .bank_idle       (bank_idle),
    .probe_valid     (probe_valid),
    .probe_key       (probe_key),
    .probe_present   (probe_present),
    .meta_slot_free  (meta_slot_free),
    .meta_valid      (meta_valid),
    .meta_index      (meta_index),
    .meta_line       (meta_line),
    .meta_home       (meta_home),
    .fail            (dispatch_fail | merge_fail),
    .fill_done       (fill_done),
    .fill_abort      (fill_abort),
    .fill_done_index (fill_done_index),
    .miss_key        (miss_key),
    .keep            (keep)
  );

  // Partition commands
  dcmp_dispatch u_dispatch (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .test_enable    (test_enable),
    .chan_enable    (chan_enable),
    .sts_ch_reset   (sts_ch_reset),
    .chan_reset     (chan_reset),
    .channel_down   (channel_down),
    .s2_valid       (s2_valid),
    .s2_unavail     (s2_unavail),
    .s2_hit         (s2_hit),
    .s2_entry       (s2_entry),
    .s2_address     (s2_address),
    .s2_tag         (s2_tag),
    .stall          (stall),
    .credit_return  (credit_return),
    .error_full     (error_full),
    .error_push     (error_push),
    .error_tag      (error_push_tag),
    .error_status   (error_push_status),
    .meta_slot_free (meta_slot_free),
    .meta_valid     (meta_valid),
    .meta_index     (meta_index),
    .meta_line      (meta_line),
    .meta_home      (meta_home),
    .fail           (dispatch_fail),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_kind       (cmd_kind),
    .cmd_block      (cmd_block),
    .cmd_base       (cmd_base),
    .cmd_count      (cmd_count),
    .cmd_line       (cmd_line),
    .cmd_tag        (cmd_tag)
  );

  // Answers made in the top
  dcmp_error_queue u_error_queue (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .push        (error_push),
    .push_tag    (error_push_tag),
    .push_status (error_push_status),
    .pop         (error_pop),
    .head_valid  (error_valid),
    .head_tag    (error_tag),
    .head_status (error_status),
    .full        (error_full)
  );

  // Responses
  dcmp_rsp_merge u_rsp_merge (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .test_enable   (test_enable),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_data     (line_data),
    .line_tag      (line_tag),
    .line_kind     (line_kind),
    .line_status   (line_status),
    .error_valid   (error_valid),
    .error_tag     (error_tag),
    .error_status  (error_status),
    .error_pop     (error_pop),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .rsp_tag       (rsp_tag),
    .rsp_status    (rsp_status),
    .fill_valid    (fill_valid),
    .fill_miss     (fill_miss),
    .fill_row      (fill_row),
    .fill_row_data (fill_row_data),
    .fill_release  (fill_release),
    .fail          (merge_fail)
  );

  // Registers
  dcmp_csr u_csr (
    .cfg_clk         (cfg_clock),
    .cfg_rst_n       (cfg_reset_n),
    .core_clk        (core_clock),
    .core_rst_n      (core_reset_n),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .chan_reset      (chan_reset),
    .sweep_busy      (sweep_busy),
    .count_valid     (rsp_valid & rsp_ready),
    .count_status    (rsp_status),
    .chan_enable     (chan_enable),
    .prefetch_enable (prefetch_enable)
  );

  // Channel partitions
  // Each partition synchronizes the raw core_rst_n itself.
  dcmp_chan u_chan0 (
    .core_clk     (core_clock),
    .ch_clk       (ch_clk0),
    .core_rst_n   (core_rst_n),
    .ch_rst_n     (ch_rst_n0),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .cmd_valid    (cmd_valid[0]),
    .cmd_ready    (cmd_ready[0]),
    .cmd_kind     (cmd_kind[0]),
    .cmd_block    (cmd_block[0]),
    .cmd_base     (cmd_base[0]),
    .cmd_count    (cmd_count[0]),
    .cmd_line     (cmd_line[0]),
    .cmd_tag      (cmd_tag[0]),
    .line_valid   (line_valid[0]),
    .line_ready   (line_ready[0]),
    .line_data    (line_data[0]),
    .line_tag     (line_tag[0]),
    .line_kind    (line_kind[0]),
    .line_status  (line_status[0]),
    .ctl_enable   (chan_enable[0]),
    .sts_ch_reset (sts_ch_reset[0]),
    .mc_req_valid (mc0_req_valid),
    .mc_req_ready (mc0_req_ready),
    .mc_req_addr  (mc0_req_addr),
    .mc_req_len   (mc0_req_len),
    .mc_rd_valid  (mc0_rd_valid),
    .mc_rd_data   (mc0_rd_data)
  );

  dcmp_chan u_chan1 (
    .core_clk     (core_clock),
    .ch_clk       (ch_clk1),
    .core_rst_n   (core_rst_n),
    .ch_rst_n     (ch_rst_n1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .cmd_valid    (cmd_valid[1]),
    .cmd_ready    (cmd_ready[1]),
    .cmd_kind     (cmd_kind[1]),
    .cmd_block    (cmd_block[1]),
    .cmd_base     (cmd_base[1]),
    .cmd_count    (cmd_count[1]),
    .cmd_line     (cmd_line[1]),
    .cmd_tag      (cmd_tag[1]),
    .line_valid   (line_valid[1]),
    .line_ready   (line_ready[1]),
    .line_data    (line_data[1]),
    .line_tag     (line_tag[1]),
    .line_kind    (line_kind[1]),
    .line_status  (line_status[1]),
    .ctl_enable   (chan_enable[1]),
    .sts_ch_reset (sts_ch_reset[1]),
    .mc_req_valid (mc1_req_valid),
    .mc_req_ready (mc1_req_ready),
    .mc_req_addr  (mc1_req_addr),
    .mc_req_len   (mc1_req_len),
    .mc_rd_valid  (mc1_rd_valid),
    .mc_rd_data   (mc1_rd_data)
  );

  dcmp_chan u_chan2 (
    .core_clk     (core_clock),
    .ch_clk       (ch_clk2),
    .core_rst_n   (core_rst_n),
    .ch_rst_n     (ch_rst_n2),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .cmd_valid    (cmd_valid[2]),
    .cmd_ready    (cmd_ready[2]),
    .cmd_kind     (cmd_kind[2]),
    .cmd_block    (cmd_block[2]),
    .cmd_base     (cmd_base[2]),
    .cmd_count    (cmd_count[2]),
    .cmd_line     (cmd_line[2]),
    .cmd_tag      (cmd_tag[2]),
    .line_valid   (line_valid[2]),
    .line_ready   (line_ready[2]),
    .line_data    (line_data[2]),
    .line_tag     (line_tag[2]),
    .line_kind    (line_kind[2]),
    .line_status  (line_status[2]),
    .ctl_enable   (chan_enable[2]),
    .sts_ch_reset (sts_ch_reset[2]),
    .mc_req_valid (mc2_req_valid),
    .mc_req_ready (mc2_req_ready),
    .mc_req_addr  (mc2_req_addr),
    .mc_req_len   (mc2_req_len),
    .mc_rd_valid  (mc2_rd_valid),
    .mc_rd_data   (mc2_rd_data)
  );

  dcmp_chan u_chan3 (
    .core_clk     (core_clock),
    .ch_clk       (ch_clk3),
    .core_rst_n   (core_rst_n),
    .ch_rst_n     (ch_rst_n3),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .cmd_valid    (cmd_valid[3]),
    .cmd_ready    (cmd_ready[3]),
    .cmd_kind     (cmd_kind[3]),
    .cmd_block    (cmd_block[3]),
    .cmd_base     (cmd_base[3]),
    .cmd_count    (cmd_count[3]),
    .cmd_line     (cmd_line[3]),
    .cmd_tag      (cmd_tag[3]),
    .line_valid   (line_valid[3]),
    .line_ready   (line_ready[3]),
    .line_data    (line_data[3]),
    .line_tag     (line_tag[3]),
    .line_kind    (line_kind[3]),
    .line_status  (line_status[3]),
    .ctl_enable   (chan_enable[3]),
    .sts_ch_reset (sts_ch_reset[3]),
    .mc_req_valid (mc3_req_valid),
    .mc_req_ready (mc3_req_ready),
    .mc_req_addr  (mc3_req_addr),
    .mc_req_len   (mc3_req_len),
    .mc_rd_valid  (mc3_rd_valid),
    .mc_rd_data   (mc3_rd_data)
  );

  // Scan chains of the top are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

endmodule
