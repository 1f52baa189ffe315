module ts_lane_rx #(
  parameter int DEPTH = 16
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_flags,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_start,
  output logic        head_end,
  output logic        head_err,
  output logic        head_loss,
  input  logic        head_pop,
  output logic        lane_reset,
  output logic        overflow_event
);

  // lane side resets
  // Only the core reset clears the write side. The lane reset pin is
  // synchronized and used as a write disable, so the pointer is kept.
  logic lane_rst_n;
  logic write_enable;
  logic lane_running;

  ts_reset_sync u_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n)
  );

  ts_sync u_lane_reset_sync (
    .clk   (rx_clk),
    .rst_n (lane_rst_n),
    .d     (rx_rst_n),
    .q     (write_enable)
  );

  ts_sync u_lane_state_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_enable),
    .q     (lane_running)
  );

  assign lane_reset = ~lane_running;

  // capture and skip filter
  logic        capture_valid_q;
  logic [34:0] capture_word_q;

  always_ff @(posedge rx_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= ~rx_flags[0] & write_enable;
    end
  end

  always_ff @(posedge rx_clk) begin
    capture_word_q <= {rx_flags[3:1], rx_data};
  end

  // elastic buffer
  logic [34:0] head_word;

  ts_elastic_buffer #(
    .DEPTH (DEPTH)
  ) u_buffer (
    .write_clk    (rx_clk),
    .write_rst_n  (lane_rst_n),
    .write_enable (write_enable),
    .write_valid  (capture_valid_q),
    .write_word   (capture_word_q),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .flush        (lane_reset),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .head_loss    (head_loss),
    .head_pop     (head_pop),
    .loss_event   (overflow_event)
  );

  assign head_data = head_word[31:0];
  assign head_start = head_word[32];
  assign head_end = head_word[33];
  assign head_err = head_word[34];

endmodule
