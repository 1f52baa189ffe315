`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.696;
  localparam real LANE_PERIOD = 12.498;
  localparam real LANE_DATA_DELAY = 2.0;
  localparam integer RESET_CYCLES = 20;
  localparam integer RUN_CYCLES = 700;
  localparam integer PAYLOAD_WORDS = 6;
  localparam [31:0] TIMEFRAME = 32'd1;

  localparam [3:0] FLAG_SKIP = 4'b0001;
  localparam [3:0] FLAG_START = 4'b0010;
  localparam [3:0] FLAG_END = 4'b0100;

  // ports
  reg core_clk = 1'b0;
  reg core_rst_n;
  reg [3:0] rx_clk = 4'h0;
  reg [3:0] rx_rst_n = 4'h0;
  reg [31:0] rx_data [0:3];
  reg [3:0] rx_flags [0:3];
  reg [3:0] tx_ready = 4'hF;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [7:0] reg_addr = 8'h00;
  reg [31:0] reg_wdata = 32'h0;
  wire [31:0] tx_data [0:3];
  wire [3:0] tx_valid;
  wire [3:0] tx_start;
  wire [3:0] tx_end;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [11:0] scan_out;

  marialite_ts dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx0_clk    (rx_clk[0]),
    .rx0_rst_n  (rx_rst_n[0]),
    .rx0_data   (rx_data[0]),
    .rx0_flags  (rx_flags[0]),
    .rx1_clk    (rx_clk[1]),
    .rx1_rst_n  (rx_rst_n[1]),
    .rx1_data   (rx_data[1]),
    .rx1_flags  (rx_flags[1]),
    .rx2_clk    (rx_clk[2]),
    .rx2_rst_n  (rx_rst_n[2]),
    .rx2_data   (rx_data[2]),
    .rx2_flags  (rx_flags[2]),
    .rx3_clk    (rx_clk[3]),
    .rx3_rst_n  (rx_rst_n[3]),
    .rx3_data   (rx_data[3]),
    .rx3_flags  (rx_flags[3]),
    .tx0_data   (tx_data[0]),
    .tx0_valid  (tx_valid[0]),
    .tx0_start  (tx_start[0]),
    .tx0_end    (tx_end[0]),
    .tx0_ready  (tx_ready[0]),
    .tx1_data   (tx_data[1]),
    .tx1_valid  (tx_valid[1]),
    .tx1_start  (tx_start[1]),
    .tx1_end    (tx_end[1]),
    .tx1_ready  (tx_ready[1]),
    .tx2_data   (tx_data[2]),
    .tx2_valid  (tx_valid[2]),
    .tx2_start  (tx_start[2]),
    .tx2_end    (tx_end[2]),
    .tx2_ready  (tx_ready[2]),
    .tx3_data   (tx_data[3]),
    .tx3_valid  (tx_valid[3]),
    .tx3_start  (tx_start[3]),
    .tx3_end    (tx_end[3]),
    .tx3_ready  (tx_ready[3]),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (12'h000),
    .scan_out   (scan_out)
  );

  // bad-input cases, each of which must fail
  reg core_reset_unasserted;
  reg register_request_unknown;

  // clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // The lanes start at different phases so that their edges never line up
  // with each other or with the core clock.
  initial begin
    #1.1;
    forever #(LANE_PERIOD / 2.0) rx_clk[0] = ~rx_clk[0];
  end

  initial begin
    #2.3;
    forever #(LANE_PERIOD / 2.0) rx_clk[1] = ~rx_clk[1];
  end

  initial begin
    #3.7;
    forever #(LANE_PERIOD / 2.0) rx_clk[2] = ~rx_clk[2];
  end

  initial begin
    #5.2;
    forever #(LANE_PERIOD / 2.0) rx_clk[3] = ~rx_clk[3];
  end

  // crc-32, least significant byte first
  function [31:0] crc_step;
    input [31:0] crc;
    input [31:0] word;
    integer bit_index;
    reg [31:0] value;
    begin
      value = crc ^ word;
      for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
      end
      crc_step = value;
    end
  endfunction

  // lane traffic
  // Each lane sends skip words, then one fragment of the same timeframe,
  // then skip words again. Data change LANE_DATA_DELAY after the clock edge.
  reg [3:0] fragment_request = 4'h0;
  reg [3:0] fragment_done = 4'h0;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      localparam [7:0] LANE_NUMBER = lane;
      integer position;
      reg [31:0] crc;

      initial begin
        rx_data[lane] = 32'h0;
        rx_flags[lane] = FLAG_SKIP;
        position = -1;
        crc = 32'hFFFF_FFFF;
      end

      always @(posedge rx_clk[lane]) begin
        #(LANE_DATA_DELAY);
        if (position < 0 && fragment_request[lane] && !fragment_done[lane]) begin
          position = 0;
        end
        if (position == 0) begin
          rx_data[lane] = TIMEFRAME;
          rx_flags[lane] = FLAG_START;
          crc = crc_step(32'hFFFF_FFFF, TIMEFRAME);
          position = 1;
        end else if (position >= 1 && position <= PAYLOAD_WORDS) begin
          rx_data[lane] = {LANE_NUMBER, 8'hA5, 8'h00, position[7:0]};
          rx_flags[lane] = 4'b0000;
          crc = crc_step(crc, rx_data[lane]);
          position = position + 1;
        end else if (position == PAYLOAD_WORDS + 1) begin
          rx_data[lane] = ~crc;
          rx_flags[lane] = FLAG_END;
          position = -1;
          fragment_done[lane] = 1'b1;
        end else begin
          rx_data[lane] = 32'h0;
          rx_flags[lane] = FLAG_SKIP;
        end
      end
    end
  endgenerate

  // control output check
  // Outputs are sampled at the falling core edge, away from every change.
  integer cycle = 0;
  integer checking = 0;
  integer checked_cycles = 0;
  integer unknown_cycles = 0;
  integer reported = 0;
  integer words_out = 0;
  integer frames_out = 0;
  integer valid_cycles = 0;
  integer output_index;

  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (^{tx_valid, tx_start, tx_end, reg_ack} === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (reported < 10) begin
          $display("unknown control output at cycle %0d (%0.3f ns): tx_valid %b tx_start %b tx_end %b reg_ack %b",
            cycle, $realtime, tx_valid, tx_start, tx_end, reg_ack);
          reported = reported + 1;
        end
      end
      for (output_index = 0; output_index < 4; output_index = output_index + 1) begin
        if (tx_valid[output_index] === 1'b1) begin
          valid_cycles = valid_cycles + 1;
          if (tx_ready[output_index] === 1'b1) begin
            words_out = words_out + 1;
            if (tx_start[output_index] === 1'b1) begin
              frames_out = frames_out + 1;
            end
          end
        end
      end
    end

    // back-pressure one cycle in five, from the first lane word on
    tx_ready = (fragment_request != 4'h0 && cycle % 5 == 0) ? 4'h0 : 4'hF;
  end

  // register read, four-phase
  reg [31:0] read_value = 32'h0;
  integer ack_wait;
  reg ack_timeout = 1'b0;

  task register_read;
    input [7:0] address;
    begin
      reg_addr = address;
      reg_write = 1'b0;
      #(CORE_PERIOD);
      reg_req = 1'b1;
      ack_wait = 0;
      while (reg_ack !== 1'b1 && ack_wait < 20) begin
        @(negedge core_clk);
        ack_wait = ack_wait + 1;
      end
      ack_timeout = ack_timeout | (reg_ack !== 1'b1);
      read_value = reg_rdata;
      reg_req = 1'b0;
      ack_wait = 0;
      while (reg_ack !== 1'b0 && ack_wait < 20) begin
        @(negedge core_clk);
        ack_wait = ack_wait + 1;
      end
      ack_timeout = ack_timeout | (reg_ack !== 1'b0);
    end
  endtask

  // sequence
  // The core reset gets no initial value, so that in the first case it
  // goes straight from unknown to 1 without a low pulse at time 0.
  initial begin
    core_reset_unasserted = $test$plusargs("core_reset_unasserted");
    register_request_unknown = $test$plusargs("register_request_unknown");
    if (core_reset_unasserted) begin
      $display("case: core_rst_n is never asserted");
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b0;
    end
    if (register_request_unknown) begin
      $display("case: reg_req is unknown for 20 cycles after reset");
    end

    // resets, longer than eight lane cycles
    // checks start in reset, where every control output must already be 0
    repeat (2) @(negedge core_clk);
    checking = 1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    #1.3;
    core_rst_n = 1'b1;
    rx_rst_n = 4'hF;
    $display("resets released at %0.3f ns", $realtime);

    repeat (20) @(negedge core_clk);
    if (register_request_unknown) begin
      reg_req = 1'bx;
      repeat (20) @(negedge core_clk);
      reg_req = 1'b0;
      repeat (20) @(negedge core_clk);
    end
    register_read(8'h00);
    $display("register 0x00 read 0x%08h", read_value);

    repeat (10) @(negedge core_clk);
    fragment_request = 4'hF;

    repeat (RUN_CYCLES) @(negedge core_clk);
    $display("checked %0d core cycles, %0d with an unknown control output", checked_cycles, unknown_cycles);
    $display("output cycles with valid %0d, words taken %0d, frames started %0d", valid_cycles, words_out, frames_out);
    $display("fragments sent by lanes 3..0: %b", fragment_done);

    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL: a control output was unknown in %0d cycles", unknown_cycles);
      $fatal(1);
    end
    if (ack_timeout) begin
      $display("XCHECK FAIL: the register read got no complete handshake");
      $fatal(1);
    end
    if (frames_out == 0) begin
      $display("XCHECK FAIL: no frame reached an output, so the output controls were not exercised");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
