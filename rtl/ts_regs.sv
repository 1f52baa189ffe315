module ts_regs #(
  // the register map does not depend on the elastic depth
  /* verilator lint_off UNUSEDPARAM */
  parameter int DEPTH = 16
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic [3:0]   lane_enable,
  output logic [8:0]   slot_length,
  output logic [31:0]  map,
  input  logic [3:0]   lane_reset,
  input  logic [23:0]  free_pages,
  input  logic [3:0]   event_fragment,
  input  logic [3:0]   event_word,
  input  logic [3:0]   event_crc_error,
  input  logic [3:0]   event_decode_error,
  input  logic [3:0]   event_marker_discard,
  input  logic [3:0]   event_word_discard,
  input  logic [3:0]   event_truncated,
  input  logic [3:0]   event_overflow,
  input  logic [3:0]   event_frame,
  input  logic [3:0]   event_out_word
);

  localparam logic [31:0] IDENTIFIER = 32'h4D54_5301;

  // request handshake
  logic       request_synced;
  logic       access_q;
  logic       respond_q;
  logic       ack_q;
  logic       start;
  logic       sample_clk;
  logic [7:0] address_q;
  logic       write_q;
  logic [31:0] wdata_q;

  ts_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (request_synced)
  );

  assign start = request_synced & ~access_q & ~respond_q & ~ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      respond_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      access_q <= start;
      respond_q <= access_q;
      ack_q <= respond_q | (ack_q & request_synced);
    end
  end

  // address, direction and data are taken once the request is synchronized
  ts_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    address_q <= reg_addr;
    write_q <= reg_write;
    wdata_q <= reg_wdata;
  end

  logic write_access;
  logic read_access;

  assign write_access = access_q & write_q;
  assign read_access = access_q & ~write_q;

  // configuration
  logic [3:0]  lane_enable_q;
  logic [8:0]  slot_length_q;
  logic [31:0] map_q;
  logic [8:0]  slot_length_value;
  logic        lane_enable_clk;
  logic        slot_length_clk;
  logic        map_clk;

  always_comb begin
    if (wdata_q[31:4] == 28'd0) begin
      slot_length_value = 9'd16;
    end else if (wdata_q[31:9] != 23'd0 || (wdata_q[8] && wdata_q[7:0] != 8'd0)) begin
      slot_length_value = 9'd256;
    end else begin
      slot_length_value = wdata_q[8:0];
    end
  end

  // The configuration gates also open while the core reset is asserted.
  // A reset that is low from time zero has no falling edge in simulation,
  // so the clocked reset branch is what loads the nonzero reset values there.
  logic in_reset;

  assign in_reset = ~rst_n;

  ts_clock_gate u_lane_enable_gate (
    .clk         (clk),
    .enable      (in_reset || (write_access && address_q == 8'h01)),
    .test_enable (scan_en),
    .gated_clk   (lane_enable_clk)
  );

  ts_clock_gate u_slot_length_gate (
    .clk         (clk),
    .enable      (in_reset || (write_access && address_q == 8'h02)),
    .test_enable (scan_en),
    .gated_clk   (slot_length_clk)
  );

  ts_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (in_reset || (write_access && address_q == 8'h03)),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge lane_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable_q <= 4'hF;
    end else begin
      lane_enable_q <= wdata_q[3:0];
    end
  end

  always_ff @(posedge slot_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_length_q <= 9'd64;
    end else begin
      slot_length_q <= slot_length_value;
    end
  end

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_q <= 32'hE4E4_E4E4;
    end else begin
      map_q <= wdata_q;
    end
  end

  assign lane_enable = lane_enable_q;
  assign slot_length = slot_length_q;
  assign map = map_q;

  // status
  logic map_spread;

  assign map_spread = (map_q[31:8] == {3{map_q[7:0]}})
                    & (map_q[1:0] != map_q[3:2])
                    & (map_q[1:0] != map_q[5:4])
                    & (map_q[1:0] != map_q[7:6])
                    & (map_q[3:2] != map_q[5:4])
                    & (map_q[3:2] != map_q[7:6])
                    & (map_q[5:4] != map_q[7:6]);

  // counters
  // Lane counter 8n+k sits at 0x10 + 8n + k, output counter 2n+k at 0x30 + 2n + k.
  logic [31:0] lane_event;
  logic [7:0]  output_event;
  logic [31:0] lane_count [32];
  logic [31:0] output_count [8];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_event
    assign lane_event[8*lane +: 8] = {
      event_overflow[lane],
      event_truncated[lane],
      event_word_discard[lane],
      event_marker_discard[lane],
      event_decode_error[lane],
      event_crc_error[lane],
      event_word[lane],
      event_fragment[lane]
    };
    assign output_event[2*lane +: 2] = {event_out_word[lane], event_frame[lane]};
  end

  // a clear in the cycle of an event leaves 1
  for (genvar index = 0; index < 32; index++) begin : g_lane_counter
    logic        clear;
    logic        counter_clk;
    logic [31:0] count_q;

    assign clear = write_access && address_q == 8'(8'h10 + index);

    ts_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_event[index] | clear),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (clear) begin
        count_q <= {31'd0, lane_event[index]};
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign lane_count[index] = count_q;
  end

  for (genvar index = 0; index < 8; index++) begin : g_output_counter
    logic        clear;
    logic        counter_clk;
    logic [31:0] count_q;

    assign clear = write_access && address_q == 8'(8'h30 + index);

    ts_clock_gate u_gate (
      .clk         (clk),
      .enable      (output_event[index] | clear),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (clear) begin
        count_q <= {31'd0, output_event[index]};
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign output_count[index] = count_q;
  end

  // read data
  logic [31:0] read_value;
  logic [31:0] rdata_q;
  logic        rdata_clk;

  always_comb begin
    case (address_q) inside
      8'h00: read_value = IDENTIFIER;
      8'h01: read_value = {28'd0, lane_enable_q};
      8'h02: read_value = {23'd0, slot_length_q};
      8'h03: read_value = map_q;
      8'h04: read_value = {27'd0, map_spread, lane_reset};
      8'h05: read_value = {2'b0, free_pages[23:18], 2'b0, free_pages[17:12], 2'b0, free_pages[11:6], 2'b0, free_pages[5:0]};
      [8'h10:8'h2F]: read_value = lane_count[{address_q[5], address_q[3:0]}];
      [8'h30:8'h37]: read_value = output_count[address_q[2:0]];
      default: read_value = '0;
    endcase
  end

  ts_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= read_value;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

endmodule
