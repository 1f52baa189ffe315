module ts_output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        item_valid,
  input  logic        item_word,
  input  logic        item_first,
  input  logic        item_close,
  input  logic        item_last,
  input  logic        item_error,
  input  logic [9:0]  item_offset,
  input  logic [1:0]  item_source,
  input  logic [31:0] item_data,
  output logic [31:0] tx_data,
  output logic        tx_valid,
  output logic        tx_start,
  output logic        tx_end,
  input  logic        tx_ready,
  output logic        credit_return,
  output logic        event_frame,
  output logic        event_out_word
);

  localparam int SOURCES = 4;
  localparam int ENTRIES = 10;
  localparam logic [3:0] LAST_ENTRY = 4'd9;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;

  // reflected crc-32, data bytes taken least significant first
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] value;
    value = crc;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      value = {1'b0, value[31:1]} ^ (CRC_POLYNOMIAL & {32{value[0] ^ data[bit_index]}});
    end
    return value;
  endfunction

  logic        bare_close;
  logic        push_word;
  logic        push_descriptor;
  logic        push_crc;
  logic        push;
  logic        push_start;
  logic [31:0] push_data;
  logic        pop;

  logic        descriptor_due_q;
  logic        crc_due_q;
  logic [31:0] crc_q;
  logic [1:0]  frame_source_q;
  logic [9:0]  frame_offset_q;
  logic        frame_last_q;
  logic        frame_error_q;
  logic [15:0] timeframe [SOURCES];

  logic [1:0]  descriptor_source;
  logic [9:0]  descriptor_offset;
  logic        descriptor_last;
  logic        descriptor_error;
  logic [31:0] descriptor;
  logic [31:0] crc_seed;
  logic [31:0] crc_input;
  logic        crc_clk;
  logic        first_clk;
  logic        close_clk;

  logic [3:0]  write_pointer_q;
  logic [3:0]  read_pointer_q;
  logic [3:0]  fill_q;
  logic [33:0] entry [ENTRIES];
  logic        pin_clk;

  // frame building
  assign bare_close = item_valid & ~item_word;
  assign push_word = item_valid & item_word;
  assign push_descriptor = descriptor_due_q | bare_close;
  assign push_crc = crc_due_q;
  assign push = push_word | push_descriptor | push_crc;
  assign push_start = item_valid & item_first;

  // an item without a word closes its frame itself, and its descriptor goes out in the same cycle
  assign descriptor_source = (bare_close & item_first) ? item_source : frame_source_q;
  assign descriptor_offset = (bare_close & item_first) ? item_offset : frame_offset_q;
  assign descriptor_last = bare_close ? item_last : frame_last_q;
  assign descriptor_error = bare_close ? item_error : frame_error_q;
  assign descriptor = {descriptor_source, descriptor_last, descriptor_last & descriptor_error, 2'b00, descriptor_offset, timeframe[descriptor_source]};

  assign crc_seed = push_start ? '1 : crc_q;
  assign crc_input = push_word ? item_data : descriptor;

  always_comb begin
    if (push_crc) begin
      push_data = ~crc_q;
    end else if (push_word) begin
      push_data = item_data;
    end else begin
      push_data = descriptor;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_due_q <= 1'b0;
      crc_due_q <= 1'b0;
    end else begin
      descriptor_due_q <= push_word & item_close;
      crc_due_q <= push_descriptor;
    end
  end

  ts_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (push_word | push_descriptor),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  ts_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (push_start),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  ts_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (push_word & item_close),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= '0;
    end else begin
      crc_q <= crc_update(crc_seed, crc_input);
    end
  end

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_source_q <= '0;
      frame_offset_q <= '0;
    end else begin
      frame_source_q <= item_source;
      frame_offset_q <= item_offset;
    end
  end

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_last_q <= 1'b0;
      frame_error_q <= 1'b0;
    end else begin
      frame_last_q <= item_last;
      frame_error_q <= item_error;
    end
  end

  // timeframe number of each source, from the word at offset 0
  for (genvar source_index = 0; source_index < SOURCES; source_index++) begin : g_timeframe
    logic        capture;
    logic        capture_clk;
    logic [15:0] number_q;

    assign capture = push_word & (item_offset == 10'd0) & (item_source == source_index);

    ts_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        number_q <= '0;
      end else begin
        number_q <= item_data[15:0];
      end
    end

    assign timeframe[source_index] = number_q;
  end

  // skid buffer
  for (genvar entry_index = 0; entry_index < ENTRIES; entry_index++) begin : g_entry
    logic        load;
    logic        entry_clk;
    logic [33:0] entry_q;

    assign load = push & (write_pointer_q == entry_index);

    ts_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= {push_start, push_crc, push_data};
      end
    end

    assign entry[entry_index] = entry_q;
  end

  assign pop = (fill_q != 4'd0) & (~tx_valid | tx_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fill_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == LAST_ENTRY) ? 4'd0 : write_pointer_q + 4'd1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == LAST_ENTRY) ? 4'd0 : read_pointer_q + 4'd1;
      end
      fill_q <= fill_q + {3'd0, push} - {3'd0, pop};
    end
  end

  assign credit_return = pop;

  // pin registers

  ts_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      event_out_word <= 1'b0;
      event_frame <= 1'b0;
    end else begin
      tx_valid <= (fill_q != 4'd0) | (tx_valid & ~tx_ready);
      event_out_word <= tx_valid & tx_ready;
      event_frame <= tx_valid & tx_ready & tx_end;
    end
  end

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_start <= 1'b0;
      tx_end <= 1'b0;
      tx_data <= '0;
    end else begin
      {tx_start, tx_end, tx_data} <= entry[read_pointer_q];
    end
  end

endmodule
