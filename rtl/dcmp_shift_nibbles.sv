// Nibble right shifter

module dcmp_shift_nibbles #(
  parameter int IN_WIDTH   = 512,
  parameter int OUT_WIDTH  = 256,
  parameter int SHIFT_BITS = 6
) (
  input  logic [IN_WIDTH-1:0]   data_in,
  input  logic [SHIFT_BITS-1:0] amount,
  output logic [OUT_WIDTH-1:0]  data_out
);

  logic [IN_WIDTH-1:0] stage [SHIFT_BITS+1];

  // Shift by the largest step first, so later stages stay narrow
  assign stage[SHIFT_BITS] = data_in;

  for (genvar b = SHIFT_BITS - 1; b >= 0; b--) begin : g_stage
    assign stage[b] = amount[b] ? (stage[b+1] >> (4 << b)) : stage[b+1];
  end

  assign data_out = stage[0][OUT_WIDTH-1:0];

endmodule
