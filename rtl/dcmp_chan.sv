// Channel partition

module dcmp_chan #(
  parameter int DECODE_WORDS = 8
) (
  input  logic         core_clk,
  input  logic         ch_clk,
  input  logic         core_rst_n,
  input  logic         ch_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Scan cells are inserted and stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_kind,
  input  logic [28:0]  cmd_block,
  input  logic [27:0]  cmd_base,
  input  logic [2:0]   cmd_count,
  input  logic [1:0]   cmd_line,
  input  logic [11:0]  cmd_tag,
  output logic         line_valid,
  input  logic         line_ready,
  output logic [511:0] line_data,
  output logic [11:0]  line_tag,
  output logic         line_kind,
  output logic [1:0]   line_status,
  input  logic         ctl_enable,
  output logic         sts_ch_reset,
  output logic         mc_req_valid,
  input  logic         mc_req_ready,
  output logic [27:0]  mc_req_addr,
  output logic [2:0]   mc_req_len,
  input  logic         mc_rd_valid,
  input  logic [255:0] mc_rd_data
);

  logic         ch_clk_mux;
  logic         test_enable;
  logic         core_reset_n;
  logic         ch_reset_n;
  logic         run;
  logic         flush;
  logic         clear;
  logic         issue_stop;
  logic         drain_done;
  logic         unit_rst_n;

  logic         enable_q;
  logic         cmd_q_valid;
  logic         cmd_q_kind;
  logic [28:0]  cmd_q_block;
  logic [27:0]  cmd_q_base;
  logic [2:0]   cmd_q_count;
  logic [1:0]   cmd_q_line;
  logic [11:0]  cmd_q_tag;
  logic [5:0]   occupancy;

  logic         start;
  logic [4:0]   sb_used;
  logic [4:0]   sb_tail;
  logic [3:0]   issue_index;
  logic [27:0]  issue_base;
  logic [2:0]   issue_count;
  logic [3:0]   header_index;
  logic         header_kind;
  logic [2:0]   header_count;
  logic         head_kind;
  logic [3:0]   head_mask;
  logic [7:0]   head_lines;
  logic [47:0]  head_tags;

  logic         free_valid;
  logic [3:0]   free_slots;
  logic [7:0]   write_pointer;
  logic         read_enable;
  logic [6:0]   read_slot;
  logic [255:0] read_data;

  logic         decomp_idle;
  logic         line_full;
  logic         line_load;
  logic [1:0]   line_source;
  logic [511:0] line_expanded;
  logic [11:0]  next_tag;
  logic         next_kind;
  logic [1:0]   next_status;

  assign scan_out    = 4'd0;
  assign test_enable = scan_en || test_mode;

  // Clock the ch side from core_clk in test mode
  dcmp_clock_mux u_ch_clk_mux (
    .clk_func    (ch_clk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (ch_clk_mux)
  );

  dcmp_chan_reset u_reset (
    .core_clk     (core_clk),
    .ch_clk       (ch_clk_mux),
    .core_rst_n   (core_rst_n),
    .ch_rst_n     (ch_rst_n),
    .test_mode    (test_mode),
    .drain_done   (drain_done),
    .core_reset_n (core_reset_n),
    .ch_reset_n   (ch_reset_n),
    .run          (run),
    .flush        (flush),
    .clear        (clear),
    .issue_stop   (issue_stop),
    .sts_ch_reset (sts_ch_reset)
  );

  assign unit_rst_n = core_reset_n && !clear;
  assign drain_done = !cmd_q_valid && (sb_used == 5'd0) && decomp_idle && !line_valid;

  // Register the command and the enable
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      enable_q    <= 1'b0;
      cmd_q_valid <= 1'b0;
      cmd_ready   <= 1'b0;
    end else begin
      enable_q    <= ctl_enable;
      cmd_q_valid <= cmd_valid && cmd_ready;
      cmd_ready   <= !issue_stop && enable_q && (occupancy <= 6'd14);
    end
  end

  // Count the command being allocated now, so that a command taken in the
  // next cycle still finds a free entry
  assign occupancy = {1'b0, sb_used} + {5'd0, cmd_q_valid};

  always_ff @(posedge core_clk) begin
    if (cmd_valid && cmd_ready) begin
      cmd_q_kind  <= cmd_kind;
      cmd_q_block <= cmd_block;
      cmd_q_base  <= cmd_base;
      cmd_q_count <= cmd_count;
      cmd_q_line  <= cmd_line;
      cmd_q_tag   <= cmd_tag;
    end
  end

  dcmp_scoreboard u_scoreboard (
    .clk          (core_clk),
    .rst_n        (unit_rst_n),
    .cmd_valid    (cmd_q_valid),
    .cmd_kind     (cmd_q_kind),
    .cmd_block    (cmd_q_block),
    .cmd_base     (cmd_q_base),
    .cmd_count    (cmd_q_count),
    .cmd_line     (cmd_q_line),
    .cmd_tag      (cmd_q_tag),
    .start        (start),
    .used         (sb_used),
    .tail         (sb_tail),
    .issue_index  (issue_index),
    .issue_base   (issue_base),
    .issue_count  (issue_count),
    .header_index (header_index),
    .header_kind  (header_kind),
    .header_count (header_count),
    .head_kind    (head_kind),
    .head_mask    (head_mask),
    .head_lines   (head_lines),
    .head_tags    (head_tags)
  );

  dcmp_issue u_issue (
    .clk          (core_clk),
    .rst_n        (unit_rst_n),
    .stop         (issue_stop),
    .tail         (sb_tail),
    .entry_index  (issue_index),
    .entry_base   (issue_base),
    .entry_count  (issue_count),
    .free_valid   (free_valid),
    .free_slots   (free_slots),
    .mc_req_valid (mc_req_valid),
    .mc_req_ready (mc_req_ready),
    .mc_req_addr  (mc_req_addr),
    .mc_req_len   (mc_req_len)
  );

  dcmp_landing u_landing (
    .ch_clk        (ch_clk_mux),
    .ch_rst_n      (ch_reset_n),
    .mc_rd_valid   (mc_rd_valid),
    .mc_rd_data    (mc_rd_data),
    .core_clk      (core_clk),
    .core_rst_n    (unit_rst_n),
    .hold          (!run),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .read_data     (read_data),
    .write_pointer (write_pointer)
  );

  dcmp_decomp #(
    .DECODE_WORDS (DECODE_WORDS)
  ) u_decomp (
    .clk           (core_clk),
    .rst_n         (unit_rst_n),
    .test_enable   (test_enable),
    .flush         (flush),
    .sb_used       (sb_used),
    .sb_tail       (sb_tail),
    .header_index  (header_index),
    .header_kind   (header_kind),
    .header_count  (header_count),
    .head_kind     (head_kind),
    .head_mask     (head_mask),
    .head_lines    (head_lines),
    .head_tags     (head_tags),
    .start         (start),
    .write_pointer (write_pointer),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .read_data     (read_data),
    .free_valid    (free_valid),
    .free_slots    (free_slots),
    .line_full     (line_full),
    .line_load     (line_load),
    .line_source   (line_source),
    .line_expanded (line_expanded),
    .line_tag      (next_tag),
    .line_kind     (next_kind),
    .line_status   (next_status),
    .idle          (decomp_idle)
  );

  dcmp_line_out u_line_out (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .load        (line_load),
    .source      (line_source),
    .expanded    (line_expanded),
    .tag         (next_tag),
    .kind        (next_kind),
    .status      (next_status),
    .full        (line_full),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_data   (line_data),
    .line_tag    (line_tag),
    .line_kind   (line_kind),
    .line_status (line_status)
  );

endmodule
