// Metadata tag array, 64 x 21

module dcmp_sram_meta_tag (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [20:0] write_data,
  output logic [20:0] read_data
);

  fakeram7_64x21 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
