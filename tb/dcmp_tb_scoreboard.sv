// Host port scoreboard
module dcmp_tb_scoreboard
  import dcmp_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         checks_on,
  input  longint       cycle,
  input  logic [3:0]   permit,
  input  logic [3:0]   blocked_reset,
  input  logic [3:0]   blocked_disable,
  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [63:0]  req_data,
  input  logic         rsp_valid,
  input  logic         rsp_ready,
  input  logic [511:0] rsp_data,
  input  logic [11:0]  rsp_tag,
  input  logic [1:0]   rsp_status
);

  // Settle times around a blocked episode, in core cycles. A partition
  // shows sts_ch_reset within four edges of ch_rst_n, and the top registers
  // it once before stage 1 reads it. CTRL holds its new value by the write
  // response, which comes before a disable episode starts. The end keeps 40
  // cycles because a request waits in stage 0 for as long as stage 3 waits.
  localparam int RESET_SETTLE = 4;
  localparam int DISABLE_SETTLE = 0;
  localparam int UNBLOCK_SETTLE = 40;
  localparam int SWEEP_CYCLES = 64;

  typedef struct {
    logic [38:0] address;
    longint      accept_edge;
    int          epoch;
    bit          permitted;
  } request_t;

  typedef struct {
    longint first;
    longint last;
    int     settle;
  } episode_t;

  typedef struct {
    logic [38:0] address;
    longint      accept_edge;
    longint      response_edge;
    logic [1:0]  status;
  } answer_t;

  block_record_t block_file [BLOCK_RECORDS];
  int block_index [logic [30:0]];

  request_t outstanding [logic [11:0]];
  episode_t episodes [4][$];
  longint episode_start [2][4];
  int epoch [4];
  logic [3:0] permit_seen = '0;
  logic [3:0] blocked_seen [2] = '{'0, '0};
  int settle [2] = '{RESET_SETTLE, DISABLE_SETTLE};
  answer_t answers [$];

  int errors = 0;
  int accepted = 0;
  int responded = 0;
  int discarded = 0;
  int status_count [4];
  int status_total [4] = '{0, 0, 0, 0};
  int count_history [64][4];
  longint accept_edges [$];
  longint response_edges [$];
  longint reset_edges = 0;
  longint release_edges = 1000;
  longint worst_latency = 0;

  // Load expected blocks
  initial begin
    foreach (block_file[i])
      block_file[i] = '0;
    $readmemh(BLOCK_FILE, block_file);
    foreach (block_file[i])
      if (block_file[i].present == 4'h1)
        block_index[block_file[i].address[38:8]] = i;
    foreach (epoch[c])
      epoch[c] = 0;
    foreach (episode_start[kind, c])
      episode_start[kind][c] = 0;
    clear_counts();
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d host: %s", cycle, message);
  endfunction

  function automatic void clear_counts();
    foreach (status_count[s])
      status_count[s] = 0;
    foreach (count_history[e, s])
      count_history[e][s] = 0;
  endfunction

  function automatic int count_at(input longint edge_number, input int status);
    return count_history[edge_number % 64][status];
  endfunction

  function automatic bit known(input logic [38:0] address);
    return block_index.exists(address[38:8]);
  endfunction

  function automatic block_record_t block_of(input logic [38:0] address);
    return block_file[block_index[address[38:8]]];
  endfunction

  // Expected outcome without resets or disables
  function automatic void expected(input logic [38:0] address, output logic [1:0] status, output logic [511:0] data);
    block_record_t record;
    if (!known(address)) begin
      status = META;
      data = '0;
      return;
    end
    record = block_of(address);
    status = record.status[1:0];
    data = (status == OKAY) ? record.data[512 * address[7:6] +: 512] : '0;
  endfunction

  // Find the index-th block of a class in a channel
  function automatic logic [38:0] find_block(input logic [7:0] klass, input int channel, input int index);
    int seen = 0;
    foreach (block_file[i]) begin
      if (block_file[i].present == 4'h1 && block_file[i].klass == klass && block_file[i].address[9:8] == channel[1:0]) begin
        if (seen == index)
          return block_file[i].address[38:0];
        seen++;
      end
    end
    $display("ERROR testbench: no block %0d of class %h in channel %0d", index, klass, channel);
    errors++;
    return '0;
  endfunction

  function automatic logic [3:0] permit_by_request();
    logic [3:0] result;
    for (int c = 0; c < 4; c++)
      result[c] = permit[c] || permit[(c + 1) % 4];
    return result;
  endfunction

  // Requests accepted while their channel or home was blocked must get UNAVAIL
  function automatic bit must_be_unavailable(input logic [38:0] address, input longint edge_number);
    int channels [2];
    channels[0] = int'(address[9:8]);
    channels[1] = (channels[0] + 1) % 4;
    foreach (channels[k]) begin
      int c = channels[k];
      foreach (episodes[c][e])
        if (edge_number >= episodes[c][e].first + episodes[c][e].settle && edge_number + UNBLOCK_SETTLE <= episodes[c][e].last)
          return 1;
      for (int kind = 0; kind < 2; kind++)
        if (blocked_seen[kind][c] && edge_number >= episode_start[kind][c] + settle[kind])
          return 1;
    end
    return 0;
  endfunction

  function automatic void check_response(input longint edge_number);
    request_t request;
    logic [1:0] status;
    logic [511:0] data;
    int channel;

    if (!outstanding.exists(rsp_tag)) begin
      fail($sformatf("response with tag %h, status %0d, matches no request", rsp_tag, rsp_status));
      return;
    end
    request = outstanding[rsp_tag];
    outstanding.delete(rsp_tag);
    answers.push_back('{address: request.address, accept_edge: request.accept_edge, response_edge: edge_number, status: rsp_status});
    channel = int'(request.address[9:8]);
    expected(request.address, status, data);
    if (edge_number - request.accept_edge > worst_latency)
      worst_latency = edge_number - request.accept_edge;

    if (rsp_status == UNAVAIL) begin
      if (!(request.permitted || permit_by_request()[channel] || epoch[channel] != request.epoch))
        fail($sformatf("tag %h address %h accepted at %0d: UNAVAIL, expected status %0d", rsp_tag, request.address, request.accept_edge, status));
      if (rsp_data != '0)
        fail($sformatf("tag %h: UNAVAIL with nonzero data", rsp_tag));
      return;
    end

    if (must_be_unavailable(request.address, request.accept_edge)) begin
      fail($sformatf("tag %h address %h accepted at %0d while blocked: status %0d, expected UNAVAIL", rsp_tag, request.address, request.accept_edge, rsp_status));
      return;
    end
    if (rsp_status != status) begin
      fail($sformatf("tag %h address %h accepted at %0d: status %0d, expected %0d", rsp_tag, request.address, request.accept_edge, rsp_status, status));
      return;
    end
    if (rsp_data != data) begin
      for (int b = 0; b < 64; b++)
        if (rsp_data[8 * b +: 8] != data[8 * b +: 8]) begin
          fail($sformatf("tag %h address %h accepted at %0d: byte %0d is %h, expected %h", rsp_tag, request.address, request.accept_edge, b, rsp_data[8 * b +: 8], data[8 * b +: 8]));
          break;
        end
    end
  endfunction

  // Sample the ports before each rising edge
  always @(negedge core_clk) begin
    longint edge_number;
    logic [3:0] permit_request;
    logic [3:0] blocked [2];
    edge_number = cycle + 1;

    // Track permission epochs and blocked episodes
    permit_request = permit_by_request();
    blocked = '{blocked_reset, blocked_disable};
    for (int c = 0; c < 4; c++) begin
      if (permit_request[c] && !permit_seen[c])
        epoch[c]++;
      for (int kind = 0; kind < 2; kind++) begin
        if (blocked[kind][c] && !blocked_seen[kind][c])
          episode_start[kind][c] = edge_number;
        if (!blocked[kind][c] && blocked_seen[kind][c])
          episodes[c].push_back('{first: episode_start[kind][c], last: edge_number, settle: settle[kind]});
      end
    end
    permit_seen = permit_request;
    blocked_seen = blocked;

    // Check ready during reset and tag sweep
    if (!core_rst_n) begin
      reset_edges++;
      release_edges = 0;
    end else begin
      reset_edges = 0;
      release_edges++;
    end
    if (checks_on && req_ready && ((!core_rst_n && reset_edges >= 2) || (core_rst_n && release_edges <= SWEEP_CYCLES)))
      fail("req_ready high during core reset or the tag sweep");

    if (core_rst_n && checks_on) begin
      if (req_valid && req_ready) begin
        request_t request;
        int channel;
        channel = int'(req_data[9:8]);
        request.address = {req_data[38:6], 6'b0};
        request.accept_edge = edge_number;
        request.epoch = epoch[channel];
        request.permitted = permit_request[channel];
        if (outstanding.exists(req_data[51:40]))
          fail($sformatf("testbench reused tag %h", req_data[51:40]));
        outstanding[req_data[51:40]] = request;
        accepted++;
        accept_edges.push_back(edge_number);
      end
      if (rsp_valid && rsp_ready) begin
        check_response(edge_number);
        status_count[rsp_status]++;
        status_total[rsp_status]++;
        responded++;
        response_edges.push_back(edge_number);
      end
    end
    for (int s = 0; s < 4; s++)
      count_history[edge_number % 64][s] = status_count[s];
  end

  // Discard requests on core reset
  always @(negedge core_rst_n) begin
    discarded += outstanding.size();
    outstanding.delete();
    clear_counts();
  end

endmodule
