// Request intake

module dcmp_req_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_busy,
  input  logic        req_valid,
  output logic        req_ready,
  // Only the address above the line offset and the tag are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        take,
  input  logic        credit_return,
  output logic        op_valid,
  output logic [38:6] op_address,
  output logic [11:0] op_tag
);

  logic        accept;
  logic        stage_free;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [38:6] skid_address;
  logic [11:0] skid_tag;
  logic [4:0]  credit;
  logic [4:0]  credit_next;

  assign accept = req_valid & req_ready;
  assign stage_free = !op_valid | take;

  // Stage 0 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (stage_free) begin
      op_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_free) begin
      op_address <= skid_valid ? skid_address : req_data[38:6];
      op_tag <= skid_valid ? skid_tag : req_data[51:40];
    end
  end

  // Skid buffer
  assign skid_valid_next = skid_valid ? !stage_free : (accept & !stage_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & !stage_free) begin
      skid_address <= req_data[38:6];
      skid_tag <= req_data[51:40];
    end
  end

  // Replay credits
  // A credit is held from acceptance until the request leaves stage 3 as a
  // command or an answer, so it also covers the request's replay entry.
  assign credit_next = credit - {4'd0, accept} + {4'd0, credit_return};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 5'd16;
    end else begin
      credit <= credit_next;
    end
  end

  // Register the ready output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !sweep_busy & !skid_valid_next & (credit_next != 5'd0);
    end
  end

endmodule
