// Control and status registers

module dcmp_csr (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  // Only CTRL holds writable bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axil_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  input  logic [3:0]  chan_reset,
  input  logic        sweep_busy,
  input  logic        count_valid,
  input  logic [1:0]  count_status,
  output logic [3:0]  chan_enable,
  output logic        prefetch_enable
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR_DECODE = 12'h010;
  localparam logic [11:0] ADDR_ERR_META = 12'h014;
  localparam logic [11:0] ADDR_ERR_UNAVAIL = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h44434D50;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  logic [3:0]       ctrl_enable;
  logic             ctrl_prefetch;
  logic [2:0]       clear;

  logic             aw_fire;
  logic             aw_held;
  logic             aw_held_next;
  logic [11:0]      aw_address;
  logic             w_fire;
  logic             w_held;
  logic             w_held_next;
  logic [4:0]       w_data;
  logic             write_now;
  logic             write_mapped;
  logic             bvalid_next;

  logic             ar_fire;
  logic             ar_held;
  logic             ar_held_next;
  logic [11:0]      ar_address;
  logic             rvalid_next;
  logic [31:0]      read_value;
  logic             read_mapped;

  logic [31:0]      error_count [3];

  // Accept the write address and data in either order
  assign aw_fire = axil_awvalid & axil_awready;
  assign w_fire = axil_wvalid & axil_wready;
  assign write_now = aw_held & w_held & !axil_bvalid;
  assign aw_held_next = aw_fire | (aw_held & !write_now);
  assign w_held_next = w_fire | (w_held & !write_now);
  assign bvalid_next = write_now | (axil_bvalid & !axil_bready);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      axil_awready <= !aw_held_next & !bvalid_next;
      axil_wready <= !w_held_next & !bvalid_next;
      axil_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_fire) begin
      aw_address <= axil_awaddr;
    end
    if (w_fire) begin
      w_data <= axil_wdata[4:0];
    end
  end

  // Perform the write
  assign write_mapped = (aw_address == ADDR_ID) | (aw_address == ADDR_CTRL) | (aw_address == ADDR_STATUS) | (aw_address == ADDR_ERR_DECODE) | (aw_address == ADDR_ERR_META) | (aw_address == ADDR_ERR_UNAVAIL);

  always_ff @(posedge cfg_clk) begin
    if (write_now) begin
      axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ctrl_enable <= 4'hF;
      ctrl_prefetch <= 1'b1;
    end else if (write_now & (aw_address == ADDR_CTRL)) begin
      ctrl_enable <= w_data[3:0];
      ctrl_prefetch <= w_data[4];
    end
  end

  // A clear lasts one cfg_clk cycle, which core_clk sees on two edges
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      clear <= 3'd0;
    end else begin
      clear[0] <= write_now & (aw_address == ADDR_ERR_DECODE);
      clear[1] <= write_now & (aw_address == ADDR_ERR_META);
      clear[2] <= write_now & (aw_address == ADDR_ERR_UNAVAIL);
    end
  end

  // Accept a read
  assign ar_fire = axil_arvalid & axil_arready;
  assign ar_held_next = ar_fire;
  assign rvalid_next = ar_held | (axil_rvalid & !axil_rready);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ar_held <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      axil_arready <= !ar_held_next & !rvalid_next;
      axil_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_fire) begin
      ar_address <= axil_araddr;
    end
  end

  // Select the read data
  // STATUS and the counters are core_clk registers, read directly because
  // cfg_clk is timed as an edge-aligned half of core_clk.
  always_comb begin
    read_mapped = 1'b1;
    case (ar_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {27'd0, ctrl_prefetch, ctrl_enable};
      ADDR_STATUS: read_value = {27'd0, sweep_busy, chan_reset};
      ADDR_ERR_DECODE: read_value = error_count[0];
      ADDR_ERR_META: read_value = error_count[1];
      ADDR_ERR_UNAVAIL: read_value = error_count[2];
      default: begin
        read_value = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_held) begin
      axil_rdata <= read_value;
      axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Register CTRL in core_clk
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      chan_enable <= 4'hF;
      prefetch_enable <= 1'b1;
    end else begin
      chan_enable <= ctrl_enable;
      prefetch_enable <= ctrl_prefetch;
    end
  end

  // Count error responses
  always_ff @(posedge core_clk) begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      if (!core_rst_n | clear[class_index]) begin
        error_count[class_index] <= 32'd0;
      end else if (count_valid & (count_status == 2'(class_index + 1)) & !(&error_count[class_index])) begin
        error_count[class_index] <= error_count[class_index] + 32'd1;
      end
    end
  end

endmodule
