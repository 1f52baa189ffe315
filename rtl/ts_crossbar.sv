module ts_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] data_low,
  input  logic [127:0] data_high,
  input  logic [3:0]   in_valid,
  input  logic [3:0]   in_word,
  input  logic [3:0]   in_bank,
  input  logic [3:0]   in_first,
  input  logic [3:0]   in_close,
  input  logic [3:0]   in_last,
  input  logic [3:0]   in_error,
  input  logic [39:0]  in_offset,
  input  logic [7:0]   in_dest,
  output logic [3:0]   out_valid,
  output logic [3:0]   out_word,
  output logic [3:0]   out_first,
  output logic [3:0]   out_close,
  output logic [3:0]   out_last,
  output logic [3:0]   out_error,
  output logic [39:0]  out_offset,
  output logic [7:0]   out_source,
  output logic [127:0] out_data
);

  localparam int PORTS = 4;

  // rotation makes the destinations of one cycle all different
  for (genvar output_index = 0; output_index < PORTS; output_index++) begin : g_output
    logic [PORTS-1:0] hit;
    logic [31:0]      data;
    logic [9:0]       offset;
    logic [1:0]       source;
    logic             valid;
    logic             word;
    logic             first;
    logic             close;
    logic             last;
    logic             error;
    logic             data_clk;
    logic             info_clk;
    logic             valid_q;
    logic             word_q;
    logic             first_q;
    logic             close_q;
    logic             last_q;
    logic             error_q;
    logic [31:0]      data_q;
    logic [9:0]       offset_q;
    logic [1:0]       source_q;

    always_comb begin
      data = '0;
      offset = '0;
      source = '0;
      word = 1'b0;
      first = 1'b0;
      close = 1'b0;
      last = 1'b0;
      error = 1'b0;
      for (int input_index = 0; input_index < PORTS; input_index++) begin
        hit[input_index] = in_valid[input_index] & (in_dest[2*input_index +: 2] == output_index);
        if (hit[input_index]) begin
          data = data | (in_bank[input_index] ? data_high[32*input_index +: 32] : data_low[32*input_index +: 32]);
          offset = offset | in_offset[10*input_index +: 10];
          source = source | input_index[1:0];
          word = word | in_word[input_index];
          first = first | in_first[input_index];
          close = close | in_close[input_index];
          last = last | in_last[input_index];
          error = error | in_error[input_index];
        end
      end
    end

    assign valid = |hit;

    ts_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (word),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    ts_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (valid),
      .test_enable (scan_en),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        word_q <= 1'b0;
        first_q <= 1'b0;
        close_q <= 1'b0;
        last_q <= 1'b0;
        error_q <= 1'b0;
      end else begin
        valid_q <= valid;
        word_q <= word;
        first_q <= first;
        close_q <= close;
        last_q <= last;
        error_q <= error;
      end
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= data;
      end
    end

    always_ff @(posedge info_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_q <= '0;
        source_q <= '0;
      end else begin
        offset_q <= offset;
        source_q <= source;
      end
    end

    assign out_valid[output_index] = valid_q;
    assign out_word[output_index] = word_q;
    assign out_first[output_index] = first_q;
    assign out_close[output_index] = close_q;
    assign out_last[output_index] = last_q;
    assign out_error[output_index] = error_q;
    assign out_data[32*output_index +: 32] = data_q;
    assign out_offset[10*output_index +: 10] = offset_q;
    assign out_source[2*output_index +: 2] = source_q;
  end

endmodule
