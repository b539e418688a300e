// Block scoreboard

module dcmp_scoreboard (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  input  logic         cmd_kind,
  input  logic [28:0]  cmd_block,
  input  logic [27:0]  cmd_base,
  input  logic [2:0]   cmd_count,
  input  logic [1:0]   cmd_line,
  input  logic [11:0]  cmd_tag,
  input  logic         start,
  output logic [4:0]   used,
  output logic [4:0]   tail,
  input  logic [3:0]   issue_index,
  output logic [27:0]  issue_base,
  output logic [2:0]   issue_count,
  input  logic [3:0]   header_index,
  output logic         header_kind,
  output logic [2:0]   header_count,
  output logic         head_kind,
  output logic [3:0]   head_mask,
  output logic [7:0]   head_lines,
  output logic [47:0]  head_tags
);

  localparam int ENTRIES = 16;

  logic              valid     [ENTRIES];
  logic [2:0]        waiters   [ENTRIES];
  logic              kind      [ENTRIES];
  logic [28:0]       block     [ENTRIES];
  logic [27:0]       base      [ENTRIES];
  logic [2:0]        count     [ENTRIES];
  logic [1:0]        lines     [ENTRIES][4];
  logic [11:0]       tags      [ENTRIES][4];
  logic [4:0]        head;
  logic [ENTRIES-1:0] match;
  logic              hit;
  logic              allocate;

  // Compare the command with every open entry. The entry under the start
  // strobe is closed in that very cycle, so a command that matches it
  // allocates a new entry instead.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = valid[i]
              && (waiters[i] != 3'd4)
              && !(start && (head[3:0] == 4'(i)))
              && (kind[i] == cmd_kind)
              && (block[i] == cmd_block);
    end
  end

  assign hit      = |match;
  assign allocate = cmd_valid && !hit;

  // Append a waiter or allocate at the tail
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate && (tail[3:0] == 4'(i))) begin
        kind[i]     <= cmd_kind;
        block[i]    <= cmd_block;
        base[i]     <= cmd_base;
        count[i]    <= cmd_count;
        lines[i][0] <= cmd_line;
        tags[i][0]  <= cmd_tag;
      end else if (cmd_valid && match[i]) begin
        lines[i][waiters[i][1:0]] <= cmd_line;
        tags[i][waiters[i][1:0]]  <= cmd_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        valid[i]   <= 1'b0;
        waiters[i] <= 3'd0;
      end
      head <= 5'd0;
      tail <= 5'd0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate && (tail[3:0] == 4'(i))) begin
          valid[i]   <= 1'b1;
          waiters[i] <= 3'd1;
        end else if (cmd_valid && match[i]) begin
          waiters[i] <= waiters[i] + 3'd1;
        end else if (start && (head[3:0] == 4'(i))) begin
          valid[i] <= 1'b0;
        end
      end
      if (allocate) begin
        tail <= tail + 5'd1;
      end
      if (start) begin
        head <= head + 5'd1;
      end
    end
  end

  assign used = tail - head;

  // Read ports for issue, header and the start strobe
  assign issue_base   = base[issue_index];
  assign issue_count  = count[issue_index];
  assign header_kind  = kind[header_index];
  assign header_count = count[header_index];
  assign head_kind    = kind[head[3:0]];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      head_mask[w]          = waiters[head[3:0]] > 3'(w);
      head_lines[2*w +: 2]  = lines[head[3:0]][w];
      head_tags[12*w +: 12] = tags[head[3:0]][w];
    end
  end

endmodule
