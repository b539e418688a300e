// Replay queue

module dcmp_replay_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        push,
  input  logic [38:6] push_address,
  input  logic [11:0] push_tag,
  input  logic        push_bound,
  input  logic [2:0]  push_index,
  input  logic        pop,
  output logic        head_present,
  output logic [38:6] head_address,
  output logic [11:0] head_tag,
  output logic        head_bound,
  output logic [2:0]  head_index
);

  logic [15:0]        entry_clk;
  logic [15:0][38:6]  entry_address;
  logic [15:0][11:0]  entry_tag;
  logic [15:0]        entry_bound;
  logic [15:0][2:0]   entry_index;
  logic [3:0]         read_pointer;
  logic [3:0]         read_next;
  logic [3:0]         write_pointer;
  logic [4:0]         count;
  logic [4:0]         count_next;
  logic               push_to_head;

  // Store entries behind one clock gate each
  for (genvar entry = 0; entry < 16; entry++) begin : gen_entry
    dcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 4'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [38:6] address_q;
    logic [11:0] tag_q;
    logic        bound_q;
    logic [2:0]  index_q;

    always_ff @(posedge entry_clk[entry]) begin
      address_q <= push_address;
      tag_q <= push_tag;
      bound_q <= push_bound;
      index_q <= push_index;
    end

    assign entry_address[entry] = address_q;
    assign entry_tag[entry] = tag_q;
    assign entry_bound[entry] = bound_q;
    assign entry_index[entry] = index_q;
  end

  // Move the pointers
  assign read_next = read_pointer + {3'd0, pop};
  assign count_next = count + {4'd0, push} - {4'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      read_pointer <= read_next;
      write_pointer <= write_pointer + {3'd0, push};
      count <= count_next;
    end
  end

  // Register the head's binding
  // Eligibility of the head is on the path to the macro address, so its
  // binding is taken from a register rather than through the read mux.
  assign push_to_head = push & ((count == 5'd0) | ((count == 5'd1) & pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_present <= 1'b0;
    end else begin
      head_present <= count_next != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (push_to_head) begin
      head_bound <= push_bound;
      head_index <= push_index;
    end else begin
      head_bound <= entry_bound[read_next];
      head_index <= entry_index[read_next];
    end
  end

  assign head_address = entry_address[read_pointer];
  assign head_tag = entry_tag[read_pointer];

endmodule
