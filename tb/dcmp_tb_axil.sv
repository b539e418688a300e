// AXI4-Lite register master
module dcmp_tb_axil (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  longint      cycle,
  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [11:0] axil_awaddr,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  output logic [31:0] axil_wdata,
  output logic [3:0]  axil_wstrb,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  input  logic [1:0]  axil_bresp,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  output logic [11:0] axil_araddr,
  input  logic        axil_rvalid,
  output logic        axil_rready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp
);

  localparam real DRIVE_DELAY = 0.2;
  localparam int TIMEOUT = 64;

  int errors = 0;
  bit data_first = 0;
  bit busy = 0;
  longint address_edge = 0;
  longint data_edge = 0;

  initial begin
    axil_awvalid = 0;
    axil_awaddr = '0;
    axil_wvalid = 0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 0;
    axil_arvalid = 0;
    axil_araddr = '0;
    axil_rready = 0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d axil: %s", cycle, message);
  endfunction

  task automatic drive_edge();
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
  endtask

  // Write one register
  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    busy = 1;
    address_done = 0;
    data_done = 0;
    response = 2'bxx;
    drive_edge();
    axil_wdata = data;
    axil_wstrb = 4'($urandom);
    axil_awaddr = address;
    axil_wvalid = 1;

    // Hold the address back one cycle when the data goes first
    if (data_first) begin
      @(negedge cfg_clk);
      data_done = axil_wready;
      drive_edge();
      if (data_done)
        axil_wvalid = 0;
    end
    axil_awvalid = 1;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(negedge cfg_clk);
      if (axil_awvalid && axil_awready) begin
        address_done = 1;
        address_edge = cycle + 1;
      end
      if (axil_wvalid && axil_wready)
        data_done = 1;
      drive_edge();
      if (address_done)
        axil_awvalid = 0;
      if (data_done)
        axil_wvalid = 0;
      waited++;
      if (!cfg_rst_n || waited > TIMEOUT) begin
        axil_awvalid = 0;
        axil_wvalid = 0;
        busy = 0;
        if (cfg_rst_n)
          fail($sformatf("write to %h not taken", address));
        return;
      end
    end
    axil_bready = 1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (!cfg_rst_n || waited > TIMEOUT) begin
        drive_edge();
        axil_bready = 0;
        busy = 0;
        if (cfg_rst_n)
          fail($sformatf("write to %h got no response", address));
        return;
      end
    end while (!axil_bvalid);
    response = axil_bresp;
    drive_edge();
    axil_bready = 0;
    busy = 0;
  endtask

  // Read one register
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    busy = 1;
    data = 'x;
    response = 2'bxx;
    drive_edge();
    axil_araddr = address;
    axil_arvalid = 1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (!cfg_rst_n || waited > TIMEOUT) begin
        drive_edge();
        axil_arvalid = 0;
        busy = 0;
        if (cfg_rst_n)
          fail($sformatf("read of %h not taken", address));
        return;
      end
    end while (!axil_arready);
    address_edge = cycle + 1;
    drive_edge();
    axil_arvalid = 0;
    axil_rready = 1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (!cfg_rst_n || waited > TIMEOUT) begin
        drive_edge();
        axil_rready = 0;
        busy = 0;
        if (cfg_rst_n)
          fail($sformatf("read of %h got no data", address));
        return;
      end
    end while (!axil_rvalid);
    data = axil_rdata;
    response = axil_rresp;
    data_edge = cycle + 1;
    drive_edge();
    axil_rready = 0;
    busy = 0;
  endtask

  // Check a read against a value
  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input logic [1:0] expected_response = 2'b00);
    logic [31:0] data;
    logic [1:0] response;
    read(address, data, response);
    if (response !== expected_response)
      fail($sformatf("read of %h: response %0d, expected %0d", address, response, expected_response));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("read of %h: %h, expected %h under mask %h", address, data, value, mask));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected_response = 2'b00);
    logic [1:0] response;
    write(address, data, response);
    if (response !== expected_response)
      fail($sformatf("write to %h: response %0d, expected %0d", address, response, expected_response));
  endtask

endmodule
