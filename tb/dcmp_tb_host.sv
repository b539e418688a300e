// Host request driver
module dcmp_tb_host (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [63:0] req_data,
  input  logic        rsp_valid,
  output logic        rsp_ready
);

  localparam real DRIVE_DELAY = 0.2;

  typedef struct {
    logic [38:0] address;
    int          gap;
  } item_t;

  item_t queue [$];
  logic [11:0] next_tag = '0;
  int ready_percent = 100;
  bit hold_response = 0;
  bit noise = 1;
  int gap_left = 0;
  int sent = 0;

  task automatic send(input logic [38:0] address, input int gap = 0);
    queue.push_back('{address: address, gap: gap});
  endtask

  function automatic bit idle();
    return queue.size() == 0 && !req_valid;
  endfunction

  function automatic logic [63:0] request_word(input logic [38:0] address);
    logic [63:0] word;
    word = '0;
    if (noise) begin
      word[63:52] = 12'($urandom);
      word[39] = 1'($urandom);
      word[5:0] = 6'($urandom);
    end
    word[38:6] = address[38:6];
    word[51:40] = next_tag;
    return word;
  endfunction

  initial begin
    bit taken;
    req_valid = 0;
    req_data = '0;
    rsp_ready = 0;
    forever begin
      @(negedge core_clk);
      taken = req_valid && req_ready && core_rst_n;

      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (!core_rst_n) begin
        req_valid = 0;
        rsp_ready = 0;
        queue.delete();
        gap_left = 0;
        continue;
      end
      rsp_ready = !hold_response && ($urandom_range(0, 99) < ready_percent);
      if (taken) begin
        req_valid = 0;
        next_tag++;
        sent++;
      end
      if (!req_valid && queue.size() > 0) begin
        if (gap_left == 0 && queue[0].gap > 0) begin
          gap_left = queue[0].gap;
          queue[0].gap = 0;
        end
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          req_data = request_word(queue[0].address);
          req_valid = 1;
          void'(queue.pop_front());
        end
      end
    end
  end

endmodule
