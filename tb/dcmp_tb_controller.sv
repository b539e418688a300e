// DRAM controller model
module dcmp_tb_controller
  import dcmp_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         core_clk,
  input  logic         ch_clk,
  input  logic         core_rst_n,
  input  logic         ch_rst_n,
  input  logic         checks_on,
  input  longint       cycle,
  input  logic         mc_req_valid,
  output logic         mc_req_ready,
  input  logic [27:0]  mc_req_addr,
  input  logic [2:0]   mc_req_len,
  output logic         mc_rd_valid,
  output logic [255:0] mc_rd_data,
  input  int           latency_min,
  input  int           latency_max,
  input  int           gap_percent,
  input  int           ready_percent,
  input  logic         stall,
  input  logic         forbid_valid,
  input  logic [27:0]  forbid_addr,
  input  real          core_period,
  output int           accepted,
  output int           beats,
  output int           pending_reads,
  output int           errors
);

  localparam real DRIVE_DELAY = 0.2;

  typedef struct {
    logic [27:0] addr;
    logic [2:0]  len;
    realtime     due;
  } read_t;

  int read_count [logic [27:0]];
  longint accept_cycle [logic [27:0]];
  longint return_cycle [logic [27:0]];
  logic [2:0] legal_len [logic [27:0]];

  read_t pending [$];
  logic [255:0] memory [logic [27:0]];
  sector_record_t sector_file [SECTOR_RECORDS];
  block_record_t block_file [BLOCK_RECORDS];

  wire in_reset = !core_rst_n || !ch_rst_n;

  // Load sectors and legal reads
  initial begin
    accepted = 0;
    beats = 0;
    errors = 0;
    pending_reads = 0;
    foreach (sector_file[i])
      sector_file[i] = '0;
    foreach (block_file[i])
      block_file[i] = '0;
    $readmemh(SECTOR_FILE, sector_file);
    $readmemh(BLOCK_FILE, block_file);
    foreach (sector_file[i])
      if (sector_file[i].present == 4'h1 && sector_file[i].channel == CHANNEL)
        memory[sector_file[i].sector[27:0]] = sector_file[i].data;
    foreach (block_file[i])
      if (block_file[i].present == 4'h1 && block_file[i].valid == 4'h1
          && block_file[i].address[9:8] == CHANNEL[1:0])
        legal_len[block_file[i].base[27:0]] = block_file[i].count[2:0];
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d mc%0d: %s", cycle, CHANNEL, message);
  endfunction

  function automatic int count_of(input logic [27:0] addr);
    return read_count.exists(addr) ? read_count[addr] : 0;
  endfunction

  function automatic longint accepted_at(input logic [27:0] addr);
    return accept_cycle.exists(addr) ? accept_cycle[addr] : -1;
  endfunction

  function automatic longint returned_at(input logic [27:0] addr);
    return return_cycle.exists(addr) ? return_cycle[addr] : -1;
  endfunction

  // Move the data of a pending read to a new time
  function automatic bit reschedule(input logic [27:0] addr, input realtime due);
    foreach (pending[i])
      if (pending[i].addr == addr) begin
        pending[i].due = due;
        return 1;
      end
    return 0;
  endfunction

  function automatic logic [255:0] sector(input logic [27:0] addr);
    if (memory.exists(addr))
      return memory[addr];
    return '0;
  endfunction

  // Check one accepted read
  function automatic void check_read(input logic [27:0] addr, input logic [2:0] len);
    if (legal_len.exists(addr)) begin
      if (legal_len[addr] != len)
        fail($sformatf("read at %h len %0d, block has len %0d", addr, len, legal_len[addr]));
    end else if (addr >= META_BASE) begin
      if (addr[0] || len != 3'd1)
        fail($sformatf("metadata read at %h len %0d", addr, len));
    end else begin
      fail($sformatf("read at %h len %0d starts no valid block", addr, len));
    end
    if (forbid_valid && addr == forbid_addr)
      fail($sformatf("read at %h taken again after its channel reset", addr));
  endfunction

  // Request side
  logic held_valid = 0;
  logic [30:0] held_request = '0;
  int reset_edges = 0;
  logic next_ready;

  initial begin
    mc_req_ready = 0;
    forever begin
      @(negedge core_clk);
      if (checks_on && core_rst_n) begin
        if (!ch_rst_n && mc_req_valid && reset_edges >= 4)
          fail("mc_req_valid still high four cycles into ch_rst_n");
        if (ch_rst_n && held_valid && (!mc_req_valid || {mc_req_addr, mc_req_len} != held_request))
          fail($sformatf("request %h changed before its transfer", held_request));
      end
      if (mc_req_valid && mc_req_ready && !in_reset) begin
        read_t item;
        int latency;
        latency = latency_min + $urandom_range(0, latency_max - latency_min);
        item.addr = mc_req_addr;
        item.len = mc_req_len;
        item.due = $realtime + core_period * (0.5 + latency);
        if (checks_on)
          check_read(mc_req_addr, mc_req_len);
        if (read_count.exists(mc_req_addr))
          read_count[mc_req_addr]++;
        else
          read_count[mc_req_addr] = 1;
        accept_cycle[mc_req_addr] = cycle;
        pending.push_back(item);
        pending_reads = pending.size();
        accepted++;
        held_valid = 0;
      end else begin
        held_valid = mc_req_valid && ch_rst_n && core_rst_n && checks_on;
        held_request = {mc_req_addr, mc_req_len};
      end
      next_ready = !stall && ($urandom_range(0, 99) < ready_percent);

      @(posedge core_clk);
      reset_edges = ch_rst_n ? 0 : reset_edges + 1;
      #(DRIVE_DELAY);
      mc_req_ready = next_ready && !in_reset;
    end
  end

  // Drop reads in reset
  always @(negedge core_rst_n or negedge ch_rst_n) begin
    pending.delete();
    pending_reads = 0;
    mc_req_ready = 0;
    mc_rd_valid = 0;
  end

  // Read data side
  // Scramble the outputs from 0.2 ns to 0.7 ns after each rising edge. The
  // controller register is clocked 600 ps after the pin and may take 560 ps
  // more, so a partition whose ch_clk tree is near 390 ps sees its read data
  // settle after its own falling edge. The scramble uses its own xorshift,
  // because $random also advances the run's $urandom sequence.
  localparam real SETTLE_DELAY = 0.5;
  int sector_index = 0;
  logic [31:0] scramble_state = 32'h9E37_79B9 + CHANNEL;
  logic next_valid;
  logic [255:0] next_data;

  initial begin
    mc_rd_valid = 0;
    mc_rd_data = '0;
    forever begin
      @(posedge ch_clk);
      #(DRIVE_DELAY);
      next_valid = 0;
      next_data = mc_rd_data;
      if (in_reset) begin
        mc_rd_valid = 0;
        sector_index = 0;
        continue;
      end
      mc_rd_valid = scramble()[0];
      for (int word = 0; word < 8; word++)
        mc_rd_data[32 * word +: 32] = scramble();
      if (pending.size() != 0 && pending[0].due <= $realtime
          && !(gap_percent > 0 && $urandom_range(0, 99) < gap_percent))
        settle_sector();
      #(SETTLE_DELAY);
      mc_rd_valid = next_valid && !in_reset;
      mc_rd_data = next_data;
    end
  end

  function automatic logic [31:0] scramble();
    scramble_state ^= scramble_state << 13;
    scramble_state ^= scramble_state >> 17;
    scramble_state ^= scramble_state << 5;
    return scramble_state;
  endfunction

  // Take the next sector of the oldest read
  function automatic void settle_sector();
    next_valid = 1;
    next_data = sector(pending[0].addr + 28'(sector_index));
    beats++;
    if (sector_index == int'(pending[0].len)) begin
      return_cycle[pending[0].addr] = cycle;
      sector_index = 0;
      void'(pending.pop_front());
      pending_reads = pending.size();
    end else begin
      sector_index++;
    end
  endfunction

endmodule
