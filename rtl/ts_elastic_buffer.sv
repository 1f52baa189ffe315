module ts_elastic_buffer #(
  parameter int DEPTH = 16
) (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic        write_valid,
  input  logic [34:0] write_word,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        scan_en,
  input  logic        flush,
  output logic        head_valid,
  output logic [34:0] head_word,
  output logic        head_loss,
  input  logic        head_pop,
  output logic        loss_event
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam logic [ADDRESS_WIDTH-1:0] LAST_ADDRESS = ADDRESS_WIDTH'(DEPTH - 1);

  // A pointer is a lap bit and a word address. The code walks the addresses
  // upward on lap 0 and downward on lap 1 through a reflected Gray code, so
  // every step, the wrap included, changes one bit for any even depth.
  function automatic logic [POINTER_WIDTH-1:0] encode(input logic lap, input logic [ADDRESS_WIDTH-1:0] address);
    logic [ADDRESS_WIDTH-1:0] position;
    position = lap ? LAST_ADDRESS - address : address;
    return {lap, position ^ (position >> 1)};
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] decode(input logic [POINTER_WIDTH-1:0] code);
    logic [ADDRESS_WIDTH-1:0] position;
    position[ADDRESS_WIDTH-1] = code[ADDRESS_WIDTH-1];
    for (int index = ADDRESS_WIDTH - 2; index >= 0; index--) begin
      position[index] = position[index+1] ^ code[index];
    end
    return {code[ADDRESS_WIDTH], code[ADDRESS_WIDTH] ? LAST_ADDRESS - position : position};
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic lap, input logic [ADDRESS_WIDTH-1:0] address);
    logic [ADDRESS_WIDTH-1:0] next_address;
    next_address = address + 1'b1;
    if (address == LAST_ADDRESS) begin
      return {~lap, {ADDRESS_WIDTH{1'b0}}};
    end
    return {lap, next_address};
  endfunction

  function automatic logic single_bit(input logic [POINTER_WIDTH-1:0] change);
    return (change != '0) && ((change & (change - 1'b1)) == '0);
  endfunction

  // write side pointer
  logic                     write_lap_q;
  logic [ADDRESS_WIDTH-1:0] write_address_q;
  logic [POINTER_WIDTH-1:0] wr_gray_q;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic [POINTER_WIDTH-1:0] write_next;
  logic [POINTER_WIDTH-1:0] write_gray_next;
  logic                     full;
  logic                     write;
  logic                     loss_pending_q;
  logic                     write_pointer_clk;

  assign full = read_gray_synced == encode(~write_lap_q, write_address_q);
  assign write = write_valid & ~full;
  assign write_next = advance(write_lap_q, write_address_q);
  assign write_gray_next = encode(write_next[ADDRESS_WIDTH], write_next[ADDRESS_WIDTH-1:0]);

  ts_clock_gate u_write_pointer_gate (
    .clk         (write_clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_lap_q <= 1'b0;
      write_address_q <= '0;
      wr_gray_q <= '0;
    end else begin
      write_lap_q <= write_next[ADDRESS_WIDTH];
      write_address_q <= write_next[ADDRESS_WIDTH-1:0];
      wr_gray_q <= write_gray_next;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write) begin
      write_gray_step : assert (single_bit(wr_gray_q ^ write_gray_next));
    end
  end

  // lost word flag
  // The flag is dropped during a lane reset, since the core flushes the
  // buffer and the next stored word belongs to traffic after the reset.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      loss_pending_q <= 1'b0;
    end else if (!write_enable) begin
      loss_pending_q <= 1'b0;
    end else if (write_valid) begin
      loss_pending_q <= full;
    end
  end

  // storage words
  logic [35:0] storage_q [DEPTH];

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic [35:0] word_q;
    logic        word_clk;

    ts_clock_gate u_word_gate (
      .clk         (write_clk),
      .enable      (write && write_address_q == ADDRESS_WIDTH'(word)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= {loss_pending_q, write_word};
    end

    assign storage_q[word] = word_q;
  end

  // pointer synchronizers
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic [POINTER_WIDTH-1:0] rd_gray_q;

  ts_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_wr_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (wr_gray_q),
    .q     (write_gray_synced)
  );

  ts_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_rd_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (rd_gray_q),
    .q     (read_gray_synced)
  );

  // read side pointer
  logic                     read_lap_q;
  logic [ADDRESS_WIDTH-1:0] read_address_q;
  logic [POINTER_WIDTH-1:0] read_next;
  logic [POINTER_WIDTH-1:0] read_gray_next;
  logic [POINTER_WIDTH-1:0] flush_pointer;
  logic                     head_valid_q;
  logic                     load;
  logic                     read_pointer_clk;

  assign load = ~flush & (write_gray_synced != rd_gray_q) & (~head_valid_q | head_pop);
  assign read_next = advance(read_lap_q, read_address_q);
  assign read_gray_next = encode(read_next[ADDRESS_WIDTH], read_next[ADDRESS_WIDTH-1:0]);
  assign flush_pointer = decode(write_gray_synced);

  ts_clock_gate u_read_pointer_gate (
    .clk         (read_clk),
    .enable      (load | flush),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clk)
  );

  // flush takes the write pointer as it is seen in the core
  always_ff @(posedge read_pointer_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_lap_q <= 1'b0;
      read_address_q <= '0;
      rd_gray_q <= '0;
    end else if (flush) begin
      read_lap_q <= flush_pointer[ADDRESS_WIDTH];
      read_address_q <= flush_pointer[ADDRESS_WIDTH-1:0];
      rd_gray_q <= write_gray_synced;
    end else begin
      read_lap_q <= read_next[ADDRESS_WIDTH];
      read_address_q <= read_next[ADDRESS_WIDTH-1:0];
      rd_gray_q <= read_gray_next;
    end
  end

  always_ff @(posedge read_clk) begin
    if (load) begin
      read_gray_step : assert (single_bit(rd_gray_q ^ read_gray_next));
    end
  end

  // head register
  logic [35:0] read_word;
  logic [34:0] head_word_q;
  logic        head_loss_q;
  logic        loss_event_q;
  logic        head_clk;

  assign read_word = storage_q[read_address_q];

  ts_clock_gate u_head_gate (
    .clk         (read_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word_q <= read_word[34:0];
    head_loss_q <= read_word[35];
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      head_valid_q <= 1'b0;
      loss_event_q <= 1'b0;
    end else begin
      head_valid_q <= ~flush & (load | (head_valid_q & ~head_pop));
      loss_event_q <= load & read_word[35];
    end
  end

  assign head_valid = head_valid_q;
  assign head_word = head_word_q;
  assign head_loss = head_loss_q;
  assign loss_event = loss_event_q;

endmodule
