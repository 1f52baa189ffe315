module marialite_ts #(
  parameter int DEPTH = 14
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx0_clk,
  input  logic        rx0_rst_n,
  input  logic [31:0] rx0_data,
  input  logic [3:0]  rx0_flags,
  input  logic        rx1_clk,
  input  logic        rx1_rst_n,
  input  logic [31:0] rx1_data,
  input  logic [3:0]  rx1_flags,
  input  logic        rx2_clk,
  input  logic        rx2_rst_n,
  input  logic [31:0] rx2_data,
  input  logic [3:0]  rx2_flags,
  input  logic        rx3_clk,
  input  logic        rx3_rst_n,
  input  logic [31:0] rx3_data,
  input  logic [3:0]  rx3_flags,
  output logic [31:0] tx0_data,
  output logic        tx0_valid,
  output logic        tx0_start,
  output logic        tx0_end,
  input  logic        tx0_ready,
  output logic [31:0] tx1_data,
  output logic        tx1_valid,
  output logic        tx1_start,
  output logic        tx1_end,
  input  logic        tx1_ready,
  output logic [31:0] tx2_data,
  output logic        tx2_valid,
  output logic        tx2_start,
  output logic        tx2_end,
  input  logic        tx2_ready,
  output logic [31:0] tx3_data,
  output logic        tx3_valid,
  output logic        tx3_start,
  output logic        tx3_end,
  input  logic        tx3_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  // chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // core reset
  logic core_reset_n;

  ts_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // lane outputs
  logic [3:0]   head_valid;
  logic [127:0] head_data;
  logic [3:0]   head_start;
  logic [3:0]   head_end;
  logic [3:0]   head_err;
  logic [3:0]   head_loss;
  logic [3:0]   head_pop;
  logic [3:0]   lane_reset;
  logic [3:0]   event_overflow;

  // deskew write streams
  logic [3:0]   wr_valid;
  logic [127:0] wr_data;
  logic [3:0]   wr_first;
  logic [3:0]   wr_last;
  logic [3:0]   wr_err;
  logic [3:0]   wr_loss;
  logic [7:0]   wr_dest;
  logic [3:0]   wr_abort;
  logic [3:0]   event_fragment;
  logic [3:0]   event_marker_discard;
  logic [3:0]   deskew_word_discard;

  // fragment checks
  logic [3:0]   crc_bad;
  logic [3:0]   event_crc_error;
  logic [3:0]   event_decode_error;

  // queue managers
  logic [3:0]   write_enable;
  logic [39:0]  write_addr;
  logic [127:0] write_data;
  logic [3:0]   item_valid;
  logic [3:0]   item_word;
  logic [39:0]  item_addr;
  logic [3:0]   item_first;
  logic [3:0]   item_close;
  logic [3:0]   item_last;
  logic [3:0]   item_error;
  logic [39:0]  item_offset;
  logic [23:0]  free_pages;
  logic [3:0]   event_word;
  logic [3:0]   event_truncated;
  logic [3:0]   queue_word_discard;

  // read issue
  logic [7:0]   queue_next;
  logic         window_next;
  logic         close_next;
  logic [7:0]   item_dest;
  logic [11:0]  credit_level;
  logic [7:0]   credit_taken;
  logic [3:0]   credit_return;

  // bank read data
  logic [127:0] bank_data_low;
  logic [127:0] bank_data_high;
  logic [3:0]   bank_valid;
  logic [3:0]   bank_word;
  logic [3:0]   bank_select;
  logic [3:0]   bank_first;
  logic [3:0]   bank_close;
  logic [3:0]   bank_last;
  logic [3:0]   bank_error;
  logic [39:0]  bank_offset;
  logic [7:0]   bank_dest;

  // output registers
  logic [3:0]   output_valid;
  logic [3:0]   output_word;
  logic [3:0]   output_first;
  logic [3:0]   output_close;
  logic [3:0]   output_last;
  logic [3:0]   output_error;
  logic [39:0]  output_offset;
  logic [7:0]   output_source;
  logic [127:0] output_data;
  logic [3:0]   event_frame;
  logic [3:0]   event_out_word;

  // configuration
  logic [3:0]   lane_enable;
  logic [8:0]   slot_length;
  logic [31:0]  map;

  // lanes
  ts_lane_rx #(.DEPTH(DEPTH)) u_lane0 (
    .rx_clk         (rx0_clk),
    .rx_rst_n       (rx0_rst_n),
    .rx_data        (rx0_data),
    .rx_flags       (rx0_flags),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .head_valid     (head_valid[0]),
    .head_data      (head_data[0 +: 32]),
    .head_start     (head_start[0]),
    .head_end       (head_end[0]),
    .head_err       (head_err[0]),
    .head_loss      (head_loss[0]),
    .head_pop       (head_pop[0]),
    .lane_reset     (lane_reset[0]),
    .overflow_event (event_overflow[0])
  );

  ts_lane_rx #(.DEPTH(DEPTH)) u_lane1 (
    .rx_clk         (rx1_clk),
    .rx_rst_n       (rx1_rst_n),
    .rx_data        (rx1_data),
    .rx_flags       (rx1_flags),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .head_valid     (head_valid[1]),
    .head_data      (head_data[32 +: 32]),
    .head_start     (head_start[1]),
    .head_end       (head_end[1]),
    .head_err       (head_err[1]),
    .head_loss      (head_loss[1]),
    .head_pop       (head_pop[1]),
    .lane_reset     (lane_reset[1]),
    .overflow_event (event_overflow[1])
  );

  ts_lane_rx #(.DEPTH(DEPTH)) u_lane2 (
    .rx_clk         (rx2_clk),
    .rx_rst_n       (rx2_rst_n),
    .rx_data        (rx2_data),
    .rx_flags       (rx2_flags),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .head_valid     (head_valid[2]),
    .head_data      (head_data[64 +: 32]),
    .head_start     (head_start[2]),
    .head_end       (head_end[2]),
    .head_err       (head_err[2]),
    .head_loss      (head_loss[2]),
    .head_pop       (head_pop[2]),
    .lane_reset     (lane_reset[2]),
    .overflow_event (event_overflow[2])
  );

  ts_lane_rx #(.DEPTH(DEPTH)) u_lane3 (
    .rx_clk         (rx3_clk),
    .rx_rst_n       (rx3_rst_n),
    .rx_data        (rx3_data),
    .rx_flags       (rx3_flags),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .head_valid     (head_valid[3]),
    .head_data      (head_data[96 +: 32]),
    .head_start     (head_start[3]),
    .head_end       (head_end[3]),
    .head_err       (head_err[3]),
    .head_loss      (head_loss[3]),
    .head_pop       (head_pop[3]),
    .lane_reset     (lane_reset[3]),
    .overflow_event (event_overflow[3])
  );

  // alignment
  ts_deskew #(.DEPTH(DEPTH)) u_deskew (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .head_valid           (head_valid),
    .head_data            (head_data),
    .head_start           (head_start),
    .head_end             (head_end),
    .head_err             (head_err),
    .head_loss            (head_loss),
    .head_pop             (head_pop),
    .lane_reset           (lane_reset),
    .lane_enable          (lane_enable),
    .map                  (map),
    .wr_valid             (wr_valid),
    .wr_data              (wr_data),
    .wr_first             (wr_first),
    .wr_last              (wr_last),
    .wr_err               (wr_err),
    .wr_loss              (wr_loss),
    .wr_dest              (wr_dest),
    .wr_abort             (wr_abort),
    .event_fragment       (event_fragment),
    .event_marker_discard (event_marker_discard),
    .event_word_discard   (deskew_word_discard)
  );

  // fragment checks
  ts_crc_check u_crc0 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .in_valid           (wr_valid[0]),
    .in_first           (wr_first[0]),
    .in_last            (wr_last[0]),
    .in_err             (wr_err[0]),
    .in_loss            (wr_loss[0]),
    .in_written         (write_enable[0]),
    .scan_en            (scan_en),
    .in_data            (wr_data[0 +: 32]),
    .bad                (crc_bad[0]),
    .event_crc_error    (event_crc_error[0]),
    .event_decode_error (event_decode_error[0])
  );

  ts_crc_check u_crc1 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .in_valid           (wr_valid[1]),
    .in_first           (wr_first[1]),
    .in_last            (wr_last[1]),
    .in_err             (wr_err[1]),
    .in_loss            (wr_loss[1]),
    .in_written         (write_enable[1]),
    .scan_en            (scan_en),
    .in_data            (wr_data[32 +: 32]),
    .bad                (crc_bad[1]),
    .event_crc_error    (event_crc_error[1]),
    .event_decode_error (event_decode_error[1])
  );

  ts_crc_check u_crc2 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .in_valid           (wr_valid[2]),
    .in_first           (wr_first[2]),
    .in_last            (wr_last[2]),
    .in_err             (wr_err[2]),
    .in_loss            (wr_loss[2]),
    .in_written         (write_enable[2]),
    .scan_en            (scan_en),
    .in_data            (wr_data[64 +: 32]),
    .bad                (crc_bad[2]),
    .event_crc_error    (event_crc_error[2]),
    .event_decode_error (event_decode_error[2])
  );

  ts_crc_check u_crc3 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .in_valid           (wr_valid[3]),
    .in_first           (wr_first[3]),
    .in_last            (wr_last[3]),
    .in_err             (wr_err[3]),
    .in_loss            (wr_loss[3]),
    .in_written         (write_enable[3]),
    .scan_en            (scan_en),
    .in_data            (wr_data[96 +: 32]),
    .bad                (crc_bad[3]),
    .event_crc_error    (event_crc_error[3]),
    .event_decode_error (event_decode_error[3])
  );

  // queues
  ts_queue_manager u_queue0 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .wr_valid           (wr_valid[0]),
    .wr_data            (wr_data[0 +: 32]),
    .wr_first           (wr_first[0]),
    .wr_last            (wr_last[0]),
    .wr_dest            (wr_dest[0 +: 2]),
    .wr_abort           (wr_abort[0]),
    .crc_bad            (crc_bad[0]),
    .write_enable       (write_enable[0]),
    .write_addr         (write_addr[0 +: 10]),
    .write_data         (write_data[0 +: 32]),
    .queue_next         (queue_next[0 +: 2]),
    .window_next        (window_next),
    .close_next         (close_next),
    .credit_level       (credit_level[0 +: 3]),
    .credit_taken       (credit_taken[0 +: 2]),
    .item_valid         (item_valid[0]),
    .item_word          (item_word[0]),
    .item_addr          (item_addr[0 +: 10]),
    .item_first         (item_first[0]),
    .item_close         (item_close[0]),
    .item_dest          (item_dest[0 +: 2]),
    .item_last          (item_last[0]),
    .item_error         (item_error[0]),
    .item_offset        (item_offset[0 +: 10]),
    .free_pages         (free_pages[0 +: 6]),
    .event_word         (event_word[0]),
    .event_truncated    (event_truncated[0]),
    .event_word_discard (queue_word_discard[0])
  );

  ts_queue_manager u_queue1 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .wr_valid           (wr_valid[1]),
    .wr_data            (wr_data[32 +: 32]),
    .wr_first           (wr_first[1]),
    .wr_last            (wr_last[1]),
    .wr_dest            (wr_dest[2 +: 2]),
    .wr_abort           (wr_abort[1]),
    .crc_bad            (crc_bad[1]),
    .write_enable       (write_enable[1]),
    .write_addr         (write_addr[10 +: 10]),
    .write_data         (write_data[32 +: 32]),
    .queue_next         (queue_next[2 +: 2]),
    .window_next        (window_next),
    .close_next         (close_next),
    .credit_level       (credit_level[3 +: 3]),
    .credit_taken       (credit_taken[2 +: 2]),
    .item_valid         (item_valid[1]),
    .item_word          (item_word[1]),
    .item_addr          (item_addr[10 +: 10]),
    .item_first         (item_first[1]),
    .item_close         (item_close[1]),
    .item_dest          (item_dest[2 +: 2]),
    .item_last          (item_last[1]),
    .item_error         (item_error[1]),
    .item_offset        (item_offset[10 +: 10]),
    .free_pages         (free_pages[6 +: 6]),
    .event_word         (event_word[1]),
    .event_truncated    (event_truncated[1]),
    .event_word_discard (queue_word_discard[1])
  );

  ts_queue_manager u_queue2 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .wr_valid           (wr_valid[2]),
    .wr_data            (wr_data[64 +: 32]),
    .wr_first           (wr_first[2]),
    .wr_last            (wr_last[2]),
    .wr_dest            (wr_dest[4 +: 2]),
    .wr_abort           (wr_abort[2]),
    .crc_bad            (crc_bad[2]),
    .write_enable       (write_enable[2]),
    .write_addr         (write_addr[20 +: 10]),
    .write_data         (write_data[64 +: 32]),
    .queue_next         (queue_next[4 +: 2]),
    .window_next        (window_next),
    .close_next         (close_next),
    .credit_level       (credit_level[6 +: 3]),
    .credit_taken       (credit_taken[4 +: 2]),
    .item_valid         (item_valid[2]),
    .item_word          (item_word[2]),
    .item_addr          (item_addr[20 +: 10]),
    .item_first         (item_first[2]),
    .item_close         (item_close[2]),
    .item_dest          (item_dest[4 +: 2]),
    .item_last          (item_last[2]),
    .item_error         (item_error[2]),
    .item_offset        (item_offset[20 +: 10]),
    .free_pages         (free_pages[12 +: 6]),
    .event_word         (event_word[2]),
    .event_truncated    (event_truncated[2]),
    .event_word_discard (queue_word_discard[2])
  );

  ts_queue_manager u_queue3 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .wr_valid           (wr_valid[3]),
    .wr_data            (wr_data[96 +: 32]),
    .wr_first           (wr_first[3]),
    .wr_last            (wr_last[3]),
    .wr_dest            (wr_dest[6 +: 2]),
    .wr_abort           (wr_abort[3]),
    .crc_bad            (crc_bad[3]),
    .write_enable       (write_enable[3]),
    .write_addr         (write_addr[30 +: 10]),
    .write_data         (write_data[96 +: 32]),
    .queue_next         (queue_next[6 +: 2]),
    .window_next        (window_next),
    .close_next         (close_next),
    .credit_level       (credit_level[9 +: 3]),
    .credit_taken       (credit_taken[6 +: 2]),
    .item_valid         (item_valid[3]),
    .item_word          (item_word[3]),
    .item_addr          (item_addr[30 +: 10]),
    .item_first         (item_first[3]),
    .item_close         (item_close[3]),
    .item_dest          (item_dest[6 +: 2]),
    .item_last          (item_last[3]),
    .item_error         (item_error[3]),
    .item_offset        (item_offset[30 +: 10]),
    .free_pages         (free_pages[18 +: 6]),
    .event_word         (event_word[3]),
    .event_truncated    (event_truncated[3]),
    .event_word_discard (queue_word_discard[3])
  );

  // slots and read issue
  ts_slot_control u_slot (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .slot_length   (slot_length),
    .map           (map),
    .credit_taken  (credit_taken),
    .credit_return (credit_return),
    .queue_next    (queue_next),
    .window_next   (window_next),
    .close_next    (close_next),
    .credit_level  (credit_level)
  );

  // memories
  ts_bank_pair u_banks0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr[0 +: 10]),
    .write_data   (write_data[0 +: 32]),
    .item_valid   (item_valid[0]),
    .item_word    (item_word[0]),
    .item_addr    (item_addr[0 +: 10]),
    .item_first   (item_first[0]),
    .item_close   (item_close[0]),
    .item_last    (item_last[0]),
    .item_error   (item_error[0]),
    .item_offset  (item_offset[0 +: 10]),
    .item_dest    (item_dest[0 +: 2]),
    .data_low     (bank_data_low[0 +: 32]),
    .data_high    (bank_data_high[0 +: 32]),
    .out_valid    (bank_valid[0]),
    .out_word     (bank_word[0]),
    .out_bank     (bank_select[0]),
    .out_first    (bank_first[0]),
    .out_close    (bank_close[0]),
    .out_last     (bank_last[0]),
    .out_error    (bank_error[0]),
    .out_offset   (bank_offset[0 +: 10]),
    .out_dest     (bank_dest[0 +: 2])
  );

  ts_bank_pair u_banks1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr[10 +: 10]),
    .write_data   (write_data[32 +: 32]),
    .item_valid   (item_valid[1]),
    .item_word    (item_word[1]),
    .item_addr    (item_addr[10 +: 10]),
    .item_first   (item_first[1]),
    .item_close   (item_close[1]),
    .item_last    (item_last[1]),
    .item_error   (item_error[1]),
    .item_offset  (item_offset[10 +: 10]),
    .item_dest    (item_dest[2 +: 2]),
    .data_low     (bank_data_low[32 +: 32]),
    .data_high    (bank_data_high[32 +: 32]),
    .out_valid    (bank_valid[1]),
    .out_word     (bank_word[1]),
    .out_bank     (bank_select[1]),
    .out_first    (bank_first[1]),
    .out_close    (bank_close[1]),
    .out_last     (bank_last[1]),
    .out_error    (bank_error[1]),
    .out_offset   (bank_offset[10 +: 10]),
    .out_dest     (bank_dest[2 +: 2])
  );

  ts_bank_pair u_banks2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .write_enable (write_enable[2]),
    .write_addr   (write_addr[20 +: 10]),
    .write_data   (write_data[64 +: 32]),
    .item_valid   (item_valid[2]),
    .item_word    (item_word[2]),
    .item_addr    (item_addr[20 +: 10]),
    .item_first   (item_first[2]),
    .item_close   (item_close[2]),
    .item_last    (item_last[2]),
    .item_error   (item_error[2]),
    .item_offset  (item_offset[20 +: 10]),
    .item_dest    (item_dest[4 +: 2]),
    .data_low     (bank_data_low[64 +: 32]),
    .data_high    (bank_data_high[64 +: 32]),
    .out_valid    (bank_valid[2]),
    .out_word     (bank_word[2]),
    .out_bank     (bank_select[2]),
    .out_first    (bank_first[2]),
    .out_close    (bank_close[2]),
    .out_last     (bank_last[2]),
    .out_error    (bank_error[2]),
    .out_offset   (bank_offset[20 +: 10]),
    .out_dest     (bank_dest[4 +: 2])
  );

  ts_bank_pair u_banks3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .write_enable (write_enable[3]),
    .write_addr   (write_addr[30 +: 10]),
    .write_data   (write_data[96 +: 32]),
    .item_valid   (item_valid[3]),
    .item_word    (item_word[3]),
    .item_addr    (item_addr[30 +: 10]),
    .item_first   (item_first[3]),
    .item_close   (item_close[3]),
    .item_last    (item_last[3]),
    .item_error   (item_error[3]),
    .item_offset  (item_offset[30 +: 10]),
    .item_dest    (item_dest[6 +: 2]),
    .data_low     (bank_data_low[96 +: 32]),
    .data_high    (bank_data_high[96 +: 32]),
    .out_valid    (bank_valid[3]),
    .out_word     (bank_word[3]),
    .out_bank     (bank_select[3]),
    .out_first    (bank_first[3]),
    .out_close    (bank_close[3]),
    .out_last     (bank_last[3]),
    .out_error    (bank_error[3]),
    .out_offset   (bank_offset[30 +: 10]),
    .out_dest     (bank_dest[6 +: 2])
  );

  // crossbar
  ts_crossbar u_crossbar (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .data_low   (bank_data_low),
    .data_high  (bank_data_high),
    .in_valid   (bank_valid),
    .in_word    (bank_word),
    .in_bank    (bank_select),
    .in_first   (bank_first),
    .in_close   (bank_close),
    .in_last    (bank_last),
    .in_error   (bank_error),
    .in_offset  (bank_offset),
    .in_dest    (bank_dest),
    .out_valid  (output_valid),
    .out_word   (output_word),
    .out_first  (output_first),
    .out_close  (output_close),
    .out_last   (output_last),
    .out_error  (output_error),
    .out_offset (output_offset),
    .out_source (output_source),
    .out_data   (output_data)
  );

  // outputs
  ts_output_stage u_output0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .item_valid     (output_valid[0]),
    .item_word      (output_word[0]),
    .item_first     (output_first[0]),
    .item_close     (output_close[0]),
    .item_last      (output_last[0]),
    .item_error     (output_error[0]),
    .item_offset    (output_offset[0 +: 10]),
    .item_source    (output_source[0 +: 2]),
    .item_data      (output_data[0 +: 32]),
    .tx_data        (tx0_data),
    .tx_valid       (tx0_valid),
    .tx_start       (tx0_start),
    .tx_end         (tx0_end),
    .tx_ready       (tx0_ready),
    .credit_return  (credit_return[0]),
    .event_frame    (event_frame[0]),
    .event_out_word (event_out_word[0])
  );

  ts_output_stage u_output1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .item_valid     (output_valid[1]),
    .item_word      (output_word[1]),
    .item_first     (output_first[1]),
    .item_close     (output_close[1]),
    .item_last      (output_last[1]),
    .item_error     (output_error[1]),
    .item_offset    (output_offset[10 +: 10]),
    .item_source    (output_source[2 +: 2]),
    .item_data      (output_data[32 +: 32]),
    .tx_data        (tx1_data),
    .tx_valid       (tx1_valid),
    .tx_start       (tx1_start),
    .tx_end         (tx1_end),
    .tx_ready       (tx1_ready),
    .credit_return  (credit_return[1]),
    .event_frame    (event_frame[1]),
    .event_out_word (event_out_word[1])
  );

  ts_output_stage u_output2 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .item_valid     (output_valid[2]),
    .item_word      (output_word[2]),
    .item_first     (output_first[2]),
    .item_close     (output_close[2]),
    .item_last      (output_last[2]),
    .item_error     (output_error[2]),
    .item_offset    (output_offset[20 +: 10]),
    .item_source    (output_source[4 +: 2]),
    .item_data      (output_data[64 +: 32]),
    .tx_data        (tx2_data),
    .tx_valid       (tx2_valid),
    .tx_start       (tx2_start),
    .tx_end         (tx2_end),
    .tx_ready       (tx2_ready),
    .credit_return  (credit_return[2]),
    .event_frame    (event_frame[2]),
    .event_out_word (event_out_word[2])
  );

  ts_output_stage u_output3 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .item_valid     (output_valid[3]),
    .item_word      (output_word[3]),
    .item_first     (output_first[3]),
    .item_close     (output_close[3]),
    .item_last      (output_last[3]),
    .item_error     (output_error[3]),
    .item_offset    (output_offset[30 +: 10]),
    .item_source    (output_source[6 +: 2]),
    .item_data      (output_data[96 +: 32]),
    .tx_data        (tx3_data),
    .tx_valid       (tx3_valid),
    .tx_start       (tx3_start),
    .tx_end         (tx3_end),
    .tx_ready       (tx3_ready),
    .credit_return  (credit_return[3]),
    .event_frame    (event_frame[3]),
    .event_out_word (event_out_word[3])
  );

  // registers and counters
  ts_regs #(.DEPTH(DEPTH)) u_regs (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .lane_enable          (lane_enable),
    .slot_length          (slot_length),
    .map                  (map),
    .lane_reset           (lane_reset),
    .free_pages           (free_pages),
    .event_fragment       (event_fragment),
    .event_word           (event_word),
    .event_crc_error      (event_crc_error),
    .event_decode_error   (event_decode_error),
    .event_marker_discard (event_marker_discard),
    .event_word_discard   (deskew_word_discard | queue_word_discard),
    .event_truncated      (event_truncated),
    .event_overflow       (event_overflow),
    .event_frame          (event_frame),
    .event_out_word       (event_out_word)
  );

  assign scan_out = '0;

endmodule
