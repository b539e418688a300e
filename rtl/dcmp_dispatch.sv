// Partition command dispatch

module dcmp_dispatch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [3:0]      chan_enable,
  input  logic [3:0]      sts_ch_reset,
  output logic [3:0]      chan_reset,
  output logic [3:0]      channel_down,
  input  logic            s2_valid,
  input  logic            s2_unavail,
  input  logic            s2_hit,
  input  logic [31:0]     s2_entry,
  input  logic [38:6]     s2_address,
  input  logic [11:0]     s2_tag,
  output logic            stall,
  output logic            credit_return,
  input  logic            error_full,
  output logic            error_push,
  output logic [11:0]     error_tag,
  output logic [1:0]      error_status,
  output logic [3:0]      meta_slot_free,
  input  logic            meta_valid,
  input  logic [2:0]      meta_index,
  input  logic [24:0]     meta_line,
  input  logic [1:0]      meta_home,
  output logic [7:0]      fail,
  output logic [3:0]      cmd_valid,
  input  logic [3:0]      cmd_ready,
  output logic [3:0]      cmd_kind,
  output logic [28:0]     cmd_block [4],
  output logic [27:0]     cmd_base [4],
  output logic [2:0]      cmd_count [4],
  output logic [1:0]      cmd_line [4],
  output logic [11:0]     cmd_tag [4]
);

  localparam logic [1:0] STATUS_META = 2'd2;
  localparam logic [1:0] STATUS_UNAVAIL = 2'd3;

  logic [3:0] sts_q;
  logic [3:0] enable_d1;
  logic [3:0] enable_d2;
  logic [3:0] blocked;
  logic       s2_error;
  logic       s2_command;
  logic [1:0] s2_channel;
  logic [3:0] register_free;
  logic [3:0] skid_valid;
  logic [3:0] taken;
  logic [3:0] leaves;
  logic [3:0] withdraw;
  logic [3:0] withdraw_data;
  logic [3:0] withdraw_meta;
  logic       withdraw_any;
  logic [1:0] withdraw_index;
  logic       withdraw_push;
  logic       stage3_push;
  logic [3:0] load_data;
  logic [3:0] load_meta;
  logic [3:0] load;
  logic [3:0] out_from_new;
  logic [3:0] out_from_skid;
  logic [3:0] skid_load;
  logic [3:0] emptied;

  // Register the partitions' reset status and keep the enable's last two
  // values. A partition registers ctl_enable and then cmd_ready, and drops
  // cmd_ready in the cycle after its reset status reads high, so in a cycle
  // where blocked is high no partition takes a command (Kyllini-DCMP
  // interface, Commands).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_q <= 4'hF;
      enable_d1 <= 4'hF;
      enable_d2 <= 4'hF;
    end else begin
      sts_q <= sts_ch_reset;
      enable_d1 <= chan_enable;
      enable_d2 <= enable_d1;
    end
  end

  assign chan_reset = sts_q;
  assign channel_down = ~chan_enable | sts_q;
  assign blocked = sts_q | ~enable_d2;

  // Classify the stage 3 outcome
  assign s2_error = s2_valid & (s2_unavail | (s2_hit & !s2_entry[31]));
  assign s2_command = s2_valid & !s2_unavail & s2_hit & s2_entry[31];
  assign s2_channel = s2_address[9:8];

  // Each partition has an output register, which drives its command port,
  // and a skid register behind it. Stage 3 sees only whether the skid
  // register is free, so cmd_ready reaches no logic but the two registers'
  // own loads, and these registers stand with the logic that reads them.
  assign register_free = ~skid_valid;
  assign taken = cmd_valid & cmd_ready;

  // Withdraw commands from partitions that are down, once the partition
  // cannot take them
  always_comb begin
    withdraw_index = 2'd0;
    for (int channel = 3; channel >= 0; channel--) begin
      withdraw[channel] = cmd_valid[channel] & channel_down[channel] & blocked[channel];
      withdraw_data[channel] = withdraw[channel] & !cmd_kind[channel];
      withdraw_meta[channel] = withdraw[channel] & cmd_kind[channel];
      if (withdraw_data[channel]) begin
        withdraw_index = 2'(channel);
      end
    end
  end

  assign withdraw_any = |withdraw_data;

  // Share the error queue
  // Withdrawn commands go first so that a stream of answers at stage 3 cannot
  // hold a command register forever.
  assign withdraw_push = withdraw_any & !error_full;
  assign stage3_push = s2_error & !error_full & !withdraw_any;
  assign error_push = withdraw_push | stage3_push;
  assign error_tag = withdraw_any ? cmd_tag[withdraw_index] : s2_tag;
  assign error_status = (withdraw_any | s2_unavail) ? STATUS_UNAVAIL : STATUS_META;

  // Stall stage 3
  assign stall = (s2_error & !stage3_push) | (s2_command & !register_free[s2_channel]);
  assign credit_return = (s2_error | s2_command) & !stall;

  // Load the command registers
  // A new command goes to the output register when that is empty or leaves
  // in this cycle, else to the skid register. A metadata read loads only an
  // empty output register (meta_slot_free).
  always_comb begin
    fail = 8'd0;
    for (int channel = 0; channel < 4; channel++) begin
      load_data[channel] = s2_command & (s2_channel == 2'(channel)) & register_free[channel];
      meta_slot_free[channel] = !cmd_valid[channel] & !(s2_command & (s2_channel == 2'(channel)));
      load_meta[channel] = meta_valid & (meta_home == 2'(channel));
      emptied[channel] = withdraw_meta[channel] | (withdraw_push & (withdraw_index == 2'(channel)));
      if (withdraw_meta[channel]) begin
        fail[cmd_tag[channel][2:0]] = 1'b1;
      end
    end
  end

  assign load = load_data | load_meta;
  assign leaves = taken | emptied;
  assign out_from_new = load & (~cmd_valid | leaves);
  assign out_from_skid = skid_valid & leaves;
  assign skid_load = load & cmd_valid & ~leaves;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 4'd0;
      skid_valid <= 4'd0;
    end else begin
      cmd_valid <= out_from_new | out_from_skid | (cmd_valid & ~leaves);
      skid_valid <= skid_load | (skid_valid & ~leaves);
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : gen_command
    logic        command_clk;
    logic        skid_clk;
    logic        new_kind;
    logic [28:0] new_block;
    logic [27:0] new_base;
    logic [2:0]  new_count;
    logic [1:0]  new_line;
    logic [11:0] new_tag;
    logic        kind_q;
    logic [28:0] block_q;
    logic [27:0] base_q;
    logic [2:0]  count_q;
    logic [1:0]  line_q;
    logic [11:0] tag_q;
    logic        skid_kind;
    logic [28:0] skid_block;
    logic [27:0] skid_base;
    logic [2:0]  skid_count;
    logic [1:0]  skid_line;
    logic [11:0] skid_tag;

    // A metadata read covers two sectors at 0xC000000 + 2 x line index
    assign new_kind = load_meta[channel];
    assign new_block = load_meta[channel] ? {4'd0, meta_line} : s2_address[38:10];
    assign new_base = load_meta[channel] ? {2'b11, meta_line, 1'b0} : s2_entry[27:0];
    assign new_count = load_meta[channel] ? 3'd1 : s2_entry[30:28];
    assign new_line = load_meta[channel] ? 2'd0 : s2_address[7:6];
    assign new_tag = load_meta[channel] ? {9'd0, meta_index} : s2_tag;

    dcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_from_new[channel] | out_from_skid[channel]),
      .test_enable (test_enable),
      .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
      kind_q <= skid_valid[channel] ? skid_kind : new_kind;
      block_q <= skid_valid[channel] ? skid_block : new_block;
      base_q <= skid_valid[channel] ? skid_base : new_base;
      count_q <= skid_valid[channel] ? skid_count : new_count;
      line_q <= skid_valid[channel] ? skid_line : new_line;
      tag_q <= skid_valid[channel] ? skid_tag : new_tag;
    end

    dcmp_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load[channel]),
      .test_enable (test_enable),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_kind <= new_kind;
      skid_block <= new_block;
      skid_base <= new_base;
      skid_count <= new_count;
      skid_line <= new_line;
      skid_tag <= new_tag;
    end

    assign cmd_kind[channel] = kind_q;
    assign cmd_block[channel] = block_q;
    assign cmd_base[channel] = base_q;
    assign cmd_count[channel] = count_q;
    assign cmd_line[channel] = line_q;
    assign cmd_tag[channel] = tag_q;
  end

endmodule
