// Metadata miss handling

module dcmp_meta_miss (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             prefetch_enable,
  input  logic [26:0]      s1_key,
  output logic             s1_match_valid,
  output logic [2:0]       s1_match_index,
  input  logic             s1_advance,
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
  input  logic             fill_abort,
  input  logic [2:0]       fill_done_index,
  output logic [26:0]      miss_key [8],
  output logic [7:0]       keep
);

  // Bit 2 is set only while the line is still outstanding, so a replay head
  // tests one bit of its register on the path to the macro address. A
  // register in MISS_BOUND has completed and stays allocated only for the
  // replays bound to it.
  typedef enum logic [2:0] {
    MISS_FREE  = 3'b000,
    MISS_HOLD1 = 3'b001,
    MISS_HOLD2 = 3'b010,
    MISS_BOUND = 3'b011,
    MISS_WAIT  = 3'b100,
    MISS_SENT  = 3'b101
  } miss_state_t;

  miss_state_t       state [8];
  logic [7:0]        free;
  logic [7:0]        settled;
  logic [7:0]        bound;
  logic [7:0]        matching;
  logic              any_free;
  logic              any_bound;
  logic              two_free;
  logic [2:0]        alloc_index;
  logic [2:0]        second_index;

  logic              s2_advance;
  logic              s2_miss;
  logic [26:0]       s2_key;
  logic              stage3_alloc;

  logic [7:0]        s1_reg_match;
  logic [2:0]        s1_reg_index;
  logic              forward_stage3;
  logic              forward_probe;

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
  logic              probe_stage3_match;
  logic              probe_wanted;
  logic              probe_alloc;
  logic              probe_retry;
  logic [2:0]        probe_index;

  logic [7:0]        sendable;

  logic [4:0]        bound_count [8];
  logic [7:0]        bind_now;
  logic [7:0]        unbind_now;
  logic [7:0]        s2_pending;
  logic [7:0]        releasable;
  logic [7:0]        filled;
  logic              s1_replay_bound;
  logic [2:0]        s1_replay_index;

  // Find the two lowest free registers
  always_comb begin
    alloc_index = 3'd0;
    second_index = 3'd0;
    any_free = 1'b0;
    two_free = 1'b0;
    for (int index = 0; index < 8; index++) begin
      free[index] = state[index] == MISS_FREE;
      bound[index] = state[index] == MISS_BOUND;
      matching[index] = !free[index] & !bound[index];
      settled[index] = !state[index][2];
      if (free[index] & any_free & !two_free) begin
        second_index = 3'(index);
        two_free = 1'b1;
      end
      if (free[index] & !any_free) begin
        alloc_index = 3'(index);
        any_free = 1'b1;
      end
    end
  end

  // Resolve a stage 3 miss
  assign s2_advance = s2_valid & !stall;
  assign s2_miss = s2_advance & !s2_unavail & !s2_hit;
  assign s2_key = {s2_address[38:14], s2_address[9:8]};
  assign stage3_alloc = s2_miss & !s2_match_valid & any_free;
  assign any_bound = |bound;

  // Compare the stage 1 key with the registers
  // Registers allocated at the edge that loads stage 2 are not yet in the
  // table, so both keys being allocated are compared as well. A miss never
  // waits in stage 2, so no register can be allocated later than this edge
  // and before the lookup's own stage 3.
  always_comb begin
    s1_reg_index = 3'd0;
    for (int index = 0; index < 8; index++) begin
      s1_reg_match[index] = matching[index] & (miss_key[index] == s1_key);
      if (s1_reg_match[index]) begin
        s1_reg_index = s1_reg_index | 3'(index);
      end
    end
  end

  assign forward_stage3 = stage3_alloc & (s2_key == s1_key);
  assign forward_probe = probe_alloc & (probe_key_q == s1_key);
  assign s1_match_valid = forward_stage3 | forward_probe | (|s1_reg_match);

  always_comb begin
    if (forward_stage3) begin
      s1_match_index = alloc_index;
    end else if (forward_probe) begin
      s1_match_index = probe_index;
    end else begin
      s1_match_index = s1_reg_index;
    end
  end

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

  // Release a bound head at its register's tag write
  // The hold keeps matching new lookups, but a replay that waited through it
  // could lose its line to the next fill of the set. An unbound head also
  // goes when every register is taken but some wait only for replays behind
  // it, so that those replays reach the head.
  assign head_valid = head_present & (head_bound ? settled[head_index] : (any_free | any_bound));

  // Count the replays bound to each register
  // A replay counts until it leaves stage 1, since a stage 3 wait makes it
  // read the bank again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_replay_bound <= 1'b0;
    end else if (head_take) begin
      s1_replay_bound <= head_bound;
    end else if (s1_advance) begin
      s1_replay_bound <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      s1_replay_index <= head_index;
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      bind_now[index] = s2_miss & (s2_match_valid ? (s2_match_index == 3'(index)) : (stage3_alloc & (alloc_index == 3'(index))));
      unbind_now[index] = s1_advance & s1_replay_bound & (s1_replay_index == 3'(index));
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (!rst_n) begin
        bound_count[index] <= 5'd0;
      end else if (bind_now[index] != unbind_now[index]) begin
        bound_count[index] <= bind_now[index] ? bound_count[index] + 5'd1 : bound_count[index] - 5'd1;
      end
    end
  end

  // Free a completed register only with no replay bound or about to bind
  // Lookups compared in stage 2 and those in stage 3 push their binding a
  // cycle or two later.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      s2_pending[index] = s2_valid & s2_match_valid & (s2_match_index == 3'(index));
      releasable[index] = (bound_count[index] == 5'd0) & !s2_pending[index] & !s1_reg_match[index];
    end
  end

  // Protect the lines of filled registers that are still held
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (!rst_n) begin
        filled[index] <= 1'b0;
      end else if (fill_done & (fill_done_index == 3'(index))) begin
        filled[index] <= 1'b1;
      end else if (fail[index] | (fill_abort & (fill_done_index == 3'(index)))) begin
        filled[index] <= 1'b0;
      end
    end
  end

  assign keep = filled & settled & ~free;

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
  // Stage 3 takes the lowest free register and the probe the next. A probe
  // that loses the last free register to stage 3 keeps its candidate and is
  // tried again.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      probe_reg_match[index] = matching[index] & (miss_key[index] == probe_key_q);
    end
  end

  assign probe_stage3_match = stage3_alloc & (s2_key == probe_key_q);
  assign probe_wanted = probe_q & !probe_present & !(|probe_reg_match) & !probe_stage3_match & any_free;
  assign probe_alloc = probe_wanted & (!stage3_alloc | two_free);
  assign probe_retry = probe_wanted & stage3_alloc & !two_free;
  assign probe_index = stage3_alloc ? second_index : alloc_index;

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
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (!rst_n) begin
        state[index] <= MISS_FREE;
      end else if (stage3_alloc & (alloc_index == 3'(index))) begin
        state[index] <= MISS_WAIT;
      end else if (probe_alloc & (probe_index == 3'(index))) begin
        state[index] <= MISS_WAIT;
      end else if (meta_valid & (meta_index == 3'(index))) begin
        state[index] <= MISS_SENT;
      end else if (fail[index] | (fill_abort & (fill_done_index == 3'(index)))) begin
        state[index] <= releasable[index] ? MISS_FREE : MISS_BOUND;
      end else if (fill_done & (fill_done_index == 3'(index))) begin
        state[index] <= MISS_HOLD1;
      end else if (state[index] == MISS_HOLD1) begin
        state[index] <= MISS_HOLD2;
      end else if ((state[index] == MISS_HOLD2) | bound[index]) begin
        state[index] <= releasable[index] ? MISS_FREE : MISS_BOUND;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (stage3_alloc & (alloc_index == 3'(index))) begin
        miss_key[index] <= s2_key;
      end else if (probe_alloc & (probe_index == 3'(index))) begin
        miss_key[index] <= probe_key_q;
      end
    end
  end

endmodule
