// Tree pseudo-LRU of the metadata cache

module dcmp_plru (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hit_valid,
  input  logic [6:0] hit_index,
  input  logic [1:0] hit_way,
  input  logic       fill_valid,
  input  logic [6:0] fill_index,
  input  logic [1:0] fill_way,
  output logic [1:0] victim
);

  // The root points to the victim half, the other two to the victim in each half
  logic [127:0]      root;
  logic [127:0]      left;
  logic [127:0]      right;
  logic              write;
  logic [6:0]        write_index;
  logic [1:0]        write_way;

  // Pick the victim of the fill's set
  assign victim = root[fill_index] ? {1'b1, right[fill_index]} : {1'b0, left[fill_index]};

  // Share one update port
  // A fill takes the port over a hit in the same cycle. The lost hit update
  // only changes the replacement order.
  assign write = fill_valid | hit_valid;
  assign write_index = fill_valid ? fill_index : hit_index;
  assign write_way = fill_valid ? fill_way : hit_way;

  // Point every level away from the accessed way
  always_ff @(posedge clk) begin
    for (int index = 0; index < 128; index++) begin
      if (!rst_n) begin
        root[index] <= 1'b0;
        left[index] <= 1'b0;
        right[index] <= 1'b0;
      end else if (write && write_index == 7'(index)) begin
        root[index] <= !write_way[1];
        if (write_way[1]) begin
          right[index] <= !write_way[0];
        end else begin
          left[index] <= !write_way[0];
        end
      end
    end
  end

endmodule
