// Line register

module dcmp_line_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         load,
  input  logic [1:0]   source,
  input  logic [511:0] expanded,
  input  logic [11:0]  tag,
  input  logic         kind,
  input  logic [1:0]   status,
  output logic         full,
  output logic         line_valid,
  input  logic         line_ready,
  output logic [511:0] line_data,
  output logic [11:0]  line_tag,
  output logic         line_kind,
  output logic [1:0]   line_status
);

  // Source 0 loads zero data
  localparam logic [1:0] SOURCE_LINE = 2'd1;
  localparam logic [1:0] SOURCE_KEEP = 2'd3;

  logic         data_clk;
  logic [511:0] data_next;

  assign full = line_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else if (load) begin
      line_valid <= 1'b1;
    end else if (line_ready) begin
      line_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      line_tag    <= tag;
      line_kind   <= kind;
      line_status <= status;
    end
  end

  // Reload the data only when it changes. A repeated line keeps the data
  // of the line before it and takes only a new tag.
  dcmp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load && (source != SOURCE_KEEP)),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  assign data_next = {512{source == SOURCE_LINE}} & expanded;

  always_ff @(posedge data_clk) begin
    line_data <= data_next;
  end

endmodule
