// Partition reset control

module dcmp_chan_reset (
  input  logic core_clk,
  input  logic ch_clk,
  input  logic core_rst_n,
  input  logic ch_rst_n,
  input  logic test_mode,
  input  logic drain_done,
  output logic core_reset_n,
  output logic ch_reset_n,
  output logic run,
  output logic flush,
  output logic clear,
  output logic issue_stop,
  output logic sts_ch_reset
);

  typedef enum logic [1:0] {
    WAIT  = 2'd0,
    RUN   = 2'd1,
    DRAIN = 2'd2,
    CLEAR = 2'd3
  } state_t;

  state_t state;
  state_t state_next;
  logic   release_ch;
  logic   ch_rst_seen_n;
  logic   ch_reset_seen;
  logic   ch_up;
  logic   ch_up_seen;
  logic   ch_release_n;
  logic   sts_q;

  // Synchronize the core reset
  dcmp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // Watch the channel reset from the core side
  dcmp_sync u_ch_rst_seen (
    .clk (core_clk),
    .d   (ch_rst_n),
    .q   (ch_rst_seen_n)
  );

  assign ch_reset_seen = !ch_rst_seen_n && !test_mode;

  // Hold the ch side in reset until the core side has cleared.
  // release_ch is a core_clk register, so the ch reset synchronizer sees it
  // as one more asynchronous assertion source.
  assign ch_release_n = core_rst_n && ch_rst_n && release_ch;

  dcmp_reset_sync u_ch_reset (
    .clk       (ch_clk),
    .rst_in_n  (ch_release_n),
    .test_mode (test_mode),
    .rst_out_n (ch_reset_n)
  );

  // Report the ch side out of reset
  always_ff @(posedge ch_clk) begin
    if (!ch_reset_n) begin
      ch_up <= 1'b0;
    end else begin
      ch_up <= 1'b1;
    end
  end

  dcmp_sync u_ch_up_seen (
    .clk (core_clk),
    .d   (ch_up),
    .q   (ch_up_seen)
  );

  // Sequence drain, clear and release
  always_comb begin
    state_next = state;
    case (state)
      WAIT: begin
        if (!ch_reset_seen && ch_up_seen) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (ch_reset_seen) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_done) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        state_next = WAIT;
      end
      default: begin
        state_next = WAIT;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      state      <= WAIT;
      release_ch <= 1'b1;
      sts_q      <= 1'b1;
    end else begin
      state      <= state_next;
      release_ch <= (state_next == WAIT) || (state_next == RUN);
      sts_q      <= state_next != RUN;
    end
  end

  assign run          = state == RUN;
  assign flush        = state == DRAIN;
  assign clear        = state == CLEAR;
  assign issue_stop   = (state != RUN) || ch_reset_seen;
  assign sts_ch_reset = sts_q;

endmodule
