// Kyllini-DCMP testbench runs

// Sustained sequential stream over six regions
task automatic test_workload();
  localparam int REGION_LINES = 256;
  localparam int WARMUP_REGIONS = 3;
  localparam int WINDOW_REGIONS = 3;
  localparam int LINES = (WARMUP_REGIONS + WINDOW_REGIONS) * REGION_LINES;
  real rate;

  // Keep the controllers' latency steady and their data unbroken, so that the figure measures the block
  // rather than the controller model. Every other run uses a wide spread and gaps.
  set_controllers(56, 64, 0, 100);
  u_host.ready_percent = 100;

  $display("workload: %0d lines from a cold cache, window over regions %0d to %0d", LINES, WARMUP_REGIONS,
           WARMUP_REGIONS + WINDOW_REGIONS - 1);
  for (int line = 0; line < LINES; line++)
    send(39'(line) << 6);
  wait_sent(3 * LINES);
  drain();

  if (u_score.accept_edges.size() != LINES) begin
    fail($sformatf("workload accepted %0d of %0d requests", u_score.accept_edges.size(), LINES));
    return;
  end

  // Skip three regions so that the controller's latency spread is absorbed before the window opens.
  // Every empty response cycle is lost for good, because the host offers no more than one line a cycle.
  rate = window_rate(WARMUP_REGIONS * REGION_LINES, LINES - 1);
  $display("FIGURE host_gbps %.3f", rate * 64.0 / period_ns);
endtask

// Uncontended metadata hits
task automatic test_hit();
  longint worst = 0;

  set_controllers(40, 40, 0, 100);

  $display("hit: warming one metadata line per channel");
  for (int channel = 0; channel < 4; channel++)
    send(line_address(channel, POOL_LINE, 0, 0));
  drain();
  cycles(300);

  for (int channel = 0; channel < 4; channel++) begin
    for (int entry = 1; entry <= 4; entry++) begin
      int previous;
      longint accept;
      longint issue;

      drain();
      cycles(20);
      if (mc_req_valid != 0)
        fail("controller request present previous the hit request");
      previous = u_score.accepted;
      send(line_address(channel, POOL_LINE, entry, entry % 4));
      do @(negedge core_clk); while (u_score.accepted == previous);
      accept = u_score.accept_edges[$];

      // Count from the accepting edge to the edge that first samples mc_req_valid high
      do @(negedge core_clk); while (!mc_req_valid[channel] && cycle < accept + 200);
      if (!mc_req_valid[channel]) begin
        fail($sformatf("hit on channel %0d issued no read", channel));
        continue;
      end
      issue = cycle - accept + 1;
      $display("hit: channel %0d entry %0d, read issued %0d cycles after acceptance", channel, entry, issue);
      if (issue > worst)
        worst = issue;
    end
  end
  drain();
  $display("FIGURE hit_issue_cycles %0d", worst);
endtask

// Codes, raw blocks, errors and coalescing
task automatic test_codes();
  logic [38:0] block;
  logic [27:0] base;
  int previous;
  bit race_offsets [longint];

  set_controllers(40, 80, 10, 100);
  run_script("tests/cases/script_codes.hex");
  check_counters();

  u_host.ready_percent = 100;
  $display("codes: warming pool lines");
  for (int channel = 0; channel < 4; channel++)
    for (int line = 0; line < 4; line++)
      send(line_address(channel, POOL_LINE + line, 1, 0));
  drain();

  // Coalesce lines of one block in every partition
  set_controllers(80, 80, 0, 100);
  for (int channel = 0; channel < 4; channel++) begin
    block = u_score.find_block(CLASS_SEVEN, channel, 1);
    base = base_of(block);
    $display("codes: coalescing on block %h of channel %0d", block, channel);

    previous = reads_of(channel, base);
    for (int line = 0; line < 4; line++)
      send(block | (39'(line) << 6));
    drain();
    if (reads_of(channel, base) - previous != 1)
      fail($sformatf("four lines of one block took %0d reads on channel %0d", reads_of(channel, base) - previous, channel));

    previous = reads_of(channel, base);
    send(block | (39'(2) << 6));
    send(block | (39'(2) << 6));
    drain();
    if (reads_of(channel, base) - previous != 1)
      fail($sformatf("one line twice took %0d reads on channel %0d", reads_of(channel, base) - previous, channel));

    previous = reads_of(channel, base);
    for (int k = 0; k < 6; k++)
      send(block | (39'(k % 4) << 6));
    drain();
    if (reads_of(channel, base) - previous != 2)
      fail($sformatf("six requests to one block took %0d reads on channel %0d, expected 2", reads_of(channel, base) - previous, channel));
  end

  // Coalesce two lines 1 to 8 cycles apart in each of the 16 scoreboard entries
  set_controllers(40, 40, 0, 100);
  for (int channel = 0; channel < 4; channel++) begin
    int extra = 0;
    for (int round = 0; round < 16; round++) begin
      block = u_score.find_block(CLASS_SEVEN, channel, round);
      base = base_of(block);
      previous = reads_of(channel, base);
      send(block | (39'(round % 4) << 6));
      send(block | (39'((round + 1) % 4) << 6), round % 8);
      drain();
      extra += reads_of(channel, base) - previous - 1;
    end
    $display("codes: channel %0d, 16 blocks of two lines, %0d reads beyond one a block", channel, extra);
    if (extra != 0)
      fail($sformatf("two lines of one block took more than one read in %0d blocks of channel %0d", extra, channel));
  end

  // Sweep matching requests across the landing of the last sector
  set_controllers(40, 40, 0, 100);
  $display("codes: matching requests swept over the last sector's landing");
  for (int channel = 0; channel < 4; channel++) begin
    longint nearest = 1000;
    longint farthest = -1000;

    for (int step = 0; step <= 30; step++) begin
      int first = mc_beats[channel];
      int earlier;
      longint landed;
      longint accepted;

      block = u_score.find_block(CLASS_SEVEN, channel, step % 16);
      send(block | (39'(step % 4) << 6));
      fork
        begin
          while (mc_beats[channel] < first + 7)
            wait_ch_edges(channel, 1);
          wait_ch_edges(channel, 1);
          landed = cycle;
        end
        begin
          while (mc_beats[channel] < first + 1)
            wait_ch_edges(channel, 1);
          cycles(step);
          earlier = u_score.accepted;
          send(block | (39'((step + 1) % 4) << 6));
          send(block | (39'((step + 2) % 4) << 6));
          while (u_score.accepted == earlier)
            @(negedge core_clk);
          accepted = u_score.accept_edges[earlier];
        end
      join
      drain();

      race_offsets[accepted - landed] = 1;
      if (accepted - landed < nearest)
        nearest = accepted - landed;
      if (accepted - landed > farthest)
        farthest = accepted - landed;
    end
    $display("codes: channel %0d, matching requests accepted from %0d to %0d cycles after the last sector landed",
             channel, nearest, farthest);
  end

  // Every offset from the landing to 20 cycles after it must have been tried
  for (int offset = 0; offset <= 20; offset++)
    if (!race_offsets.exists(offset))
      fail($sformatf("no matching request accepted %0d cycles after a last sector landed", offset));

  // Metadata read and data block with equal index in every partition
  set_enables(4'hF, 0);
  for (int channel = 0; channel < 4; channel++) begin
    int client = (channel + 3) % 4;
    logic [27:0] data_base [2];
    int data_reads [2];
    int meta_reads [2];

    $display("codes: metadata line and data block with equal index in partition %0d", channel);
    send(line_address(channel, 2, 5, 0));
    drain();
    latency_min[channel] = 100;
    latency_max[channel] = 100;
    data_base[0] = base_of(line_address(channel, 2, 0, 0));
    data_base[1] = base_of(line_address(channel, 2, 1, 0));
    for (int k = 0; k < 2; k++) begin
      data_reads[k] = reads_of(channel, data_base[k]);
      meta_reads[k] = reads_of(channel, meta_sector(EQUAL_LINE + k));
    end

    send(line_address(channel, 2, 0, 0));
    send(line_address(client, EQUAL_LINE, 0, 0));
    drain();
    send(line_address(client, EQUAL_LINE + 1, 0, 1));
    send(line_address(channel, 2, 1, 1));
    drain();
    for (int k = 0; k < 2; k++)
      if (reads_of(channel, data_base[k]) - data_reads[k] != 1 || reads_of(channel, meta_sector(EQUAL_LINE + k)) - meta_reads[k] != 1)
        fail($sformatf("partition %0d: data block and metadata line %0d of equal index were not both read once", channel, EQUAL_LINE + k));
    latency_min[channel] = 40;
    latency_max[channel] = 40;
  end
  set_enables(4'hF, 1);

  // Single-sector block with all codes 5, every line
  set_controllers(40, 80, 0, 100);
  for (int channel = 0; channel < 4; channel++) begin
    block = u_score.find_block(CLASS_ALL5, channel, 0);
    for (int line = 0; line < 4; line++)
      send(block | (39'(line) << 6));
  end
  drain();
  check_counters();

  landing_ring();
  mixed_kinds();
  check_counters();
endtask

// Fill the landing ring of every partition under a host stall
task automatic ring_round(input string name, output int taken [4]);
  localparam int BLOCKS = 32;
  int previous [4];

  for (int channel = 0; channel < 4; channel++)
    previous[channel] = mc_accepted[channel];
  u_host.hold_response = 1;
  for (int block = 0; block < BLOCKS; block++)
    for (int channel = 0; channel < 4; channel++)
      send(line_address(channel, RAW_LINE + block / 16, block % 16, block % 4));
  cycles(700);
  for (int channel = 0; channel < 4; channel++)
    taken[channel] = mc_accepted[channel] - previous[channel];
  $display("codes: ring %s, reads taken during the stall: %0d %0d %0d %0d", name, taken[0], taken[1], taken[2], taken[3]);
  u_host.hold_response = 0;
  drain();
endtask

// Reads must not depend on where the ring pointers stand
task automatic landing_ring();
  int first [4];
  int second [4];

  set_controllers(40, 40, 0, 100);
  set_enables(4'hF, 0);
  u_host.ready_percent = 100;
  for (int channel = 0; channel < 4; channel++) begin
    send(line_address(channel, RAW_LINE, 0, 1));
    send(line_address(channel, RAW_LINE + 1, 0, 1));
  end
  drain();

  ring_round("at the first position", first);

  // Move every ring pointer by one slot with a one-sector block
  for (int channel = 0; channel < 4; channel++)
    send(u_score.find_block(CLASS_CODE, channel, 0));
  drain();

  ring_round("one slot later", second);

  for (int channel = 0; channel < 4; channel++) begin
    if (first[channel] != second[channel])
      fail($sformatf("partition %0d took %0d and %0d reads in two equal stalls one ring slot apart", channel, first[channel], second[channel]));
    if (first[channel] < 16)
      fail($sformatf("partition %0d took only %0d raw block reads while its host stalled", channel, first[channel]));
  end
  set_enables(4'hF, 1);
endtask

// A block held strobed behind a stalled host, with a metadata read next
task automatic mixed_kinds();
  set_controllers(40, 40, 0, 100);
  set_enables(4'hF, 0);
  u_host.ready_percent = 100;
  for (int variant = 0; variant < 8; variant++) begin
    $display("codes: strobed block behind a stalled host, variant %0d", variant);
    u_host.hold_response = 1;
    for (int channel = 0; channel < 4; channel++) begin
      logic [38:0] first = u_score.find_block(CLASS_CODE, channel, 0);
      logic [38:0] second = line_address(channel, POOL_LINE + variant % 4, 2 * (variant / 4), 0);
      logic [38:0] third = line_address(channel, POOL_LINE + variant % 4, 2 * (variant / 4) + 1, 0);
      for (int line = 0; line <= variant % 2; line++)
        send(first | (39'(line) << 6));
      for (int line = 0; line <= variant / 2 % 4; line++)
        send(second | (39'(line) << 6));
      send(third);
      send(line_address((channel + 3) % 4, ABSENT_LINE + 4 * variant + channel % 2, 0, 0));
    end
    cycles(300);
    u_host.hold_response = 0;
    drain();
  end
  set_enables(4'hF, 1);
endtask

// Registers and error counters
task automatic test_registers();
  logic [31:0] value;
  logic [11:0] unmapped [5] = '{12'h00C, 12'h01C, 12'h020, 12'h400, 12'hFFC};

  $display("registers: reset values and access");
  u_axil.expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
  u_axil.expect_read(REG_CTRL, 32'h1F, 32'h1F);
  u_axil.expect_read(REG_STATUS, 32'h1F, 32'h00);
  u_axil.expect_write(REG_CTRL, 32'hFFFF_FFEA);
  u_axil.expect_read(REG_CTRL, 32'h1F, 32'h0A);
  u_axil.data_first = 1;
  u_axil.expect_write(REG_CTRL, 32'h0000_001F);
  u_axil.data_first = 0;
  u_axil.expect_read(REG_CTRL, 32'h1F, 32'h1F);
  u_axil.expect_write(REG_ID, 32'h1234_5678);
  u_axil.expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
  u_axil.expect_write(REG_STATUS, 32'hFFFF_FFFF);
  u_axil.expect_read(REG_STATUS, 32'h1F, 32'h00);
  foreach (unmapped[i]) begin
    u_axil.expect_read(unmapped[i], 32'hFFFF_FFFF, 32'h0, SLVERR);
    u_axil.expect_write(unmapped[i], 32'hFFFF_FFFF, SLVERR);
  end
  u_axil.expect_read(REG_CTRL, 32'h1F, 32'h1F);
  u_axil.expect_read(REG_ERR_DECODE, 32'hFFFF_FFFF, 32'h0);

  // Errors on consecutive cycles from every partition
  $display("registers: error burst");
  set_controllers(40, 60, 0, 100);
  clear_counters();
  set_enables(4'hB);
  fork
    begin
      for (int line = 0; line < 4; line++)
        foreach (u_score.block_file[i]) begin
          block_record_t record = u_score.block_file[i];
          if (record.present == 4'h1 && record.address[38:14] == 25'(DIRECTED_LINE) && record.status != 0)
            send(record.address[38:0] | (39'(line) << 6));
        end
      for (int channel = 0; channel < 4; channel++)
        send(line_address(channel, POOL_LINE, 3, 1));
    end
    begin
      logic [31:0] counted;
      int low;
      int high;
      cycles(50);
      repeat (8) begin
        reg_read(REG_ERR_DECODE, counted);
        low = u_score.count_at(u_axil.address_edge - 4, DECODE);
        high = u_score.count_at(u_axil.data_edge, DECODE);
        if (counted < 32'(low) || counted > 32'(high))
          fail($sformatf("ERR_DECODE read %0d in traffic, outside %0d to %0d", counted, low, high));
        else
          $display("registers: ERR_DECODE %0d during the burst, within %0d to %0d", counted, low, high);
        cycles(8);
      end
    end
  join
  drain();
  set_enables(4'hF);
  check_counters();
  if (u_score.status_count[DECODE] < 16 || u_score.status_count[META] < 4 || u_score.status_count[UNAVAIL] < 4)
    fail("error burst did not give every status");

  // Clear by write
  reg_write(REG_ERR_META, 32'h5A5A_5A5A);
  u_score.status_count[META] = 0;
  check_counters();

  // Register reset in traffic
  $display("registers: cfg_rst_n in traffic");
  u_axil.expect_write(REG_CTRL, 32'h0F);
  u_host.ready_percent = 70;
  for (int k = 0; k < 160; k++)
    send(line_address(k % 4, POOL_LINE + (k / 64), (k / 4) % 16, k % 4));
  send(line_address(2, DIRECTED_LINE, 9, 0));
  cycles(40);
  fork
    begin
      logic [31:0] lost;
      logic [1:0] response;
      u_axil.read(REG_ERR_DECODE, lost, response);
    end
    begin
      @(posedge cfg_clk);
      #(0.9);
      cfg_rst_n = 0;
      #(CFG_RESET_NS);
      cfg_rst_n = 1;
    end
  join
  u_axil.expect_read(REG_CTRL, 32'h1F, 32'h1F);
  drain();
  u_host.ready_percent = 100;
  check_counters();
endtask

// Each channel reset alone in traffic
task automatic test_channel_reset();
  logic [38:0] block;
  logic [27:0] base;

  set_controllers(60, 80, 10, 100);
  u_host.ready_percent = 80;

  for (int channel = 0; channel < 4; channel++) begin
    $display("chreset: ch_rst_n%0d in traffic", channel);
    for (int k = 0; k < 96; k++)
      send(line_address((channel + k) % 4, POOL_LINE + (k / 32), (k / 4) % 16, (k + channel) % 4));
    wait_sent();
    cycles(30);
    if (mc_pending[channel] == 0)
      $display("chreset: note, no read outstanding on channel %0d at the reset", channel);
    #($urandom_range(0, 1000) / 1000.0);
    channel_reset(channel, CH_RESET_NS);

    // Access in the first cycle after the release
    send(line_address(channel, POOL_LINE + 1, 7, 2));
    wait_channel(channel);
    send(line_address(channel, POOL_LINE + 2, 12, 1));
    send(line_address((channel + 3) % 4, POOL_LINE + 2, 12, 3));
    drain();
  end

  // Sector read held pending across ch_rst_n with the host stalled
  $display("chreset: pending sector read at ch_rst_n2, host stalled");
  set_controllers(40, 60, 0, 100);
  block = u_score.find_block(CLASS_SEVEN, 2, 5);
  base = base_of(block);
  send(line_address(2, POOL_LINE + 1, 0, 0));
  drain();
  stall[2] = 1;
  send(block);
  cycles(30);
  if (!mc_req_valid[2])
    fail("no read held pending on channel 2");
  u_host.hold_response = 1;
  forbid_addr[2] = base;
  forbid_valid[2] = 1;
  fork
    channel_reset(2, 200.0);
    begin
      logic [31:0] status;
      cycles(24);
      reg_read(REG_STATUS, status);
      if (!status[2])
        fail("STATUS.chan_reset[2] low during ch_rst_n2");
    end
  join
  cycles(720);
  stall[2] = 0;
  u_host.hold_response = 0;
  wait_channel(2);
  for (int k = 0; k < 4; k++)
    for (int line = 0; line < 4; line++)
      send(u_score.find_block(CLASS_SEVEN, 2, 8 + k) | (39'(line) << 6));
  drain();
  forbid_valid[2] = 0;

  withdraw_full(1);
  withdraw_metadata(1);

  // Requests from the release of a long ch_rst_n
  // The clear has long ended, so the release passes only the ch side's two
  // ch_clk stages (more than one core cycle), the core side's two stages, the
  // sts_ch_reset register and the top's copy of it. A request accepted at one
  // of the first four edges is therefore still looked up in reset.
  set_controllers(40, 40, 0, 100);
  u_host.ready_percent = 100;
  for (int channel = 0; channel < 4; channel++) begin
    longint release_edge;
    int first;
    bit fourth;

    $display("chreset: ch_rst_n%0d held 300 ns, requests from its release", channel);
    drain();
    permit_reset[channel] = 1;
    blocked_reset[channel] = 1;
    ch_rst_n[channel] = 0;
    #(300.0 + 0.3 * channel);
    ch_rst_n[channel] = 1;
    blocked_reset[channel] = 0;
    release_edge = cycle;
    first = u_score.answers.size();
    for (int k = 0; k < 12; k++)
      send(line_address(channel, POOL_LINE, k, k % 4));
    wait_channel(channel);
    drain();

    fourth = 0;
    for (int i = first; i < u_score.answers.size(); i++)
      if (u_score.answers[i].accept_edge - release_edge <= 4) begin
        fourth |= u_score.answers[i].accept_edge - release_edge == 4;
        if (u_score.answers[i].status != UNAVAIL)
          fail($sformatf("request to channel %0d accepted %0d edges after ch_rst_n%0d rose answered with status %0d", channel,
                         u_score.answers[i].accept_edge - release_edge, channel, u_score.answers[i].status));
      end
    if (u_score.answers.size() - first != 12)
      fail($sformatf("%0d of 12 requests answered after ch_rst_n%0d", u_score.answers.size() - first, channel));
    if (!fourth)
      fail($sformatf("no request accepted at the fourth edge after ch_rst_n%0d rose", channel));
  end
endtask

// Other channels keep going while one is disabled or held in reset
task automatic test_isolation();
  longint start;

  set_controllers(40, 80, 5, 100);
  u_host.ready_percent = 100;

  $display("isolation: channel 0 disabled during a stream");
  set_enables(4'hE);
  start = cycle;
  for (int line = 0; line < 512; line++)
    send(39'(line) << 6);
  drain();
  $display("isolation: 512 lines in %0d cycles", cycle - start);
  if (cycle - start > 512 + 400)
    fail($sformatf("stream with channel 0 disabled took %0d cycles", cycle - start));
  set_enables(4'hF);

  $display("isolation: channel 2 held in reset during a stream");
  permit_reset[2] = 1;
  blocked_reset[2] = 1;
  ch_rst_n[2] = 0;
  start = cycle;
  for (int line = 512; line < 1024; line++)
    send(39'(line) << 6);
  drain();
  $display("isolation: 512 lines in %0d cycles", cycle - start);
  if (cycle - start > 512 + 400)
    fail($sformatf("stream with channel 2 in reset took %0d cycles", cycle - start));
  ch_rst_n[2] = 1;
  blocked_reset[2] = 0;
  wait_channel(2);

  // Metadata reads of channel 0 wait in partition 1, whose hits then hold the lookup
  $display("isolation: channel 0 waits for partition 1, then ch_rst_n1 stays low");
  stall[1] = 1;
  for (int k = 0; k < 8; k++)
    send(line_address(0, EQUAL_LINE + k % 2, k, 0));
  for (int k = 0; k < 24; k++)
    send(line_address(1, POOL_LINE + k / 12, k % 12, 0));
  for (int k = 0; k < 16; k++)
    send(line_address(2 + k % 2, POOL_LINE, k / 2, 0));
  cycles(300);
  if (u_score.outstanding.size() == 0)
    fail("nothing waits for partition 1");
  permit_reset[1] = 1;
  blocked_reset[1] = 1;
  ch_rst_n[1] = 0;
  start = cycle;
  for (int k = 0; k < 256; k++)
    send(line_address(2 + k % 2, POOL_LINE + (k / 64), (k / 4) % 16, (k / 2) % 4));
  drain();
  $display("isolation: all requests answered in %0d cycles with ch_rst_n1 low", cycle - start);
  if (cycle - start > 256 + 600)
    fail($sformatf("channels 2 and 3 took %0d cycles with ch_rst_n1 low", cycle - start));
  ch_rst_n[1] = 1;
  blocked_reset[1] = 0;
  stall[1] = 0;
  wait_channel(1);
  for (int k = 0; k < 64; k++)
    send(line_address(k % 4, POOL_LINE + 3, (k / 4) % 16, k % 4));
  drain();

  withdraw_full(0);
  withdraw_metadata(0);
endtask

// Partition 1 full, both of its command registers in the top loaded and the
// error queue full behind a stalled host, then channel 1 disabled or reset
task automatic withdraw_full(input bit by_reset);
  localparam int HELD = 16;
  localparam int WAITING = 2;
  localparam int QUEUED = 14;
  localparam int QUEUE_PLACES = 10;
  string name = by_reset ? "chreset" : "isolation";
  logic [38:0] commands [HELD + WAITING];
  logic [38:0] queued [QUEUED];
  int reads [HELD + WAITING];
  longint since;
  longint last_withdrawn;
  int behind;

  set_controllers(40, 60, 0, 100);
  u_host.ready_percent = 100;
  foreach (commands[k])
    commands[k] = line_address(1, POOL_LINE + k / 16, k % 16, 0);
  foreach (queued[k])
    queued[k] = line_address(3, POOL_LINE, k, 2);

  // Warm the metadata of the commands
  send(line_address(1, POOL_LINE, 0, 3));
  send(line_address(1, POOL_LINE + 1, 0, 3));
  drain();
  foreach (commands[k])
    reads[k] = reads_of(1, base_of(commands[k]));
  since = cycle;

  // Load partition 1 while its controller takes no read
  // cmd_ready is registered from the entries in use and the command being
  // allocated, so a command that follows another in the next cycle is taken
  // on the old count. Commands offered back to back therefore fill all 16
  // entries, and the last two stay in the output and skid registers.
  stall[1] = 1;
  foreach (commands[k])
    send(commands[k]);
  cycles(100);

  // Fill the error queue and the output buffer behind a stalled host
  set_enables(4'b0111);
  u_host.hold_response = 1;
  foreach (queued[k])
    send(queued[k]);
  cycles(60);
  if (!u_host.idle() || u_score.outstanding.size() != HELD + WAITING + QUEUED)
    fail($sformatf("%0d requests outstanding before channel 1 goes, expected %0d", u_score.outstanding.size(), HELD + WAITING + QUEUED));
  $display("%s: partition 1 holds %0d blocks, %0d commands wait in the top, %0d answers wait for %0d places", name, HELD,
           WAITING, QUEUED, QUEUE_PLACES);

  // Take channel 1 away, then release the host and the controller
  if (by_reset) begin
    $display("%s: ch_rst_n1 at minimum length", name);
    channel_reset(1, CH_RESET_NS);
  end else begin
    $display("%s: channel 1 disabled until everything is answered", name);
    set_enables(4'b0101);
  end
  cycles(60);
  u_host.hold_response = 0;
  cycles(40);
  stall[1] = 0;
  drain();
  if (by_reset)
    wait_channel(1);

  // Check the status of every command and the reads of its block
  last_withdrawn = 0;
  foreach (commands[k]) begin
    int i = answer_index(commands[k], since);
    bit unavailable = by_reset || k >= HELD;
    int taken = reads_of(1, base_of(commands[k])) - reads[k];
    if (i < 0)
      continue;
    if (unavailable != (u_score.answers[i].status == UNAVAIL))
      fail($sformatf("command %0d of %0d to partition 1 (%h) answered with status %0d", k, HELD + WAITING, commands[k],
                     u_score.answers[i].status));
    if (taken != (unavailable ? 0 : 1))
      fail($sformatf("block of command %0d to partition 1 (%h) read %0d times", k, commands[k], taken));
    if (k >= HELD && u_score.answers[i].response_edge > last_withdrawn)
      last_withdrawn = u_score.answers[i].response_edge;
  end

  // Check that the withdrawn commands went ahead of the answers in stage 3
  // The error queue and the output buffer hold ten answers, so four more
  // wait in stage 3 and before it when the commands are withdrawn.
  behind = 0;
  foreach (queued[k]) begin
    int i = answer_index(queued[k], since);
    if (i >= 0 && u_score.answers[i].response_edge > last_withdrawn)
      behind++;
  end
  $display("%s: %0d answers left after the withdrawn commands", name, behind);
  if (behind != QUEUED - QUEUE_PLACES)
    fail($sformatf("%0d answers left after the withdrawn commands, expected %0d", behind, QUEUED - QUEUE_PLACES));
  set_enables(4'hF);
endtask

// A metadata read waits in partition 1's output register when channel 1 is
// disabled or reset
task automatic withdraw_metadata(input bit by_reset);
  localparam int HELD = 16;
  localparam int MISSES = 6;
  string name = by_reset ? "chreset" : "isolation";
  logic [38:0] commands [HELD];
  logic [38:0] misses [MISSES];
  int reads [MISSES];
  longint since;

  set_controllers(40, 60, 0, 100);
  u_host.ready_percent = 100;
  foreach (commands[k])
    commands[k] = line_address(1, POOL_LINE + k / 8, k % 8, 1);
  foreach (misses[k])
    misses[k] = line_address(0, ABSENT_LINE + 2 * k, k, 0);

  // Warm the metadata of the commands
  send(line_address(1, POOL_LINE, 15, 1));
  send(line_address(1, POOL_LINE + 1, 15, 1));
  drain();
  foreach (misses[k])
    reads[k] = reads_of(1, meta_sector(ABSENT_LINE + 2 * k));
  since = cycle;

  // Fill partition 1 so that it takes no metadata read
  stall[1] = 1;
  foreach (commands[k])
    send(commands[k]);
  cycles(100);

  // Miss in channel 0, whose metadata lives in partition 1
  foreach (misses[k])
    send(misses[k]);
  cycles(60);
  $display("%s: metadata reads of %0d absent lines of channel 0 wait for partition 1", name, MISSES);

  if (by_reset)
    channel_reset(1, CH_RESET_NS);
  else
    set_enables(4'b1101);
  cycles(60);
  stall[1] = 0;
  drain();
  if (by_reset)
    wait_channel(1);

  // Check that the replays were answered UNAVAIL and no read was taken
  foreach (misses[k]) begin
    int i = answer_index(misses[k], since);
    if (i >= 0 && u_score.answers[i].status != UNAVAIL)
      fail($sformatf("replay of %h answered with status %0d after its metadata read was withdrawn", misses[k], u_score.answers[i].status));
    if (reads_of(1, meta_sector(ABSENT_LINE + 2 * k)) != reads[k])
      fail($sformatf("metadata line %0d of channel 0 read after its read was withdrawn", ABSENT_LINE + 2 * k));
  end

  // Check that every miss register was freed, so each line is read once more
  set_enables(4'hF);
  foreach (misses[k])
    send(misses[k] | (39'(1) << 6));
  drain();
  foreach (misses[k])
    if (reads_of(1, meta_sector(ABSENT_LINE + 2 * k)) - reads[k] != 1)
      fail($sformatf("metadata line %0d of channel 0 read %0d times after the withdrawal", ABSENT_LINE + 2 * k,
                     reads_of(1, meta_sector(ABSENT_LINE + 2 * k)) - reads[k]));
  $display("%s: %0d replays answered UNAVAIL, each line read once afterwards", name, MISSES);
endtask

// Core reset alone and all resets together
task automatic test_core_reset();
  logic [31:0] status;

  set_controllers(60, 80, 10, 100);
  u_host.ready_percent = 80;

  $display("corereset: core_rst_n in traffic");
  for (int k = 0; k < 200; k++)
    send(line_address(k % 4, POOL_LINE + (k / 64), (k / 4) % 16, k % 4));
  cycles(80);
  if (u_score.outstanding.size() == 0)
    fail("no request in flight at the core reset");
  #($urandom_range(0, 1000) / 1000.0);
  core_reset(CORE_RESET_NS);

  // Access in the first cycle after the release
  send(line_address(3, POOL_LINE, 2, 3));
  reg_read(REG_STATUS, status);
  if (!status[4])
    fail("STATUS.tag_sweep low just after core reset");
  drain();
  check_counters();
  for (int k = 0; k < 64; k++)
    send(line_address(k % 4, POOL_LINE + 1, (k / 4) % 16, k % 4));
  drain();

  // All resets together at their minimum lengths from a random state
  for (int round = 0; round < 3; round++) begin
    $display("corereset: all resets together, round %0d", round);
    u_host.ready_percent = 60;
    for (int k = 0; k < 120; k++)
      send(line_address($urandom_range(0, 3), POOL_LINE + $urandom_range(0, 3), $urandom_range(0, 15), $urandom_range(0, 3)));
    cycles($urandom_range(20, 120));
    #($urandom_range(0, 2000) / 1000.0);
    fork
      core_reset(CORE_RESET_NS);
      begin
        ch_rst_n = 4'h0;
        #(CH_RESET_NS);
        ch_rst_n = 4'hF;
      end
      begin
        cfg_rst_n = 0;
        #(CFG_RESET_NS);
        cfg_rst_n = 1;
      end
      begin
        #(CORE_RESET_NS);
        send(line_address(round, DIRECTED_LINE, round, 1));
      end
    join
    u_axil.expect_read(REG_CTRL, 32'h1F, 32'h1F);
    drain();
    u_host.ready_percent = 100;
    check_counters();
  end

  $display("corereset: cfg_rst_n and ch_rst_n alone at minimum length");
  for (int k = 0; k < 64; k++)
    send(line_address(k % 4, POOL_LINE + 2, (k / 4) % 16, k % 4));
  cycles(40);
  cfg_rst_n = 0;
  #(CFG_RESET_NS);
  cfg_rst_n = 1;
  u_axil.expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
  drain();
endtask

// First OKAY one-sector block of a channel
function automatic logic [38:0] one_sector_block(input int channel);
  foreach (u_score.block_file[i])
    if (u_score.block_file[i].present == 4'h1 && u_score.block_file[i].klass == CLASS_WORKLOAD
        && u_score.block_file[i].status == 4'h0 && u_score.block_file[i].count == 4'h0
        && u_score.block_file[i].address[9:8] == channel[1:0])
      return u_score.block_file[i].address[38:0];
  fail($sformatf("no one-sector block in channel %0d", channel));
  return '0;
endfunction

// Channel and core resets swept over a sector landing and a block completing
task automatic test_sweep();
  localparam int SWEEP_LATENCY = 22;
  logic [38:0] block;
  int first;

  set_controllers(40, 40, 0, 100);
  u_host.ready_percent = 100;
  for (int channel = 0; channel < 4; channel++)
    for (int line = 0; line < 4; line++)
      send(line_address(channel, POOL_LINE + line, 0, 0));
  drain();

  for (int step = 0; step < 24; step++) begin
    int channel = step % 4;
    bit completing = step >= 12;
    int offset = completing ? step - 12 : step;
    block = u_score.find_block(CLASS_SEVEN, channel, step % 16);
    first = mc_beats[channel];
    send(block | (39'(step % 4) << 6));

    // Wait for the first sector, or for the last
    while (mc_beats[channel] < first + (completing ? 7 : 1))
      wait_ch_edges(channel, 1);
    if (completing)
      cycles(offset);
    else
      wait_ch_edges(channel, offset);
    #((step * 0.37) - 1.25 * $floor(step * 0.37 / 1.25));
    $display("sweep: ch_rst_n%0d %0d %s cycles after the %s sector", channel, offset, completing ? "core" : "ch", completing ? "last" : "first");
    channel_reset(channel, CH_RESET_NS);
    wait_channel(channel);
    send(block | (39'((step + 1) % 4) << 6));
    send(u_score.find_block(CLASS_POOL, channel, step));
    drain();
  end

  // Four waiters of a one-sector block, ch_rst_n swept in half cycles from
  // 8 core cycles before its sector to 24 after. Near 4.5 to 8 cycles after
  // the sector the block is strobed while its header is still decoded.
  set_controllers(SWEEP_LATENCY, SWEEP_LATENCY, 0, 100);
  for (int channel = 0; channel < 4; channel++)
    send(one_sector_block(channel) | (39'(1) << 6));
  drain();
  for (int step = 0; step < 64; step++) begin
    int channel = step % 4;
    int answered = u_score.responded;
    int unavailable = u_score.status_total[UNAVAIL];
    block = one_sector_block(channel);
    first = mc_accepted[channel];
    for (int line = 0; line < 4; line++)
      send(block | (39'(line) << 6));
    while (mc_accepted[channel] == first)
      @(posedge core_clk);
    #((SWEEP_LATENCY - 8) * period_ns + step * period_ns / 2.0);
    channel_reset(channel, CH_RESET_NS);
    wait_channel(channel);
    drain(400);
    $display("sweep: ch_rst_n%0d %.1f cycles after the one-sector block's sector is due, %0d answered, %0d UNAVAIL", channel,
             step / 2.0 - 8.0, u_score.responded - answered, u_score.status_total[UNAVAIL] - unavailable);
  end
  set_controllers(40, 40, 0, 100);

  for (int offset = 0; offset < 8; offset++) begin
    int channel = offset % 4;
    block = u_score.find_block(CLASS_SEVEN, channel, offset);
    first = mc_beats[channel];
    send(block);
    while (mc_beats[channel] < first + 1)
      wait_ch_edges(channel, 1);
    wait_ch_edges(channel, offset);
    $display("sweep: core_rst_n %0d ch cycles after the first sector", offset);
    core_reset(CORE_RESET_NS);
    wait_sweep();
    send(block | (39'(1) << 6));
    drain();
  end
endtask

// Metadata cache fills, replay and miss registers
task automatic test_fill();
  localparam int HOME = (CONFLICT_CHANNEL + 1) % 4;
  int previous;

  set_controllers(40, 80, 0, 100);
  u_host.ready_percent = 100;

  // Lookups of a line in every cycle of its fill
  $display("fill: lookups of line 64 during its own fill");
  previous = reads_of(HOME, meta_sector(64));
  for (int k = 0; k < 200; k++)
    send(line_address(CONFLICT_CHANNEL, 64, k % 6, (k / 6) % 4));
  drain();
  if (reads_of(HOME, meta_sector(64)) - previous != 1)
    fail($sformatf("line 64 of channel 2 read %0d times", reads_of(HOME, meta_sector(64)) - previous));

  // Lookups of a set while a fifth line evicts one way
  $display("fill: lookups of a full set during an eviction");
  send(line_address(CONFLICT_CHANNEL, 96, 1, 0));
  send(line_address(CONFLICT_CHANNEL, 128, 1, 0));
  send(line_address(CONFLICT_CHANNEL, 160, 1, 0));
  drain();
  send(line_address(CONFLICT_CHANNEL, 192, 2, 0));
  for (int k = 0; k < 150; k++)
    send(line_address(CONFLICT_CHANNEL, 64 + 32 * (k % 5), k % 4, (k / 5) % 4));
  drain();

  // More requests to one missing line than the replay queue holds
  $display("fill: replay queue burst on one delayed line");
  latency_min[2] = 400;
  latency_max[2] = 400;
  for (int k = 0; k < 48; k++)
    send(line_address(1, POOL_LINE + 2, k % 16, k / 16));
  send(line_address(0, POOL_LINE + 2, 3, 0));
  drain();
  latency_min[2] = 40;
  latency_max[2] = 80;

  // Every miss register busy
  $display("fill: twelve missing lines at once");
  latency_min[0] = 300;
  latency_max[0] = 300;
  for (int k = 0; k < 12; k++)
    send(line_address(3, 100 + k, k, 0));
  for (int k = 0; k < 4; k++)
    send(line_address(3, POOL_LINE + k, 5, 2));
  drain();
  latency_min[0] = 40;
  latency_max[0] = 80;

  // No prefetch when disabled
  $display("fill: prefetch disabled");
  set_enables(4'hF, 0);
  send(line_address(0, PREFETCH_LINE, 0, 0));
  drain();
  cycles(200);
  if (reads_of(1, meta_sector(PREFETCH_LINE + 1)) != 0)
    fail("line 35 of channel 0 was read with prefetch disabled");
  if (reads_of(1, meta_sector(PREFETCH_LINE)) != 1)
    fail("line 34 of channel 0 was not read exactly once");
  set_enables(4'hF, 1);

  // Replay queue deeper than the miss registers, one register held by a prefetch
  // The prefetch of line 18 of channel 0 waits in partition 1 and binds no
  // request. Seven misses take the other registers and the rest queue
  // unbound, so every request must be answered while partition 1 is stalled.
  begin
    int previous;

    $display("fill: replay queue with bound and unbound entries behind a held prefetch");
    drain();
    core_reset(CORE_RESET_NS);
    wait_sweep();
    set_enables(4'hF, 0);
    send(line_address(0, POOL_LINE, 1, 0));
    drain();
    previous = reads_of(1, meta_sector(POOL_LINE + 1));
    stall[1] = 1;
    set_enables(4'hF, 1);
    send(line_address(0, POOL_LINE, 0, 0));
    cycles(30);
    if (!mc_req_valid[1])
      fail("no prefetch of line 18 of channel 0 held in partition 1");
    set_enables(4'hF, 0);
    for (int k = 0; k < 20; k++)
      send(line_address(2 + k % 2, (k / 2 < 6) ? k / 2 : POOL_LINE + k / 2 - 6, k % 16, k % 4));
    drain(1500);
    stall[1] = 0;
    cycles(200);
    if (reads_of(1, meta_sector(POOL_LINE + 1)) - previous != 1)
      fail($sformatf("held prefetch of line %0d of channel 0 read %0d times", POOL_LINE + 1, reads_of(1, meta_sector(POOL_LINE + 1)) - previous));
    set_enables(4'hF, 1);
  end
endtask

// Empty the metadata cache
task automatic cold_cache();
  drain();
  core_reset(CORE_RESET_NS);
  wait_sweep();
endtask

// Fill every way of the conflict set with lines that hold no valid entry
task automatic fill_conflict_set(input int lines [4]);
  localparam int HOME = (CONFLICT_CHANNEL + 1) % 4;
  int previous [4];

  foreach (lines[k]) begin
    send(line_address(CONFLICT_CHANNEL, lines[k], 0, 0));
    drain();
  end

  // Check that all four stayed in the set
  foreach (lines[k]) begin
    previous[k] = reads_of(HOME, meta_sector(lines[k]));
    send(line_address(CONFLICT_CHANNEL, lines[k], 1, 0));
  end
  drain();
  foreach (lines[k])
    if (reads_of(HOME, meta_sector(lines[k])) != previous[k])
      fail($sformatf("line %0d of channel %0d left a set of four lines", lines[k], CONFLICT_CHANNEL));
endtask

// Wait until a channel's controller has returned a read that it took after an edge
task automatic wait_returned(input int channel, input logic [27:0] sector, input longint since, input int limit = 400);
  longint start = cycle;
  while (returned_at(channel, sector) < since && cycle - start < limit)
    @(negedge core_clk);
  if (returned_at(channel, sector) < since)
    fail($sformatf("read of %h on channel %0d not returned in %0d cycles", sector, channel, limit));
endtask

// Ways kept for replays behind held reads, and failed registers that keep none
// From a cleared tree, P1 to P4 fill set 13 of channel 3 into ways 0, 2, 1
// and 3. N1 then takes way 0 and, after a hit on P2, N2 takes way 1. Their
// replays wait behind S1, whose read partition 2 holds, so when N3 fills
// after a hit on P4, ways 0 and 1 are kept and N3 must take way 2 (victim XOR
// 2), which evicts P2 and leaves P4. F1 and F4 fail at ch_rst_n0 while their
// replays wait too. Their registers, 1 and 4, last wrote way 2, so a failed
// register that kept its old way would push N3 onto P4.
task automatic held_ways_pass(input int pass);
  localparam int CHANNEL = 3;
  localparam int HOME = (CHANNEL + 1) % 4;
  localparam int SLOW_CHANNEL = 1;
  localparam int SLOW_HOME = (SLOW_CHANNEL + 1) % 4;
  int filled [4] = '{77, 109, 141, 173};
  int failed [2] = '{205, 237};
  int held [3] = '{269, 301, 333};
  int slow [3] = '{600, 601, 602};
  int set14 [2] = '{78, 110};
  int others [4] = '{79, 80, 81, 82};
  int hits [3] = '{1, 3, 3};
  int previous [4];
  int previous_failed [2];
  int previous_held [3];
  int previous_slow [3];
  longint start;

  $display("misses: pass %0d, ways of set 13 of channel 3 kept for replays behind held reads", pass);
  cold_cache();
  foreach (filled[k])
    previous[k] = reads_of(HOME, meta_sector(filled[k]));
  foreach (failed[k])
    previous_failed[k] = reads_of(HOME, meta_sector(failed[k]));
  foreach (held[k])
    previous_held[k] = reads_of(HOME, meta_sector(held[k]));
  foreach (slow[k])
    previous_slow[k] = reads_of(SLOW_HOME, meta_sector(slow[k]));

  // Fill the set in order
  // P2 follows line 78, so register 1 fills it. Line 110 follows 78 into way 2
  // of set 14 and four lines of other sets, so register 4 fills it.
  send(line_address(CHANNEL, filled[0], 0, 0));
  drain();
  send(line_address(CHANNEL, set14[0], 0, 0));
  send(line_address(CHANNEL, filled[1], 0, 0));
  drain();
  foreach (others[n])
    send(line_address(CHANNEL, others[n], 0, 0));
  send(line_address(CHANNEL, set14[1], 0, 0));
  drain();
  send(line_address(CHANNEL, filled[2], 0, 0));
  drain();
  send(line_address(CHANNEL, filled[3], 0, 0));
  drain();

  // Hold S1 to S3 in partition 2, with F1 and F4 in registers 1 and 4
  stall[SLOW_HOME] = 1;
  latency_min[HOME] = 1000;
  latency_max[HOME] = 1000;
  send(line_address(SLOW_CHANNEL, slow[0], 0, 0));
  send(line_address(CHANNEL, failed[0], 0, 0));
  send(line_address(SLOW_CHANNEL, slow[1], 0, 0));
  send(line_address(SLOW_CHANNEL, slow[2], 0, 0));
  send(line_address(CHANNEL, failed[1], 0, 0));
  start = cycle;
  while (reads_of(HOME, meta_sector(failed[1])) == previous_failed[1] && cycle - start < 200)
    @(negedge core_clk);
  if (!mc_req_valid[SLOW_HOME] || reads_of(HOME, meta_sector(failed[0])) == previous_failed[0])
    fail($sformatf("pass %0d: reads of S1 and F1 not held in partitions %0d and %0d", pass, SLOW_HOME, HOME));
  latency_min[HOME] = 40;
  latency_max[HOME] = 40;

  // Fail F1 and F4
  cycles(4);
  channel_reset(HOME, CH_RESET_NS);
  wait_channel(HOME);

  // Fill N1, N2 and N3, each followed by a hit on P2 or P4
  foreach (held[k]) begin
    start = cycle;
    send(line_address(CHANNEL, held[k], 0, 0));
    wait_returned(HOME, meta_sector(held[k]), start);
    cycles(40);
    send(line_address(CHANNEL, filled[hits[k]], 1 + k, 0));
    cycles(20);
  end

  // Release S1 and every replay behind it
  stall[SLOW_HOME] = 0;
  drain();
  $display("misses: pass %0d, reads of P4 %0d, N1 to N3 %0d %0d %0d, F1 and F4 %0d %0d", pass,
           reads_of(HOME, meta_sector(filled[3])) - previous[3], reads_of(HOME, meta_sector(held[0])) - previous_held[0],
           reads_of(HOME, meta_sector(held[1])) - previous_held[1], reads_of(HOME, meta_sector(held[2])) - previous_held[2],
           reads_of(HOME, meta_sector(failed[0])) - previous_failed[0], reads_of(HOME, meta_sector(failed[1])) - previous_failed[1]);
  foreach (held[k])
    if (reads_of(HOME, meta_sector(held[k])) - previous_held[k] != 1)
      fail($sformatf("pass %0d: line %0d of channel %0d read %0d times while its replays waited", pass, held[k], CHANNEL,
                     reads_of(HOME, meta_sector(held[k])) - previous_held[k]));
  foreach (failed[k])
    if (reads_of(HOME, meta_sector(failed[k])) - previous_failed[k] != 2)
      fail($sformatf("pass %0d: line %0d of channel %0d read %0d times, expected a failed read and one more", pass, failed[k],
                     CHANNEL, reads_of(HOME, meta_sector(failed[k])) - previous_failed[k]));
  foreach (slow[k])
    if (reads_of(SLOW_HOME, meta_sector(slow[k])) - previous_slow[k] != 1)
      fail($sformatf("pass %0d: held line %0d of channel %0d read %0d times", pass, slow[k], SLOW_CHANNEL,
                     reads_of(SLOW_HOME, meta_sector(slow[k])) - previous_slow[k]));
  if (reads_of(HOME, meta_sector(filled[3])) - previous[3] != 1)
    fail($sformatf("pass %0d: N3 evicted line %0d, expected line %0d", pass, filled[3], filled[1]));

  // Leave the left half of the tree pointing at way 1 for the next core reset
  send(line_address(CHANNEL, failed[1], 1, 0));
  drain();
  send(line_address(CHANNEL, failed[0], 1, 0));
  drain();
endtask

// Metadata misses that meet in the lookup pipeline
task automatic test_misses();
  localparam int HOME = (CONFLICT_CHANNEL + 1) % 4;
  localparam int FIRST_LINE = 64;
  localparam int SECOND_LINE = 96;
  localparam int LAST_OFFSET = 40;
  localparam int FILL_LATENCY = 40;
  localparam int MIX_ROUNDS = 12;
  int other_lines [4] = '{224, 256, 288, 320};
  bit tried [longint];
  int hit_offset;
  int shift;

  // Allow for the cases of many lines in one set
  cycle_limit = 90000;
  set_controllers(FILL_LATENCY, FILL_LATENCY, 0, 100);
  u_host.ready_percent = 100;

  // Two misses to one line
  set_enables(4'hF, 0);
  for (int channel = 0; channel < 4; channel++)
    for (int gap = 0; gap < 4; gap++) begin
      int home = (channel + 1) % 4;
      int line = POOL_LINE + gap;
      int previous;
      int first;
      longint spacing;

      cold_cache();
      previous = reads_of(home, meta_sector(line));
      first = u_score.accept_edges.size();
      send(line_address(channel, line, 2 * gap, 0));
      send(line_address(channel, line, 2 * gap + 1, 1), gap);
      drain();
      spacing = u_score.accept_edges[first + 1] - u_score.accept_edges[first];
      $display("misses: line %0d of channel %0d, two misses %0d cycles apart, %0d metadata reads", line, channel, spacing,
               reads_of(home, meta_sector(line)) - previous);
      if (spacing != gap + 1)
        fail($sformatf("two misses accepted %0d cycles apart, expected %0d", spacing, gap + 1));
      if (reads_of(home, meta_sector(line)) - previous != 1)
        fail($sformatf("line %0d of channel %0d read %0d times for two misses", line, channel, reads_of(home, meta_sector(line)) - previous));
    end

  // Miss to a line that a probe is fetching
  set_enables(4'hF, 1);
  for (int channel = 0; channel < 4; channel++)
    for (int spacing = 1; spacing <= 8; spacing++) begin
      int home = (channel + 1) % 4;
      int previous;
      int first;

      cold_cache();
      previous = reads_of(home, meta_sector(POOL_LINE + 1));
      first = u_score.accept_edges.size();
      send(line_address(channel, POOL_LINE, 1, 0));
      send(line_address(channel, POOL_LINE + 1, 2, 0), spacing - 1);
      drain();
      $display("misses: channel %0d, line %0d missed %0d cycles after line %0d, %0d reads of line %0d", channel, POOL_LINE + 1,
               u_score.accept_edges[first + 1] - u_score.accept_edges[first], POOL_LINE, reads_of(home, meta_sector(POOL_LINE + 1)) - previous,
               POOL_LINE + 1);
      if (u_score.accept_edges[first + 1] - u_score.accept_edges[first] != spacing)
        fail($sformatf("probe case: requests accepted %0d cycles apart, expected %0d", u_score.accept_edges[first + 1] - u_score.accept_edges[first], spacing));
      if (reads_of(home, meta_sector(POOL_LINE + 1)) - previous != 1)
        fail($sformatf("line %0d of channel %0d read %0d times with a probe and a miss", POOL_LINE + 1, channel, reads_of(home, meta_sector(POOL_LINE + 1)) - previous));
    end

  // Prefetch of an absent line, and none of a present one
  // Line 18 first takes the last miss register and then leaves its key there,
  // so a probe must not compare with a register that is free.
  for (int channel = 3; channel >= 0; channel--) begin
    int home = (channel + 1) % 4;
    int lines [8] = '{0, 1, 2, 3, 4, 5, POOL_LINE + 3, POOL_LINE + 1};
    int previous [2];

    cold_cache();
    set_enables(4'hF, 0);
    foreach (lines[k])
      send(line_address(channel, lines[k], k, 0));
    drain();
    set_enables(4'hF, 1);

    cold_cache();
    previous[0] = reads_of(home, meta_sector(POOL_LINE));
    previous[1] = reads_of(home, meta_sector(POOL_LINE + 1));
    send(line_address(channel, POOL_LINE, 4, 2));
    drain();
    cycles(60);
    $display("misses: channel %0d, a miss to line %0d, reads of lines %0d and %0d: %0d and %0d", channel, POOL_LINE, POOL_LINE,
             POOL_LINE + 1, reads_of(home, meta_sector(POOL_LINE)) - previous[0], reads_of(home, meta_sector(POOL_LINE + 1)) - previous[1]);
    if (reads_of(home, meta_sector(POOL_LINE)) - previous[0] != 1 || reads_of(home, meta_sector(POOL_LINE + 1)) - previous[1] != 1)
      fail($sformatf("a miss to line %0d of channel %0d did not read it and prefetch line %0d once each", POOL_LINE, channel, POOL_LINE + 1));

    // Hit entry 0 and line 0, which queues the present next line
    send(line_address(channel, POOL_LINE, 0, 0));
    send(line_address(channel, POOL_LINE + 1, 6, 1));
    drain();
    cycles(60);
    if (reads_of(home, meta_sector(POOL_LINE)) - previous[0] != 1 || reads_of(home, meta_sector(POOL_LINE + 1)) - previous[1] != 1)
      fail($sformatf("a present line of channel %0d was read again after a hit on entry 0", channel));
  end

  // Two lines filled into a full set, the second returned up to 8 cycles later
  set_enables(4'hF, 0);
  for (int offset = 0; offset <= 8; offset++) begin
    int previous [2];
    realtime due;
    longint start;

    cold_cache();
    fill_conflict_set(other_lines);
    previous[0] = reads_of(HOME, meta_sector(FIRST_LINE));
    previous[1] = reads_of(HOME, meta_sector(SECOND_LINE));

    // Hold both reads in the controller until both are taken
    latency_min[HOME] = 1000;
    latency_max[HOME] = 1000;
    for (int entry = 0; entry < 4; entry++)
      send(line_address(CONFLICT_CHANNEL, FIRST_LINE, entry, entry));
    for (int entry = 0; entry < 4; entry++)
      send(line_address(CONFLICT_CHANNEL, SECOND_LINE, entry, 3 - entry));
    start = cycle;
    while ((reads_of(HOME, meta_sector(FIRST_LINE)) == previous[0] || reads_of(HOME, meta_sector(SECOND_LINE)) == previous[1])
           && cycle - start < 200)
      @(negedge core_clk);
    latency_min[HOME] = 40;
    latency_max[HOME] = 40;

    // Release the first line, then the second
    due = $realtime + 10 * period_ns;
    reschedule(HOME, meta_sector(FIRST_LINE), due);
    reschedule(HOME, meta_sector(SECOND_LINE), due + offset * period_ns);
    drain();
    $display("misses: lines %0d and %0d into a full set, second returned %0d cycles after the first (asked %0d), reads %0d and %0d",
             FIRST_LINE, SECOND_LINE, returned_at(HOME, meta_sector(SECOND_LINE)) - returned_at(HOME, meta_sector(FIRST_LINE)), offset,
             reads_of(HOME, meta_sector(FIRST_LINE)) - previous[0], reads_of(HOME, meta_sector(SECOND_LINE)) - previous[1]);
    if (reads_of(HOME, meta_sector(FIRST_LINE)) - previous[0] != 1 || reads_of(HOME, meta_sector(SECOND_LINE)) - previous[1] != 1)
      fail($sformatf("lines %0d and %0d of channel %0d read %0d and %0d times", FIRST_LINE, SECOND_LINE, CONFLICT_CHANNEL,
                     reads_of(HOME, meta_sector(FIRST_LINE)) - previous[0], reads_of(HOME, meta_sector(SECOND_LINE)) - previous[1]));
  end

  // Lookups of a line in each cycle of its fill
  hit_offset = -1;
  shift = -4;
  for (int target = 0; target <= LAST_OFFSET && (hit_offset < 0 || target <= hit_offset + 3); target++)
    for (int attempt = 0; attempt < 4 && !tried.exists(target); attempt++) begin
      logic [38:0] address;
      int previous;
      int earlier;
      longint offset;
      longint accepted;
      longint issued;
      longint start;

      cold_cache();
      fill_conflict_set(other_lines);
      previous = reads_of(HOME, meta_sector(FIRST_LINE));
      send(line_address(CONFLICT_CHANNEL, FIRST_LINE, 0, 0));

      // Time the lookup from the controller taking the read
      start = cycle;
      while (reads_of(HOME, meta_sector(FIRST_LINE)) == previous && cycle - start < 400)
        @(negedge core_clk);
      cycles(FILL_LATENCY + shift + target);
      address = line_address(CONFLICT_CHANNEL, FIRST_LINE, 1 + target % 3, target % 4);
      earlier = u_score.accept_edges.size();
      send(address);
      drain();

      accepted = u_score.accept_edges[earlier];
      offset = accepted - returned_at(HOME, meta_sector(FIRST_LINE));
      issued = accepted_at(CONFLICT_CHANNEL, base_of(address)) - accepted + 1;
      tried[offset] = 1;
      $display("misses: lookup of line %0d accepted %0d cycles after its last sector, block read %0d cycles later", FIRST_LINE,
               offset, issued);
      if (reads_of(HOME, meta_sector(FIRST_LINE)) - previous != 1)
        fail($sformatf("line %0d read %0d times with a lookup %0d cycles after its return", FIRST_LINE,
                       reads_of(HOME, meta_sector(FIRST_LINE)) - previous, offset));
      if (issued > 0 && issued <= 8 && (hit_offset < 0 || offset < hit_offset))
        hit_offset = int'(offset);

      // Correct the wait by the offset just seen, because the channel clock drifts against core_clk
      shift += int'(target - offset);
    end
  if (hit_offset < 0)
    fail($sformatf("no lookup hit line %0d within %0d cycles of its return", FIRST_LINE, LAST_OFFSET));
  else
    $display("misses: first hit on line %0d at %0d cycles after its last sector", FIRST_LINE, hit_offset);
  for (int offset = 0; offset <= hit_offset + 3; offset++)
    if (!tried.exists(offset))
      fail($sformatf("no lookup of line %0d accepted %0d cycles after its last sector", FIRST_LINE, offset));

  // Victim order of the tree pseudo-LRU
  // After fills of A, B, C and D and hits on A, C and B, the tree points at A,
  // where an exact LRU would take D.
  begin
    int order [3] = '{0, 2, 1};
    int kept [3] = '{3, 1, 2};
    int previous [4];
    int evicted;

    $display("misses: victim order in a full set after hits");
    cold_cache();
    fill_conflict_set(other_lines);
    foreach (order[k]) begin
      send(line_address(CONFLICT_CHANNEL, other_lines[order[k]], 2, 0));
      drain();
    end
    send(line_address(CONFLICT_CHANNEL, FIRST_LINE, 0, 0));
    drain();
    foreach (other_lines[k])
      previous[k] = reads_of(HOME, meta_sector(other_lines[k]));
    foreach (kept[k]) begin
      send(line_address(CONFLICT_CHANNEL, other_lines[kept[k]], 3, 0));
      drain();
    end
    send(line_address(CONFLICT_CHANNEL, other_lines[0], 3, 0));
    drain();
    evicted = -1;
    foreach (other_lines[k])
      if (reads_of(HOME, meta_sector(other_lines[k])) != previous[k])
        evicted = (evicted == -1) ? k : 4;
    $display("misses: line %0d evicted line %0d", FIRST_LINE, evicted < 0 || evicted > 3 ? -1 : other_lines[evicted]);
    if (evicted != 0)
      fail($sformatf("line %0d did not evict line %0d alone", FIRST_LINE, other_lines[0]));
  end

  // Cold burst beyond the replay queue, metadata read held by its controller
  begin
    localparam int BURST = 20;
    int previous;
    int first;

    $display("misses: %0d requests to one cold line, metadata read held 100 cycles", BURST);
    cold_cache();
    previous = reads_of(2, meta_sector(POOL_LINE + 3));
    first = u_score.accept_edges.size();
    stall[2] = 1;
    for (int k = 0; k < BURST; k++)
      send(line_address(1, POOL_LINE + 3, k % 16, k / 16));
    cycles(100);
    stall[2] = 0;
    drain();
    if (u_score.accept_edges.size() - first != BURST)
      fail($sformatf("cold burst: %0d of %0d requests accepted", u_score.accept_edges.size() - first, BURST));
    if (reads_of(2, meta_sector(POOL_LINE + 3)) - previous != 1)
      fail($sformatf("cold burst: line %0d of channel 1 read %0d times", POOL_LINE + 3, reads_of(2, meta_sector(POOL_LINE + 3)) - previous));
  end

  // Nine lines of one set, three requests each in round-robin order
  // A stride of 512 KB in channel 0 keeps address bits [18:14] at 0x10, so
  // the set holds more lines in flight than it has ways. The controllers
  // answer about 34 ch_clk cycles after taking a read.
  begin
    localparam int STRIDE_LINES = 9;
    localparam int STRIDE_FIRST = 'h810;
    localparam int STRIDE_STEP = 'h60;
    int previous [STRIDE_LINES];
    int reads;

    $display("misses: three requests to each of %0d lines of one set, prefetch off", STRIDE_LINES);
    set_enables(4'hF, 0);
    set_controllers(38, 38, 0, 100);
    cold_cache();
    foreach (previous[k])
      previous[k] = reads_of(1, meta_sector(STRIDE_FIRST + STRIDE_STEP * k));
    for (int round = 0; round < 3; round++)
      for (int k = 0; k < STRIDE_LINES; k++)
        send(line_address(0, STRIDE_FIRST + STRIDE_STEP * k, round, round));
    drain();
    reads = 0;
    foreach (previous[k])
      reads += reads_of(1, meta_sector(STRIDE_FIRST + STRIDE_STEP * k)) - previous[k];
    $display("misses: %0d metadata reads for %0d lines of one set", reads, STRIDE_LINES);
  end

  // Random mixes of lines in one set
  // Every other round takes the set of a line with blocks in the case files,
  // so that some answers carry data.
  for (int round = 0; round < MIX_ROUNDS; round++) begin
    int channel = $urandom_range(0, 3);
    int low = (round % 2 == 0) ? $urandom_range(16, 22) : $urandom_range(0, 31);
    int line_count = $urandom_range(5, 12);
    int latency = $urandom_range(10, 80);
    int spread = $urandom_range(0, 40);
    bit prefetch = $urandom_range(0, 2) == 0;
    int lines [$];
    logic [38:0] addresses [$];

    lines.push_back(low);
    while (lines.size() < line_count) begin
      int line = low + 32 * $urandom_range(1, (1 << 20) - 1);
      if (!(line inside {lines}))
        lines.push_back(line);
    end
    foreach (lines[k]) begin
      int count = $urandom_range(1, 4);
      for (int n = 0; n < count; n++)
        addresses.push_back(line_address(channel, lines[k], $urandom_range(0, 15), $urandom_range(0, 3)));
    end
    addresses.shuffle();

    $display("misses: mix %0d, %0d requests to %0d lines of set %0d of channel %0d, latency %0d to %0d, prefetch %0d", round,
             addresses.size(), line_count, low, channel, latency, latency + spread, prefetch);
    set_enables(4'hF, prefetch);
    set_controllers(latency, latency + spread, 0, 100);
    cold_cache();
    foreach (addresses[k])
      send(addresses[k]);
    drain();
  end

  // Run the kept-way case twice
  // The first pass leaves the tree of its set in a state other than the
  // cleared one, which the core reset before the second pass must clear.
  set_enables(4'hF, 0);
  set_controllers(FILL_LATENCY, FILL_LATENCY, 0, 100);
  for (int pass = 0; pass < 2; pass++)
    held_ways_pass(pass);
  set_enables(4'hF, 1);
endtask

// Random traffic with back-pressure and disables
task automatic test_random();
  int lines [6] = '{0, 3, DIRECTED_LINE, POOL_LINE, POOL_LINE + 3, 50};

  set_controllers(40, 80, 10, 80);
  u_host.ready_percent = 75;

  for (int round = 0; round < 6; round++) begin
    $display("random: round %0d", round);
    for (int k = 0; k < 400; k++) begin
      int gap = ($urandom_range(0, 9) == 0) ? $urandom_range(1, 10) : 0;
      logic [38:0] address = line_address($urandom_range(0, 3), lines[$urandom_range(0, 5)], $urandom_range(0, 15), $urandom_range(0, 3));
      send(address, gap);
      if ($urandom_range(0, 7) == 0)
        send(address ^ (39'($urandom_range(0, 3)) << 6));
    end
    cycles(200);
    if (round % 2 == 1) begin
      int channel = $urandom_range(0, 3);
      set_enables(4'hF & ~(4'b1 << channel), round != 3);
      cycles(100);
      set_enables(4'hF, 1);
    end
    wait_sent(8000);
  end
  drain();
  check_counters();
endtask

// One partition with back-to-back seven-sector blocks, then raw blocks
task automatic test_rate();
  localparam int RAW_BLOCKS = 32;
  localparam int RAW_SKIP = 16;
  longint edges [$];
  real rate;
  real expected;
  real channel_limit;
  int first;
  int last;

  set_controllers(40, 60, 0, 100);
  u_host.ready_percent = 100;
  $display("rate: channel 0 alone, seven-sector blocks");
  for (int line = 0; line < 4; line++)
    for (int entry = 0; entry < 16; entry++)
      for (int part = 0; part < 4; part++)
        send(line_address(0, RATE_LINE + line, entry, part));
  wait_sent(4000);
  drain();
  if (u_score.accept_edges.size() != 256) begin
    fail("rate run lost requests");
    return;
  end
  // Open the window after the first 24 blocks, once the partition runs at its steady rate
  rate = window_rate(96, 255);
  expected = 1.0 / real'((16 + decode_words - 1) / decode_words);
  $display("rate: one line every %.2f cycles, expected %.2f at DECODE_WORDS %0d", 1.0 / rate, 1.0 / expected, decode_words);
  if (rate < 0.97 * expected)
    fail($sformatf("partition gives a line every %.2f cycles", 1.0 / rate));

  // Stream raw blocks, whose eight sectors take 8 ch_clk cycles for four lines
  $display("rate: channel 0 alone, raw blocks");
  send(line_address(0, RAW_LINE, 0, 0));
  send(line_address(0, RAW_LINE + 1, 0, 0));
  drain();
  first = u_score.answers.size();
  for (int block = 0; block < RAW_BLOCKS; block++)
    for (int part = 0; part < 4; part++)
      send(line_address(0, RAW_LINE + block / 16, block % 16, part));
  wait_sent(4000);
  drain();
  if (u_score.answers.size() - first != 4 * RAW_BLOCKS) begin
    fail("rate run lost raw block requests");
    return;
  end

  // Measure over whole blocks of responses from the fifth block on. The
  // requests run ahead of the data here, so a window between acceptances
  // would include the first read's latency.
  for (int i = first; i < u_score.answers.size(); i++)
    edges.push_back(u_score.answers[i].response_edge);
  edges.sort();
  last = RAW_SKIP + (edges.size() - 1 - RAW_SKIP) / 4 * 4;
  rate = real'(last - RAW_SKIP) / real'(edges[last] - edges[RAW_SKIP]);
  $display("window: responses %0d to %0d of the raw blocks, edges %0d to %0d, %0d lines in %0d cycles", RAW_SKIP, last,
           edges[RAW_SKIP], edges[last], last - RAW_SKIP, edges[last] - edges[RAW_SKIP]);
  channel_limit = 4.0 * period_ns / (8.0 * CH_PERIOD);
  if (channel_limit < expected)
    expected = channel_limit;
  $display("rate: raw blocks, one line every %.2f cycles, expected %.2f", 1.0 / rate, 1.0 / expected);
  if (rate < 0.97 * expected)
    fail($sformatf("partition gives a line of raw blocks every %.2f cycles", 1.0 / rate));
endtask

// Request script named by +script
task automatic test_script();
  string name = "script_codes";
  void'($value$plusargs("script=%s", name));
  set_controllers(40, 80, 10, 100);
  run_script({"tests/cases/", name, ".hex"});
  check_counters();
endtask

// One error response of a chosen status, through the ports
task automatic cause_error(input logic [1:0] status, input int channel);
  int previous = u_score.status_count[status];

  case (status)
    DECODE: send(u_score.find_block(CLASS_ALL5, channel, 0) | (39'(channel) << 6));
    META: send(line_address(channel, ABSENT_LINE + 4 * channel, 0, 0));
    default: begin
      set_enables(4'hF & ~(4'b1 << channel));
      send(line_address(channel, POOL_LINE, 3, 1));
    end
  endcase
  drain();
  if (status == UNAVAIL)
    set_enables(4'hF);

  if (u_score.status_count[status] != previous + 1)
    fail($sformatf("a request for status %0d on channel %0d gave %0d such responses", status, channel,
                   u_score.status_count[status] - previous));
endtask

// Compare the counters with the responses, starting from a given value each
task automatic check_from(input logic [31:0] start [3]);
  logic [11:0] registers [3] = '{REG_ERR_DECODE, REG_ERR_META, REG_ERR_UNAVAIL};
  logic [31:0] values [3];

  cycles(8);
  for (int k = 0; k < 3; k++) begin
    longint sum = longint'(start[k]) + longint'(u_score.status_count[k + 1]);
    logic [31:0] expected = (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(sum);
    reg_read(registers[k], values[k]);
    if (values[k] != expected)
      fail($sformatf("counter %h reads %h, expected %h (start %h, %0d responses)", registers[k], values[k], expected,
                     start[k], u_score.status_count[k + 1]));
  end
  $display("saturation: ERR_DECODE %h, ERR_META %h, ERR_UNAVAIL %h after %0d, %0d and %0d responses", values[0], values[1],
           values[2], u_score.status_count[DECODE], u_score.status_count[META], u_score.status_count[UNAVAIL]);
endtask

// Write one counter register, through dcmp_saturation_tb
// No port can bring a counter near 0xFFFFFFFF, so the run asks the
// surrounding bench to write the register in the RTL. Under dcmp_tb alone
// nothing answers, and the read-back fails the run.
task automatic preload_counter(input int index, input logic [31:0] value);
  logic [11:0] registers [3] = '{REG_ERR_DECODE, REG_ERR_META, REG_ERR_UNAVAIL};
  logic [31:0] seen;

  preload_index = index;
  preload_value = value;
  drive_edge();
  preload_request = 1;
  drive_edge();
  preload_request = 0;
  u_score.status_count[index + 1] = 0;

  reg_read(registers[index], seen);
  $display("saturation: counter %h preloaded to %h, reads %h", registers[index], value, seen);
  if (seen != value)
    fail($sformatf("counter %h reads %h after its preload to %h; this run needs dcmp_saturation_tb", registers[index], seen,
                   value));
endtask

// Error counters at their limit
task automatic test_saturation();
  logic [11:0] registers [3] = '{REG_ERR_DECODE, REG_ERR_META, REG_ERR_UNAVAIL};
  int channel = 0;

  set_controllers(40, 40, 0, 100);
  u_host.ready_percent = 100;

  for (int k = 0; k < 3; k++) begin
    logic [1:0] status = 2'(k + 1);
    logic [31:0] start [3] = '{0, 0, 0};

    clear_counters();
    cycles(8);

    // Carry through the low 31 bits
    start[k] = 32'h7FFF_FFFF;
    preload_counter(k, start[k]);
    cause_error(status, channel);
    channel = (channel + 1) % 4;
    check_from(start);

    // Step up to the limit and past it
    start[k] = 32'hFFFF_FFFD;
    preload_counter(k, start[k]);
    for (int step = 0; step < 3; step++) begin
      cause_error(status, channel);
      channel = (channel + 1) % 4;
      check_from(start);
    end

    // Errors of every status at the limit
    for (int round = 0; round < 2; round++)
      for (int s = 1; s < 4; s++) begin
        cause_error(2'(s), channel);
        channel = (channel + 1) % 4;
      end
    check_from(start);

    // Clear by write and count again
    $display("saturation: counter %h cleared by write", registers[k]);
    reg_write(registers[k], 32'hFFFF_FFFF);
    u_score.status_count[status] = 0;
    start[k] = 0;
    cause_error(status, channel);
    channel = (channel + 1) % 4;
    check_from(start);
  end
endtask
