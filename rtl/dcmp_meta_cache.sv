// Metadata cache lookup and fill

module dcmp_meta_cache (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             op_valid,
  input  logic [38:6]      op_address,
  input  logic [11:0]      op_tag,
  output logic             op_take,
  input  logic             head_valid,
  input  logic [38:6]      head_address,
  input  logic [11:0]      head_tag,
  output logic             head_take,
  input  logic [3:0]       channel_down,
  input  logic             stall,
  output logic [26:0]      s1_key,
  output logic             s1_advance,
  input  logic             s1_match_valid,
  input  logic [2:0]       s1_match_index,
  output logic             s2_valid,
  output logic [38:6]      s2_address,
  output logic [11:0]      s2_tag,
  output logic             s2_unavail,
  output logic             s2_hit,
  output logic [31:0]      s2_entry,
  output logic             s2_match_valid,
  output logic [2:0]       s2_match_index,
  output logic [1:0]       bank_idle,
  input  logic             probe_valid,
  input  logic [26:0]      probe_key,
  output logic             probe_present,
  input  logic             fill_valid,
  input  logic [2:0]       fill_miss,
  input  logic [26:0]      miss_key [8],
  input  logic [7:0]       keep,
  output logic [1:0]       fill_row,
  input  logic [127:0]     fill_row_data,
  output logic             fill_release,
  output logic             fill_done,
  output logic             fill_abort,
  output logic [2:0]       fill_done_index,
  output logic             sweep_busy
);

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_PICK,
    FILL_INVALIDATE,
    FILL_ROWS,
    FILL_VALIDATE
  } fill_state_t;

  // Macro ports, indexed by bank and way
  logic [3:0]             tag_enable [2];
  logic [1:0]             tag_write;
  logic [5:0]             tag_address [2];
  logic [20:0]            tag_write_data;
  logic [20:0]            tag_read [2][4];
  logic [3:0]             data_enable [2];
  logic [1:0]             data_write;
  logic [7:0]             data_address [2];
  logic [127:0]           data_read [2][4];

  logic        stall_q;
  logic        s1_valid;
  logic        s1_fresh;
  logic        s1_stale;
  logic        s1_unavail;
  logic [38:6] s1_address;
  logic [11:0] s1_tag;
  logic        s1_free;
  logic        s1_load;

  logic [38:6] main_address;
  logic [11:0] entering_tag;
  logic [3:0]  unavail_by_channel;
  logic        main_request;
  logic        main_grant;
  logic        main_bank;
  logic [5:0]  main_set;
  logic [7:0]  main_row;

  logic        s1_bank;
  logic [1:0]  s1_word;
  logic [3:0]  hit_way;
  logic [1:0]  hit_index;
  logic        hit;
  logic [31:0] hit_entry;
  logic [1:0]  s2_way;

  fill_state_t fill_state;
  logic [2:0]  fill_index;
  logic [26:0] fill_key;
  logic [1:0]  fill_way;
  logic [3:0]  fill_age;
  logic        fill_pending;
  logic        fill_aged;
  logic        fill_bank;
  logic        fill_grant;
  logic        fill_tag_step;
  logic [1:0]  victim;
  logic [1:0]  kept_way [8];
  logic [3:0]  fill_protected;
  logic        fill_blocked;
  logic [1:0]  fill_choice;

  logic [5:0]  sweep_set;
  logic [1:0]  main_on;
  logic [1:0]  fill_on;
  logic [1:0]  probe_on;
  logic        probe_bank_q;
  logic [19:0] probe_tag_q;
  logic [3:0]  probe_way_hit;

  // Choose the main operation
  // A stale stage 1 re-reads first, then the eligible replay head, then stage 0.
  assign s1_stale = s1_valid & !s1_fresh;
  assign main_address = s1_stale ? s1_address : (head_valid ? head_address : op_address);
  assign entering_tag = head_valid ? head_tag : op_tag;
  assign main_bank = main_address[8];
  assign main_set = {main_address[18:14], main_address[9]};
  assign main_row = {main_set, main_address[13:12]};

  // The macros are not read in the cycle after a stall, so fills and probes
  // get the banks while stage 3 waits. The stall itself arrives too late in
  // the cycle to gate the macro enables.
  assign main_request = !stall_q & !sweep_busy & (s1_stale | head_valid | op_valid);

  // Arbitrate each bank
  assign fill_pending = (fill_state == FILL_INVALIDATE) | (fill_state == FILL_ROWS) | (fill_state == FILL_VALIDATE);
  assign fill_aged = fill_age[3];
  assign fill_bank = fill_key[0];
  assign fill_grant = fill_pending & (fill_aged | !(main_request & (main_bank == fill_bank)));
  assign main_grant = main_request & !(fill_pending & fill_aged & (fill_bank == main_bank));

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      main_on[bank] = main_grant & (main_bank == 1'(bank));
      fill_on[bank] = fill_grant & (fill_bank == 1'(bank));
      probe_on[bank] = probe_valid & (probe_key[0] == 1'(bank));
      bank_idle[bank] = !sweep_busy & !(main_request & (main_bank == 1'(bank))) & !(fill_pending & (fill_bank == 1'(bank)));
    end
  end

  // Drive the macros
  assign fill_tag_step = (fill_state == FILL_INVALIDATE) | (fill_state == FILL_VALIDATE);
  assign tag_write_data = {fill_state == FILL_VALIDATE, fill_key[26:7]};

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      tag_write[bank] = sweep_busy | fill_on[bank];
      data_write[bank] = fill_on[bank];
      if (sweep_busy) begin
        tag_address[bank] = sweep_set;
      end else if (main_on[bank]) begin
        tag_address[bank] = main_set;
      end else if (fill_on[bank]) begin
        tag_address[bank] = fill_key[6:1];
      end else begin
        tag_address[bank] = probe_key[6:1];
      end
      data_address[bank] = main_on[bank] ? main_row : {fill_key[6:1], fill_row};
      for (int way = 0; way < 4; way++) begin
        tag_enable[bank][way] = sweep_busy | main_on[bank] | probe_on[bank] | (fill_on[bank] & fill_tag_step & (fill_way == 2'(way)));
        data_enable[bank][way] = main_on[bank] | (fill_on[bank] & (fill_state == FILL_ROWS) & (fill_way == 2'(way)));
      end
    end
  end

  // Stage 1 register
  assign s1_advance = s1_valid & s1_fresh & !stall;
  assign s1_free = !s1_valid | s1_advance;
  assign s1_load = main_grant & !s1_stale & s1_free;
  assign head_take = s1_load & head_valid;
  assign op_take = s1_load & !head_valid;
  assign unavail_by_channel = channel_down | {channel_down[0], channel_down[3:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
      s1_valid <= 1'b0;
      s1_fresh <= 1'b0;
    end else begin
      stall_q <= stall;
      s1_valid <= s1_load | (s1_valid & !s1_advance);
      s1_fresh <= main_grant & (s1_stale | s1_load);
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_address <= main_address;
      s1_tag <= entering_tag;
      s1_unavail <= unavail_by_channel[main_address[9:8]];
    end
  end

  // Compare tags and select the entry
  assign s1_bank = s1_address[8];
  assign s1_word = s1_address[11:10];
  assign s1_key = {s1_address[38:14], s1_address[9:8]};

  always_comb begin
    hit_entry = 32'd0;
    hit_index = 2'd0;
    for (int way = 0; way < 4; way++) begin
      hit_way[way] = tag_read[s1_bank][way][20] & (tag_read[s1_bank][way][19:0] == s1_address[38:19]);
      if (hit_way[way]) begin
        hit_entry = hit_entry | data_read[s1_bank][way][32 * s1_word +: 32];
        hit_index = hit_index | 2'(way);
      end
    end
  end

  assign hit = |hit_way;

  // Stage 2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_advance | (s2_valid & stall);
    end
  end

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      s2_address <= s1_address;
      s2_tag <= s1_tag;
      s2_unavail <= s1_unavail;
      s2_hit <= hit;
      s2_entry <= hit_entry;
      s2_way <= hit_index;
      s2_match_valid <= s1_match_valid;
      s2_match_index <= s1_match_index;
    end
  end

  // Pseudo-LRU
  dcmp_plru u_plru (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit_valid  (s2_valid & !stall & s2_hit & !s2_unavail),
    .hit_index  ({s2_address[8], s2_address[18:14], s2_address[9]}),
    .hit_way    (s2_way),
    .fill_valid ((fill_state == FILL_PICK) & !fill_blocked),
    .fill_index ({fill_key[0], fill_key[6:1]}),
    .fill_way   (fill_choice),
    .victim     (victim)
  );

  // Spare the ways of held registers
  // A register that has filled its line keeps it until the replays bound to
  // it have looked it up. The fill takes the first way in victim order that
  // no such register holds in its set, and with none left it ends as a failed
  // read, so the protected lines' replays can drain first.
  always_ff @(posedge clk) begin
    if (fill_done) begin
      kept_way[fill_index] <= fill_way;
    end
  end

  always_comb begin
    fill_protected = 4'd0;
    for (int index = 0; index < 8; index++) begin
      if (keep[index] & (miss_key[index][6:0] == fill_key[6:0])) begin
        fill_protected[kept_way[index]] = 1'b1;
      end
    end
  end

  assign fill_blocked = &fill_protected;

  always_comb begin
    fill_choice = victim;
    for (int step = 3; step >= 0; step--) begin
      if (!fill_protected[victim ^ 2'(step)]) begin
        fill_choice = victim ^ 2'(step);
      end
    end
  end

  // Probe result
  always_ff @(posedge clk) begin
    probe_bank_q <= probe_key[0];
    probe_tag_q <= probe_key[26:7];
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      probe_way_hit[way] = tag_read[probe_bank_q][way][20] & (tag_read[probe_bank_q][way][19:0] == probe_tag_q);
    end
  end

  assign probe_present = |probe_way_hit;

  // Fill sequence
  // The victim's tag is invalidated before its rows are rewritten, and the new
  // tag is written last, so a lookup never hits a partly written line.
  assign fill_abort = (fill_state == FILL_PICK) & fill_blocked;
  assign fill_release = ((fill_state == FILL_ROWS) & fill_grant & (fill_row == 2'd3)) | fill_abort;
  assign fill_done = (fill_state == FILL_VALIDATE) & fill_grant;
  assign fill_done_index = fill_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (fill_valid) begin
            fill_state <= FILL_PICK;
          end
        end
        FILL_PICK: begin
          fill_state <= fill_blocked ? FILL_IDLE : FILL_INVALIDATE;
        end
        FILL_INVALIDATE: begin
          if (fill_grant) begin
            fill_state <= FILL_ROWS;
          end
        end
        FILL_ROWS: begin
          if (fill_release) begin
            fill_state <= FILL_VALIDATE;
          end
        end
        default: begin
          if (fill_grant) begin
            fill_state <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((fill_state == FILL_IDLE) & fill_valid) begin
      fill_index <= fill_miss;
      fill_key <= miss_key[fill_miss];
    end
  end

  always_ff @(posedge clk) begin
    if (fill_state == FILL_PICK) begin
      fill_way <= fill_choice;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_state == FILL_PICK) begin
      fill_row <= 2'd0;
    end else if ((fill_state == FILL_ROWS) & fill_grant) begin
      fill_row <= fill_row + 2'd1;
    end
  end

  // Age a waiting fill write
  always_ff @(posedge clk) begin
    if (!fill_pending | fill_grant) begin
      fill_age <= 4'd0;
    end else if (!fill_aged) begin
      fill_age <= fill_age + 4'd1;
    end
  end

  // Sweep the tags after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_set <= 6'd0;
    end else if (sweep_busy) begin
      sweep_set <= sweep_set + 6'd1;
      sweep_busy <= sweep_set != 6'd63;
    end
  end

  // Bank 0 tags
  dcmp_sram_meta_tag u_tag_b0_w0 (
    .clk        (clk),
    .enable     (tag_enable[0][0]),
    .write      (tag_write[0]),
    .address    (tag_address[0]),
    .write_data (tag_write_data),
    .read_data  (tag_read[0][0])
  );

  dcmp_sram_meta_tag u_tag_b0_w1 (
    .clk        (clk),
    .enable     (tag_enable[0][1]),
    .write      (tag_write[0]),
    .address    (tag_address[0]),
    .write_data (tag_write_data),
    .read_data  (tag_read[0][1])
  );

  dcmp_sram_meta_tag u_tag_b0_w2 (
    .clk        (clk),
    .enable     (tag_enable[0][2]),
    .write      (tag_write[0]),
    .address    (tag_address[0]),
    .write_data (tag_write_data),
    .read_data  (tag_read[0][2])
  );

  dcmp_sram_meta_tag u_tag_b0_w3 (
    .clk        (clk),
    .enable     (tag_enable[0][3]),
    .write      (tag_write[0]),
    .address    (tag_address[0]),
    .write_data (tag_write_data),
    .read_data  (tag_read[0][3])
  );

  // Bank 1 tags
  dcmp_sram_meta_tag u_tag_b1_w0 (
    .clk        (clk),
    .enable     (tag_enable[1][0]),
    .write      (tag_write[1]),
    .address    (tag_address[1]),
    .write_data (tag_write_data),
    .read_data  (tag_read[1][0])
  );

  dcmp_sram_meta_tag u_tag_b1_w1 (
    .clk        (clk),
    .enable     (tag_enable[1][1]),
    .write      (tag_write[1]),
    .address    (tag_address[1]),
    .write_data (tag_write_data),
    .read_data  (tag_read[1][1])
  );

  dcmp_sram_meta_tag u_tag_b1_w2 (
    .clk        (clk),
    .enable     (tag_enable[1][2]),
    .write      (tag_write[1]),
    .address    (tag_address[1]),
    .write_data (tag_write_data),
    .read_data  (tag_read[1][2])
  );

  dcmp_sram_meta_tag u_tag_b1_w3 (
    .clk        (clk),
    .enable     (tag_enable[1][3]),
    .write      (tag_write[1]),
    .address    (tag_address[1]),
    .write_data (tag_write_data),
    .read_data  (tag_read[1][3])
  );

  // Bank 0 data
  dcmp_sram_meta_data u_data_b0_w0 (
    .clk        (clk),
    .enable     (data_enable[0][0]),
    .write      (data_write[0]),
    .address    (data_address[0]),
    .write_data (fill_row_data),
    .read_data  (data_read[0][0])
  );

  dcmp_sram_meta_data u_data_b0_w1 (
    .clk        (clk),
    .enable     (data_enable[0][1]),
    .write      (data_write[0]),
    .address    (data_address[0]),
    .write_data (fill_row_data),
    .read_data  (data_read[0][1])
  );

  dcmp_sram_meta_data u_data_b0_w2 (
    .clk        (clk),
    .enable     (data_enable[0][2]),
    .write      (data_write[0]),
    .address    (data_address[0]),
    .write_data (fill_row_data),
    .read_data  (data_read[0][2])
  );

  dcmp_sram_meta_data u_data_b0_w3 (
    .clk        (clk),
    .enable     (data_enable[0][3]),
    .write      (data_write[0]),
    .address    (data_address[0]),
    .write_data (fill_row_data),
    .read_data  (data_read[0][3])
  );

  // Bank 1 data
  dcmp_sram_meta_data u_data_b1_w0 (
    .clk        (clk),
    .enable     (data_enable[1][0]),
    .write      (data_write[1]),
    .address    (data_address[1]),
    .write_data (fill_row_data),
    .read_data  (data_read[1][0])
  );

  dcmp_sram_meta_data u_data_b1_w1 (
    .clk        (clk),
    .enable     (data_enable[1][1]),
    .write      (data_write[1]),
    .address    (data_address[1]),
    .write_data (fill_row_data),
    .read_data  (data_read[1][1])
  );

  dcmp_sram_meta_data u_data_b1_w2 (
    .clk        (clk),
    .enable     (data_enable[1][2]),
    .write      (data_write[1]),
    .address    (data_address[1]),
    .write_data (fill_row_data),
    .read_data  (data_read[1][2])
  );

  dcmp_sram_meta_data u_data_b1_w3 (
    .clk        (clk),
    .enable     (data_enable[1][3]),
    .write      (data_write[1]),
    .address    (data_address[1]),
    .write_data (fill_row_data),
    .read_data  (data_read[1][3])
  );

endmodule
