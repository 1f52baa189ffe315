module ts_crc_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        scan_en,
  input  logic        in_err,
  input  logic        in_loss,
  input  logic        in_written,
  input  logic [31:0] in_data,
  output logic        bad,
  output logic        event_crc_error,
  output logic        event_decode_error
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // one word, least significant bit first
  function automatic logic [31:0] crc_word(input logic [31:0] state, input logic [31:0] data);
    logic [31:0] value;
    value = state ^ data;
    for (int step = 0; step < 32; step++) begin
      value = (value >> 1) ^ (value[0] ? POLYNOMIAL : 32'd0);
    end
    return value;
  endfunction

  // running sum
  logic [31:0] sum_q;
  logic        error_seen_q;
  logic [31:0] sum_base;

  logic        sum_clk;

  assign sum_base = in_first ? 32'hFFFF_FFFF : sum_q;

  // a truncated fragment needs no action, the next marker restarts the sum
  ts_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= 32'hFFFF_FFFF;
      error_seen_q <= 1'b0;
    end else begin
      sum_q <= crc_word(sum_base, in_data);
      error_seen_q <= in_err | in_loss | (error_seen_q & ~in_first);
    end
  end

  // end word check
  // Only words that the queue writes are counted, since the queue may cut a
  // fragment that the deskew still streams.
  logic mismatch;
  logic event_crc_error_q;
  logic event_decode_error_q;

  assign mismatch = in_data != ~sum_q;
  assign bad = mismatch | error_seen_q | in_err | in_loss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_crc_error_q <= 1'b0;
      event_decode_error_q <= 1'b0;
    end else begin
      event_crc_error_q <= in_written & in_last & mismatch;
      event_decode_error_q <= in_written & in_err;
    end
  end

  assign event_crc_error = event_crc_error_q;
  assign event_decode_error = event_decode_error_q;

endmodule
