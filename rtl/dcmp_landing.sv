// Landing buffer

module dcmp_landing (
  input  logic         ch_clk,
  input  logic         ch_rst_n,
  input  logic         mc_rd_valid,
  input  logic [255:0] mc_rd_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hold,
  input  logic         read_enable,
  input  logic [6:0]   read_slot,
  output logic [255:0] read_data,
  output logic [7:0]   write_pointer
);

  logic         sector_valid;
  logic [255:0] sector_data;
  logic [7:0]   write_ptr;
  logic [7:0]   write_ptr_next;
  logic [7:0]   write_gray;
  logic [7:0]   gray_seen;
  logic [7:0]   binary_seen;

  // Register the controller read data
  always_ff @(posedge ch_clk) begin
    sector_data <= mc_rd_data;
  end

  assign write_ptr_next = write_ptr + {7'd0, sector_valid};

  // Advance the write pointer and publish its Gray code
  always_ff @(posedge ch_clk) begin
    if (!ch_rst_n) begin
      sector_valid <= 1'b0;
      write_ptr    <= 8'd0;
      write_gray   <= 8'd0;
    end else begin
      sector_valid <= mc_rd_valid;
      write_ptr    <= write_ptr_next;
      write_gray   <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // Store 64 bits of every sector in each macro
  for (genvar m = 0; m < 4; m++) begin : g_macro
    dcmp_sram_landing u_sram (
      .write_clk     (ch_clk),
      .write_enable  (sector_valid),
      .write_address (write_ptr[6:0]),
      .write_data    (sector_data[64*m +: 64]),
      .read_clk      (core_clk),
      .read_enable   (read_enable),
      .read_address  (read_slot),
      .read_data     (read_data[64*m +: 64])
    );
  end

  // Bring the Gray pointer into core_clk one bit at a time
  for (genvar b = 0; b < 8; b++) begin : g_sync
    dcmp_sync u_sync (
      .clk (core_clk),
      .d   (write_gray[b]),
      .q   (gray_seen[b])
    );
  end

  for (genvar b = 0; b < 8; b++) begin : g_binary
    assign binary_seen[b] = ^gray_seen[7:b];
  end

  // Keep the core copy at zero while the partition clears
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || hold) begin
      write_pointer <= 8'd0;
    end else begin
      write_pointer <= binary_seen;
    end
  end

endmodule
