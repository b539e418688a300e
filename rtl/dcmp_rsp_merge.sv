// Response merge

module dcmp_rsp_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [3:0]       line_valid,
  output logic [3:0]       line_ready,
  input  logic [511:0]     line_data [4],
  input  logic [11:0]      line_tag [4],
  input  logic [3:0]       line_kind,
  input  logic [1:0]       line_status [4],
  input  logic             error_valid,
  input  logic [11:0]      error_tag,
  input  logic [1:0]       error_status,
  output logic             error_pop,
  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [511:0]     rsp_data,
  output logic [11:0]      rsp_tag,
  output logic [1:0]       rsp_status,
  output logic             fill_valid,
  output logic [2:0]       fill_miss,
  input  logic [1:0]       fill_row,
  output logic [127:0]     fill_row_data,
  input  logic             fill_release,
  output logic [7:0]       fail
);

  logic [3:0]             held_valid;
  logic [3:0]             arrived_q;
  logic [3:0]             offered_q;
  logic [3:0]             kept_q;
  logic [511:0]           held_data [4];
  logic [11:0]            held_tag [4];
  logic [3:0]             held_kind;
  logic [1:0]             held_status [4];
  logic [3:0]             pop;

  logic [3:0]             meta_good;
  logic [3:0]             meta_bad;
  logic [3:0]             meta_pick;
  logic                   fill_load;
  logic [1:0]             fill_head;
  logic [1:0]             fill_tail;
  logic [2:0]             fill_count;
  logic [2:0]             fill_count_next;
  logic [511:0]           fill_entry_data [4];
  logic [2:0]             fill_entry_miss [4];
  logic [4:0]             requests;
  logic [4:0]             masked;
  logic [4:0]             candidates;
  logic [4:0]             grant;
  logic [4:0]             last_grant;
  logic                   push;
  logic [511:0]           merge_data;
  logic [11:0]            merge_tag;
  logic [1:0]             merge_status;

  logic                   head_move;
  logic                   head_load;
  logic                   head_clk;
  logic                   second_valid;
  logic                   second_load;
  logic                   second_clk;
  logic [511:0]           second_data;
  logic [11:0]            second_tag;
  logic [1:0]             second_status;
  logic [511:0]           meta_data;
  logic [2:0]             meta_miss;

  // Hold each partition's line
  // The held registers load while the slot is offered and empty, and
  // line_valid is registered before any logic reads it, so that no
  // partition output reaches an enable or a select in the cycle it arrives.
  // A line is held from the cycle after one that offered the slot and
  // carried a line, and the gate stays shut from then on, so that the
  // partition's next line cannot race into the held copy.
  for (genvar channel = 0; channel < 4; channel++) begin : gen_held
    logic         held_clk;
    logic [511:0] data_q;
    logic [11:0]  tag_q;
    logic         kind_q;
    logic [1:0]   status_q;

    dcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_ready[channel] & !held_valid[channel]),
      .test_enable (test_enable),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      data_q <= line_data[channel];
      tag_q <= line_tag[channel];
      kind_q <= line_kind[channel];
      status_q <= line_status[channel];
    end

    assign held_data[channel] = data_q;
    assign held_tag[channel] = tag_q;
    assign held_kind[channel] = kind_q;
    assign held_status[channel] = status_q;
  end

  // Sort metadata lines
  // A metadata line answered UNAVAIL is dropped at once and fails its miss
  // register, the others wait for the fill buffer.
  always_comb begin
    fail = 8'd0;
    for (int channel = 0; channel < 4; channel++) begin
      meta_good[channel] = held_valid[channel] & held_kind[channel] & (held_status[channel] == 2'd0);
      meta_bad[channel] = held_valid[channel] & held_kind[channel] & (held_status[channel] != 2'd0);
      if (meta_bad[channel]) begin
        fail[held_tag[channel][2:0]] = 1'b1;
      end
    end
  end

  assign meta_pick = meta_good & (~meta_good + 4'd1);
  assign fill_load = (fill_count != 3'd4) & (|meta_good);

  // Round-robin over the partitions and the error queue
  assign requests = {error_valid, held_valid & ~held_kind};
  assign masked = requests & ~(last_grant | (last_grant - 5'd1));
  assign candidates = (|masked) ? masked : requests;
  assign grant = candidates & (~candidates + 5'd1);

  assign push = !second_valid & (|requests);
  assign error_pop = push & grant[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 5'b10000;
    end else if (push) begin
      last_grant <= grant;
    end
  end

  // Merge the chosen line
  always_comb begin
    merge_data = 512'd0;
    merge_tag = grant[4] ? error_tag : 12'd0;
    merge_status = grant[4] ? error_status : 2'd0;
    for (int channel = 0; channel < 4; channel++) begin
      if (grant[channel]) begin
        merge_data = merge_data | held_data[channel];
        merge_tag = merge_tag | held_tag[channel];
        merge_status = merge_status | held_status[channel];
      end
    end
  end

  // Release the held lines
  // A partition never shows a line in the cycle after one that handed a
  // line over (Kyllini-DCMP interface, Partition ports), so the slot can be
  // offered again at once and arrived_q counts the line once.
  assign held_valid = (arrived_q & offered_q) | kept_q;
  assign pop = (grant[3:0] & {4{push}}) | (meta_pick & {4{fill_load}}) | meta_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_q <= 4'd0;
      offered_q <= 4'd0;
      kept_q <= 4'd0;
      line_ready <= 4'd0;
    end else begin
      arrived_q <= line_valid;
      offered_q <= line_ready;
      kept_q <= held_valid & ~pop;
      line_ready <= ~(held_valid & ~pop);
    end
  end

  // Output buffer of two entries
  assign head_move = !rsp_valid | rsp_ready;
  assign head_load = head_move & (second_valid | push);
  assign second_load = push & !head_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      rsp_valid <= !head_move | second_valid | push;
      second_valid <= second_load | (second_valid & !head_move);
    end
  end

  dcmp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    rsp_data <= second_valid ? second_data : merge_data;
    rsp_tag <= second_valid ? second_tag : merge_tag;
    rsp_status <= second_valid ? second_status : merge_status;
  end

  dcmp_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= merge_data;
    second_tag <= merge_tag;
    second_status <= merge_status;
  end

  // Select the metadata line apart from the merge mux
  // Sharing the merge mux would cost an output cycle for every fill, which
  // a stream at one line a cycle cannot make up.
  always_comb begin
    meta_data = 512'd0;
    meta_miss = 3'd0;
    for (int channel = 0; channel < 4; channel++) begin
      if (meta_pick[channel]) begin
        meta_data = meta_data | held_data[channel];
        meta_miss = meta_miss | held_tag[channel][2:0];
      end
    end
  end

  // Fill queue
  // A metadata line leaves its partition's held register at once and waits
  // here, because a line held for the fill would stop that partition's data
  // lines for the length of every fill ahead of it. Four entries take one
  // line from each partition.
  assign fill_count_next = fill_count + {2'd0, fill_load} - {2'd0, fill_release};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_head <= 2'd0;
      fill_tail <= 2'd0;
      fill_count <= 3'd0;
      fill_valid <= 1'b0;
    end else begin
      fill_head <= fill_head + {1'b0, fill_release};
      fill_tail <= fill_tail + {1'b0, fill_load};
      fill_count <= fill_count_next;
      fill_valid <= fill_count_next != 3'd0;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : gen_fill
    logic         entry_clk;
    logic [511:0] data_q;
    logic [2:0]   miss_q;

    dcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_load & (fill_tail == 2'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= meta_data;
      miss_q <= meta_miss;
    end

    assign fill_entry_data[entry] = data_q;
    assign fill_entry_miss[entry] = miss_q;
  end

  assign fill_miss = fill_entry_miss[fill_head];
  assign fill_row_data = fill_entry_data[fill_head][128 * fill_row +: 128];

endmodule
