module ts_bank_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [9:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        item_valid,
  input  logic        item_word,
  input  logic [9:0]  item_addr,
  input  logic        item_first,
  input  logic        item_close,
  input  logic        item_last,
  input  logic        item_error,
  input  logic [9:0]  item_offset,
  input  logic [1:0]  item_dest,
  output logic [31:0] data_low,
  output logic [31:0] data_high,
  output logic        out_valid,
  output logic        out_word,
  output logic        out_bank,
  output logic        out_first,
  output logic        out_close,
  output logic        out_last,
  output logic        out_error,
  output logic [9:0]  out_offset,
  output logic [1:0]  out_dest
);

  localparam int INFO = 16;

  logic [INFO-1:0] item_info;

  // write port registers
  logic        write_enable_q;
  logic [9:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic        write_clk;

  ts_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= '0;
      write_data_q <= '0;
    end else begin
      write_addr_q <= write_addr;
      write_data_q <= write_data;
    end
  end

  // read address stage
  logic            valid_a_q;
  logic            word_a_q;
  logic [9:0]      addr_a_q;
  logic [INFO-1:0] info_a_q;
  logic            addr_clk;
  logic            info_a_clk;

  assign item_info = {item_first, item_close, item_last, item_error, item_offset, item_dest};

  ts_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (item_word),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  ts_clock_gate u_info_a_gate (
    .clk         (clk),
    .enable      (item_valid),
    .test_enable (scan_en),
    .gated_clk   (info_a_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a_q <= 1'b0;
      word_a_q <= 1'b0;
    end else begin
      valid_a_q <= item_valid;
      word_a_q <= item_word;
    end
  end

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_a_q <= '0;
    end else begin
      addr_a_q <= item_addr;
    end
  end

  always_ff @(posedge info_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      info_a_q <= '0;
    end else begin
      info_a_q <= item_info;
    end
  end

  // memories
  logic [31:0] sram_low_data;
  logic [31:0] sram_high_data;

  ts_sram_2p512x32 u_sram_low (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (write_enable_q & ~write_addr_q[9]),
    .wr_addr   (write_addr_q[8:0]),
    .wr_data   (write_data_q),
    .rd_en     (word_a_q & ~addr_a_q[9]),
    .rd_addr   (addr_a_q[8:0]),
    .rd_data   (sram_low_data)
  );

  ts_sram_2p512x32 u_sram_high (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (write_enable_q & write_addr_q[9]),
    .wr_addr   (write_addr_q[8:0]),
    .wr_data   (write_data_q),
    .rd_en     (word_a_q & addr_a_q[9]),
    .rd_addr   (addr_a_q[8:0]),
    .rd_data   (sram_high_data)
  );

  // memory access stage
  logic            valid_b_q;
  logic            word_b_q;
  logic            bank_b_q;
  logic [INFO-1:0] info_b_q;
  logic            info_b_clk;

  ts_clock_gate u_info_b_gate (
    .clk         (clk),
    .enable      (valid_a_q),
    .test_enable (scan_en),
    .gated_clk   (info_b_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b_q <= 1'b0;
      word_b_q <= 1'b0;
      bank_b_q <= 1'b0;
    end else begin
      valid_b_q <= valid_a_q;
      word_b_q <= word_a_q;
      bank_b_q <= addr_a_q[9];
    end
  end

  always_ff @(posedge info_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      info_b_q <= '0;
    end else begin
      info_b_q <= info_a_q;
    end
  end

  // read data registers
  logic            valid_c_q;
  logic            word_c_q;
  logic            bank_c_q;
  logic [INFO-1:0] info_c_q;
  logic [31:0]     data_low_q;
  logic [31:0]     data_high_q;
  logic            info_c_clk;
  logic            low_clk;
  logic            high_clk;

  ts_clock_gate u_info_c_gate (
    .clk         (clk),
    .enable      (valid_b_q),
    .test_enable (scan_en),
    .gated_clk   (info_c_clk)
  );

  ts_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (word_b_q & ~bank_b_q),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  ts_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (word_b_q & bank_b_q),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c_q <= 1'b0;
      word_c_q <= 1'b0;
      bank_c_q <= 1'b0;
    end else begin
      valid_c_q <= valid_b_q;
      word_c_q <= word_b_q;
      bank_c_q <= bank_b_q;
    end
  end

  always_ff @(posedge info_c_clk or negedge rst_n) begin
    if (!rst_n) begin
      info_c_q <= '0;
    end else begin
      info_c_q <= info_b_q;
    end
  end

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_low_q <= '0;
    end else begin
      data_low_q <= sram_low_data;
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_high_q <= '0;
    end else begin
      data_high_q <= sram_high_data;
    end
  end

  assign data_low = data_low_q;
  assign data_high = data_high_q;
  assign out_valid = valid_c_q;
  assign out_word = word_c_q;
  assign out_bank = bank_c_q;
  assign {out_first, out_close, out_last, out_error, out_offset, out_dest} = info_c_q;

endmodule
