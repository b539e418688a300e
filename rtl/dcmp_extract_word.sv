// Word extractor

module dcmp_extract_word #(
  parameter int POSITION = 0
) (
  input  logic [32*POSITION+31:0]  data,
  // Only the bits that reach this word's largest offset are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]               offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]               code,
  output logic [31:0]              word
);

  localparam int SHIFT_BITS = $clog2(8 * POSITION + 1);

  logic [31:0] field;

  // Find the field, at most 8 nibbles per earlier word of the step
  if (POSITION == 0) begin : g_first
    assign field = data[31:0];
  end else begin : g_later
    dcmp_shift_nibbles #(
      .IN_WIDTH   (32 * POSITION + 32),
      .OUT_WIDTH  (32),
      .SHIFT_BITS (SHIFT_BITS)
    ) u_shift (
      .data_in  (data),
      .amount   (offset[SHIFT_BITS-1:0]),
      .data_out (field)
    );
  end

  // Expand the field by its code
  always_comb begin
    case (code)
      3'd1:    word = {{28{field[3]}}, field[3:0]};
      3'd2:    word = {{24{field[7]}}, field[7:0]};
      3'd3:    word = {{16{field[15]}}, field[15:0]};
      3'd4:    word = {4{field[7:0]}};
      3'd5:    word = field;
      default: word = 32'd0;
    endcase
  end

endmodule
