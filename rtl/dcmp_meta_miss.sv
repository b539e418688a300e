// Metadata miss handling

module dcmp_meta_miss (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             prefetch_enable,
  input  logic [26:0]      s1_key,
  output logic             s1_match_valid,
  output logic [2:0]       s1_match_index,
  input  logic             s2_valid,
  input  logic             stall,
  input  logic             s2_unavail,
  input  logic             s2_hit,
  input  logic [38:6]      s2_address,
  input  logic [11:0]      s2_tag,
  input  logic             s2_match_valid,
  input  logic [2:0]       s2_match_index,
  output logic             head_valid,
  output logic [38:6]      head_address,
  output logic [11:0]      head_tag,
  input  logic             head_take,
  input  logic [1:0]       bank_idle,
  output logic             probe_valid,
  output logic [26:0]      probe_key,
  input  logic             probe_present,
  input  logic [3:0]       meta_slot_free,
  output logic             meta_valid,
  output logic [2:0]       meta_index,
  output logic [24:0]      meta_line,
  output logic [1:0]       meta_home,
  input  logic [7:0]       fail,
  input  logic             fill_done,
  input  logic [2:0]       fill_done_index,
  output logic [26:0]      miss_key [8]
);

  typedef enum logic [2:0] {
    MISS_FREE,
    MISS_WAIT,
    MISS_SENT,
    MISS_HOLD1,
    MISS_HOLD2
  } miss_state_t;

  miss_state_t       state [8];
  logic [7:0]        free;
  logic              any_free;
  logic [2:0]        alloc_index;
  logic              allocate;
  logic [26:0]       alloc_key;

  logic              s2_advance;
  logic              s2_miss;
  logic [26:0]       s2_key;
  logic              stage3_alloc;

  logic [7:0]        s1_reg_match;
  logic [2:0]        s1_reg_index;
  logic              forward;

  logic              head_present;
  logic              head_bound;
  logic [2:0]        head_index;

  logic [1:0]        candidate_valid;
  logic [26:0]       candidate_key [2];
  logic              candidate_new;
  logic [26:0]       candidate_new_key;
  logic [1:0]        probe_ready;
  logic              probe_slot;
  logic              probe_q;
  logic              probe_slot_q;
  logic [26:0]       probe_key_q;
  logic [7:0]        probe_reg_match;
  logic              probe_wanted;
  logic              probe_alloc;
  logic              probe_retry;

  logic [7:0]        sendable;

  // Find a free register
  always_comb begin
    alloc_index = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      free[index] = state[index] == MISS_FREE;
      if (free[index]) begin
        alloc_index = 3'(index);
      end
    end
  end

  assign any_free = |free;

  // Resolve a stage 3 miss
  assign s2_advance = s2_valid & !stall;
  assign s2_miss = s2_advance & !s2_unavail & !s2_hit;
  assign s2_key = {s2_address[38:14], s2_address[9:8]};
  assign stage3_alloc = s2_miss & !s2_match_valid & any_free;

  // Compare the stage 1 key with the registers
  // A register allocated at the same edge is not yet in the table, so the
  // key being allocated is compared as well.
  always_comb begin
    s1_reg_index = 3'd0;
    for (int index = 0; index < 8; index++) begin
      s1_reg_match[index] = !free[index] & (miss_key[index] == s1_key);
      if (s1_reg_match[index]) begin
        s1_reg_index = s1_reg_index | 3'(index);
      end
    end
  end

  assign forward = (stage3_alloc & (s2_key == s1_key)) | (probe_alloc & (probe_key_q == s1_key));
  assign s1_match_valid = forward | (|s1_reg_match);
  assign s1_match_index = forward ? alloc_index : s1_reg_index;

  // Replay queue
  dcmp_replay_queue u_replay_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .push         (s2_miss),
    .push_address (s2_address),
    .push_tag     (s2_tag),
    .push_bound   (s2_match_valid | stage3_alloc),
    .push_index   (s2_match_valid ? s2_match_index : alloc_index),
    .pop          (head_take),
    .head_present (head_present),
    .head_address (head_address),
    .head_tag     (head_tag),
    .head_bound   (head_bound),
    .head_index   (head_index)
  );

  assign head_valid = head_present & (head_bound ? free[head_index] : any_free);

  // Queue prefetch candidates
  assign candidate_new = s2_advance & !s2_unavail & prefetch_enable & (!s2_hit | ((s2_address[13:10] == 4'd0) & (s2_address[7:6] == 2'd0)));
  assign candidate_new_key = {s2_address[38:14] + 25'd1, s2_address[9:8]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (probe_q & !probe_retry & (probe_slot_q == 1'(slot))) begin
          candidate_valid[slot] <= 1'b0;
        end else if (candidate_new & !candidate_valid[slot] & ((slot == 0) | candidate_valid[0])) begin
          candidate_valid[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_new & !candidate_valid[0]) begin
      candidate_key[0] <= candidate_new_key;
    end
    if (candidate_new & candidate_valid[0] & !candidate_valid[1]) begin
      candidate_key[1] <= candidate_new_key;
    end
  end

  // Probe a candidate in an idle cycle of its bank
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      probe_ready[slot] = candidate_valid[slot] & bank_idle[candidate_key[slot][0]];
    end
  end

  assign probe_valid = !probe_q & (|probe_ready);
  assign probe_slot = !probe_ready[0];
  assign probe_key = candidate_key[probe_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_q <= 1'b0;
    end else begin
      probe_q <= probe_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_valid) begin
      probe_slot_q <= probe_slot;
      probe_key_q <= probe_key;
    end
  end

  // Resolve the probe
  // A probe that loses the free register to stage 3 keeps its candidate and
  // is tried again.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      probe_reg_match[index] = !free[index] & (miss_key[index] == probe_key_q);
    end
  end

  assign probe_wanted = probe_q & !probe_present & !(|probe_reg_match) & any_free;
  assign probe_alloc = probe_wanted & !stage3_alloc;
  assign probe_retry = probe_wanted & stage3_alloc;

  // Choose one metadata read a cycle
  always_comb begin
    meta_index = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      sendable[index] = (state[index] == MISS_WAIT) & meta_slot_free[miss_key[index][1:0] + 2'd1];
      if (sendable[index]) begin
        meta_index = 3'(index);
      end
    end
  end

  assign meta_valid = |sendable;
  assign meta_line = miss_key[meta_index][26:2];
  assign meta_home = miss_key[meta_index][1:0] + 2'd1;

  // Miss register states
  assign allocate = stage3_alloc | probe_alloc;
  assign alloc_key = stage3_alloc ? s2_key : probe_key_q;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (!rst_n) begin
        state[index] <= MISS_FREE;
      end else if (allocate & (alloc_index == 3'(index))) begin
        state[index] <= MISS_WAIT;
      end else if (meta_valid & (meta_index == 3'(index))) begin
        state[index] <= MISS_SENT;
      end else if (fail[index]) begin
        state[index] <= MISS_FREE;
      end else if (fill_done & (fill_done_index == 3'(index))) begin
        state[index] <= MISS_HOLD1;
      end else if (state[index] == MISS_HOLD1) begin
        state[index] <= MISS_HOLD2;
      end else if (state[index] == MISS_HOLD2) begin
        state[index] <= MISS_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (allocate & (alloc_index == 3'(index))) begin
        miss_key[index] <= alloc_key;
      end
    end
  end

endmodule
