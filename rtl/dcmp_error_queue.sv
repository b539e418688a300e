// Error answer queue

module dcmp_error_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [11:0] push_tag,
  input  logic [1:0]  push_status,
  input  logic        pop,
  output logic        head_valid,
  output logic [11:0] head_tag,
  output logic [1:0]  head_status,
  output logic        full
);

  logic [7:0][11:0] entry_tag;
  logic [7:0][1:0]  entry_status;
  logic [2:0]       read_pointer;
  logic [2:0]       write_pointer;
  logic [3:0]       count;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_tag[write_pointer] <= push_tag;
      entry_status[write_pointer] <= push_status;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      read_pointer <= read_pointer + {2'd0, pop};
      write_pointer <= write_pointer + {2'd0, push};
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  assign head_valid = count != 4'd0;
  assign head_tag = entry_tag[read_pointer];
  assign head_status = entry_status[read_pointer];
  assign full = count[3];

endmodule
