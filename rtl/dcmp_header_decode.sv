// Block header decode and prefix sum

module dcmp_header_decode #(
  parameter int DECODE_WORDS = 8
) (
  input  logic                          clk,
  input  logic                          gated_clk,
  input  logic                          rst_n,
  input  logic                          freeze,
  input  logic [4:0]                    tail,
  output logic [3:0]                    entry_index,
  input  logic                          entry_kind,
  input  logic [2:0]                    entry_count,
  input  logic [7:0]                    write_pointer,
  output logic                          read_request,
  output logic [6:0]                    read_slot,
  input  logic                          read_grant,
  input  logic [255:0]                  read_data,
  output logic                          capture,
  output logic                          busy,
  output logic [7:0]                    busy_end,
  output logic                          result_valid,
  input  logic                          result_take,
  output logic                          result_kind,
  output logic                          result_raw,
  output logic                          result_error,
  output logic [2:0]                    result_count,
  output logic [6:0]                    result_base,
  output logic [7:0]                    result_end,
  output logic [4*((16+DECODE_WORDS-1)/DECODE_WORDS)*9-1:0] result_starts,
  output logic [255:0]                  result_sector
);

  localparam int STEPS = (16 + DECODE_WORDS - 1) / DECODE_WORDS;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    READ    = 3'd1,
    CAPTURE = 3'd2,
    CHUNK   = 3'd3,
    LINE    = 3'd4,
    DONE    = 3'd5
  } state_t;

  state_t      state;
  logic [4:0]  entry_ptr;
  logic [7:0]  block_base;
  logic [7:0]  next_base;
  logic        kind;
  logic        raw;
  logic [2:0]  count;
  logic        landed;
  logic [3:0]  word_nibbles [64];
  logic        code_bad;
  logic        code_error;
  logic [6:0]  chunk_sum    [4][STEPS];
  logic [6:0]  chunk_next   [4][STEPS];
  logic [7:0]  line_offset  [4][STEPS];
  logic [7:0]  line_total   [4];
  logic [7:0]  offset_next  [4][STEPS];
  logic [7:0]  total_next   [4];
  logic [8:0]  line_base    [4];
  logic [7:0]  last_total;
  logic [9:0]  total;
  logic [9:0]  capacity;

  assign entry_index = entry_ptr[3:0];

  // Sector 0 of the block at next_base has landed
  assign landed = (write_pointer - (next_base + 8'd1)) < 8'd128;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      entry_ptr <= 5'd0;
      next_base <= 8'd0;
    end else if (!freeze) begin
      case (state)
        IDLE: begin
          if ((entry_ptr != tail) && landed) begin
            state     <= READ;
            entry_ptr <= entry_ptr + 5'd1;
            next_base <= next_base + {5'd0, entry_count} + 8'd1;
          end
        end
        READ: begin
          if (read_grant) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: state <= CHUNK;
        CHUNK:   state <= LINE;
        LINE:    state <= DONE;
        DONE: begin
          if (result_take) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Latch the block as it is taken
  always_ff @(posedge clk) begin
    if ((state == IDLE) && !freeze) begin
      kind       <= entry_kind;
      raw        <= !entry_kind && (entry_count == 3'd7);
      count      <= entry_count;
      block_base <= next_base;
    end
  end

  assign read_request = (state == READ) && !freeze;
  assign read_slot    = block_base[6:0];
  assign capture      = state == CAPTURE;

  // Capture sector 0 on the gated clock
  always_ff @(posedge gated_clk) begin
    result_sector <= read_data;
  end

  // Decode field lengths in nibbles
  always_comb begin
    code_bad = 1'b0;
    for (int w = 0; w < 64; w++) begin
      case (result_sector[3*w +: 3])
        3'd0:    word_nibbles[w] = 4'd0;
        3'd1:    word_nibbles[w] = 4'd1;
        3'd2:    word_nibbles[w] = 4'd2;
        3'd3:    word_nibbles[w] = 4'd4;
        3'd4:    word_nibbles[w] = 4'd2;
        3'd5:    word_nibbles[w] = 4'd8;
        default: word_nibbles[w] = 4'd0;
      endcase
      if (raw) begin
        word_nibbles[w] = 4'd8;
      end
      if (result_sector[3*w+2 +: 1] && result_sector[3*w+1 +: 1]) begin
        code_bad = 1'b1;
      end
    end
  end

  // Sum the fields of each step
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < STEPS; k++) begin
        chunk_next[l][k] = 7'd0;
        for (int j = 0; j < DECODE_WORDS; j++) begin
          if (k * DECODE_WORDS + j < 16) begin
            chunk_next[l][k] = chunk_next[l][k] + 7'(word_nibbles[16*l + k*DECODE_WORDS + j]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHUNK) begin
      chunk_sum  <= chunk_next;
      code_error <= code_bad;
    end
  end

  // Total each line from its field lengths
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      total_next[l] = 8'd0;
      for (int w = 0; w < 16; w++) begin
        total_next[l] = total_next[l] + 8'(word_nibbles[16*l + w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHUNK) begin
      line_total <= total_next;
    end
  end

  // Offset each step within its line and place the lines after the header
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      offset_next[l][0] = 8'd0;
      for (int k = 1; k < STEPS; k++) begin
        offset_next[l][k] = offset_next[l][k-1] + 8'(chunk_sum[l][k-1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == LINE) begin
      line_offset  <= offset_next;
      line_base[0] <= raw ? 9'd0 : 9'd48;
      line_base[1] <= (raw ? 9'd0 : 9'd48) + 9'(line_total[0]);
      line_base[2] <= (raw ? 9'd0 : 9'd48) + 9'(line_total[0]) + 9'(line_total[1]);
      line_base[3] <= (raw ? 9'd0 : 9'd48) + 9'(line_total[0]) + 9'(line_total[1]) + 9'(line_total[2]);
      last_total   <= line_total[3];
    end
  end

  // Form the step starts and check for payload overrun
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < STEPS; k++) begin
        result_starts[9*(l*STEPS + k) +: 9] = line_base[l] + 9'(line_offset[l][k]);
      end
    end
  end

  assign total         = {1'b0, line_base[3]} + {2'd0, last_total};
  assign capacity      = {1'b0, count + 3'd1, 6'd0};
  assign busy          = state != IDLE;
  assign busy_end      = result_end;
  assign result_valid  = state == DONE;
  assign result_kind   = kind;
  assign result_raw    = raw;
  assign result_count  = count;
  assign result_base   = block_base[6:0];
  assign result_end    = block_base + {5'd0, count} + 8'd1;
  assign result_error  = !kind && !raw && (code_error || (total > capacity));

endmodule
