// Block decompressor

module dcmp_decomp #(
  parameter int DECODE_WORDS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         flush,
  input  logic [4:0]   sb_used,
  input  logic [4:0]   sb_tail,
  output logic [3:0]   header_index,
  input  logic         header_kind,
  input  logic [2:0]   header_count,
  input  logic         head_kind,
  input  logic [3:0]   head_mask,
  input  logic [7:0]   head_lines,
  input  logic [47:0]  head_tags,
  output logic         start,
  input  logic [7:0]   write_pointer,
  output logic         read_enable,
  output logic [6:0]   read_slot,
  input  logic [255:0] read_data,
  output logic         free_valid,
  output logic [3:0]   free_slots,
  input  logic         line_full,
  output logic         line_load,
  output logic [1:0]   line_source,
  output logic [511:0] line_expanded,
  output logic [11:0]  line_tag,
  output logic         line_kind,
  output logic [1:0]   line_status,
  output logic         idle
);

  localparam int DW         = DECODE_WORDS;
  localparam int STEPS      = (16 + DW - 1) / DW;
  localparam int LAST_WORDS = 16 - DW * (STEPS - 1);
  localparam int ASM_WORDS  = DW * (STEPS - 1);
  localparam int STARTS     = 4 * STEPS;
  localparam int STEP_BITS  = $clog2(STEPS);

  localparam logic [2:0] OP_BUBBLE = 3'd0;
  localparam logic [2:0] OP_STEP   = 3'd1;
  localparam logic [2:0] OP_META   = 3'd2;
  localparam logic [2:0] OP_ANSWER = 3'd3;
  localparam logic [2:0] OP_REPEAT = 3'd4;

  localparam logic [1:0] WIN_NONE  = 2'd0;
  localparam logic [1:0] WIN_SHIFT = 2'd1;
  localparam logic [1:0] WIN_LOAD0 = 2'd2;

  localparam logic [1:0] STATUS_OKAY    = 2'd0;
  localparam logic [1:0] STATUS_DECODE  = 2'd1;
  localparam logic [1:0] STATUS_UNAVAIL = 2'd3;

  typedef struct packed {
    logic [2:0]      op;
    logic            last;
    logic [1:0]      win;
    logic            generation;
    logic            read;
    logic [6:0]      slot;
    logic [5:0]      nibble;
    logic [3*DW-1:0] codes;
    logic [11:0]     tag;
    logic            kind;
    logic [1:0]      status;
  } step_t;

  // Header unit
  logic                 header_read_request;
  logic [6:0]           header_read_slot;
  logic                 header_read_grant;
  logic                 header_capture;
  logic                 header_clk;
  logic                 header_busy;
  logic [7:0]           header_end;
  logic                 result_valid;
  logic                 take;
  logic                 result_kind;
  logic                 result_raw;
  logic                 result_error;
  logic [2:0]           result_count;
  logic [6:0]           result_base;
  logic [7:0]           result_end;
  logic [STARTS*9-1:0]  result_starts;
  logic [255:0]         result_sector;

  // Next block
  logic                 next_valid;
  logic                 next_strobed;
  logic                 next_kind;
  logic                 next_raw;
  logic                 next_error;
  logic [2:0]           next_count;
  logic [6:0]           next_base;
  logic [7:0]           next_end;
  logic [STARTS*9-1:0]  next_starts;
  logic [255:0]         next_sector;
  logic                 next_clk;
  logic [7:0]           next_lines;
  logic [47:0]          next_tags;
  logic [3:0]           next_mask;
  logic                 next_is_head;
  logic [7:0]           head_end;
  logic                 head_taken;
  logic                 head_complete;
  logic                 next_one;
  logic                 strobe_room;

  // Current block
  logic                 cur_valid;
  logic                 cur_kind;
  logic                 cur_raw;
  logic                 cur_error;
  logic [2:0]           cur_count;
  logic [6:0]           cur_base;
  logic [STARTS*9-1:0]  cur_starts;
  logic [255:0]         cur_sector;
  logic                 cur_clk;
  logic                 cur_generation;
  logic                 sector_lag;
  logic                 sector_lag_next;
  logic                 sector_load;
  logic [7:0]           cur_lines;
  logic [47:0]          cur_tags;
  logic [3:0]           cur_pending;
  logic                 act_valid;
  logic [1:0]           act_line;
  logic [11:0]          act_tag;
  logic [STEP_BITS-1:0] act_step;
  logic                 prev_valid;
  logic [1:0]           prev_line;
  logic                 window_valid;
  logic [2:0]           window_low;

  // Sequencer results
  logic [3:0]           pending_next;
  logic                 act_valid_next;
  logic [1:0]           act_line_next;
  logic [11:0]          act_tag_next;
  logic [STEP_BITS-1:0] act_step_next;
  logic                 prev_valid_next;
  logic [1:0]           prev_line_next;
  logic                 window_valid_next;
  logic [2:0]           window_low_next;
  logic                 plan_valid;
  step_t                plan;
  logic [3:0]           first;
  logic [1:0]           pick;
  logic [1:0]           pick_line;
  logic [11:0]          pick_tag;
  logic                 fail;
  logic [1:0]           line_sel;
  logic [STEP_BITS-1:0] step_sel;
  logic [8:0]           start_sel;
  logic [2:0]           sector;
  logic [47:0]          line_codes;
  logic [3*DW-1:0]      step_codes;
  logic [3*DW-1:0]      chunk_codes [STEPS];
  logic                 after_done;
  logic                 load_any;
  logic                 load_old;
  logic                 switch_block;
  logic                 strobe_next;
  logic                 pending_one;

  // Pipeline
  logic                 stall;
  logic                 f_valid;
  step_t                f_step;
  logic [6*DW-1:0]      f_offsets;
  logic                 d_valid;
  step_t                d_step;
  logic [6*DW-1:0]      d_offsets;
  logic                 a_valid;
  step_t                a_step;
  logic [6*DW-1:0]      a_offsets;
  logic                 x_valid;
  // The last stage ignores the fields that earlier stages have used
  /* verilator lint_off UNUSEDSIGNAL */
  step_t                x_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6*DW-1:0]      x_offsets;
  logic                 fetch_read;
  logic [511:0]         window;
  logic                 window_clk;
  logic [32*DW-1:0]     aligned;
  logic [32*DW-1:0]     aligned_next;
  logic [32*DW-1:0]     aligned_in;
  logic                 aligned_clk;
  logic [32*DW-1:0]     words;
  logic [32*ASM_WORDS-1:0] assembly;
  logic [32*ASM_WORDS-1:0] assembly_in;
  logic                 assembly_clk;

  // Decode the next block's header
  dcmp_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_capture),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  dcmp_header_decode #(
    .DECODE_WORDS (DW)
  ) u_header (
    .clk           (clk),
    .gated_clk     (header_clk),
    .rst_n         (rst_n),
    .freeze        (flush),
    .tail          (sb_tail),
    .entry_index   (header_index),
    .entry_kind    (header_kind),
    .entry_count   (header_count),
    .write_pointer (write_pointer),
    .read_request  (header_read_request),
    .read_slot     (header_read_slot),
    .read_grant    (header_read_grant),
    .read_data     (read_data),
    .capture       (header_capture),
    .busy          (header_busy),
    .busy_end      (header_end),
    .result_valid  (result_valid),
    .result_take   (take),
    .result_kind   (result_kind),
    .result_raw    (result_raw),
    .result_error  (result_error),
    .result_count  (result_count),
    .result_base   (result_base),
    .result_end    (result_end),
    .result_starts (result_starts),
    .result_sector (result_sector)
  );

  // Share the landing read port, window reads first
  assign stall             = x_valid && x_step.last && line_full;
  assign fetch_read        = f_valid && f_step.read;
  assign header_read_grant = header_read_request && !fetch_read && !stall;
  assign read_enable       = (fetch_read && !stall) || header_read_grant;
  assign read_slot         = fetch_read ? f_step.slot : header_read_slot;

  // Move a decoded header into the next-block registers, also in the cycle
  // that empties them. next_sector must hold while a lagging block still
  // reads it.
  assign take = result_valid
             && !flush
             && (next_valid ? (switch_block && !load_any) : !(sector_lag && load_old));

  // Find the head block. It sits in the next-block registers until it is
  // strobed, and before that in the header unit.
  assign next_is_head  = next_valid && !next_strobed;
  assign head_end      = next_is_head ? next_end : header_end;
  assign head_taken    = next_is_head || header_busy;
  assign head_complete = head_taken && ((write_pointer - head_end) < 8'd128);

  // Close the head entry and take its waiters. The strobe is raised while
  // the block that is current in the next cycle has at most one waiter left
  // to start, so the waiter list is ready when that block ends. A strobed
  // block in the next-block registers allows a strobe only as it moves on.
  assign pending_one = (cur_pending & (cur_pending - 4'd1)) == 4'd0;
  assign next_one    = (next_mask & (next_mask - 4'd1)) == 4'd0;
  assign strobe_room = next_strobed ? (switch_block && next_one) : (!cur_valid || pending_one);
  assign strobe_next = !start
                    && strobe_room
                    && (flush ? (sb_used != 5'd0) : head_complete);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= strobe_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid   <= 1'b0;
      next_strobed <= 1'b0;
    end else if (switch_block) begin
      next_valid   <= take;
      next_strobed <= 1'b0;
    end else begin
      // A head strobed before the flush may never get its header, because
      // the flush freezes the header unit. Mark it taken so that its
      // waiters are answered and the drain can finish.
      if (take || (flush && (start || next_strobed))) begin
        next_valid <= 1'b1;
      end
      if (start) begin
        next_strobed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      next_raw    <= result_raw;
      next_error  <= result_error;
      next_count  <= result_count;
      next_base   <= result_base;
      next_end    <= result_end;
      next_starts <= result_starts;
    end
    if (take) begin
      next_kind <= result_kind;
    end else if (start) begin
      next_kind <= head_kind;
    end
    if (start) begin
      next_lines <= head_lines;
      next_tags  <= head_tags;
      next_mask  <= head_mask;
    end
  end

  dcmp_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_sector <= result_sector;
  end

  // Pick the pending waiter with the lowest line, so the window only moves
  // forward and waiters of one line share one expansion
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      first[i] = cur_pending[i];
      for (int j = 0; j < 4; j++) begin
        if ((j != i) && cur_pending[j]) begin
          if ((cur_lines[2*j +: 2] < cur_lines[2*i +: 2])
              || ((cur_lines[2*j +: 2] == cur_lines[2*i +: 2]) && (j < i))) begin
            first[i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    pick = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (first[i]) begin
        pick = 2'(i);
      end
    end
  end

  assign pick_line = cur_lines[2*pick +: 2];
  assign pick_tag  = cur_tags[12*pick +: 12];
  assign fail      = cur_error || flush;
  assign line_sel  = act_valid ? act_line : pick_line;
  assign step_sel  = act_valid ? act_step : '0;
  assign start_sel = cur_starts[9*(32'(line_sel)*STEPS + 32'(step_sel)) +: 9];
  assign sector    = start_sel[8:6];

  // Gather the codes of the step's words
  assign line_codes = sector_lag ? next_sector[48*line_sel +: 48] : cur_sector[48*line_sel +: 48];

  always_comb begin
    for (int k = 0; k < STEPS; k++) begin
      for (int j = 0; j < DW; j++) begin
        if (k * DW + j < 16) begin
          chunk_codes[k][3*j +: 3] = cur_raw ? 3'd5 : line_codes[3*(k*DW + j) +: 3];
        end else begin
          chunk_codes[k][3*j +: 3] = 3'd0;
        end
      end
    end
  end

  assign step_codes = chunk_codes[step_sel];

  // Plan the next step and move the bit pointer
  always_comb begin
    pending_next      = cur_pending;
    act_valid_next    = act_valid;
    act_line_next     = act_line;
    act_tag_next      = act_tag;
    act_step_next     = act_step;
    prev_valid_next   = prev_valid;
    prev_line_next    = prev_line;
    window_valid_next = window_valid;
    window_low_next   = window_low;
    plan_valid        = 1'b0;
    plan              = '0;
    plan.nibble       = start_sel[5:0];
    plan.codes        = step_codes;
    plan.tag          = act_valid ? act_tag : pick_tag;
    plan.kind         = cur_kind;
    plan.status       = STATUS_OKAY;
    plan.generation   = cur_generation;

    if (cur_valid && !stall) begin
      if (act_valid && fail) begin
        plan_valid     = 1'b1;
        plan.op        = OP_ANSWER;
        plan.last      = 1'b1;
        plan.status    = STATUS_UNAVAIL;
        act_valid_next = 1'b0;
      end else if (!act_valid && (cur_pending != 4'd0)
                   && (fail || (prev_valid && (pick_line == prev_line)) || cur_kind)) begin
        plan_valid          = 1'b1;
        plan.last           = 1'b1;
        pending_next[pick]  = 1'b0;
        if (fail) begin
          plan.op     = OP_ANSWER;
          plan.status = flush ? STATUS_UNAVAIL : STATUS_DECODE;
        end else if (prev_valid && pick_line == prev_line) begin
          plan.op = OP_REPEAT;
        end else begin
          plan.op         = OP_META;
          plan.codes      = {DW{3'd5}};
          plan.win        = WIN_LOAD0;
          plan.read       = 1'b1;
          plan.slot       = cur_base + 7'd1;
          prev_valid_next = 1'b1;
          prev_line_next  = pick_line;
        end
      end else if (act_valid || cur_pending != 4'd0) begin
        plan_valid = 1'b1;
        if (window_valid && (sector == window_low)) begin
          plan.op = OP_STEP;
        end else if (window_valid && ({1'b0, sector} == {1'b0, window_low} + 4'd1)) begin
          plan.op         = OP_STEP;
          plan.win        = WIN_SHIFT;
          plan.read       = sector < cur_count;
          plan.slot       = cur_base + 7'(sector) + 7'd1;
          window_low_next = sector;
        end else if (!window_valid && (sector == 3'd0)) begin
          plan.op           = OP_STEP;
          plan.win          = WIN_LOAD0;
          plan.read         = cur_count != 3'd0;
          plan.slot         = cur_base + 7'd1;
          window_valid_next = 1'b1;
          window_low_next   = 3'd0;
        end else begin
          // Refill: load the step's first sector now and its second one
          // with the step itself in the next cycle
          plan.op           = OP_BUBBLE;
          plan.win          = WIN_SHIFT;
          plan.read         = 1'b1;
          plan.slot         = cur_base + 7'(sector);
          window_valid_next = 1'b1;
          window_low_next   = sector - 3'd1;
        end
        if (plan.op == OP_STEP) begin
          plan.last = step_sel == STEP_BITS'(STEPS - 1);
          if (act_valid) begin
            if (plan.last) begin
              act_valid_next  = 1'b0;
              prev_valid_next = 1'b1;
              prev_line_next  = act_line;
            end else begin
              act_step_next = act_step + 1'b1;
            end
          end else begin
            pending_next[pick] = 1'b0;
            act_valid_next     = 1'b1;
            act_line_next      = pick_line;
            act_tag_next       = pick_tag;
            act_step_next      = STEP_BITS'(1);
          end
        end
      end
    end
  end

  // Switch blocks once the last op of the current one is planned. A block
  // strobed in this cycle moves straight from the scoreboard.
  assign after_done   = !act_valid_next && (pending_next == 4'd0);
  assign switch_block = next_valid
                     && (next_strobed || start)
                     && !sector_lag
                     && (!cur_valid || after_done);

  // Keep cur_sector while a sector-0 load of the block before is still
  // ahead of the window, and read the new block's codes from next_sector
  // meanwhile. The switch does not wait, so a metadata block costs only
  // its own cycle. At a switch every such load belongs to the block that
  // ends, and afterwards its generation tells it apart.
  assign load_any = (cur_valid && !window_valid && !fail)
                 || (f_valid && (f_step.win == WIN_LOAD0))
                 || (d_valid && (d_step.win == WIN_LOAD0) && stall);
  assign load_old = (f_valid && (f_step.win == WIN_LOAD0) && (f_step.generation != cur_generation))
                 || (d_valid && (d_step.win == WIN_LOAD0) && (d_step.generation != cur_generation) && stall);

  assign sector_lag_next = switch_block ? load_any : (sector_lag && load_old);
  assign sector_load     = switch_block ? !load_any : (sector_lag && !load_old);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid      <= 1'b0;
      act_valid      <= 1'b0;
      prev_valid     <= 1'b0;
      window_valid   <= 1'b0;
      free_valid     <= 1'b0;
      sector_lag     <= 1'b0;
      cur_generation <= 1'b0;
    end else begin
      free_valid <= cur_valid && after_done;
      sector_lag <= sector_lag_next;
      if (switch_block) begin
        cur_valid      <= 1'b1;
        act_valid      <= 1'b0;
        prev_valid     <= 1'b0;
        window_valid   <= 1'b0;
        cur_generation <= !cur_generation;
      end else begin
        cur_valid    <= cur_valid && !after_done;
        act_valid    <= act_valid_next;
        prev_valid   <= prev_valid_next;
        window_valid <= window_valid_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    free_slots <= {1'b0, cur_count} + 4'd1;
    if (switch_block) begin
      cur_kind    <= next_kind;
      cur_raw     <= next_raw;
      cur_error   <= next_error;
      cur_count   <= next_count;
      cur_base    <= next_base;
      cur_starts  <= next_starts;
      cur_lines   <= start ? head_lines : next_lines;
      cur_tags    <= start ? head_tags : next_tags;
      cur_pending <= start ? head_mask : next_mask;
    end else begin
      cur_pending <= pending_next;
      act_line    <= act_line_next;
      act_tag     <= act_tag_next;
      act_step    <= act_step_next;
      prev_line   <= prev_line_next;
      window_low  <= window_low_next;
    end
  end

  dcmp_clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (sector_load),
    .test_enable (test_enable),
    .gated_clk   (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_sector <= next_sector;
  end

  // Offset each word of the step from the step's first field
  always_comb begin
    logic [5:0] sum;
    sum = 6'd0;
    for (int j = 0; j < DW; j++) begin
      f_offsets[6*j +: 6] = sum;
      case (f_step.codes[3*j +: 3])
        3'd1:    sum = sum + 6'd1;
        3'd2:    sum = sum + 6'd2;
        3'd3:    sum = sum + 6'd4;
        3'd4:    sum = sum + 6'd2;
        3'd5:    sum = sum + 6'd8;
        default: sum = sum;
      endcase
    end
  end

  // Advance the step pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      d_valid <= 1'b0;
      a_valid <= 1'b0;
      x_valid <= 1'b0;
    end else if (!stall) begin
      f_valid <= plan_valid;
      d_valid <= f_valid;
      a_valid <= d_valid && (d_step.op != OP_BUBBLE);
      x_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      f_step    <= plan;
      d_step    <= f_step;
      d_offsets <= f_offsets;
      a_step    <= d_step;
      a_offsets <= d_offsets;
      x_step    <= a_step;
      x_offsets <= a_offsets;
    end
  end

  // Capture the landed sector into the window
  dcmp_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (d_valid && (d_step.win != WIN_NONE) && !stall),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window[255:0]   <= (d_step.win == WIN_LOAD0) ? cur_sector : window[511:256];
    window[511:256] <= read_data;
  end

  // Align the window to the step's first field
  dcmp_shift_nibbles #(
    .IN_WIDTH   (512),
    .OUT_WIDTH  (32 * DW),
    .SHIFT_BITS (6)
  ) u_align (
    .data_in  (window),
    .amount   (a_step.nibble),
    .data_out (aligned_next)
  );

  // Park a metadata line in the aligned and assembly registers, whose
  // 32 x DECODE_WORDS x steps bits always cover 512. The window cannot hold
  // it until the last stage, because the next block loads its window one
  // cycle behind.
  assign aligned_in = (a_step.op == OP_META) ? (32*DW)'(window >> (32 * ASM_WORDS)) : aligned_next;

  dcmp_clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (a_valid && ((a_step.op == OP_STEP) || (a_step.op == OP_META)) && !stall),
    .test_enable (test_enable),
    .gated_clk   (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    aligned <= aligned_in;
  end

  // Extract and expand the step's words
  for (genvar j = 0; j < DW; j++) begin : g_word
    dcmp_extract_word #(
      .POSITION (j)
    ) u_word (
      .data   (aligned[32*j+31:0]),
      .offset (x_offsets[6*j +: 6]),
      .code   (x_step.codes[3*j +: 3]),
      .word   (words[32*j +: 32])
    );
  end

  // Collect the words of a line's earlier steps
  dcmp_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (((x_valid && (x_step.op == OP_STEP) && !x_step.last)
                   || (a_valid && (a_step.op == OP_META))) && !stall),
    .test_enable (test_enable),
    .gated_clk   (assembly_clk)
  );

  if (STEPS == 2) begin : g_assembly_one
    assign assembly_in = words;
  end else begin : g_assembly_shift
    assign assembly_in = {words, assembly[32*ASM_WORDS-1:32*DW]};
  end

  always_ff @(posedge assembly_clk) begin
    assembly <= (a_step.op == OP_META) ? window[32*ASM_WORDS-1:0] : assembly_in;
  end

  // Hand finished lines and answers to the line register
  assign line_load     = x_valid && x_step.last && !line_full;
  assign line_expanded = {words[32*LAST_WORDS-1:0], assembly};
  assign line_tag      = x_step.tag;
  assign line_kind     = x_step.kind;
  assign line_status   = x_step.status;

  always_comb begin
    case (x_step.op)
      OP_STEP, OP_META: line_source = 2'd1;
      OP_REPEAT:        line_source = 2'd3;
      default:          line_source = 2'd0;
    endcase
  end

  // A head strobed before its header result was taken holds its waiters
  // only in the next-block registers, so it keeps the partition busy
  assign idle = !cur_valid
             && !next_valid
             && !next_strobed
             && !start
             && !f_valid
             && !d_valid
             && !a_valid
             && !x_valid;

endmodule
