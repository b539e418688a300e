// Clock multiplexer

module dcmp_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // select_test is static in every mode, so the mux needs no glitch protection
  assign clk_out = select_test ? clk_test : clk_func;

endmodule
