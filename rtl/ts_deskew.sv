module ts_deskew #(
  parameter int DEPTH = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    head_valid,
  input  logic [127:0]  head_data,
  input  logic [3:0]    head_start,
  input  logic [3:0]    head_end,
  input  logic [3:0]    head_err,
  input  logic [3:0]    head_loss,
  output logic [3:0]    head_pop,
  input  logic [3:0]    lane_reset,
  input  logic [3:0]    lane_enable,
  input  logic [31:0]   map,
  output logic [3:0]    wr_valid,
  output logic [127:0]  wr_data,
  output logic [3:0]    wr_first,
  output logic [3:0]    wr_last,
  output logic [3:0]    wr_err,
  output logic [3:0]    wr_loss,
  output logic [7:0]    wr_dest,
  output logic [3:0]    wr_abort,
  output logic [3:0]    event_fragment,
  output logic [3:0]    event_marker_discard,
  output logic [3:0]    event_word_discard
);

  // Round length in core cycles: DEPTH/2 + 1 lane words at 80 MHz, rounded
  // up. The extra word covers the phase between two lane clocks, so markers
  // sent DEPTH/2 words apart are always aligned.
  localparam int TIMEOUT = ((DEPTH + 2) * 6250 + 8695) / 8696;
  localparam int TIMER_WIDTH = $clog2(TIMEOUT + 1);

  // lane pairs for the number compares
  localparam int PAIRS = 6;
  localparam int FIRST [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int SECOND [PAIRS] = '{1, 2, 3, 2, 3, 3};

  // {same, first older, second older}, modulo 2^32 within half the range
  function automatic logic [2:0] order(input logic [31:0] first, input logic [31:0] second);
    logic low_same;
    logic same;
    logic borrow;
    logic sign;
    low_same = first[30:0] == second[30:0];
    same = low_same & (first[31] == second[31]);
    borrow = second[30:0] < first[30:0];
    sign = second[31] ^ first[31] ^ borrow;
    return {same, ~same & ~sign, sign & ~low_same};
  endfunction

  function automatic logic is_newer(input logic [31:0] reference, input logic [31:0] value);
    logic borrow;
    logic sign;
    borrow = value[30:0] < reference[30:0];
    sign = value[31] ^ reference[31] ^ borrow;
    return (value != reference) & ~sign;
  endfunction

  logic [31:0] number [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_number
    assign number[lane] = head_data[32*lane +: 32];
  end

  // lane view
  logic [3:0] open_q;
  logic [3:0] rejoin_q;
  logic [3:0] ready_q;
  logic [3:0] newer_q;
  logic [3:0] at_last_q;
  logic [3:0] active;
  logic [3:0] disabled;
  logic [3:0] marker;
  logic [3:0] word;
  logic [3:0] candidate;

  assign active = lane_enable & ~lane_reset;
  assign disabled = ~lane_enable & ~lane_reset;
  assign marker = head_valid & head_start;
  assign word = head_valid & ~head_start;
  assign candidate = active & marker & ~open_q;

  // compare stage
  // Every held marker is compared with the others and with the last
  // released number one cycle before the round can use it.
  logic [31:0]     last_q;
  logic            released_any_q;
  logic [PAIRS-1:0] pair_same_q;
  logic [PAIRS-1:0] pair_first_older_q;
  logic [PAIRS-1:0] pair_second_older_q;
  logic [1:0]      lookup_q [4];
  logic [3:0]      newer;
  logic [3:0]      at_last;
  logic [1:0]      lookup [4];
  logic [2:0]      pair_order [PAIRS];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_compare
    assign newer[lane] = ~released_any_q | is_newer(last_q, number[lane]);
    assign at_last[lane] = released_any_q & (number[lane] == last_q);
    assign lookup[lane] = map[2*number[lane][3:0] +: 2];
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair_compare
    assign pair_order[pair] = order(number[FIRST[pair]], number[SECOND[pair]]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_q <= '0;
      at_last_q <= '0;
      pair_same_q <= '0;
      pair_first_older_q <= '0;
      pair_second_older_q <= '0;
      lookup_q <= '{default: '0};
    end else begin
      newer_q <= newer;
      at_last_q <= at_last;
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_same_q[pair] <= pair_order[pair][2];
        pair_first_older_q[pair] <= pair_order[pair][1];
        pair_second_older_q[pair] <= pair_order[pair][0];
      end
      lookup_q <= lookup;
    end
  end

  // compare matrices
  logic [3:0] same [4];
  logic [3:0] older [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      same[lane] = 4'b0;
      older[lane] = 4'b0;
      same[lane][lane] = 1'b1;
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      same[FIRST[pair]][SECOND[pair]] = pair_same_q[pair];
      same[SECOND[pair]][FIRST[pair]] = pair_same_q[pair];
      older[FIRST[pair]][SECOND[pair]] = pair_first_older_q[pair];
      older[SECOND[pair]][FIRST[pair]] = pair_second_older_q[pair];
    end
  end

  // round control
  logic [3:0]             joined;
  logic [3:0]             stale;
  logic                   all_held;
  logic                   any_held;
  logic                   round_q;
  logic [TIMER_WIDTH-1:0] timer_q;
  logic                   decide;

  // after a reset or a disable, a first marker of a released timeframe is dropped at once
  assign joined = ready_q & active & head_valid & (~rejoin_q | newer_q);
  assign stale = ready_q & active & head_valid & rejoin_q & ~newer_q;
  assign all_held = &(joined | ~active);
  assign any_held = |joined;
  assign decide = any_held & (all_held | (round_q & (timer_q == TIMER_WIDTH'(TIMEOUT))));

  // agreement of every taking-part lane
  logic agree;

  always_comb begin
    agree = all_held;
    for (int pair = 0; pair < PAIRS; pair++) begin
      agree = agree & (~joined[FIRST[pair]] | ~joined[SECOND[pair]] | pair_same_q[pair]);
    end
  end

  // majority vote
  // A marker that is not newer than the last release votes only when every
  // taking-part lane holds the same number, so a restarted numbering is still
  // released while a late lane's marker is not.
  logic [3:0] voter;
  logic [2:0] votes [4];
  logic [3:0] win;
  logic [3:0] backed;

  assign voter = ready_q & (newer_q | ({4{agree}} & ~at_last_q));

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      votes[lane] = 3'd0;
      for (int other = 0; other < 4; other++) begin
        votes[lane] = votes[lane] + {2'b0, voter[other] & same[lane][other]};
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      backed[lane] = votes[lane] > 3'd1;
      win[lane] = voter[lane];
      for (int other = 0; other < 4; other++) begin
        if (other != lane) begin
          win[lane] = win[lane] & (~voter[other] | same[lane][other] | (votes[lane] > votes[other]) | ((votes[lane] == votes[other]) & older[lane][other]));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_q <= 1'b0;
      timer_q <= '0;
    end else if (decide || !any_held) begin
      round_q <= 1'b0;
      timer_q <= '0;
    end else begin
      round_q <= 1'b1;
      timer_q <= timer_q + 1'b1;
    end
  end

  // lane actions
  logic [3:0] release_lane;
  logic [3:0] stream;
  logic [3:0] abort;
  logic [3:0] marker_discard;
  logic [3:0] word_discard;

  assign release_lane = {4{decide}} & joined & win;
  assign stream = active & word & open_q;
  assign abort = open_q & (~active | marker);
  assign marker_discard = ({4{decide}} & joined & ~win) | stale | (disabled & marker);
  assign word_discard = (active & word & ~open_q) | (disabled & word);
  assign head_pop = ({4{decide}} & joined) | stale | (active & word) | (disabled & head_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      open_q <= '0;
      rejoin_q <= '0;
    end else begin
      ready_q <= candidate & ~stale & ~{4{decide}};
      open_q <= release_lane | (open_q & ~abort & ~(stream & head_end));
      rejoin_q <= ~active | (rejoin_q & ~(ready_q & head_valid));
    end
  end

  // last released number
  // A lone lane's release does not move it while other lanes take part, so
  // one corrupted marker cannot hold back later timeframes.
  logic [31:0] release_number;
  logic        confirm;
  logic        forget;
  logic        last_clk;

  assign confirm = |(release_lane & (backed | {4{agree}}));
  assign forget = ~|active;

  always_comb begin
    release_number = '0;
    for (int lane = 0; lane < 4; lane++) begin
      release_number = release_number | (number[lane] & {32{release_lane[lane]}});
    end
  end

  ts_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (confirm | forget),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= '0;
      released_any_q <= 1'b0;
    end else if (forget) begin
      released_any_q <= 1'b0;
    end else begin
      last_q <= release_number;
      released_any_q <= 1'b1;
    end
  end

  // write streams
  logic [3:0]   wr_valid_q;
  logic [127:0] wr_data_q;
  logic [3:0]   wr_first_q;
  logic [3:0]   wr_last_q;
  logic [3:0]   wr_err_q;
  logic [3:0]   wr_loss_q;
  logic [1:0]   wr_dest_q [4];
  logic [3:0]   wr_abort_q;
  logic [3:0]   event_fragment_q;
  logic [3:0]   event_marker_discard_q;
  logic [3:0]   event_word_discard_q;

  always_ff @(posedge clk) begin
    wr_data_q <= head_data;
    wr_err_q <= head_err;
    wr_loss_q <= head_loss;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid_q <= '0;
      wr_first_q <= '0;
      wr_last_q <= '0;
      wr_abort_q <= '0;
      wr_dest_q <= '{default: '0};
      event_fragment_q <= '0;
      event_marker_discard_q <= '0;
      event_word_discard_q <= '0;
    end else begin
      wr_valid_q <= release_lane | stream;
      wr_first_q <= release_lane;
      wr_last_q <= stream & head_end;
      wr_abort_q <= abort;
      for (int lane = 0; lane < 4; lane++) begin
        if (release_lane[lane]) begin
          wr_dest_q[lane] <= lookup_q[lane];
        end
      end
      event_fragment_q <= release_lane;
      event_marker_discard_q <= marker_discard;
      event_word_discard_q <= word_discard;
    end
  end

  assign wr_valid = wr_valid_q;
  assign wr_data = wr_data_q;
  assign wr_first = wr_first_q;
  assign wr_last = wr_last_q;
  assign wr_err = wr_err_q;
  assign wr_loss = wr_loss_q;
  assign wr_dest = {wr_dest_q[3], wr_dest_q[2], wr_dest_q[1], wr_dest_q[0]};
  assign wr_abort = wr_abort_q;
  assign event_fragment = event_fragment_q;
  assign event_marker_discard = event_marker_discard_q;
  assign event_word_discard = event_word_discard_q;

endmodule
