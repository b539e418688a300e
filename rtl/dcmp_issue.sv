// Sector read issue

module dcmp_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stop,
  input  logic [4:0]   tail,
  output logic [3:0]   entry_index,
  input  logic [27:0]  entry_base,
  input  logic [2:0]   entry_count,
  input  logic         free_valid,
  input  logic [3:0]   free_slots,
  output logic         mc_req_valid,
  input  logic         mc_req_ready,
  output logic [27:0]  mc_req_addr,
  output logic [2:0]   mc_req_len
);

  logic [4:0] issue_ptr;
  logic [7:0] reserve_ptr;
  logic [7:0] free_ptr;
  logic [8:0] needed;
  logic       fits;
  logic       load;

  assign entry_index = issue_ptr[3:0];

  // Reserve count + 1 slots of the 128-slot ring
  assign needed = {1'b0, reserve_ptr - free_ptr} + {6'd0, entry_count} + 9'd1;
  assign fits   = needed <= 9'd128;
  assign load   = !stop
               && (issue_ptr != tail)
               && fits
               && (!mc_req_valid || mc_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr    <= 5'd0;
      reserve_ptr  <= 8'd0;
      free_ptr     <= 8'd0;
      mc_req_valid <= 1'b0;
    end else begin
      if (load) begin
        issue_ptr   <= issue_ptr + 5'd1;
        reserve_ptr <= reserve_ptr + {5'd0, entry_count} + 8'd1;
      end
      if (free_valid) begin
        free_ptr <= free_ptr + {4'd0, free_slots};
      end
      if (stop) begin
        mc_req_valid <= 1'b0;
      end else if (load) begin
        mc_req_valid <= 1'b1;
      end else if (mc_req_ready) begin
        mc_req_valid <= 1'b0;
      end
    end
  end

  // Hold the request fields until the controller takes them
  always_ff @(posedge clk) begin
    if (load) begin
      mc_req_addr <= entry_base;
      mc_req_len  <= entry_count;
    end
  end

endmodule
