module marialite_ts_tb;
  import ts_bench_pkg::*;

  localparam bit [7:0] ADDRESS_ID = 8'h00;
  localparam bit [7:0] ADDRESS_LANE_ENABLE = 8'h01;
  localparam bit [7:0] ADDRESS_SLOT_LENGTH = 8'h02;
  localparam bit [7:0] ADDRESS_MAP = 8'h03;
  localparam bit [7:0] ADDRESS_STATUS = 8'h04;
  localparam bit [7:0] ADDRESS_FREE_PAGES = 8'h05;
  localparam bit [31:0] ID_VALUE = 32'h4D54_5301;
  localparam bit [31:0] MAP_RESET = 32'hE4E4_E4E4;
  localparam bit [31:0] ALL_PAGES_FREE = 32'h2020_2020;

  localparam int FRAGMENTS = 0;
  localparam int WORDS = 1;
  localparam int CRC_ERRORS = 2;
  localparam int DECODE_ERRORS = 3;
  localparam int MARKERS_DISCARDED = 4;
  localparam int WORDS_DISCARDED = 5;
  localparam int TRUNCATED = 6;
  localparam int OVERFLOWS = 7;

  // lane words driven this many core cycles before a slot boundary are queued by then
  // tolerated lane skew, DEPTH/2 words at DEPTH 14
  localparam int SKEW_WORDS = 7;
  localparam int QUEUE_MARGIN = 48;
  localparam int FIRST_WORD_LIMIT = 6;
  localparam int FRAME_GAP_LIMIT = 4;
  // last read of a slot lands at the pin from boundary - 2 on, the next slot's first word by boundary + 6
  localparam int SLOT_TURN_LIMIT = 8;
  localparam real FAST_LANE_NS = 12.498;
  localparam real SLOW_LANE_NS = 12.5025;
  // 80 MHz plus and minus exactly 100 ppm, with +lane_ppm=100
  localparam real EXACT_FAST_NS = 12.49875;
  localparam real EXACT_SLOW_NS = 12.50125;
  localparam real WORKLOAD_PERIOD_NS = 9620.0;
  // timeframes of at most 64 words
  localparam real SHORT_PERIOD_NS = 1500.0;
  // core cycles from a lane word at the pins to its bank write, 7 to 8 without skew, with margin
  localparam int WRITE_DELAY_MIN = 4;
  localparam int WRITE_DELAY_MAX = 16;
  // seed 3 puts marker 2CDA_54AC at word 208 of the burst, far ahead of the timeframes after it
  localparam bit [31:0] NOISE_SEED = 32'h0000_0003;
  localparam int NOISE_WORDS = 300;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] rx_clk = 4'h0;
  logic [3:0] rx_rst_n = 4'h0;
  logic [31:0] rx_data [4];
  logic [3:0] rx_flags [4];
  wire [31:0] tx_data [4];
  wire [3:0] tx_valid;
  wire [3:0] tx_start;
  wire [3:0] tx_end;
  logic [3:0] tx_ready = 4'hF;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic test_mode = 1'b0;
  wire [11:0] scan_out;

  marialite_ts dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx0_clk(rx_clk[0]),
    .rx0_rst_n(rx_rst_n[0]),
    .rx0_data(rx_data[0]),
    .rx0_flags(rx_flags[0]),
    .rx1_clk(rx_clk[1]),
    .rx1_rst_n(rx_rst_n[1]),
    .rx1_data(rx_data[1]),
    .rx1_flags(rx_flags[1]),
    .rx2_clk(rx_clk[2]),
    .rx2_rst_n(rx_rst_n[2]),
    .rx2_data(rx_data[2]),
    .rx2_flags(rx_flags[2]),
    .rx3_clk(rx_clk[3]),
    .rx3_rst_n(rx_rst_n[3]),
    .rx3_data(rx_data[3]),
    .rx3_flags(rx_flags[3]),
    .tx0_data(tx_data[0]),
    .tx0_valid(tx_valid[0]),
    .tx0_start(tx_start[0]),
    .tx0_end(tx_end[0]),
    .tx0_ready(tx_ready[0]),
    .tx1_data(tx_data[1]),
    .tx1_valid(tx_valid[1]),
    .tx1_start(tx_start[1]),
    .tx1_end(tx_end[1]),
    .tx1_ready(tx_ready[1]),
    .tx2_data(tx_data[2]),
    .tx2_valid(tx_valid[2]),
    .tx2_start(tx_start[2]),
    .tx2_end(tx_end[2]),
    .tx2_ready(tx_ready[2]),
    .tx3_data(tx_data[3]),
    .tx3_valid(tx_valid[3]),
    .tx3_start(tx_start[3]),
    .tx3_end(tx_end[3]),
    .tx3_ready(tx_ready[3]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(12'h000),
    .scan_out(scan_out)
  );

  // bench state
  longint cycle = 0;
  int error_count = 0;
  string test_name = "workload";
  bit [31:0] random_state = 32'h1234_5678;
  real lane_period [4];

  bit [31:0] map_model = MAP_RESET;
  int slot_model = 64;
  int epoch = 0;

  fragment all_frags [$];
  fragment lane_plan [4][$];
  fragment lane_frags [4][$];
  fragment lane_current [4];
  fragment open_frag [4][4];
  int next_index [4][4];
  frame_record frames [$];
  segment segments [$];

  longint out_frames [4];
  longint out_words [4];
  int lane_probes [4];
  bit probe_after_reset [4];
  bit lane_measure [4];
  longint lane_edges [4];
  longint lane_busy [4];

  // random words and flags of a failing receive PHY, from a seed of their own
  int noise_words [4] = '{0, 0, 0, 0};
  bit noise_source [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit noise_plain [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit [31:0] noise_state = NOISE_SEED;

  int ready_mode = 0;
  int ready_percent = 100;
  int episode_length = 5120;
  int busy_length = 768;
  int sweep_period = 64;
  int sweep_width = 20;
  int sweep_step = 13;
  longint ready_low_start [4][$];
  longint ready_low_end [4][$];
  bit ready_low_now [4];
  longint ready_low_since [4];

  bit [31:0] last_read_value = 32'h0;
  bit read_value_valid = 1'b0;

  longint expect_low [4][8];
  longint expect_high [4][8];

  bit verbose = 1'b0;
  int descriptor_only_frames = 0;
  int page_end_frames = 0;
  int max_frame_gap = 0;
  int max_slot_turn = 0;

  // test mode intervals in core cycles, the last one open while test_mode is high
  longint test_mode_from [$];
  longint test_mode_to [$];
  int lost_checked [4][2];

  // failure reporting
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
  endfunction

  initial begin
    wait (error_count > 0);
    #20000.0;
    $display("BENCH FAIL run stopped after %0d errors", error_count);
    $finish;
  end

  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns))
      limit_ns = 4_000_000;
    #(limit_ns * 1.0);
    $display("BENCH FAIL watchdog: run still busy after %0d ns", limit_ns);
    $finish;
  end

  // random numbers
  function automatic bit [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // map helpers
  function automatic int map_entry(bit [31:0] value, int index);
    return int'(value[2 * index +: 2]);
  endfunction

  function automatic bit map_spread(bit [31:0] value);
    bit [3:0] seen;
    seen = 4'h0;
    for (int k = 0; k < 16; k++)
      if (map_entry(value, k) != map_entry(value, k % 4))
        return 1'b0;
    for (int k = 0; k < 4; k++)
      seen[map_entry(value, k)] = 1'b1;
    return seen == 4'hF;
  endfunction

  function automatic int map_dest(bit [31:0] number);
    return map_entry(map_model, int'(number % 16));
  endfunction

  // clocks
  real core_period = 8.696;
  real lane_edge_ns [4];

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.696;
    core_period = period;
    forever begin
      #(period / 2.0);
      core_clk = ~core_clk;
    end
  end

  int lane_ppm = 0;

  initial begin
    void'($value$plusargs("lane_ppm=%d", lane_ppm));
    if (lane_ppm != 0 && lane_ppm != 100)
      fail($sformatf("+lane_ppm=%0d is not supported, only 100", lane_ppm));
    for (int lane = 0; lane < 4; lane++)
      if (lane_ppm == 100)
        lane_period[lane] = lane % 2 == 0 ? EXACT_FAST_NS : EXACT_SLOW_NS;
      else
        lane_period[lane] = lane % 2 == 0 ? FAST_LANE_NS : SLOW_LANE_NS;
  end

  // 12.5025 ns is kept on average with 1 ps steps
  task automatic run_lane_clock(int lane);
    bit toggle;
    int step;
    toggle = 1'b0;
    step = 0;
    #(1.3 + 3.1 * lane);
    forever begin
      rx_clk[lane] = 1'b1;
      if (lane_ppm == 100) begin
        // one period in four is 1 ps shorter (fast lanes) or longer (slow lanes)
        if (lane % 2 == 0) begin
          #6.249;
          rx_clk[lane] = 1'b0;
          if (step == 3)
            #6.249;
          else
            #6.250;
        end else begin
          #6.251;
          rx_clk[lane] = 1'b0;
          if (step == 3)
            #6.251;
          else
            #6.250;
        end
        step = (step + 1) % 4;
      end else if (lane % 2 == 0) begin
        #6.249;
        rx_clk[lane] = 1'b0;
        #6.249;
      end else begin
        #6.251;
        rx_clk[lane] = 1'b0;
        if (toggle)
          #6.252;
        else
          #6.251;
        toggle = ~toggle;
      end
    end
  endtask

  for (genvar lane = 0; lane < 4; lane++) begin : lane_clocks
    initial run_lane_clock(lane);
    initial drive_lane(lane);
  end

  // fragments
  function automatic fragment make_fragment(int lane, bit [31:0] number, int length);
    fragment f;
    bit [31:0] crc;
    bit [31:0] word;
    f = new();
    f.id = all_frags.size();
    f.lane = lane;
    f.number = number;
    crc = 32'hFFFF_FFFF;
    f.data.push_back(number);
    f.flags.push_back(4'b0010);
    f.gap.push_back(0);
    crc = crc_step(crc, number);
    for (int k = 1; k < length - 1; k++) begin
      word = random_next();
      f.data.push_back(word);
      f.flags.push_back(4'b0000);
      f.gap.push_back(0);
      crc = crc_step(crc, word);
    end
    f.data.push_back(~crc);
    f.flags.push_back(4'b0100);
    f.gap.push_back(0);
    all_frags.push_back(f);
    return f;
  endfunction

  function automatic real lane_start(int lane, real frame_ns, int skew);
    if (skew == 0)
      return frame_ns;
    return frame_ns + (skew - 1) * lane_period[lane] + 0.01;
  endfunction

  function automatic fragment plan(int lane, bit [31:0] number, int length, real frame_ns, int skew);
    fragment f;
    f = make_fragment(lane, number, length);
    f.start_ns = lane_start(lane, frame_ns, skew);
    lane_plan[lane].push_back(f);
    return f;
  endfunction

  function automatic void set_crc_bad(fragment f);
    f.data[f.data.size() - 1] = f.data[f.data.size() - 1] ^ 32'h0000_0100;
    f.crc_bad = 1'b1;
    f.kind = EXPECT_BAD;
  endfunction

  function automatic void set_error_word(fragment f, int index);
    f.flags[index][3] = 1'b1;
    f.error_words++;
    f.kind = EXPECT_BAD;
  endfunction

  function automatic void set_no_end(fragment f);
    f.flags[f.data.size() - 1] = 4'b0000;
    f.kind = EXPECT_NOEND;
  endfunction

  // lane driver, data changes 2 ns after the lane clock edge
  function automatic void drive_skip(int lane);
    bit [31:0] value;
    value = random_next();
    rx_data[lane] = random_next();
    rx_flags[lane] = {value[2:0], 1'b1};
  endfunction

  function automatic void drive_garbage(int lane);
    bit [31:0] value;
    value = random_next();
    rx_data[lane] = random_next();
    rx_flags[lane] = {value[0], 3'b000};
  endfunction

  function automatic bit [31:0] noise_next();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  function automatic void drive_noise(int lane);
    bit [31:0] value;
    value = noise_next();
    rx_data[lane] = noise_next();
    rx_flags[lane] = noise_plain[lane] ? 4'b0000 : value[3:0];
  endfunction

  function automatic void start_fragment(int lane, fragment f);
    if (f.dest == -2)
      f.dest = map_dest(f.number);
    f.epoch = epoch;
    f.marker_driven = 1'b1;
    f.marker_ns = $realtime;
    lane_frags[lane].push_back(f);
    if (f.measure_open)
      lane_measure[lane] = 1'b1;
    if (f.measure_close)
      lane_measure[lane] = 1'b0;
  endfunction

  task automatic drive_lane(int lane);
    fragment f;
    int index;
    int gap;
    bit was_low;
    bit fresh;
    f = null;
    index = 0;
    gap = 0;
    was_low = 1'b0;
    fresh = 1'b0;
    rx_data[lane] = 32'h0;
    rx_flags[lane] = 4'b0001;
    forever begin
      @(posedge rx_clk[lane]);
      lane_edge_ns[lane] = $realtime;
      if (!rx_rst_n[lane]) begin
        was_low = 1'b1;
        if (f != null) begin
          f = null;
          lane_current[lane] = null;
        end
        #2.0;
        drive_garbage(lane);
        continue;
      end
      if (was_low) begin
        // the word sampled at the second edge after the reset must be ignored
        was_low = 1'b0;
        fresh = 1'b1;
        #2.0;
        drive_garbage(lane);
        continue;
      end
      if (fresh && probe_after_reset[lane]) begin
        // the word sampled at the third edge is taken, and counted as discarded
        fresh = 1'b0;
        probe_after_reset[lane] = 1'b0;
        lane_probes[lane]++;
        #2.0;
        rx_data[lane] = random_next();
        rx_flags[lane] = 4'b0000;
        continue;
      end
      fresh = 1'b0;
      if (f == null && noise_words[lane] > 0) begin
        #2.0;
        drive_noise(lane);
        noise_words[lane]--;
        continue;
      end
      if (f == null && lane_plan[lane].size() > 0 && lane_plan[lane][0].start_ns <= $realtime) begin
        f = lane_plan[lane].pop_front();
        index = 0;
        gap = f.gap[0];
        start_fragment(lane, f);
        lane_current[lane] = f;
      end
      if (lane_measure[lane])
        lane_edges[lane]++;
      #2.0;
      if (f != null && gap == 0) begin
        rx_data[lane] = f.data[index];
        rx_flags[lane] = f.flags[index];
        f.drive_cycle.push_back(cycle);
        f.driven++;
        if (lane_measure[lane])
          lane_busy[lane]++;
        index++;
        if (index == f.data.size()) begin
          f = null;
          lane_current[lane] = null;
        end else begin
          gap = f.gap[index];
        end
      end else begin
        if (f != null)
          gap--;
        drive_skip(lane);
      end
    end
  endtask

  // ready patterns
  function automatic void drive_ready();
    for (int o = 0; o < 4; o++) begin
      if (ready_mode == 2) begin
        tx_ready[o] = 1'b0;
      end else if (ready_mode == 0 || (cycle + o * episode_length / 4) % episode_length >= busy_length) begin
        tx_ready[o] = 1'b1;
      end else begin
        longint turn;
        longint phase;
        longint window;
        turn = (cycle + 5 * o) / sweep_period;
        phase = (cycle + 5 * o) % sweep_period;
        window = (turn * sweep_step) % sweep_period;
        if (((phase - window + sweep_period) % sweep_period) < sweep_width)
          tx_ready[o] = 1'b0;
        else
          tx_ready[o] = random_range(0, 99) < ready_percent;
      end
    end
  endfunction

  real core_rise_ns = 0.0;

  always @(posedge core_clk)
    core_rise_ns = $realtime;

  // Ready changes 1.5 ns after each core edge. While it is held high the
  // process sleeps, because a wake-up in every core cycle costs simulation
  // time in every run, and it resumes in the same cycle as it would have.
  initial begin
    forever begin
      if (ready_mode == 0 && tx_ready == 4'hF) begin
        wait (ready_mode != 0);
        if ($realtime - core_rise_ns < 1.5) begin
          #(core_rise_ns + 1.5 - $realtime);
          drive_ready();
        end
      end
      @(posedge core_clk);
      #1.5;
      drive_ready();
    end
  end

  // a skid backlog left by ready low drains by about one word per slot end
  function automatic longint recovery_cycles(longint length);
    return 12 * length + 16;
  endfunction

  function automatic bit ready_high_between(int o, longint first, longint last);
    int low;
    int high;
    int middle;
    if (ready_low_now[o] && ready_low_since[o] <= last)
      return 1'b0;
    // last interval that starts at or before the window end
    low = 0;
    high = ready_low_start[o].size() - 1;
    while (low <= high) begin
      middle = (low + high) / 2;
      if (ready_low_start[o][middle] <= last)
        low = middle + 1;
      else
        high = middle - 1;
    end
    if (high < 0)
      return 1'b1;
    return ready_low_end[o][high] < first;
  endfunction

  // segments of constant slot length and rotation order
  function automatic void new_segment();
    segment s;
    int previous_length;
    previous_length = 256;
    if (segments.size() > 0) begin
      previous_length = segments[segments.size() - 1].length;
      if (segments[segments.size() - 1].stop > cycle)
        segments[segments.size() - 1].stop = cycle;
    end
    s = new();
    s.start = cycle;
    s.check_from = cycle + 2 * previous_length + 2 * slot_model + 40;
    s.stop = 64'h7FFF_FFFF_FFFF_FFFF;
    s.length = slot_model;
    for (int k = 0; k < 4; k++)
      s.order[k] = map_spread(map_model) ? map_entry(map_model, k) : k;
    segments.push_back(s);
  endfunction

  function automatic void end_segment();
    if (segments.size() > 0 && segments[segments.size() - 1].stop > cycle)
      segments[segments.size() - 1].stop = cycle;
  endfunction

  // output monitor
  bit held [4];
  bit [33:0] held_word [4];
  longint present [4];
  bit in_frame [4];
  bit [31:0] assembly [4][$];
  longint assembly_cycle [4][$];

  function automatic fragment find_fragment(int source, int o, bit [31:0] number);
    fragment g;
    int found;
    found = -1;
    for (int index = next_index[source][o]; index < lane_frags[source].size(); index++) begin
      g = lane_frags[source][index];
      if (!g.started && g.number == number) begin
        found = index;
        break;
      end
    end
    if (found < 0)
      return null;
    for (int index = next_index[source][o]; index < found; index++) begin
      g = lane_frags[source][index];
      if (!g.started && g.dest == o && g.must_arrive())
        fail($sformatf("output %0d: fragment %08h of input %0d (%0d words) was skipped by the later fragment %08h",
                       o, g.number, source, g.data.size(), number));
    end
    next_index[source][o] = found + 1;
    return lane_frags[source][found];
  endfunction

  function automatic void check_outcome(fragment f, int o);
    int size;
    size = f.data.size();
    case (f.kind)
      EXPECT_CLEAN:
        if (f.received != size || f.error_seen)
          fail($sformatf("output %0d: fragment %08h of input %0d ended with %0d of %0d words, error %0d, expected whole and clean",
                         o, f.number, f.lane, f.received, size, f.error_seen));
      EXPECT_BAD, EXPECT_NOEND:
        if (f.received + f.lost != size || !f.error_seen)
          fail($sformatf("output %0d: fragment %08h of input %0d ended with %0d of %0d words, error %0d, expected whole with error",
                         o, f.number, f.lane, f.received, size, f.error_seen));
      EXPECT_LONG:
        if (f.received != MAX_FRAGMENT || !f.error_seen)
          fail($sformatf("output %0d: long fragment %08h of input %0d ended with %0d words, error %0d, expected 768 with error",
                         o, f.number, f.lane, f.received, f.error_seen));
      EXPECT_DISCARD:
        fail($sformatf("output %0d: fragment %08h of input %0d should have been discarded by deskew",
                       o, f.number, f.lane));
      EXPECT_EXACT_PREFIX:
        if (f.received != f.driven || !f.error_seen || !f.last_frame_empty)
          fail($sformatf("output %0d: reset fragment %08h of input %0d ended with %0d of %0d sent words, error %0d, descriptor-only end %0d",
                         o, f.number, f.lane, f.received, f.driven, f.error_seen, f.last_frame_empty));
      default:
        if (!f.error_seen && f.received != size)
          fail($sformatf("output %0d: fragment %08h of input %0d ended clean with %0d of %0d words",
                         o, f.number, f.lane, f.received, size));
    endcase
  endfunction

  // the banks take no write while test_mode is high
  function automatic storage_t word_storage(longint driven, output int interval);
    longint from;
    longint to;
    storage_t result;
    result = WORD_STORED;
    interval = -1;
    foreach (test_mode_from[index]) begin
      from = test_mode_from[index];
      to = index < test_mode_to.size() ? test_mode_to[index] : 64'h7FFF_FFFF_FFFF_FFFF;
      if (driven + WRITE_DELAY_MIN >= from && driven + WRITE_DELAY_MAX < to) begin
        interval = index;
        return WORD_LOST;
      end
      if (driven + WRITE_DELAY_MAX >= from && driven + WRITE_DELAY_MIN < to)
        result = WORD_UNKNOWN;
    end
    return result;
  endfunction

  // The word after a loss into a full elastic buffer is the next one stored,
  // so the fragment carries on at a later sent word, with a CRC mismatch.
  function automatic int step_over_loss(fragment f, bit [31:0] word, int index);
    for (int next = index + 1; next < f.driven; next++)
      if (f.data[next] == word) begin
        f.lost += next - index;
        f.loss_runs++;
        f.crc_bad = 1'b1;
        f.kind = EXPECT_BAD;
        return next;
      end
    return index;
  endfunction

  function automatic void process_frame(int o);
    int total;
    int count;
    bit [31:0] crc;
    bit [31:0] descriptor;
    int source;
    bit last;
    bit error;
    int offset;
    int interval;
    fragment f;
    frame_record record;

    total = assembly[o].size();
    out_frames[o]++;
    if (total < 2) begin
      fail($sformatf("output %0d: frame of %0d word", o, total));
      return;
    end
    count = total - 2;
    crc = 32'hFFFF_FFFF;
    for (int k = 0; k < total - 1; k++)
      crc = crc_step(crc, assembly[o][k]);
    if (~crc != assembly[o][total - 1])
      fail($sformatf("output %0d: frame CRC %08h, expected %08h", o, assembly[o][total - 1], ~crc));
    descriptor = assembly[o][total - 2];
    source = int'(descriptor[31:30]);
    last = descriptor[29];
    error = descriptor[28];
    offset = int'(descriptor[25:16]);
    if (verbose)
      $display("frame out %0d cycle %0d..%0d: input %0d, %0d data words, first %08h, descriptor %08h",
               o, assembly_cycle[o][0], assembly_cycle[o][total - 1], source, count, assembly[o][0], descriptor);
    if (descriptor[27:26] != 2'b00)
      fail($sformatf("output %0d: descriptor %08h has bits 27:26 set", o, descriptor));
    if (error && !last)
      fail($sformatf("output %0d: descriptor %08h has error without last piece", o, descriptor));
    if (noise_source[source])
      return;

    if (offset == 0 && count > 0) begin
      if (open_frag[source][o] != null)
        fail($sformatf("output %0d: new fragment %08h from input %0d while fragment %08h is still open",
                       o, assembly[o][0], source, open_frag[source][o].number));
      f = find_fragment(source, o, assembly[o][0]);
      if (f == null) begin
        fail($sformatf("output %0d: frame from input %0d starts with %08h, which matches no sent fragment",
                       o, source, assembly[o][0]));
        return;
      end
      if (f.dest >= 0 && f.dest != o)
        fail($sformatf("output %0d: fragment %08h of input %0d belongs to output %0d",
                       o, f.number, source, f.dest));
      f.started = 1'b1;
      open_frag[source][o] = f;
    end else begin
      f = open_frag[source][o];
      if (f == null) begin
        fail($sformatf("output %0d: frame from input %0d at offset %0d with no open fragment (descriptor %08h)",
                       o, source, offset, descriptor));
        return;
      end
      if (offset != f.received)
        fail($sformatf("output %0d: fragment %08h of input %0d continues at offset %0d after %0d words",
                       o, f.number, source, offset, f.received));
    end
    if (descriptor[15:0] != f.number[15:0])
      fail($sformatf("output %0d: descriptor %08h carries the wrong timeframe for fragment %08h", o, descriptor, f.number));

    for (int k = 0; k < count; k++) begin
      int index;
      index = f.received + f.lost + k;
      if (index >= f.driven || index >= f.queued_limit()) begin
        fail($sformatf("output %0d: fragment %08h of input %0d has word %0d, which was never sent or kept",
                       o, f.number, source, index));
        break;
      end
      if (f.loss_allowed && assembly[o][k] != f.data[index])
        index = step_over_loss(f, assembly[o][k], index);
      case (word_storage(f.drive_cycle[index], interval))
        WORD_STORED:
          if (assembly[o][k] != f.data[index]) begin
            fail($sformatf("output %0d: fragment %08h of input %0d word %0d is %08h, expected %08h",
                           o, f.number, source, index, assembly[o][k], f.data[index]));
            break;
          end
        WORD_LOST:
          if (assembly[o][k] == f.data[index]) begin
            fail($sformatf("output %0d: fragment %08h of input %0d word %0d was queued while test_mode was high, yet arrived as sent",
                           o, f.number, source, index));
            break;
          end else begin
            lost_checked[source][interval]++;
          end
        default: ;
      endcase
    end

    record = new();
    record.out = o;
    record.source = source;
    record.frag = f;
    record.offset = f.received;
    record.count = count;
    record.last = last;
    record.first_cycle = assembly_cycle[o][0];
    record.end_cycle = assembly_cycle[o][total - 1];
    for (int k = 0; k < count; k++)
      record.data_cycle.push_back(assembly_cycle[o][k]);
    record.clean = ready_high_between(o, record.first_cycle - recovery_cycles(slot_model), record.end_cycle);
    frames.push_back(record);

    f.received += count;
    if (count == 0)
      descriptor_only_frames++;
    if (count > 0 && !last && f.received % 32 == 0)
      page_end_frames++;
    if (last) begin
      f.done = 1'b1;
      f.error_seen = error;
      f.last_frame_empty = count == 0;
      open_frag[source][o] = null;
      check_outcome(f, o);
    end
  endfunction

  function automatic void monitor_output(int o);
    bit [33:0] word;
    word = {tx_start[o], tx_end[o], tx_data[o]};
    if (!core_rst_n) begin
      if (tx_valid[o] !== 1'b0)
        fail($sformatf("output %0d: valid is %b during core reset", o, tx_valid[o]));
      held[o] = 1'b0;
      in_frame[o] = 1'b0;
      return;
    end
    if (tx_ready[o] !== 1'b1 && !ready_low_now[o]) begin
      ready_low_now[o] = 1'b1;
      ready_low_since[o] = cycle;
    end
    if (tx_ready[o] === 1'b1 && ready_low_now[o]) begin
      ready_low_now[o] = 1'b0;
      ready_low_start[o].push_back(ready_low_since[o]);
      ready_low_end[o].push_back(cycle - 1);
    end
    if (tx_valid[o] === 1'bx || tx_valid[o] === 1'bz) begin
      fail($sformatf("output %0d: valid is unknown", o));
      return;
    end
    if (!tx_valid[o]) begin
      if (held[o])
        fail($sformatf("output %0d: valid fell while ready was low", o));
      held[o] = 1'b0;
      return;
    end
    if (held[o]) begin
      if (word !== held_word[o])
        fail($sformatf("output %0d: word changed from %09h to %09h while ready was low", o, held_word[o], word));
    end else begin
      present[o] = cycle;
    end
    if (!tx_ready[o]) begin
      held[o] = 1'b1;
      held_word[o] = word;
      return;
    end
    held[o] = 1'b0;
    out_words[o]++;
    if (tx_start[o]) begin
      if (in_frame[o])
        fail($sformatf("output %0d: start flag inside a frame", o));
      in_frame[o] = 1'b1;
      assembly[o].delete();
      assembly_cycle[o].delete();
    end else if (!in_frame[o]) begin
      fail($sformatf("output %0d: word %08h outside a frame", o, tx_data[o]));
      return;
    end
    assembly[o].push_back(tx_data[o]);
    assembly_cycle[o].push_back(present[o]);
    if (tx_end[o]) begin
      in_frame[o] = 1'b0;
      process_frame(o);
    end
  endfunction

  always @(posedge core_clk) begin
    for (int o = 0; o < 4; o++)
      monitor_output(o);
    if (!core_rst_n) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack is not 0 during core reset");
      if (reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata is %08h during core reset", reg_rdata));
    end
    cycle = cycle + 1;
  end

  // register port, four-phase
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // one process makes every register access, so call sites stay small
  bit request_pending = 1'b0;
  bit request_done = 1'b0;
  bit request_write;
  bit [7:0] request_address;
  bit [31:0] request_value;
  bit [31:0] request_result;

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] value, output bit [31:0] result);
    request_write = write;
    request_address = address;
    request_value = value;
    request_done = 1'b0;
    request_pending = 1'b1;
    wait (request_done);
    result = request_result;
  endtask

  initial begin
    int waited;
    forever begin
      wait (request_pending);
      request_pending = 1'b0;
      if (!request_write && read_value_valid && reg_rdata !== last_read_value)
        fail($sformatf("reg_rdata changed from %08h to %08h between reads", last_read_value, reg_rdata));
      #0.7;
      reg_addr = request_address;
      reg_write = request_write;
      reg_wdata = request_value;
      #1.1;
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1) begin
        @(posedge core_clk);
        #0.3;
        waited++;
        if (waited > 200) begin
          fail($sformatf("no reg_ack for address %02h", request_address));
          break;
        end
      end
      request_result = reg_rdata;
      #2.3;
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0) begin
        @(posedge core_clk);
        #0.3;
        if (!request_write && reg_rdata !== request_result)
          fail($sformatf("reg_rdata changed from %08h to %08h before reg_ack fell", request_result, reg_rdata));
        waited++;
        if (waited > 200) begin
          fail($sformatf("reg_ack stays high for address %02h", request_address));
          break;
        end
      end
      if (!request_write) begin
        last_read_value = request_result;
        read_value_valid = 1'b1;
      end else begin
        apply_write(request_address, request_value);
      end
      request_done = 1'b1;
    end
  end

  function automatic void apply_write(bit [7:0] address, bit [31:0] value);
    int length;
    case (address)
      ADDRESS_SLOT_LENGTH: begin
        length = int'(value[8:0]);
        if (length < 16)
          length = 16;
        if (length > 256)
          length = 256;
        slot_model = length;
        new_segment();
      end
      ADDRESS_MAP: begin
        map_model = value;
        new_segment();
      end
      default: ;
    endcase
  endfunction

  task automatic reg_write_task(bit [7:0] address, bit [31:0] value);
    bit [31:0] ignored;
    reg_access(1'b1, address, value, ignored);
  endtask

  task automatic reg_read_task(bit [7:0] address, output bit [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read_task(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  function automatic bit [7:0] lane_counter(int lane, int k);
    return 8'(8'h10 + 8 * lane + k);
  endfunction

  function automatic bit [7:0] output_counter(int o, int k);
    return 8'(8'h30 + 2 * o + k);
  endfunction

  // counter expectations
  function automatic void add_expect(int lane, int k, longint low, longint high);
    expect_low[lane][k] += low;
    expect_high[lane][k] += high;
  endfunction

  function automatic void expect_fragment(fragment f);
    int size;
    int lane;
    size = f.data.size();
    lane = f.lane;
    case (f.kind)
      EXPECT_CLEAN, EXPECT_BAD: begin
        add_expect(lane, FRAGMENTS, 1, 1);
        add_expect(lane, WORDS, size - f.lost, size - f.lost);
        add_expect(lane, CRC_ERRORS, f.crc_bad, f.crc_bad);
        add_expect(lane, DECODE_ERRORS, f.error_words, f.error_words);
        add_expect(lane, OVERFLOWS, f.loss_runs, f.loss_runs);
      end
      EXPECT_LONG: begin
        add_expect(lane, FRAGMENTS, 1, 1);
        add_expect(lane, WORDS, MAX_FRAGMENT, MAX_FRAGMENT);
        add_expect(lane, TRUNCATED, 1, 1);
        add_expect(lane, WORDS_DISCARDED, size - MAX_FRAGMENT, size - MAX_FRAGMENT);
        add_expect(lane, DECODE_ERRORS, f.errors_in(MAX_FRAGMENT), f.errors_in(MAX_FRAGMENT));
      end
      EXPECT_NOEND: begin
        add_expect(lane, FRAGMENTS, 1, 1);
        add_expect(lane, WORDS, size, size);
        add_expect(lane, TRUNCATED, 1, 1);
        add_expect(lane, DECODE_ERRORS, f.error_words, f.error_words);
      end
      EXPECT_DISCARD: begin
        add_expect(lane, MARKERS_DISCARDED, 1, 1);
        add_expect(lane, WORDS_DISCARDED, size - 1, size - 1);
      end
      default: begin
        if (f.done && !f.error_seen) begin
          add_expect(lane, FRAGMENTS, 1, 1);
          add_expect(lane, WORDS, size, size);
        end else if (f.done) begin
          add_expect(lane, FRAGMENTS, 1, 1);
          add_expect(lane, WORDS, f.received, f.received);
          add_expect(lane, TRUNCATED, 1, 1);
          if (f.exact_discard)
            add_expect(lane, WORDS_DISCARDED, f.driven - f.received, f.driven - f.received);
          else
            add_expect(lane, WORDS_DISCARDED, 0, f.driven - f.received);
        end else if (f.driven > 0) begin
          add_expect(lane, FRAGMENTS, 0, 1);
          add_expect(lane, MARKERS_DISCARDED, 0, 1);
          add_expect(lane, TRUNCATED, 0, 1);
          add_expect(lane, WORDS_DISCARDED, 0, f.driven - 1);
        end
        add_expect(lane, DECODE_ERRORS, 0, f.errors_in(f.received));
      end
    endcase
  endfunction

  string counter_name [8] = '{"FRAGMENTS", "WORDS", "CRC_ERRORS", "DECODE_ERRORS",
                              "MARKERS_DISCARDED", "WORDS_DISCARDED", "TRUNCATED", "OVERFLOWS"};

  task automatic check_counters(string what);
    bit [31:0] value;
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 8; k++) begin
        expect_low[lane][k] = 0;
        expect_high[lane][k] = 0;
      end
    foreach (all_frags[index])
      if (all_frags[index].marker_driven && all_frags[index].epoch == epoch)
        expect_fragment(all_frags[index]);
    for (int lane = 0; lane < 4; lane++)
      add_expect(lane, WORDS_DISCARDED, lane_probes[lane], lane_probes[lane]);
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 8; k++) begin
        reg_read_task(lane_counter(lane, k), value);
        if (value < expect_low[lane][k] || value > expect_high[lane][k]) begin
          if (expect_low[lane][k] == expect_high[lane][k])
            fail($sformatf("%s: lane %0d %s is %0d, expected %0d",
                           what, lane, counter_name[k], value, expect_low[lane][k]));
          else
            fail($sformatf("%s: lane %0d %s is %0d, expected %0d to %0d",
                           what, lane, counter_name[k], value, expect_low[lane][k], expect_high[lane][k]));
        end
      end
    for (int o = 0; o < 4; o++) begin
      reg_read_task(output_counter(o, 0), value);
      if (value != out_frames[o])
        fail($sformatf("%s: output %0d FRAMES is %0d, %0d frames were seen", what, o, value, out_frames[o]));
      reg_read_task(output_counter(o, 1), value);
      if (value != out_words[o])
        fail($sformatf("%s: output %0d WORDS is %0d, %0d words were taken", what, o, value, out_words[o]));
    end
  endtask

  task automatic clear_counters();
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 8; k++)
        reg_write_task(lane_counter(lane, k), 32'hFFFF_FFFF);
    for (int o = 0; o < 4; o++) begin
      reg_write_task(output_counter(o, 0), 32'h1);
      reg_write_task(output_counter(o, 1), 32'h0);
    end
    start_epoch();
  endtask

  function automatic void start_epoch();
    epoch++;
    for (int o = 0; o < 4; o++) begin
      out_frames[o] = 0;
      out_words[o] = 0;
    end
    for (int lane = 0; lane < 4; lane++)
      lane_probes[lane] = 0;
  endfunction

  // waiting for traffic to drain
  task automatic wait_ns(real until_ns);
    if (until_ns > $realtime)
      #(until_ns - $realtime);
  endtask

  task automatic wait_lanes_idle();
    longint waited;
    waited = 0;
    while (1) begin
      bit busy;
      busy = 1'b0;
      for (int lane = 0; lane < 4; lane++)
        if (lane_plan[lane].size() > 0 || lane_current[lane] != null)
          busy = 1'b1;
      if (!busy)
        break;
      wait_cycles(50);
      waited += 50;
      if (waited > 600000) begin
        fail("lanes never finished their planned fragments");
        break;
      end
    end
  endtask

  task automatic drain(string what);
    bit [31:0] value;
    int quiet;
    int polls;
    wait_lanes_idle();
    ready_mode = 0;
    wait_cycles(200);
    polls = 0;
    while (1) begin
      reg_read_task(ADDRESS_FREE_PAGES, value);
      if (value == ALL_PAGES_FREE)
        break;
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: FREE_PAGES stays at %08h after the traffic ended", what, value));
        break;
      end
      wait_cycles(100);
    end
    quiet = 0;
    polls = 0;
    while (quiet < 64 && polls < 20000) begin
      @(posedge core_clk);
      polls++;
      if (tx_valid != 4'h0 || in_frame[0] || in_frame[1] || in_frame[2] || in_frame[3])
        quiet = 0;
      else
        quiet++;
    end
    if (quiet < 64)
      fail($sformatf("%s: outputs never went quiet", what));
    for (int source = 0; source < 4; source++)
      for (int o = 0; o < 4; o++)
        if (open_frag[source][o] != null)
          fail($sformatf("%s: fragment %08h of input %0d never got its last piece at output %0d",
                         what, open_frag[source][o].number, source, o));
  endtask

  // rotation and timing at the outputs
  function automatic int expected_source(segment s, int o, longint slot, int rotation);
    int k;
    k = 0;
    for (int j = 0; j < 4; j++)
      if (s.order[j] == o)
        k = j;
    return (k + int'(((slot + rotation) % 4 + 4) % 4)) % 4;
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    if (value >= 0)
      return value / divisor;
    return -((-value + divisor - 1) / divisor);
  endfunction

  longint driven_log [4][4][$];
  longint delivered_log [4][4][$];
  frame_record check_list [$];
  frame_record output_list [4][$];

  function automatic int count_upto(bit delivered, int source, int o, longint limit);
    int low;
    int high;
    int middle;
    longint value;
    low = 0;
    high = delivered ? delivered_log[source][o].size() : driven_log[source][o].size();
    while (low < high) begin
      middle = (low + high) / 2;
      value = delivered ? delivered_log[source][o][middle] : driven_log[source][o][middle];
      if (value <= limit)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  function automatic void build_queue_logs();
    fragment f;
    for (int i = 0; i < 4; i++)
      for (int d = 0; d < 4; d++) begin
        driven_log[i][d].delete();
        delivered_log[i][d].delete();
      end
    for (int i = 0; i < 4; i++)
      for (int index = 0; index < lane_frags[i].size(); index++) begin
        f = lane_frags[i][index];
        if (f.dest < 0)
          continue;
        for (int k = 0; k < f.received && k < f.drive_cycle.size(); k++)
          driven_log[i][f.dest].push_back(f.drive_cycle[k]);
      end
    foreach (frames[index])
      for (int k = 0; k < frames[index].count; k++)
        delivered_log[frames[index].source][frames[index].out].push_back(frames[index].data_cycle[k]);
  endfunction

  // frames of clean stretches must sit in a slot of their rotation, the others must not come early
  function automatic int rotation_violations(segment s, longint phase, int rotation, bit report);
    int violations;
    longint previous_slot [4];
    fragment previous_frag [4];
    int previous_source [4];
    frame_record r;
    longint length;
    longint slot_now;
    longint found;
    longint lower;
    longint last_cycle;
    violations = 0;
    length = s.length;
    for (int o = 0; o < 4; o++) begin
      previous_slot[o] = -1000;
      previous_frag[o] = null;
      previous_source[o] = -1;
    end
    foreach (check_list[index]) begin
      r = check_list[index];
      slot_now = floor_div(r.first_cycle - 1 - phase, length);
      if (r.clean) begin
        found = -1000;
        for (longint m = slot_now; m >= slot_now - 1; m--)
          if (r.first_cycle >= phase + m * length + 1 && r.first_cycle <= phase + (m + 1) * length + 3 &&
              expected_source(s, r.out, m, rotation) == r.source && m >= previous_slot[r.out]) begin
            found = m;
            break;
          end
        if (found == -1000) begin
          violations++;
          if (report)
            fail($sformatf("output %0d: frame of input %0d starting at cycle %0d fits no slot of the rotation (slot length %0d, boundaries at %0d mod %0d)",
                           r.out, r.source, r.first_cycle, length, phase, length));
          previous_frag[r.out] = r.frag;
          previous_source[r.out] = r.source;
          continue;
        end
        last_cycle = r.count > 0 ? r.data_cycle[r.count - 1] : r.first_cycle;
        if (last_cycle > phase + (found + 1) * length + 3) begin
          violations++;
          if (report)
            fail($sformatf("output %0d: frame of input %0d runs to cycle %0d, past its slot ending at %0d",
                           r.out, r.source, last_cycle, phase + (found + 1) * length));
        end
        if (found == previous_slot[r.out] && previous_frag[r.out] == r.frag) begin
          violations++;
          if (report)
            fail($sformatf("output %0d: two frames of fragment %08h in one slot", r.out, r.frag.number));
        end
      end else begin
        if (previous_slot[r.out] == -1000)
          lower = slot_now - 3;
        else if (previous_frag[r.out] == r.frag || previous_source[r.out] != r.source)
          lower = previous_slot[r.out] + 1;
        else
          lower = previous_slot[r.out];
        found = lower;
        while (expected_source(s, r.out, found, rotation) != r.source)
          found++;
        if (found > slot_now) begin
          violations++;
          if (report)
            fail($sformatf("output %0d: frame of input %0d at cycle %0d comes before its slot of the rotation",
                           r.out, r.source, r.first_cycle));
        end
      end
      previous_slot[r.out] = found;
      previous_frag[r.out] = r.frag;
      previous_source[r.out] = r.source;
    end
    return violations;
  endfunction

  // first index in output_list[o] whose frame starts after the given cycle
  function automatic int first_after(int o, longint after);
    int low;
    int high;
    int middle;
    low = 0;
    high = output_list[o].size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (output_list[o][middle].first_cycle <= after)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  function automatic int latency_violations(segment s, longint phase, int rotation, bit report);
    int violations;
    longint length;
    longint first_slot;
    longint last_slot;
    longint boundary;
    int source;
    int queued;
    int index;
    longint seen;
    violations = 0;
    length = s.length;
    if (check_list.size() == 0)
      return 0;
    first_slot = floor_div(s.check_from - phase, length) + 1;
    last_slot = floor_div(check_list[check_list.size() - 1].first_cycle - phase, length) - 1;
    for (longint m = first_slot; m <= last_slot; m++) begin
      boundary = phase + m * length;
      for (int o = 0; o < 4; o++) begin
        source = expected_source(s, o, m, rotation);
        if (!ready_high_between(o, boundary - recovery_cycles(length), boundary + FIRST_WORD_LIMIT))
          continue;
        queued = count_upto(1'b0, source, o, boundary - QUEUE_MARGIN) - count_upto(1'b1, source, o, boundary);
        if (queued <= 0)
          continue;
        index = first_after(o, boundary);
        seen = -1;
        while (index < output_list[o].size() && output_list[o][index].first_cycle <= boundary + length + 3) begin
          if (output_list[o][index].source == source) begin
            seen = output_list[o][index].first_cycle;
            break;
          end
          index++;
        end
        if (seen < 0 || seen > boundary + FIRST_WORD_LIMIT) begin
          violations++;
          if (report) begin
            if (seen >= 0)
              fail($sformatf("output %0d: first word of the slot at boundary %0d came at cycle %0d (%0d cycles) with %0d words of input %0d queued",
                             o, boundary, seen, seen - boundary, queued, source));
            else
              fail($sformatf("output %0d: no frame in the slot at boundary %0d with %0d words of input %0d queued",
                             o, boundary, queued, source));
          end
        end
      end
    end
    return violations;
  endfunction

  function automatic void gap_checks();
    frame_record previous [4];
    frame_record r;
    frame_record p;
    longint gap;
    for (int o = 0; o < 4; o++)
      previous[o] = null;
    foreach (check_list[index]) begin
      r = check_list[index];
      if (!r.clean) begin
        previous[r.out] = null;
        continue;
      end
      for (int k = 0; k + 1 < r.count; k++) begin
        gap = r.data_cycle[k + 1] - r.data_cycle[k] - 1;
        if (gap > 0 && r.frag.drive_cycle[r.offset + k + 1] <= r.data_cycle[k] + 1 - QUEUE_MARGIN)
          fail($sformatf("output %0d: %0d idle cycles inside fragment %08h of input %0d after word %0d at cycle %0d, with the next word queued",
                         r.out, gap, r.frag.number, r.source, r.offset + k, r.data_cycle[k]));
      end
      p = previous[r.out];
      if (p != null && p.count > 0 && r.count > 0 && p.last && p.source == r.source &&
          r.first_cycle - p.end_cycle < 2 * slot_length_at(r.first_cycle) &&
          r.frag.drive_cycle[r.offset] <= p.data_cycle[p.count - 1] - QUEUE_MARGIN) begin
        gap = r.data_cycle[0] - p.data_cycle[p.count - 1] - 1;
        if (gap > max_frame_gap)
          max_frame_gap = int'(gap);
        if (gap > FRAME_GAP_LIMIT)
          fail($sformatf("output %0d: %0d cycles between fragment %08h and the queued fragment %08h of input %0d in one slot",
                         r.out, gap, p.frag.number, r.frag.number, r.source));
      end

      // slot turn with data queued on both sides
      if (p != null && p.count > 0 && r.count > 0 && !p.last && r.source == (p.source + 1) % 4 &&
          r.first_cycle - p.end_cycle < slot_length_at(r.first_cycle) &&
          p.offset + p.count < p.frag.drive_cycle.size() &&
          p.frag.drive_cycle[p.offset + p.count] <= p.data_cycle[p.count - 1] - QUEUE_MARGIN &&
          r.frag.drive_cycle[r.offset] <= p.data_cycle[p.count - 1] - QUEUE_MARGIN) begin
        gap = r.data_cycle[0] - p.data_cycle[p.count - 1];
        if (gap > max_slot_turn)
          max_slot_turn = int'(gap);
        if (gap > SLOT_TURN_LIMIT)
          fail($sformatf("output %0d: slot turn from input %0d to input %0d takes %0d cycles (cycle %0d to %0d) with both queues holding data",
                         r.out, p.source, r.source, gap, p.data_cycle[p.count - 1], r.data_cycle[0]));
      end
      previous[r.out] = r;
    end
  endfunction

  function automatic longint slot_length_at(longint at);
    foreach (segments[index])
      if (at >= segments[index].start && at < segments[index].stop)
        return segments[index].length;
    return 16;
  endfunction

  function automatic void analyze_timing();
    segment s;
    int best;
    int violations;
    int checked;
    longint best_phase;
    int best_rotation;
    longint candidate_phase [$];
    int candidate_rotation [$];
    build_queue_logs();
    checked = 0;
    foreach (segments[si]) begin
      s = segments[si];
      check_list.delete();
      for (int o = 0; o < 4; o++)
        output_list[o].delete();
      foreach (frames[index])
        if (frames[index].first_cycle >= s.check_from && frames[index].first_cycle < s.stop - 2 * s.length) begin
          check_list.push_back(frames[index]);
          output_list[frames[index].out].push_back(frames[index]);
        end
      if (check_list.size() < 8)
        continue;
      checked++;
      best = 1 << 30;
      best_phase = 0;
      best_rotation = 0;
      candidate_phase.delete();
      candidate_rotation.delete();
      for (longint phase = 0; phase < s.length; phase++)
        for (int rotation = 0; rotation < 4; rotation++) begin
          violations = rotation_violations(s, phase, rotation, 1'b0);
          if (violations < best) begin
            best = violations;
            best_phase = phase;
            best_rotation = rotation;
          end
          if (violations == 0) begin
            candidate_phase.push_back(phase);
            candidate_rotation.push_back(rotation);
          end
        end
      if (best > 0) begin
        $display("segment from cycle %0d, slot length %0d: best fit leaves %0d frames outside the rotation", s.start, s.length, best);
        void'(rotation_violations(s, best_phase, best_rotation, 1'b1));
        continue;
      end
      best = 1 << 30;
      foreach (candidate_phase[index]) begin
        violations = latency_violations(s, candidate_phase[index], candidate_rotation[index], 1'b0);
        if (violations < best) begin
          best = violations;
          best_phase = candidate_phase[index];
          best_rotation = candidate_rotation[index];
        end
      end
      $display("segment from cycle %0d, slot length %0d: %0d frames, boundaries at %0d mod %0d, %0d phases fit",
               s.start, s.length, check_list.size(), best_phase, s.length, candidate_phase.size());
      if (best > 0)
        void'(latency_violations(s, best_phase, best_rotation, 1'b1));
      gap_checks();
    end
    if (checked == 0)
      fail("no output segment was long enough to check the rotation");
    $display("FIGURE max_frame_gap %0d", max_frame_gap);
    $display("FIGURE max_slot_turn %0d", max_slot_turn);
  endfunction

  // end of run
  function automatic longint lost_words(bit measured_only);
    longint lost;
    lost = 0;
    foreach (all_frags[index]) begin
      fragment f;
      f = all_frags[index];
      if (measured_only && !f.measured)
        continue;
      if (f.must_arrive() && f.received < f.queued_limit() && f.kind != EXPECT_EXACT_PREFIX)
        lost += f.queued_limit() - f.received;
    end
    return lost;
  endfunction

  task automatic final_checks();
    foreach (all_frags[index]) begin
      fragment f;
      f = all_frags[index];
      if (!f.marker_driven) begin
        fail($sformatf("fragment %08h of lane %0d was never sent", f.number, f.lane));
        continue;
      end
      if (f.must_arrive() && !f.done)
        fail($sformatf("fragment %08h of input %0d to output %0d lost: %0d of %0d words arrived",
                       f.number, f.lane, f.dest, f.received, f.queued_limit()));
    end
    analyze_timing();
  endtask

  // traffic helpers
  function automatic void full_timeframes(bit [31:0] first, int count, real first_ns, real period_ns,
                                          int skew0, int skew1, int skew2, int skew3);
    int skew [4];
    skew[0] = skew0;
    skew[1] = skew1;
    skew[2] = skew2;
    skew[3] = skew3;
    for (int n = 0; n < count; n++)
      for (int lane = 0; lane < 4; lane++)
        void'(plan(lane, first + n, MAX_FRAGMENT, first_ns + n * period_ns, skew[lane]));
  endfunction

  task automatic spread_phase(int length, bit [31:0] map, bit [31:0] first, int count, string what);
    real start;
    reg_write_task(ADDRESS_SLOT_LENGTH, length);
    reg_write_task(ADDRESS_MAP, map);
    reg_expect(ADDRESS_STATUS, 32'h10, what);
    start = $realtime + 1000.0;
    full_timeframes(first, count, start, WORKLOAD_PERIOD_NS, 8, 0, 4, 6);
    drain(what);
    check_counters(what);
    clear_counters();
  endtask

  // tests
  task automatic test_workload();
    real start;
    real load;
    real skew;
    fragment f;
    bit [31:0] first;
    first = 32'h5A3C_0000;
    reg_write_task(ADDRESS_SLOT_LENGTH, 256);
    start = $realtime + 1000.0;
    for (int n = 0; n < 66; n++)
      for (int lane = 0; lane < 4; lane++) begin
        int skew [4] = '{0, 3, 5, SKEW_WORDS};
        f = plan(lane, first + n, MAX_FRAGMENT, start + n * WORKLOAD_PERIOD_NS, skew[lane]);
        f.measure_open = n == 3;
        f.measure_close = n == 63;
        f.measured = n >= 3 && n < 63;
      end
    drain("workload");
    check_counters("workload");
    load = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_edges[lane] == 0)
        fail($sformatf("lane %0d measured no cycles", lane));
      else
        load += 100.0 * lane_busy[lane] / lane_edges[lane];
    end
    load = load / 4.0;

    // largest marker spread of one timeframe, in 80 MHz words
    skew = 0.0;
    for (int index = 0; index + 3 < all_frags.size(); index += 4) begin
      real first;
      real last;
      first = all_frags[index].marker_ns;
      last = first;
      for (int lane = 1; lane < 4; lane++) begin
        if (all_frags[index + lane].marker_ns < first)
          first = all_frags[index + lane].marker_ns;
        if (all_frags[index + lane].marker_ns > last)
          last = all_frags[index + lane].marker_ns;
      end
      if ((last - first) / 12.5 > skew)
        skew = (last - first) / 12.5;
    end
    $display("FIGURE max_skew_words %0.2f", skew);
    $display("FIGURE lost_words %0d", lost_words(1'b1));
    $display("FIGURE lane_load_pct %0.2f", load);
    if (lost_words(1'b1) != 0)
      fail($sformatf("workload lost %0d words", lost_words(1'b1)));
    if (load < 99.0)
      fail($sformatf("lane load %0.2f%% is below 99%%", load));
  endtask

  task automatic test_spread16();
    spread_phase(16, 32'h1B1B_1B1B, 32'h0100_0000, 12, "slot 16, order 3 2 1 0");
    spread_phase(200, 32'hB1B1_B1B1, 32'h0100_0100, 10, "slot 200, order 1 0 3 2");
    spread_phase(129, 32'h4E4E_4E4E, 32'h0100_0200, 8, "slot 129, order 2 3 0 1");
  endtask

  task automatic test_spread256();
    spread_phase(256, 32'h1B1B_1B1B, 32'h0200_0000, 12, "slot 256, order 3 2 1 0");
    spread_phase(256, 32'hD8D8_D8D8, 32'h0200_0100, 12, "slot 256, order 0 2 1 3");
  endtask

  task automatic test_deskew();
    real start;
    real period;
    bit [31:0] number;
    fragment f;
    int n;
    period = WORKLOAD_PERIOD_NS;
    number = 32'hFFFF_FFF6;
    reg_write_task(ADDRESS_SLOT_LENGTH, 48);
    start = $realtime + 1000.0;
    n = 0;

    // two aligned timeframes
    repeat (2) begin
      for (int lane = 0; lane < 4; lane++)
        void'(plan(lane, number, random_range(64, 256), start + n * period, random_range(0, 4)));
      number++;
      n++;
    end

    // lane 2 marker 20 words late
    for (int lane = 0; lane < 4; lane++) begin
      f = plan(lane, number, random_range(64, 256), start + n * period, lane == 2 ? 21 : 0);
      if (lane == 2)
        f.kind = EXPECT_DISCARD;
    end
    number++;
    n++;
    for (int lane = 0; lane < 4; lane++)
      void'(plan(lane, number, 100, start + n * period, 0));
    number++;
    n++;

    // corrupted marker on lane 1
    for (int lane = 0; lane < 4; lane++) begin
      f = plan(lane, lane == 1 ? number ^ 32'h0010_0000 : number, random_range(64, 256), start + n * period, 0);
      if (lane == 1)
        f.kind = EXPECT_DISCARD;
    end
    number++;
    n++;

    // two against two, the older number wins
    for (int lane = 0; lane < 4; lane++) begin
      f = plan(lane, lane >= 2 ? number + 32'h10 : number, random_range(64, 256), start + n * period, lane == 3 ? 3 : 0);
      if (lane >= 2)
        f.kind = EXPECT_DISCARD;
    end
    number++;
    n++;

    // two against two, the older number on lanes 2 and 3
    for (int lane = 0; lane < 4; lane++) begin
      f = plan(lane, lane < 2 ? number + 32'h10 : number, random_range(64, 256), start + n * period, lane == 0 ? 3 : 0);
      if (lane < 2)
        f.kind = EXPECT_DISCARD;
    end
    number++;
    n++;

    // two against two across lanes 0 and 1, older number on lanes 0 and 2, then on lanes 1 and 3
    for (int older = 0; older < 2; older++) begin
      for (int lane = 0; lane < 4; lane++) begin
        f = plan(lane, lane % 2 == older ? number : number + 32'h10, random_range(64, 256), start + n * period, lane == 3 ? 2 : 0);
        if (lane % 2 != older)
          f.kind = EXPECT_DISCARD;
      end
      number++;
      n++;
    end

    // number wrap, with lane 1 repeating an old number alone
    for (int lane = 0; lane < 4; lane++)
      void'(plan(lane, number, random_range(64, 256), start + n * period, random_range(0, SKEW_WORDS)));
    f = plan(1, number - 1, 20, start + n * period + 5000.0, 0);
    f.kind = EXPECT_DISCARD;
    number++;
    n++;

    // lane 3 alone, then lanes 0 and 2
    void'(plan(3, number, 300, start + n * period, 0));
    number++;
    n++;
    void'(plan(0, number, 200, start + n * period, 0));
    void'(plan(2, number, 200, start + n * period, 6));
    number++;
    n++;
    for (int lane = 0; lane < 4; lane++)
      void'(plan(lane, number, random_range(2, 256), start + n * period, random_range(0, SKEW_WORDS)));
    number++;
    n++;

    // lane 3 disabled for two timeframes
    wait_ns(start + (n - 1) * period + 5000.0);
    reg_write_task(ADDRESS_LANE_ENABLE, 32'h7);
    for (int k = 0; k < 2; k++) begin
      for (int lane = 0; lane < 3; lane++)
        void'(plan(lane, number, random_range(64, 256), start + n * period, random_range(0, SKEW_WORDS)));
      number++;
      n++;
    end
    wait_ns(start + (n - 1) * period + 5000.0);
    reg_expect(ADDRESS_LANE_ENABLE, 32'h7, "lane 3 disabled");
    reg_write_task(ADDRESS_LANE_ENABLE, 32'hF);
    for (int k = 0; k < 3; k++) begin
      for (int lane = 0; lane < 4; lane++)
        void'(plan(lane, number, random_range(64, 256), start + n * period, random_range(0, SKEW_WORDS)));
      number++;
      n++;
    end
    drain("deskew");
    check_counters("deskew");
    deskew_wrong_number(number);
    deskew_failing_lane(number + 6);
    deskew_restart();
  endtask

  // lone marker with bit 30 of its number flipped
  task automatic deskew_wrong_number(bit [31:0] number);
    real start;
    clear_counters();
    start = $realtime + 1000.0;
    for (int n = 0; n < 6; n++)
      for (int lane = 0; lane < 4; lane++)
        if (n != 1)
          void'(plan(lane, number + n, random_range(16, 64), start + n * SHORT_PERIOD_NS, random_range(0, 4)));
        else if (lane == 0)
          void'(plan(lane, (number + n) ^ 32'h4000_0000, random_range(16, 64), start + n * SHORT_PERIOD_NS, 0));
    drain("wrong marker number");
    check_counters("wrong marker number");
  endtask

  // noise on lane 3, then lanes 0 to 2 alone
  task automatic deskew_failing_lane(bit [31:0] number);
    real start;
    clear_counters();
    noise_source[3] = 1'b1;
    noise_words[3] = NOISE_WORDS;
    wait (noise_words[3] == 0);

    // a loss into the full buffer is flagged on the next stored word, so one
    // plain word after the backlog has drained keeps it out of later traffic
    wait_cycles(300);
    noise_plain[3] = 1'b1;
    noise_words[3] = 1;
    wait (noise_words[3] == 0);
    noise_plain[3] = 1'b0;
    wait_cycles(20);
    reg_write_task(ADDRESS_LANE_ENABLE, 32'h7);
    drain("noise on lane 3");
    noise_source[3] = 1'b0;

    clear_counters();
    start = $realtime + 1000.0;
    for (int n = 0; n < 3; n++)
      for (int lane = 0; lane < 3; lane++)
        void'(plan(lane, number + n, random_range(16, 64), start + n * SHORT_PERIOD_NS, random_range(0, 4)));
    drain("after noise on lane 3");
    check_counters("after noise on lane 3");
  endtask

  // numbers restarted at 0, then every lane disabled and enabled again
  task automatic deskew_restart();
    real start;
    bit [31:0] number;
    clear_counters();
    reg_write_task(ADDRESS_LANE_ENABLE, 32'hF);
    start = $realtime + 1000.0;
    for (int n = 0; n < 10; n++) begin
      number = n < 4 ? 32'h4000_0000 + n : n - 4;
      for (int lane = 0; lane < 4; lane++)
        void'(plan(lane, number, random_range(16, 64), start + n * SHORT_PERIOD_NS, random_range(0, 4)));
    end

    wait_lanes_idle();
    wait_cycles(WRITE_DELAY_MAX);
    reg_write_task(ADDRESS_LANE_ENABLE, 32'h0);
    reg_write_task(ADDRESS_LANE_ENABLE, 32'hF);
    start = $realtime + 1000.0;
    for (int lane = 0; lane < 4; lane++)
      void'(plan(lane, 6, random_range(16, 64), start, random_range(0, 4)));
    drain("restarted numbers");
    check_counters("restarted numbers");
  endtask

  task automatic test_errors();
    real start;
    real period;
    bit [31:0] number;
    fragment f;
    fragment disabled;
    int n;
    period = 10100.0;
    number = 32'h00C0_FFE0;
    reg_write_task(ADDRESS_SLOT_LENGTH, 64);
    start = $realtime + 1000.0;
    n = 0;

    // crc mismatch, err words, long fragment, lost end flag
    f = plan(0, number, 500, start, 0);
    set_crc_bad(f);
    f = plan(1, number, 400, start, 2);
    set_error_word(f, 3);
    set_error_word(f, 200);
    f = plan(2, number, 800, start, 1);
    f.kind = EXPECT_LONG;
    f = plan(3, number, 300, start, 0);
    set_no_end(f);
    number++;
    n++;

    // shortest and longest fragments, and the marker that closes lane 3
    void'(plan(0, number, MAX_FRAGMENT, start + n * period, 0));
    void'(plan(1, number, 2, start + n * period, 0));
    void'(plan(2, number, 100, start + n * period, 3));
    void'(plan(3, number, 300, start + n * period, 0));
    number++;
    n++;

    // lane 1 disabled in mid-fragment
    disabled = plan(1, number, 600, start + n * period, 0);
    disabled.kind = EXPECT_PREFIX;
    disabled.exact_discard = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      if (lane != 1)
        void'(plan(lane, number, 300, start + n * period, random_range(0, 6)));
    number++;
    n++;
    // three more CRC mismatches on every lane, so that each count passes 2
    for (int k = 0; k < 5; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        f = plan(lane, number, random_range(2, MAX_FRAGMENT), start + n * period, random_range(0, SKEW_WORDS));
        if (k < 3)
          set_crc_bad(f);
      end
      number++;
      n++;
    end

    while (disabled.driven < 300)
      @(posedge rx_clk[1]);
    reg_write_task(ADDRESS_LANE_ENABLE, 32'hD);
    while (disabled.driven < 600)
      @(posedge rx_clk[1]);
    wait_cycles(50);
    reg_write_task(ADDRESS_LANE_ENABLE, 32'hF);
    drain("errors");
    check_counters("errors");
    errors_elastic_loss(number);
    errors_after_cut(number + 3, period);
  endtask

  // three fragments back to back on lane 2 alone, whose markers each wait out
  // their round, so the elastic buffer overflows inside the third fragment
  task automatic errors_elastic_loss(bit [31:0] number);
    real start;
    fragment lossy;
    clear_counters();
    start = $realtime + 1000.0;
    void'(plan(2, number, 2, start, 0));
    void'(plan(2, number + 1, 2, start, 0));
    lossy = plan(2, number + 2, 100, start, 0);
    lossy.loss_allowed = 1'b1;
    drain("elastic buffer loss");
    $display("elastic buffer loss: fragment %08h lost %0d words in %0d runs", lossy.number, lossy.lost, lossy.loss_runs);
    if (lossy.lost == 0)
      fail($sformatf("elastic buffer loss: the lone markers lost no word of fragment %08h", lossy.number));
    check_counters("elastic buffer loss");
  endtask

  // with every output held, lane 0 fills its 32 pages and its second fragment
  // is cut at word 257, and lanes 1 and 3 are cut at word 769. the words after
  // each cut carry a wrong end word and err flags, which must not count.
  task automatic errors_after_cut(bit [31:0] number, real period);
    real start;
    fragment long_end;
    fragment stray_end;
    fragment cut;
    clear_counters();
    ready_mode = 2;
    start = $realtime + 1000.0;
    void'(plan(0, number, MAX_FRAGMENT, start, 0));
    long_end = plan(1, number, 790, start, 0);
    set_crc_bad(long_end);
    stray_end = plan(3, number, 790, start, 0);
    stray_end.flags[789] = 4'b0000;
    stray_end.flags[779] = 4'b0100;
    cut = plan(0, number + 4, 400, start + period, 0);
    set_crc_bad(cut);
    for (int k = 0; k < 5; k++) begin
      set_error_word(long_end, 770 + k);
      set_error_word(cut, 260 + k);
    end
    long_end.kind = EXPECT_LONG;
    stray_end.kind = EXPECT_LONG;
    cut.kind = EXPECT_PREFIX;
    cut.exact_discard = 1'b1;

    wait_lanes_idle();
    wait_cycles(WRITE_DELAY_MAX);
    reg_expect(ADDRESS_FREE_PAGES, 32'h0820_0800, "pages after the cuts");
    drain("cut fragments");
    if (!cut.done || cut.received != 256 || !cut.error_seen)
      fail($sformatf("cut fragments: fragment %08h of input 0 ended with %0d words, error %0d, expected 256 with error",
                     cut.number, cut.received, cut.error_seen));
    check_counters("cut fragments");
  endtask

  task automatic test_backpressure();
    real start;
    fragment f;
    bit [31:0] number;
    // short fragments, several ends in one 256-cycle slot
    number = 32'h3000_0000;
    reg_write_task(ADDRESS_SLOT_LENGTH, 256);
    start = $realtime + 1000.0;
    for (int n = 0; n < 150; n++)
      for (int lane = 0; lane < 4; lane++)
        if (random_range(0, 9) != 0)
          void'(plan(lane, number + n, random_range(2, 40), start + n * 800.0, random_range(0, 3)));
    sweep_period = 256;
    sweep_width = 40;
    sweep_step = 13;
    ready_percent = 70;
    episode_length = 20 * 256;
    busy_length = 3 * 256;
    ready_mode = 1;
    drain("short fragments with backpressure");
    check_counters("short fragments with backpressure");
    clear_counters();

    // long fragments with ready held low across slot ends
    number = 32'h3000_1000;
    reg_write_task(ADDRESS_SLOT_LENGTH, 64);
    start = $realtime + 1000.0;
    for (int n = 0; n < 12; n++)
      for (int lane = 0; lane < 4; lane++)
        void'(plan(lane, number + n, random_range(200, 700), start + n * WORKLOAD_PERIOD_NS, random_range(0, SKEW_WORDS)));
    sweep_period = 64;
    sweep_width = 24;
    sweep_step = 7;
    ready_percent = 85;
    episode_length = 20 * 64;
    busy_length = 4 * 64;
    ready_mode = 1;
    drain("long fragments with backpressure");
    check_counters("long fragments with backpressure");
  endtask

  // fragment with a long idle stretch in the middle, so its reader runs dry
  function automatic fragment split_fragment(int lane, bit [31:0] number, real frame_ns);
    fragment f;
    f = make_fragment(lane, number, 120);
    f.gap[60] = 400;
    f.start_ns = frame_ns;
    lane_plan[lane].push_back(f);
    return f;
  endfunction

  task automatic release_lane_at(int lane, real frame_ns);
    // the marker that starts at frame_ns is taken at the third edge after the release
    while (1) begin
      @(posedge rx_clk[lane]);
      if ($realtime >= frame_ns - 2.5 * lane_period[lane])
        break;
    end
    #(0.4 * lane_period[lane]);
    rx_rst_n[lane] = 1'b1;
  endtask

  task automatic test_lane_reset();
    real start;
    real period;
    bit [31:0] number;
    fragment current [4];
    fragment target;
    int lane;
    int variant;
    real phase;
    period = WORKLOAD_PERIOD_NS;
    number = 32'h7700_0000;
    reg_write_task(ADDRESS_SLOT_LENGTH, 64);
    start = $realtime + 1000.0;

    // one reset per timeframe, lanes in turn, four kinds of phase
    for (int n = 0; n < 18; n++)
      for (int l = 0; l < 4; l++) begin
        fragment f;
        real frame;
        frame = start + n * period;
        // a lane that was reset rejoins deskew only with a marker that leads the other lanes
        if (n >= 2 && n <= 17 && (n - 2) % 4 == l)
          frame = frame - 3.0 * lane_period[l];
        f = split_fragment(l, number + n, frame);
        if (n >= 1 && n <= 16 && (n - 1) % 4 == l) begin
          variant = (n - 1) / 4;
          if (variant == 0 || variant == 3)
            f.kind = EXPECT_PREFIX;
          if (variant == 1)
            f.kind = EXPECT_EXACT_PREFIX;
        end
      end

    for (int r = 0; r < 16; r++) begin
      int n;
      n = r + 1;
      lane = r % 4;
      variant = r / 4;
      phase = (0.13 + 0.29 * r - $floor(0.13 + 0.29 * r)) * lane_period[lane];
      target = null;
      wait_ns(start + n * period - 100.0);
      while (target == null) begin
        for (int index = 0; index < lane_frags[lane].size(); index++)
          if (lane_frags[lane][index].number == number + n)
            target = lane_frags[lane][index];
        if (target == null)
          @(posedge rx_clk[lane]);
      end
      case (variant)
        0:
          while (target.driven < 15 + 3 * lane)
            @(posedge rx_clk[lane]);
        1: begin
          while (target.driven < 60)
            @(posedge rx_clk[lane]);
          repeat (300) @(posedge rx_clk[lane]);
        end
        2: begin
          while (target.driven < 120)
            @(posedge rx_clk[lane]);
          repeat (60) @(posedge rx_clk[lane]);
          probe_after_reset[lane] = 1'b1;
        end
        default:
          while (target.driven < 1)
            @(posedge rx_clk[lane]);
      endcase
      #(phase);
      rx_rst_n[lane] = 1'b0;
      wait_cycles(40);
      reg_expect(ADDRESS_STATUS, 32'h10 | (1 << lane), $sformatf("lane %0d in reset", lane));
      if (variant == 2) begin
        repeat (40) @(posedge rx_clk[lane]);
        #(phase);
        rx_rst_n[lane] = 1'b1;
      end else begin
        release_lane_at(lane, start + (n + 1) * period);
      end
    end
    wait_cycles(30);
    reg_expect(ADDRESS_STATUS, 32'h10, "lanes out of reset");
    drain("lane resets");
    check_counters("lane resets");
    if (descriptor_only_frames < 4)
      fail($sformatf("only %0d descriptor-only frames after resets with a dry reader, 4 expected", descriptor_only_frames));
  endtask

  function automatic void core_reset_flush(real release_ns);
    end_segment();
    foreach (all_frags[index]) begin
      fragment f;
      f = all_frags[index];
      if (!f.done && f.kind != EXPECT_DISCARD && (f.marker_driven || f.start_ns < release_ns + 100.0))
        f.kind = EXPECT_PREFIX;
    end
    for (int source = 0; source < 4; source++)
      for (int o = 0; o < 4; o++) begin
        if (open_frag[source][o] != null)
          open_frag[source][o].done = 1'b1;
        open_frag[source][o] = null;
        next_index[source][o] = lane_frags[source].size();
      end
    for (int o = 0; o < 4; o++)
      in_frame[o] = 1'b0;
    map_model = MAP_RESET;
    slot_model = 64;
    read_value_valid = 1'b0;
    start_epoch();
  endfunction

  task automatic core_reset_with_access(bit write, bit [7:0] address, bit [31:0] value, real release_ns, output bit [31:0] result);
    int waited;
    #(0.37 * 8.696);
    core_rst_n = 1'b0;
    core_reset_flush(release_ns);
    wait_cycles(5);
    reg_addr = address;
    reg_write = write;
    reg_wdata = value;
    #1.0;
    reg_req = 1'b1;
    wait_ns(release_ns);
    core_rst_n = 1'b1;
    new_segment();
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge core_clk);
      #0.3;
      waited++;
      if (waited > 40) begin
        fail($sformatf("request held across the core reset got no reg_ack (address %02h)", address));
        break;
      end
    end
    result = reg_rdata;
    #2.0;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(posedge core_clk);
    if (write)
      apply_write(address, value);
  endtask

  task automatic test_core_reset();
    real start;
    real period;
    bit [31:0] number;
    bit [31:0] value;
    fragment f;
    period = WORKLOAD_PERIOD_NS;
    number = 32'h0BAD_0000;
    reg_write_task(ADDRESS_SLOT_LENGTH, 256);
    reg_write_task(ADDRESS_MAP, 32'h1B1B_1B1B);
    start = $realtime + 1000.0;
    full_timeframes(number, 3, start, period, 0, 2, 4, 6);

    // reset in mid-traffic, read held across it, markers in the first lane cycle after it
    wait_ns(start + 1 * period + 4000.0);
    core_reset_with_access(1'b0, ADDRESS_ID, 32'h0, start + 2 * period - 1.0, value);
    if (value !== ID_VALUE)
      fail($sformatf("read held across the core reset returned %08h", value));
    reg_expect(ADDRESS_SLOT_LENGTH, 32'd64, "after core reset");
    reg_expect(ADDRESS_MAP, MAP_RESET, "after core reset");
    reg_expect(ADDRESS_LANE_ENABLE, 32'hF, "after core reset");
    full_timeframes(number + 3, 3, start + 3 * period, period, 0, 2, 4, 6);

    // second reset with a write held across it
    wait_ns(start + 4 * period + 2500.0);
    core_reset_with_access(1'b1, ADDRESS_SLOT_LENGTH, 32'd32, $realtime + 777.0, value);
    reg_expect(ADDRESS_SLOT_LENGTH, 32'd32, "write held across the core reset");
    reg_expect(ADDRESS_ID, ID_VALUE, "after core reset");
    full_timeframes(number + 6, 2, start + 6 * period, period, 0, 2, 4, 6);
    drain("core reset");

    // clean counting after the resets
    clear_counters();
    full_timeframes(number + 8, 3, start + 9 * period, period, 0, 2, 4, 6);
    drain("after core resets");
    check_counters("after core resets");
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [7:0] unmapped [8] = '{8'h06, 8'h07, 8'h0F, 8'h38, 8'h3F, 8'h40, 8'h80, 8'hFF};
    int lengths [12] = '{0, 5, 15, 16, 17, 100, 129, 255, 256, 257, 300, 511};
    bit [31:0] maps [6] = '{32'h1B1B_1B1B, 32'h1B1B_1B1A, 32'h0000_0000, 32'h4E4E_4E4E, 32'hE4E4_E4E5, 32'hD8D8_D8D8};
    real start;
    bit [31:0] number;

    // reset values
    reg_expect(ADDRESS_ID, ID_VALUE, "reset value");
    reg_expect(ADDRESS_LANE_ENABLE, 32'hF, "reset value");
    reg_expect(ADDRESS_SLOT_LENGTH, 32'd64, "reset value");
    reg_expect(ADDRESS_MAP, MAP_RESET, "reset value");
    reg_expect(ADDRESS_STATUS, 32'h10, "reset value");
    reg_expect(ADDRESS_FREE_PAGES, ALL_PAGES_FREE, "reset value");
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 8; k++)
        reg_expect(lane_counter(lane, k), 32'h0, "counter reset value");
    for (int o = 0; o < 4; o++)
      for (int k = 0; k < 2; k++)
        reg_expect(output_counter(o, k), 32'h0, "counter reset value");

    // unmapped and read-only addresses
    foreach (unmapped[index]) begin
      reg_write_task(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'h0, "unmapped address");
    end
    reg_write_task(ADDRESS_ID, 32'h0);
    reg_write_task(ADDRESS_STATUS, 32'hFFFF_FFFF);
    reg_write_task(ADDRESS_FREE_PAGES, 32'h0);
    reg_expect(ADDRESS_ID, ID_VALUE, "write to a read-only register");
    reg_expect(ADDRESS_STATUS, 32'h10, "write to a read-only register");
    reg_expect(ADDRESS_FREE_PAGES, ALL_PAGES_FREE, "write to a read-only register");
    reg_expect(ADDRESS_LANE_ENABLE, 32'hF, "after unmapped writes");
    reg_expect(ADDRESS_SLOT_LENGTH, 32'd64, "after unmapped writes");
    reg_expect(ADDRESS_MAP, MAP_RESET, "after unmapped writes");

    // lane enable
    reg_write_task(ADDRESS_LANE_ENABLE, 32'hFFFF_FFF5);
    reg_expect(ADDRESS_LANE_ENABLE, 32'h5, "lane enable bits 31:4");
    reg_write_task(ADDRESS_LANE_ENABLE, 32'h0);
    reg_expect(ADDRESS_LANE_ENABLE, 32'h0, "lane enable");
    reg_write_task(ADDRESS_LANE_ENABLE, 32'hF);

    // slot length clamp
    foreach (lengths[index]) begin
      int expected;
      expected = lengths[index] < 16 ? 16 : (lengths[index] > 256 ? 256 : lengths[index]);
      reg_write_task(ADDRESS_SLOT_LENGTH, lengths[index]);
      reg_expect(ADDRESS_SLOT_LENGTH, expected, $sformatf("slot length %0d", lengths[index]));
    end

    // map and spread flag
    foreach (maps[index]) begin
      reg_write_task(ADDRESS_MAP, maps[index]);
      reg_expect(ADDRESS_MAP, maps[index], "map");
      reg_expect(ADDRESS_STATUS, map_spread(maps[index]) ? 32'h10 : 32'h00, $sformatf("spread flag of map %08h", maps[index]));
    end
    reg_write_task(ADDRESS_MAP, MAP_RESET);

    // traffic with map and slot length changes between the markers
    number = 32'h4000_0000;
    start = $realtime + 1000.0;
    for (int n = 0; n < 10; n++)
      for (int lane = 0; lane < 4; lane++)
        void'(plan(lane, number + n, random_range(100, 300), start + n * WORKLOAD_PERIOD_NS, random_range(0, SKEW_WORDS)));
    wait_ns(start + 0.5 * WORKLOAD_PERIOD_NS);
    reg_write_task(ADDRESS_SLOT_LENGTH, 16);
    wait_ns(start + 1.5 * WORKLOAD_PERIOD_NS);
    reg_write_task(ADDRESS_MAP, 32'h1B1B_1B1B);
    wait_ns(start + 2.5 * WORKLOAD_PERIOD_NS);
    reg_write_task(ADDRESS_SLOT_LENGTH, 200);
    wait_ns(start + 4.5 * WORKLOAD_PERIOD_NS);
    reg_write_task(ADDRESS_MAP, 32'h4E4E_4E4E);
    reg_write_task(ADDRESS_SLOT_LENGTH, 48);
    wait_ns(start + 6.5 * WORKLOAD_PERIOD_NS);
    reg_write_task(ADDRESS_MAP, MAP_RESET);
    wait_ns(start + 7.1 * WORKLOAD_PERIOD_NS);
    reg_write_task(ADDRESS_SLOT_LENGTH, 129);
    drain("map and slot length changes");
    check_counters("map and slot length changes");

    // clear by write, one counter at a time
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 2; k++) begin
        bit [31:0] counted;
        reg_read_task(lane_counter(lane, k), counted);
        if (counted == 0)
          fail($sformatf("lane %0d %s is 0 after traffic", lane, counter_name[k]));
        reg_write_task(lane_counter(lane, k), 32'h5555_AAAA);
        reg_expect(lane_counter(lane, k), 32'h0, "cleared counter");
      end
    for (int o = 0; o < 4; o++)
      for (int k = 0; k < 2; k++) begin
        reg_write_task(output_counter(o, k), 32'h1234);
        reg_expect(output_counter(o, k), 32'h0, "cleared counter");
      end
    for (int lane = 0; lane < 4; lane++)
      for (int k = 2; k < 8; k++) begin
        reg_write_task(lane_counter(lane, k), 32'h1);
        reg_expect(lane_counter(lane, k), 32'h0, "cleared counter");
      end
    start_epoch();
    check_counters("after clearing");

    // lane reset flags
    for (int lane = 0; lane < 4; lane++) begin
      rx_rst_n[lane] = 1'b0;
      wait_cycles(20);
      reg_expect(ADDRESS_STATUS, 32'h10 | (1 << lane), $sformatf("lane %0d reset flag", lane));
      rx_rst_n[lane] = 1'b1;
      wait_cycles(20);
    end
    rx_rst_n = 4'h0;
    wait_cycles(20);
    reg_expect(ADDRESS_STATUS, 32'h1F, "all lanes in reset");
    rx_rst_n = 4'hF;
    wait_cycles(20);
    reg_expect(ADDRESS_STATUS, 32'h10, "no lane in reset");
  endtask

  task automatic test_unspread();
    real start;
    fragment f;
    bit [31:0] number;
    longint lost;
    number = 32'h6600_0000;
    reg_write_task(ADDRESS_MAP, 32'h0);
    reg_expect(ADDRESS_STATUS, 32'h00, "map not spread");
    start = $realtime + 1000.0;
    for (int n = 0; n < 4; n++)
      for (int lane = 0; lane < 4; lane++) begin
        f = plan(lane, number + n, MAX_FRAGMENT, start + n * WORKLOAD_PERIOD_NS, random_range(0, SKEW_WORDS));
        f.kind = EXPECT_LOSSY;
        f.exact_discard = 1'b1;
      end
    drain("all timeframes to output 0");
    check_counters("all timeframes to output 0");
    lost = 0;
    foreach (all_frags[index])
      lost += all_frags[index].data.size() - all_frags[index].received;
    $display("FIGURE unspread_lost_words %0d", lost);
    clear_counters();

    reg_write_task(ADDRESS_MAP, MAP_RESET);
    reg_expect(ADDRESS_STATUS, 32'h10, "map spread again");
    start = $realtime + 1000.0;
    full_timeframes(number + 4, 5, start, WORKLOAD_PERIOD_NS, 0, 8, 3, 5);
    drain("spread map after losses");
    check_counters("spread map after losses");
  endtask

  task automatic test_pages();
    real start;
    real period;
    fragment f;
    bit [31:0] number;
    int rates [4] = '{32, 31, 33, 30};
    period = 15100.0;
    number = 32'h5500_0000;
    reg_write_task(ADDRESS_SLOT_LENGTH, 64);
    start = $realtime + 1000.0;
    for (int n = 0; n < 10; n++)
      for (int lane = 0; lane < 4; lane++) begin
        int previous;
        f = make_fragment(lane, number + n, 200);
        // paced words, about one page per read slot of the queue
        previous = 0;
        for (int k = 1; k < 200; k++) begin
          int position;
          position = (k * 178 + n * 7) / rates[lane];
          f.gap[k] = position - previous - 1;
          if (f.gap[k] < 0)
            f.gap[k] = 0;
          previous = position;
        end
        f.start_ns = lane_start(lane, start + n * period, lane);
        lane_plan[lane].push_back(f);
      end
    drain("paced fragments");
    check_counters("paced fragments");
    $display("FIGURE page_end_frames %0d", page_end_frames);
    if (page_end_frames == 0)
      fail("no frame ended exactly at a page end with its fragment open");
    clear_counters();
    test_mode_phase(number + 10);
  endtask

  task automatic set_test_mode(bit value);
    @(posedge core_clk);
    #2.0;
    test_mode = value;
    if (value)
      test_mode_from.push_back(cycle);
    else
      test_mode_to.push_back(cycle);
  endtask

  // The outputs stay stalled until every word is queued, so no bank is read
  // in test mode and pages are taken from 0 upwards. The two test mode
  // intervals then fall in pages 4 to 7 and 18 to 20, one in each bank.
  task automatic test_mode_phase(bit [31:0] number);
    fragment watched;
    int edges [4] = '{150, 250, 580, 660};
    reg_write_task(ADDRESS_SLOT_LENGTH, 64);
    ready_mode = 2;
    for (int lane = 0; lane < 4; lane++)
      watched = plan(lane, number, 700, $realtime + 1000.0, 0);
    foreach (edges[index]) begin
      while (watched.driven < edges[index])
        @(posedge rx_clk[3]);
      set_test_mode(index % 2 == 0);
    end
    wait_lanes_idle();
    reg_expect(ADDRESS_FREE_PAGES, 32'h0A0A_0A0A, "fragments held in test mode");
    drain("test mode");
    check_counters("test mode");
    for (int lane = 0; lane < 4; lane++)
      for (int interval = 0; interval < 2; interval++)
        if (lost_checked[lane][interval] == 0)
          fail($sformatf("input %0d: no word of test mode interval %0d was judged", lane, interval));
  endtask

`ifdef BENCH_PROBES
  // Probes into the design for figures that the ports cannot show. This
  // build is never the sign-off bench, which must stay at the ports.
  int elastic_depth;
  int elastic_limit;
  int slot_latency_limit;
  int counter_attempts;
  int counter_aim;
  int elastic_peak [4];
  real elastic_peak_ns [4];
  real elastic_split_ns = 1.0e18;
  int elastic_split_peak [2] = '{0, 0};
  bit elastic_refused [4];

  initial begin
    elastic_depth = dut.DEPTH;
    if (!$value$plusargs("elastic_limit=%d", elastic_limit))
      elastic_limit = elastic_depth;
    if (!$value$plusargs("slot_latency_limit=%d", slot_latency_limit))
      slot_latency_limit = FIRST_WORD_LIMIT;
    // a deliberate miss of the aim, for the failing case of the counter run
    if (!$value$plusargs("counter_attempts=%d", counter_attempts))
      counter_attempts = 10;
    if (!$value$plusargs("counter_aim=%d", counter_aim))
      counter_aim = 0;
    for (int lane = 0; lane < 4; lane++) begin
      elastic_peak[lane] = 0;
      elastic_refused[lane] = 1'b0;
    end
  end

  // buffer pointers count modulo 2 x DEPTH, a lap bit over the word address
  function automatic int pointer_index(bit lap, int address);
    return lap ? elastic_depth + address : address;
  endfunction

  function automatic int gray_index(bit [7:0] code);
    int width;
    bit [7:0] position;
    width = $clog2(elastic_depth);
    position = 8'h00;
    position[width - 1] = code[width - 1];
    for (int index = width - 2; index >= 0; index--)
      position[index] = position[index + 1] ^ code[index];
    if (code[width])
      return pointer_index(1'b1, elastic_depth - 1 - int'(position));
    return pointer_index(1'b0, int'(position));
  endfunction

  // Words held as the writer sees them: its own pointer against the
  // synchronized read pointer. A word that arrives while the buffer is full
  // counts one more, so a loss shows as DEPTH + 1.
  function automatic void note_elastic(int lane, bit lap, bit [7:0] address, bit [7:0] read_gray, bit full, bit valid);
    int words;
    words = (pointer_index(lap, int'(address)) - gray_index(read_gray) + 2 * elastic_depth) % (2 * elastic_depth);
    if (full && valid) begin
      words++;
      if (!elastic_refused[lane])
        $display("lane %0d: word lost into the full elastic buffer at %0.3f ns (write pointer %0d, read pointer seen %0d)",
                 lane, $realtime, pointer_index(lap, int'(address)), gray_index(read_gray));
      elastic_refused[lane] = 1'b1;
    end
    if (words > elastic_peak[lane]) begin
      elastic_peak[lane] = words;
      elastic_peak_ns[lane] = $realtime;
    end
    if (words > elastic_split_peak[$realtime >= elastic_split_ns])
      elastic_split_peak[$realtime >= elastic_split_ns] = words;
  endfunction

  always @(negedge rx_clk[0])
    note_elastic(0, dut.u_lane0.u_buffer.write_lap_q, 8'(dut.u_lane0.u_buffer.write_address_q),
                 8'(dut.u_lane0.u_buffer.read_gray_synced), dut.u_lane0.u_buffer.full, dut.u_lane0.u_buffer.write_valid);
  always @(negedge rx_clk[1])
    note_elastic(1, dut.u_lane1.u_buffer.write_lap_q, 8'(dut.u_lane1.u_buffer.write_address_q),
                 8'(dut.u_lane1.u_buffer.read_gray_synced), dut.u_lane1.u_buffer.full, dut.u_lane1.u_buffer.write_valid);
  always @(negedge rx_clk[2])
    note_elastic(2, dut.u_lane2.u_buffer.write_lap_q, 8'(dut.u_lane2.u_buffer.write_address_q),
                 8'(dut.u_lane2.u_buffer.read_gray_synced), dut.u_lane2.u_buffer.full, dut.u_lane2.u_buffer.write_valid);
  always @(negedge rx_clk[3])
    note_elastic(3, dut.u_lane3.u_buffer.write_lap_q, 8'(dut.u_lane3.u_buffer.write_address_q),
                 8'(dut.u_lane3.u_buffer.read_gray_synced), dut.u_lane3.u_buffer.full, dut.u_lane3.u_buffer.write_valid);

  // Slot boundaries. In the last cycle of a slot the read issue already
  // serves the next slot's queues, and the boundary is the next core edge,
  // which loads the read address register.
  longint boundary_cycle [$];
  int boundary_length [$];
  int boundary_source [4][$];
  bit boundary_data [4][$];

  function automatic void note_boundary(int source, bit [1:0] queue, bit ready);
    boundary_source[queue].push_back(source);
    boundary_data[queue].push_back(ready);
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n && dut.u_slot.count_q == 9'd1) begin
      boundary_cycle.push_back(cycle + 1);
      boundary_length.push_back(int'(dut.u_slot.slot_length));
      note_boundary(0, dut.u_queue0.read_queue_q, dut.u_queue0.word_ready | dut.u_queue0.finish_ready);
      note_boundary(1, dut.u_queue1.read_queue_q, dut.u_queue1.word_ready | dut.u_queue1.finish_ready);
      note_boundary(2, dut.u_queue2.read_queue_q, dut.u_queue2.word_ready | dut.u_queue2.finish_ready);
      note_boundary(3, dut.u_queue3.read_queue_q, dut.u_queue3.word_ready | dut.u_queue3.finish_ready);
    end
  end

  // register accesses and the events of one watched counter, by core cycle
  longint access_cycle [$];
  bit [7:0] access_address [$];
  bit access_write [$];
  bit watch_output = 1'b0;
  int watch_index = -1;
  longint event_cycle [$];

  always @(negedge core_clk) begin
    if (dut.u_regs.access_q) begin
      access_cycle.push_back(cycle);
      access_address.push_back(dut.u_regs.address_q);
      access_write.push_back(dut.u_regs.write_q);
    end
    if (watch_index >= 0 && (watch_output ? dut.u_regs.output_event[watch_index] : dut.u_regs.lane_event[watch_index]))
      event_cycle.push_back(cycle);
  end

  // Start words at the pins. Each start word takes the source tagged where
  // it entered the skid buffer, so a frame that a core reset cuts still
  // counts from its first word.
  int start_tag [4][$];
  longint pin_start_cycle [4][$];
  int pin_start_source [4][$];
  bit pin_held [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  // An output is behind from a cycle in which tx<n>_ready holds its word
  // until its skid buffer is down to the one word in passage again. The pin
  // sends a word in every cycle meanwhile, but the read issue refills the
  // skid buffer as fast as it empties, so while the queues keep data this
  // can last for many slots.
  bit output_behind [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint behind_since [4];
  longint behind_start [4][$];
  longint behind_end [4][$];
  longint core_reset_cycle [$];
  bit core_rst_n_previous = 1'b0;

  function automatic void note_output(int o, bit [3:0] fill, bit push_start, bit [1:0] source);
    bit held;
    if (!core_rst_n) begin
      start_tag[o].delete();
      pin_held[o] = 1'b0;
      if (output_behind[o]) begin
        behind_start[o].push_back(behind_since[o]);
        behind_end[o].push_back(cycle - 1);
      end
      output_behind[o] = 1'b0;
      return;
    end
    held = tx_valid[o] === 1'b1 && tx_ready[o] !== 1'b1;
    if (tx_valid[o] === 1'b1 && tx_start[o] === 1'b1 && !pin_held[o]) begin
      if (start_tag[o].size() == 0) begin
        fail($sformatf("output %0d: start word at the pin with no start pushed into the skid buffer", o));
      end else begin
        pin_start_cycle[o].push_back(cycle);
        pin_start_source[o].push_back(start_tag[o].pop_front());
      end
    end
    pin_held[o] = held;
    if (push_start)
      start_tag[o].push_back(int'(source));
    if (held && !output_behind[o]) begin
      output_behind[o] = 1'b1;
      behind_since[o] = cycle;
    end else if (!held && output_behind[o] && fill <= 4'd1) begin
      output_behind[o] = 1'b0;
      behind_start[o].push_back(behind_since[o]);
      behind_end[o].push_back(cycle - 1);
    end
  endfunction

  always @(negedge core_clk) begin
    if (!core_rst_n && core_rst_n_previous)
      core_reset_cycle.push_back(cycle);
    core_rst_n_previous = core_rst_n;
    note_output(0, dut.u_output0.fill_q, dut.u_output0.push_start, dut.u_output0.item_source);
    note_output(1, dut.u_output1.fill_q, dut.u_output1.push_start, dut.u_output1.item_source);
    note_output(2, dut.u_output2.fill_q, dut.u_output2.push_start, dut.u_output2.item_source);
    note_output(3, dut.u_output3.fill_q, dut.u_output3.push_start, dut.u_output3.item_source);
  end

  function automatic bit behind_between(int o, longint first, longint last);
    if (output_behind[o] && behind_since[o] <= last)
      return 1'b1;
    foreach (behind_start[o][k])
      if (behind_start[o][k] <= last && behind_end[o][k] >= first)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint core_reset_after(longint at);
    foreach (core_reset_cycle[k])
      if (core_reset_cycle[k] >= at)
        return core_reset_cycle[k];
    return -1;
  endfunction

  // Every frame that the bench assembled must start at a recorded start word
  // of the same source.
  function automatic void check_start_words();
    int source_at [4][longint];
    int unmatched;
    unmatched = 0;
    for (int o = 0; o < 4; o++)
      foreach (pin_start_cycle[o][k])
        source_at[o][pin_start_cycle[o][k]] = pin_start_source[o][k];
    foreach (frames[k])
      if (!source_at[frames[k].out].exists(frames[k].first_cycle) ||
          source_at[frames[k].out][frames[k].first_cycle] != frames[k].source) begin
        unmatched++;
        if (unmatched <= 3)
          fail($sformatf("output %0d: frame of input %0d from cycle %0d has no matching start word in the probe's record",
                         frames[k].out, frames[k].source, frames[k].first_cycle));
      end
    if (unmatched > 0)
      fail($sformatf("%0d of %0d frames have no matching start word", unmatched, frames.size()));
  endfunction

  // From each slot boundary to the first word of the slot at the output pin,
  // for slots whose queue holds data at the boundary. A slot is left out
  // when its output is held or behind within the limit after the boundary,
  // or when a core reset comes before its first word was due.
  task automatic slot_latency_report();
    int measured;
    int over;
    int worst;
    int best;
    int latency;
    int index;
    int skipped_behind;
    int skipped_reset;
    int skipped_end;
    longint boundary;
    longint reset_at;
    longint search_to;
    check_start_words();
    measured = 0;
    over = 0;
    worst = -1;
    best = 1 << 30;
    skipped_behind = 0;
    skipped_reset = 0;
    skipped_end = 0;
    foreach (boundary_cycle[m]) begin
      boundary = boundary_cycle[m];
      reset_at = core_reset_after(boundary);
      for (int o = 0; o < 4; o++) begin
        if (m >= boundary_data[o].size() || !boundary_data[o][m])
          continue;
        if (boundary + boundary_length[m] + 4 > cycle - 200) begin
          skipped_end++;
          continue;
        end
        if (behind_between(o, boundary, boundary + slot_latency_limit - 1)) begin
          skipped_behind++;
          continue;
        end
        search_to = boundary + boundary_length[m] + 3;
        if (reset_at >= 0 && reset_at <= search_to)
          search_to = reset_at - 1;
        index = 0;
        while (index < pin_start_cycle[o].size() &&
               (pin_start_cycle[o][index] < boundary || pin_start_source[o][index] != boundary_source[o][m]))
          index++;
        if (index == pin_start_cycle[o].size() || pin_start_cycle[o][index] > search_to) begin
          if (reset_at >= 0 && reset_at <= boundary + slot_latency_limit) begin
            skipped_reset++;
            continue;
          end
          over++;
          if (reset_at >= 0 && reset_at - 1 == search_to)
            fail($sformatf("output %0d: no first word of input %0d from boundary %0d until the core reset at cycle %0d",
                           o, boundary_source[o][m], boundary, reset_at));
          else
            fail($sformatf("output %0d: no first word of input %0d in the slot from boundary %0d, though its queue held data",
                           o, boundary_source[o][m], boundary));
          continue;
        end
        latency = int'(pin_start_cycle[o][index] - boundary);
        measured++;
        if (latency > worst)
          worst = latency;
        if (latency < best)
          best = latency;
        if (latency > slot_latency_limit) begin
          over++;
          if (over <= 3)
            fail($sformatf("output %0d: first word of the slot from boundary %0d at the pin after %0d cycles, limit %0d",
                           o, boundary, latency, slot_latency_limit));
        end
      end
    end
    $display("slot latency: %0d output slots with data at the boundary, at %0d boundaries, %0d to %0d cycles",
             measured, boundary_cycle.size(), best, worst);
    $display("slot latency: %0d output slots left out as held or behind, %0d for a core reset before the first word, %0d at the end of the run",
             skipped_behind, skipped_reset, skipped_end);
    if (over > 0)
      fail($sformatf("%0d output slots over the slot latency limit of %0d cycles", over, slot_latency_limit));
    if (measured == 0)
      fail("no slot had data at its boundary, so the slot latency was not measured");
    $display("FIGURE max_slot_latency_cycles %0d", worst);
  endtask

  task automatic elastic_report();
    int worst;
    int worst_lane;
    worst = 0;
    worst_lane = 0;
    for (int lane = 0; lane < 4; lane++) begin
      $display("lane %0d: elastic buffer peak %0d of %0d words at %0.3f ns", lane, elastic_peak[lane], elastic_depth, elastic_peak_ns[lane]);
      if (elastic_peak[lane] > worst) begin
        worst = elastic_peak[lane];
        worst_lane = lane;
      end
    end
    $display("FIGURE elastic_peak_words %0d", worst);
    if (worst > elastic_limit)
      fail($sformatf("elastic buffer of lane %0d reached %0d words, limit %0d", worst_lane, worst, elastic_limit));
  endtask

  // Register access aimed at one core cycle. The request is raised in cycle
  // at - 3, so the synchronizer passes it and the access is made in cycle at.
  task automatic aimed_access(bit write, bit [7:0] address, bit [31:0] value, longint at, output bit [31:0] result, output bit launched);
    int waited;
    launched = 1'b0;
    result = 32'h0;
    @(negedge core_clk);
    while (cycle < at - 3)
      @(negedge core_clk);
    if (cycle != at - 3)
      return;
    reg_addr = address;
    reg_write = write;
    reg_wdata = value;
    #0.5;
    reg_req = 1'b1;
    launched = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    result = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 100)
      fail($sformatf("aimed access to %02h got no handshake", address));
    if (!write) begin
      last_read_value = result;
      read_value_valid = 1'b1;
    end
  endtask

  function automatic int events_between(longint first, longint last);
    int count;
    count = 0;
    foreach (event_cycle[index])
      if (event_cycle[index] > first && event_cycle[index] < last)
        count++;
    return count;
  endfunction

  function automatic bit event_in(longint at);
    foreach (event_cycle[index])
      if (event_cycle[index] == at)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint last_access(bit [7:0] address, bit write);
    for (int index = access_cycle.size() - 1; index >= 0; index--)
      if (access_address[index] == address && access_write[index] == write)
        return access_cycle[index];
    return -1;
  endfunction

  // first lane 0 edge from at_ns on whose word index lands clear of core edges
  function automatic real clear_edge(real at_ns, int index);
    real candidate;
    candidate = lane_edge_after(0, at_ns);
    while (!clear_of_core(candidate + (index + 2) * lane_period[0]))
      candidate += lane_period[0];
    return candidate;
  endfunction

  bit [31:0] counter_number = 32'h0C0C_0000;

  // One counted event, and the core cycle in which it is expected.
  // kind 0: CRC_ERRORS of lane 0, 1: FRAGMENTS of lane 0, 2: TRUNCATED of lane 0, 3: FRAMES of an output.
  task automatic counter_event(int kind, int output_index, int correction, output longint expected);
    fragment f;
    real marker_edge;
    case (kind)
      0: begin
        marker_edge = clear_edge($realtime + 200.0, 23);
        f = make_fragment(0, counter_number, 24);
        set_crc_bad(f);
        // the end word is written, synchronized, held, streamed and checked
        expected = core_edges_upto(marker_edge + 25 * lane_period[0]) + 5;
      end
      1: begin
        marker_edge = clear_edge($realtime + 200.0, 0);
        f = make_fragment(0, counter_number, 24);
        // the marker is written, synchronized, held, voted and released
        expected = core_edges_upto(marker_edge + 2 * lane_period[0]) + 5;
      end
      2: begin
        marker_edge = clear_edge($realtime + 200.0 + 40 * lane_period[0], 0) - 40 * lane_period[0];
        f = make_fragment(0, counter_number, 24);
        set_no_end(f);
        f.start_ns = marker_edge - 1.0;
        lane_plan[0].push_back(f);
        counter_number++;
        // the next marker closes the fragment from the head register
        f = make_fragment(0, counter_number, 24);
        marker_edge += 40 * lane_period[0];
        expected = core_edges_upto(marker_edge + 2 * lane_period[0]) + 4;
      end
      default: begin
        // numbers are skipped until the timeframe goes to the watched output
        while (map_dest(counter_number) != output_index)
          counter_number++;
        marker_edge = lane_edge_after(0, $realtime + 200.0);
        f = make_fragment(0, counter_number, 12);
        expected = -1;
      end
    endcase
    f.start_ns = marker_edge - 1.0;
    lane_plan[0].push_back(f);
    counter_number++;
    if (kind == 3) begin
      // a frame of twelve words: its CRC leaves the pin 13 cycles after its first word
      @(negedge core_clk);
      while (!(tx_valid[output_index] && tx_start[output_index]))
        @(negedge core_clk);
      expected = cycle + 14;
    end
    expected += correction;
  endtask

  // a read or a clear in the cycle of a counted event, tried until the two meet
  task automatic counter_case(int kind, bit clear);
    string names [4] = '{"lane 0 CRC_ERRORS", "lane 0 FRAGMENTS", "lane 0 TRUNCATED", "FRAMES of output"};
    int index [4] = '{CRC_ERRORS, FRAGMENTS, TRUNCATED, 0};
    bit [7:0] address;
    bit [31:0] value;
    bit [31:0] later;
    bit launched;
    longint expected;
    longint cleared;
    longint access;
    int correction;
    int nearest;
    int output_index;
    int previous;
    bit met;
    string name;
    output_index = 1;
    name = kind == 3 ? $sformatf("%s %0d", names[kind], output_index) : names[kind];
    address = kind == 3 ? output_counter(output_index, 0) : lane_counter(0, index[kind]);
    watch_output = kind == 3;
    watch_index = kind == 3 ? 2 * output_index : index[kind];
    event_cycle.delete();

    // start from two counted events
    reg_write_task(address, 32'h0);
    cleared = last_access(address, 1'b1);
    for (int k = 0; k < 2; k++) begin
      counter_event(kind, output_index, 0, expected);
      wait_cycles(kind == 3 ? 300 : 200);
    end

    correction = counter_aim;
    met = 1'b0;
    for (int attempt = 1; attempt <= counter_attempts && !met; attempt++) begin
      counter_event(kind, output_index, correction, expected);
      aimed_access(clear, address, 32'hFFFF_FFFF, expected, value, launched);
      wait_cycles(kind == 3 ? 300 : 200);
      access = last_access(address, clear);
      if (!launched || access < 0)
        continue;
      previous = (event_in(cleared) ? 1 : 0) + events_between(cleared, access);
      if (!clear && value != previous)
        fail($sformatf("%s: read in cycle %0d returned %0d, expected %0d", name, access, value, previous));
      if (!event_in(access)) begin
        // aim again by the nearest event that the probes saw
        nearest = 40;
        foreach (event_cycle[k])
          if (event_cycle[k] - access < 40 && access - event_cycle[k] < 40 &&
              (nearest == 40 || (event_cycle[k] - access) * (event_cycle[k] - access) < nearest * nearest))
            nearest = int'(event_cycle[k] - access);
        if (nearest != 40)
          correction += nearest;
        if (verbose)
          $display("%s: access in cycle %0d met no event, correction %0d", name, access, correction);
        if (clear)
          cleared = access;
        continue;
      end
      met = 1'b1;
      reg_read_task(address, later);
      if (clear) begin
        if (later != 1 + events_between(access, last_access(address, 1'b0)))
          fail($sformatf("%s: cleared in the cycle of an event, then reads %0d, expected 1", name, later));
        $display("counter case %s, clear in the cycle of an event (cycle %0d, attempt %0d): reads %0d after, expected 1",
                 name, access, attempt, later);
      end else begin
        if (value != previous)
          fail($sformatf("%s: read in the cycle of an event returned %0d, expected %0d, the value before the event", name, value, previous));
        if (later != previous + 1 + events_between(access, last_access(address, 1'b0)))
          fail($sformatf("%s: reads %0d after the event, expected %0d", name, later, previous + 1));
        $display("counter case %s, read in the cycle of an event (cycle %0d, attempt %0d): returned %0d, then %0d, expected %0d and %0d",
                 name, access, attempt, value, later, previous, previous + 1);
      end
    end
    if (!met && clear)
      fail($sformatf("%s: no clear ever met a counted event in its cycle", name));
    if (!met && !clear)
      fail($sformatf("%s: no read ever met a counted event in its cycle", name));
    watch_index = -1;
  endtask

  task automatic test_counters();
    reg_write_task(ADDRESS_SLOT_LENGTH, 64);
    // lane 0 alone, so each release follows its own marker
    reg_write_task(ADDRESS_LANE_ENABLE, 32'h1);
    for (int kind = 0; kind < 4; kind++)
      for (int clear = 0; clear < 2; clear++)
        counter_case(kind, clear[0]);
    drain("counter cases");
  endtask

  task automatic probe_report();
    slot_latency_report();
    elastic_report();
  endtask
`endif

  // skew at the tolerance and beyond
  // deskew round at DEPTH 14, in core cycles
  localparam int ROUND_CYCLES = 12;
  localparam real WORD_NS = 12.5;
  // a timeframe counts as at the tolerance when its skew exceeds it by at most this much
  localparam real TOLERANCE_EXCESS_NS = 0.5;
  localparam int SKEW_FRAGMENT = 64;

  function automatic real lane_edge_after(int lane, real at_ns);
    real steps;
    if (at_ns <= lane_edge_ns[lane])
      return lane_edge_ns[lane];
    steps = $ceil((at_ns - lane_edge_ns[lane]) / lane_period[lane] - 1.0e-6);
    return lane_edge_ns[lane] + steps * lane_period[lane];
  endfunction

  function automatic longint core_edges_upto(real at_ns);
    return longint'($floor(at_ns / core_period + 0.5));
  endfunction

  function automatic real core_phase(real at_ns);
    return at_ns - (core_edges_upto(at_ns) - 0.5) * core_period;
  endfunction

  // a word driven from a lane edge is captured one lane cycle later and written the cycle after
  function automatic real write_ns(int lane, real at_edge_ns);
    return at_edge_ns + 2.0 * lane_period[lane];
  endfunction

  // a write within 0.3 ns of a core edge would leave the synchronizer outcome to a race
  function automatic bit clear_of_core(real at_ns);
    real phase;
    phase = core_phase(at_ns);
    return phase > 0.3 && phase < core_period - 0.3;
  endfunction

  // Markers of one timeframe. Lanes 0 and 2 (fast) lead, the late lane (slow)
  // trails lane 0 by at least target_ns, or by less with trail set, and the
  // other slow lane sits about 4 words behind lane 0. Lanes 2 and the middle
  // one move on by an edge or two where their write would meet a core edge.
  function automatic bit skew_markers(real early_ns, real target_ns, int late, bit trail, output real edges [4]);
    int middle;
    middle = late == 1 ? 3 : 1;
    edges[0] = early_ns;
    edges[2] = lane_edge_after(2, early_ns);
    edges[middle] = lane_edge_after(middle, early_ns + 4 * WORD_NS);
    edges[late] = lane_edge_after(late, early_ns + target_ns);
    if (trail)
      edges[late] -= lane_period[late];
    for (int step = 0; step < 2; step++) begin
      if (!clear_of_core(write_ns(2, edges[2])))
        edges[2] += lane_period[2];
      if (!clear_of_core(write_ns(middle, edges[middle])))
        edges[middle] += lane_period[middle];
    end
    for (int lane = 0; lane < 4; lane++)
      if (!clear_of_core(write_ns(lane, edges[lane])))
        return 1'b0;
    return 1'b1;
  endfunction

  // The late marker waits longest when its write lands just after a core
  // edge, which the synchronizer then misses by almost a whole cycle.
  function automatic bit late_worst(real edges [4], int late);
    return core_phase(write_ns(late, edges[late])) < 1.5;
  endfunction

  // core cycles between the first held marker and the late one
  function automatic int head_distance(real edges [4], int late);
    longint first;
    first = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int lane = 0; lane < 4; lane++)
      if (lane != late && core_edges_upto(write_ns(lane, edges[lane])) < first)
        first = core_edges_upto(write_ns(lane, edges[lane]));
    return int'(core_edges_upto(write_ns(late, edges[late])) - first);
  endfunction

  // the next timeframe starts once every fragment of this one is sent
  function automatic real skew_next_ns(real edges [4]);
    real last;
    last = edges[0];
    for (int lane = 1; lane < 4; lane++)
      if (edges[lane] > last)
        last = edges[lane];
    return last + (SKEW_FRAGMENT + 12) * WORD_NS;
  endfunction

  function automatic real marker_spread(fragment group [$]);
    real first;
    real last;
    first = group[0].marker_ns;
    last = first;
    foreach (group[index]) begin
      if (group[index].marker_ns < first)
        first = group[index].marker_ns;
      if (group[index].marker_ns > last)
        last = group[index].marker_ns;
    end
    return last - first;
  endfunction

  function automatic void plan_markers(bit [31:0] number, real edges [4], int late, bit discard, ref fragment group [$]);
    fragment f;
    for (int lane = 0; lane < 4; lane++) begin
      f = make_fragment(lane, number, SKEW_FRAGMENT);
      f.start_ns = edges[lane] - 1.0;
      if (lane == late && discard)
        f.kind = EXPECT_DISCARD;
      lane_plan[lane].push_back(f);
      group.push_back(f);
    end
  endfunction

  task automatic test_skew();
    real start;
    real from;
    real early;
    real drift_ns;
    real edges [4];
    real spread;
    real tolerance_skew;
    real beyond_low;
    real beyond_high;
    int late;
    int distance;
    int exact;
    int timeframes;
    int discarded;
    int aligned;
    bit found;
    bit [31:0] number;
    fragment group [$];
    int group_kind [$];
    int group_late [$];
    int wanted [3] = '{ROUND_CYCLES + 1, ROUND_CYCLES - 1, ROUND_CYCLES};
    number = 32'h7E00_0000;
    reg_write_task(ADDRESS_SLOT_LENGTH, 32);

    // The fast and the slow lane clocks slip by one word in drift_ns, so the
    // run takes a whole turn of their phase. A timeframe takes the pair of
    // edges at the tolerance when the slip offers one, and else trails by up
    // to one word less, so the skew walks up to the tolerance and onto it.
    drift_ns = lane_period[0] * lane_period[1] / (lane_period[1] - lane_period[0]);
    start = $realtime + 500.0;
    from = start;
    exact = 0;
    timeframes = 0;
    while (timeframes < 64 && (from - start < drift_ns + 2000.0 || exact < 2)) begin
      found = 1'b0;
      for (int k = 0; k < 128 && !found; k++) begin
        early = lane_edge_after(0, from) + k * lane_period[0];
        for (int side = 0; side < 2 && !found; side++) begin
          late = side == 0 ? 1 : 3;
          if (skew_markers(early, SKEW_WORDS * WORD_NS, late, 1'b0, edges) && late_worst(edges, late) &&
              edges[late] - edges[0] <= SKEW_WORDS * WORD_NS + TOLERANCE_EXCESS_NS)
            found = 1'b1;
        end
      end
      if (found) begin
        exact++;
      end else begin
        late = timeframes % 2 == 0 ? 1 : 3;
        for (int k = 0; k < 128 && !found; k++) begin
          early = lane_edge_after(0, from) + k * lane_period[0];
          found = skew_markers(early, SKEW_WORDS * WORD_NS, late, 1'b1, edges) && late_worst(edges, late);
        end
      end
      if (!found) begin
        fail("no lane edges fit a timeframe at the tolerated skew");
        break;
      end
      plan_markers(number, edges, late, 1'b0, group);
      group_kind.push_back(0);
      group_late.push_back(late);
      number++;
      timeframes++;
      from = skew_next_ns(edges);
    end
    $display("skew at the tolerance: %0d timeframes over %0.1f us, %0d at 7 words or more, lane clocks slip one word in %0.1f us",
             timeframes, (from - start) / 1000.0, exact, drift_ns / 1000.0);
    if (from - start < drift_ns)
      fail("the timeframes at the tolerance end before the lane clocks slip by one word");

`ifdef BENCH_PROBES
    elastic_split_ns = from;
`endif

    // Beyond the tolerance the late marker is aligned only if it is held at
    // most ROUND_CYCLES core cycles after the first one. Markers 8 to 9 words
    // apart reach the heads 11 to 13 cycles apart, depending on the phase.
    discarded = 0;
    aligned = 0;
    for (int n = 0; n < 8; n++) begin
      real slip [2];
      early = lane_edge_after(0, from);
      for (int side = 0; side < 2; side++)
        slip[side] = lane_edge_after(side == 0 ? 1 : 3, early + 8 * WORD_NS) - early - 8 * WORD_NS;
      // even timeframes take the slow lane nearer 8 words, odd ones the farther
      if ((slip[0] < slip[1]) == (n % 2 == 0))
        late = 1;
      else
        late = 3;
      // a miss by one cycle is taken first, then a clear hit, then the last cycle of the round
      found = 1'b0;
      distance = 0;
      foreach (wanted[preferred])
        for (int k = 0; k < 128 && !found; k++) begin
          early = lane_edge_after(0, from) + k * lane_period[0];
          if (skew_markers(early, 8 * WORD_NS, late, 1'b0, edges)) begin
            distance = head_distance(edges, late);
            found = distance == wanted[preferred];
          end
        end
      if (!found) begin
        fail("no lane edges fit a timeframe at 8 words of skew");
        break;
      end
      plan_markers(number, edges, late, distance > ROUND_CYCLES, group);
      group_kind.push_back(distance > ROUND_CYCLES ? 2 : 1);
      group_late.push_back(late);
      if (distance > ROUND_CYCLES)
        discarded++;
      else
        aligned++;
      number++;
      from = skew_next_ns(edges);
    end
    if (discarded == 0)
      fail("no late marker beyond the tolerance missed its deskew round");
    drain("skew");
    check_counters("skew");

    // skew as seen at the pins
    tolerance_skew = 0.0;
    beyond_low = 1.0e9;
    beyond_high = 0.0;
    foreach (group_kind[index]) begin
      fragment timeframe [$];
      for (int lane = 0; lane < 4; lane++) begin
        fragment f;
        f = group[4 * index + lane];
        timeframe.push_back(f);
        if (f.marker_ns - f.start_ns > 1.01 || f.marker_ns - f.start_ns < 0.99)
          fail($sformatf("lane %0d sent marker %08h at %0.3f ns, planned at %0.3f ns", lane, f.number, f.marker_ns, f.start_ns + 1.0));
      end
      spread = marker_spread(timeframe) / WORD_NS;
      if (verbose && group_kind[index] == 2)
        $display("timeframe %08h: %0.3f words, late lane %0d discarded", timeframe[0].number, spread, group_late[index]);
      else if (verbose)
        $display("timeframe %08h: %0.3f words, late lane %0d", timeframe[0].number, spread, group_late[index]);
      if (group_kind[index] == 0) begin
        if (spread > tolerance_skew)
          tolerance_skew = spread;
        if (spread > SKEW_WORDS + TOLERANCE_EXCESS_NS / WORD_NS)
          fail($sformatf("timeframe %08h has %0.3f words of skew, beyond the tolerance", timeframe[0].number, spread));
      end else begin
        if (spread < beyond_low)
          beyond_low = spread;
        if (spread > beyond_high)
          beyond_high = spread;
      end
    end
    $display("skew beyond the tolerance: %0d timeframes at %0.2f to %0.2f words, %0d late fragments discarded, %0d aligned",
             discarded + aligned, beyond_low, beyond_high, discarded, aligned);
`ifdef BENCH_PROBES
    $display("elastic buffer peak: %0d words at the tolerance, %0d beyond it", elastic_split_peak[0], elastic_split_peak[1]);
`endif
    $display("FIGURE max_skew_words %0.2f", tolerance_skew);
    if (tolerance_skew < SKEW_WORDS)
      fail($sformatf("largest skew at the tolerance is %0.2f words, below %0d", tolerance_skew, SKEW_WORDS));
  endtask

`ifdef BENCH_PROBES
  // queue depth witnesses
  localparam real TIMEFRAME_NS = 768 * EXACT_SLOW_NS;
  // the reference model's timeframe period in 115 MHz cycles
  localparam real MODEL_TIMEFRAME_CYCLES = 36803680000.0 / 33333333.0;
  localparam bit [31:0] WITNESS_BASE = 32'h5700_0000;
  localparam int CALIBRATION_LENGTH = 16;
  localparam int AIM_CANDIDATES = 48;
  localparam real AIM_MARGIN_NS = 0.1;
  localparam real AIM_GOOD_CYCLES = 0.06;

  bit witness_watch = 1'b0;
  bit [1:0] witness_queue = 2'd0;
  longint reference_cycle [$];
  int page_peak [4] = '{0, 0, 0, 0};
  longint page_peak_cycle [4] = '{0, 0, 0, 0};
  bit page_count_bad = 1'b0;
  bit marker_at_head [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit [31:0] head_number [4][$];
  longint head_cycle [4][$];
  bit [31:0] release_number [$];
  longint release_cycle [$];
  bit [31:0] trace_number [$];
  int trace_start [$];
  longint trace_cycle [$];

  // calibrated latencies in core edges
  int head_offset [4] = '{3, 3, 3, 3};
  int write_offset = 5;

  // Pages needed in a cycle that asks for a page: those in use, and the one
  // asked for. A release in the same cycle shows in the use map only a cycle
  // later, so the map alone would miss the page that the request needs.
  function automatic void note_pages(int source, bit [31:0] used, bit [5:0] free, bit need);
    int pages;
    pages = $countones(used);
    if (32 - int'(free) != pages && !page_count_bad) begin
      page_count_bad = 1'b1;
      fail($sformatf("input %0d: free page count %0d disagrees with %0d pages in the use map", source, free, pages));
    end
    if (pages + int'(need) > page_peak[source]) begin
      page_peak[source] = pages + int'(need);
      page_peak_cycle[source] = cycle;
    end
  endfunction

  function automatic void note_heads();
    bit marker;
    for (int lane = 0; lane < 4; lane++) begin
      marker = dut.head_valid[lane] && dut.head_start[lane];
      if (marker && !marker_at_head[lane]) begin
        head_number[lane].push_back(dut.head_data[32 * lane +: 32]);
        head_cycle[lane].push_back(cycle);
      end
      marker_at_head[lane] = marker;
    end
  endfunction

  always @(negedge core_clk) begin
    if (witness_watch) begin
      note_pages(0, dut.u_queue0.used_map_q, dut.u_queue0.free_count_q, dut.u_queue0.need_page);
      note_pages(1, dut.u_queue1.used_map_q, dut.u_queue1.free_count_q, dut.u_queue1.need_page);
      note_pages(2, dut.u_queue2.used_map_q, dut.u_queue2.free_count_q, dut.u_queue2.need_page);
      note_pages(3, dut.u_queue3.used_map_q, dut.u_queue3.free_count_q, dut.u_queue3.need_page);

      // first read cycle of a slot in which input 0 serves order[0]
      if (dut.u_slot.count_q == 9'd1 && dut.u_queue0.read_window_q && dut.u_queue0.read_queue_q == witness_queue)
        reference_cycle.push_back(cycle);

      note_heads();
      if (dut.u_deskew.release_lane[0]) begin
        release_number.push_back(dut.head_data[31:0]);
        release_cycle.push_back(cycle);
      end

      if (dut.u_queue0.write_enable) begin
        if (dut.u_queue0.start_word) begin
          trace_number.push_back(dut.u_queue0.wr_data);
          trace_start.push_back(trace_cycle.size());
        end
        trace_cycle.push_back(cycle);
      end
    end
  end

  function automatic bit pages_empty();
    return dut.u_queue0.used_map_q == 32'h0 && dut.u_queue1.used_map_q == 32'h0 &&
           dut.u_queue2.used_map_q == 32'h0 && dut.u_queue3.used_map_q == 32'h0;
  endfunction

  function automatic longint find_cycle(bit [31:0] numbers [$], longint cycles [$], bit [31:0] number);
    foreach (numbers[index])
      if (numbers[index] == number)
        return cycles[index];
    return -1;
  endfunction

  function automatic int find_trace(bit [31:0] number);
    foreach (trace_number[index])
      if (trace_number[index] == number)
        return index;
    return -1;
  endfunction

  function automatic int trace_words(int index);
    if (index + 1 < trace_start.size())
      return trace_start[index + 1] - trace_start[index];
    return trace_cycle.size() - trace_start[index];
  endfunction

  function automatic bit clear_by(real at_ns, real margin);
    real phase;
    phase = core_phase(at_ns);
    return phase > margin && phase < core_period - margin;
  endfunction

  function automatic longint head_at(int lane, real edge_ns);
    return core_edges_upto(write_ns(lane, edge_ns)) + head_offset[lane];
  endfunction

  // Latest edge of a lane, from not_before_ns on and near around_ns, whose
  // marker reaches the head register by the cycle latest, or exactly then.
  // Returns -1.0 when no edge fits.
  function automatic real edge_for_head(int lane, real around_ns, real not_before_ns, longint latest, bit exact);
    real tick;
    real best;
    best = -1.0;
    tick = lane_edge_after(lane, around_ns - 16 * lane_period[lane]);
    if (tick < not_before_ns)
      tick = lane_edge_after(lane, not_before_ns);
    while (tick < around_ns + 16 * lane_period[lane]) begin
      if (clear_by(write_ns(lane, tick), AIM_MARGIN_NS) &&
          (exact ? head_at(lane, tick) == latest : head_at(lane, tick) <= latest))
        best = tick;
      tick += lane_period[lane];
    end
    return best;
  endfunction

  // Markers of one witness timeframe. Lane 0 takes the first edge at or after
  // planned_ns. One other lane reaches its head register hold cycles after
  // lane 0, or as near below as its edges allow, and the others no later. A
  // lane still busy with its previous fragment (768 words on a slow lane)
  // takes its first free edge instead, and held then gives the hold it makes.
  function automatic bit witness_markers(real planned_ns, int hold, real not_before [4],
                                         output real edges [4], output int late, output int held);
    longint head;
    longint earliest;
    real tick;
    int lanes [3] = '{1, 3, 2};
    edges[0] = lane_edge_after(0, planned_ns);
    late = 0;
    held = 0;
    if (edges[0] < not_before[0])
      return 1'b0;
    head = head_at(0, edges[0]);
    for (int wanted = hold; wanted > 0 && late == 0; wanted--)
      foreach (lanes[index]) begin
        tick = edge_for_head(lanes[index], edges[0] + wanted * core_period, not_before[lanes[index]], head + wanted, 1'b1);
        if (tick >= 0.0) begin
          late = lanes[index];
          edges[late] = tick;
          held = wanted;
          break;
        end
      end
    for (int lane = 1; lane < 4; lane++)
      if (lane != late) begin
        edges[lane] = edge_for_head(lane, edges[0] + held * core_period, not_before[lane], head + held, 1'b0);
        if (edges[lane] < 0.0) begin
          tick = lane_edge_after(lane, not_before[lane]);
          while (!clear_by(write_ns(lane, tick), AIM_MARGIN_NS))
            tick += lane_period[lane];
          edges[lane] = tick;
        end
      end
    earliest = head;
    for (int lane = 1; lane < 4; lane++) begin
      if (head_at(lane, edges[lane]) - head > held)
        held = int'(head_at(lane, edges[lane]) - head);
      if (head_at(lane, edges[lane]) < earliest)
        earliest = head_at(lane, edges[lane]);
    end
    // every marker must be held within one deskew round
    return head + held - earliest <= ROUND_CYCLES;
  endfunction

  // lane 0 marker write at the minimum hold in real cycles, written in its ceiling
  function automatic real write_point(real edge_ns);
    return write_ns(0, edge_ns) / core_period + 0.5 + write_offset - 1;
  endfunction

  function automatic bit steady_reference(int slot);
    int size;
    size = reference_cycle.size();
    return size >= 2 && reference_cycle[size - 1] - reference_cycle[size - 2] == 4 * slot;
  endfunction

  // planned witness timeframes, four edges each
  real plan_ns [$];
  real plan_edges [$];
  int plan_held [$];

  // Every timeframe is planned whole periods before or after the aimed one,
  // whose lane 0 marker takes the edge at aimed_ns. On a failure plan_ns
  // holds the timeframes that fitted.
  function automatic bit plan_witness(real aimed_ns, int aimed, int timeframes, int hold, int length, real start_ns);
    real not_before [4];
    real edges [4];
    real planned;
    int late;
    int held;
    plan_ns.delete();
    plan_edges.delete();
    plan_held.delete();
    for (int lane = 0; lane < 4; lane++)
      not_before[lane] = start_ns;
    for (int n = 0; n < timeframes; n++) begin
      planned = aimed_ns + (n - aimed) * TIMEFRAME_NS;
      if (!witness_markers(planned, hold, not_before, edges, late, held))
        return 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        plan_edges.push_back(edges[lane]);
        not_before[lane] = edges[lane] + (length - 0.5) * lane_period[lane];
      end
      plan_ns.push_back(planned);
      plan_held.push_back(held);
    end
    return 1'b1;
  endfunction

  task automatic witness_calibrate(output bit ok);
    real edges [4];
    real tick;
    fragment group [4];
    bit [31:0] number;
    longint head;
    longint released;
    longint waited;
    int trace;
    ok = 1'b0;
    number = WITNESS_BASE - 1;

    // lane 0 last, so its marker leaves the head register at the minimum hold
    tick = lane_edge_after(0, $realtime + 300.0);
    while (!clear_of_core(write_ns(0, tick)))
      tick += lane_period[0];
    edges[0] = tick;
    for (int lane = 1; lane < 4; lane++) begin
      edges[lane] = edge_for_head(lane, tick - lane_period[lane], $realtime + 100.0, head_at(0, tick) - 1, 1'b0);
      if (edges[lane] < 0.0) begin
        fail($sformatf("no edge of lane %0d fits the calibration marker", lane));
        return;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      group[lane] = make_fragment(lane, number, CALIBRATION_LENGTH);
      group[lane].start_ns = edges[lane] - 1.0;
      lane_plan[lane].push_back(group[lane]);
    end

    // read out and freed before the witness starts
    waited = 0;
    while (!(group[0].done && group[1].done && group[2].done && group[3].done && pages_empty())) begin
      wait_cycles(8);
      waited += 8;
      if (waited > 20000) begin
        fail("the calibration fragments were never read out");
        return;
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      head = find_cycle(head_number[lane], head_cycle[lane], number);
      if (head < 0) begin
        fail($sformatf("the calibration marker of lane %0d never reached its head register", lane));
        return;
      end
      head_offset[lane] = int'(head - core_edges_upto(write_ns(lane, group[lane].marker_ns)));
    end
    head = find_cycle(head_number[0], head_cycle[0], number);
    released = find_cycle(release_number, release_cycle, number);
    trace = find_trace(number);
    if (released < 0 || trace < 0) begin
      fail("the calibration marker of lane 0 was never released or written");
      return;
    end
    if (released != head + 1)
      fail($sformatf("the calibration marker of lane 0 was held %0d cycles, 1 expected", released - head));
    write_offset = int'(trace_cycle[trace_start[trace]] - core_edges_upto(write_ns(0, group[0].marker_ns)));
    $display("calibration: lane edge + 2 lane cycles, then %0d, %0d, %0d and %0d core edges to the head registers, %0d to the queue write of lane 0",
             head_offset[0], head_offset[1], head_offset[2], head_offset[3], write_offset);
    ok = 1'b1;
  endtask

  task automatic test_witness();
    int slot;
    bit [31:0] map;
    int length;
    int timeframes;
    real marker_cycle;
    bit marker_given;
    int aimed;
    real aim_cycle;
    bit aimed_given;
    bit aim_cycle_given;
    int hold;
    int first;
    int page_limit;
    real aim_shift;
    bit ok;
    bit [31:0] base;
    longint origin;
    longint last_reference;
    longint candidate;
    real start_ns;
    real exact_ns;
    real tick;
    real point;
    real error;
    real best_edge;
    real best_point;
    real best_error;
    int chosen;
    fragment group [$];
    longint heads [4];
    longint released;
    longint latest;
    int latest_lane;
    longint written;
    longint predicted;
    int trace;
    int actual_hold;
    real aimed_at;
    real miss;
    real aimed_miss;
    longint aimed_written;
    real others_low;
    real others_high;
    real latency;
    real latency_low;
    real latency_high;
    int predicted_misses;
    int early;
    int late_words;
    int most_early;
    int most_late;
    int worst;
    string tag;
    string line;

    marker_given = $value$plusargs("marker_cycle=%f", marker_cycle);
    aimed_given = $value$plusargs("aim_timeframe=%d", aimed);
    aim_cycle_given = $value$plusargs("aim_cycle=%f", aim_cycle);
    if (!$value$plusargs("slot=%d", slot) || !$value$plusargs("map=%h", map) || !$value$plusargs("length=%d", length) ||
        !$value$plusargs("timeframes=%d", timeframes) || !(marker_given || aimed_given || aim_cycle_given)) begin
      fail("the witness test needs +slot, +map, +length, +timeframes and +marker_cycle or +aim_timeframe with +aim_cycle");
      return;
    end
    if (aimed_given != aim_cycle_given) begin
      fail("+aim_timeframe and +aim_cycle must be given together");
      return;
    end
    if (!aimed_given) begin
      aimed = 0;
      aim_cycle = marker_cycle;
    end
    if (!$value$plusargs("hold_cycles=%d", hold))
      hold = 0;
    if (!$value$plusargs("first=%d", first))
      first = 0;
    if (!$value$plusargs("page_limit=%d", page_limit))
      page_limit = 32;
    // a deliberate miss of the aim in core cycles, for the failing case
    if (!$value$plusargs("aim_shift=%f", aim_shift))
      aim_shift = 0.0;
    if (lane_ppm != 100 || slot < 16 || slot > 256 || length < 2 || length > MAX_FRAGMENT || timeframes < 1 ||
        aimed < 0 || aimed >= timeframes || hold < 0 || hold > ROUND_CYCLES || first < 0 || !map_spread(map)) begin
      fail($sformatf("witness out of range: lane_ppm %0d, slot %0d, length %0d, timeframes %0d, aimed timeframe %0d, hold %0d, first %0d, map %08h (spread %0d)",
                     lane_ppm, slot, length, timeframes, aimed, hold, first, map, map_spread(map)));
      return;
    end
    // both keys are written to three decimals
    if (aimed_given && marker_given) begin
      error = aim_cycle - aimed * MODEL_TIMEFRAME_CYCLES - marker_cycle;
      if (error > 0.002 || error < -0.002) begin
        fail($sformatf("aim_cycle %0.3f of timeframe %0d is %0.4f cycles off marker_cycle %0.3f plus %0d model timeframes",
                       aim_cycle, aimed, error, marker_cycle, aimed));
        return;
      end
    end
    base = WITNESS_BASE + first;
    $display("witness: slot %0d, map %08h, length %0d, %0d timeframes from number %08h, timeframe %0d aimed at model cycle %0.3f, hold %0d",
             slot, map, length, timeframes, base, aimed, aim_cycle, hold);

    reg_write_task(ADDRESS_SLOT_LENGTH, slot);
    reg_write_task(ADDRESS_MAP, map);
    reg_expect(ADDRESS_STATUS, 32'h10, "witness map");
    witness_queue = map[1:0];
    witness_watch = 1'b1;
    witness_calibrate(ok);
    if (!ok)
      return;
    for (int source = 0; source < 4; source++)
      page_peak[source] = 0;

    // model cycle 0
    for (int waited = 0; waited < 12 * slot + 64 && !steady_reference(slot); waited++)
      wait_cycles(1);
    if (!steady_reference(slot)) begin
      fail($sformatf("no steady reference boundary every %0d cycles after the configuration", 4 * slot));
      return;
    end
    last_reference = reference_cycle[reference_cycle.size() - 1];

    // The aimed marker takes the lane 0 edge nearest its model time that is
    // still written in the model's cycle. Later reference boundaries move that
    // edge against the core clock, so the first one close enough is taken.
    start_ns = $realtime + 200.0;
    chosen = -1;
    best_error = 1.0e9;
    best_edge = 0.0;
    best_point = 0.0;
    origin = 0;
    for (int k = 1; k <= AIM_CANDIDATES && best_error > AIM_GOOD_CYCLES; k++) begin
      candidate = last_reference + k * 4 * slot;
      exact_ns = (candidate + aim_cycle + 0.5 - write_offset) * core_period - 2.0 * lane_period[0];
      tick = lane_edge_after(0, exact_ns - 2.0 * lane_period[0]);
      while (tick < exact_ns + 2.0 * lane_period[0]) begin
        point = write_point(tick) - candidate;
        error = point > aim_cycle ? point - aim_cycle : aim_cycle - point;
        if ($ceil(point) == $ceil(aim_cycle) && clear_by(write_ns(0, tick), AIM_MARGIN_NS) && error < best_error &&
            plan_witness(tick, aimed, timeframes, hold, length, start_ns) && plan_held[aimed] == hold) begin
          best_error = error;
          best_edge = tick;
          best_point = point;
          chosen = k;
          origin = candidate;
        end
        tick += lane_period[0];
      end
    end
    if (chosen < 0) begin
      fail($sformatf("none of %0d reference boundaries gives a lane 0 edge for timeframe %0d at model cycle %0.3f with hold %0d",
                     AIM_CANDIDATES, aimed, aim_cycle, hold));
      return;
    end
    $display("model cycle 0 is bench cycle %0d, reference boundary %0d after cycle %0d, timeframe %0d marker at model cycle %0.3f, %0.3f cycles from aim_cycle",
             origin, chosen, last_reference, aimed, best_point, best_error);

    // planned timeframes
    if (!plan_witness(best_edge + aim_shift * core_period, aimed, timeframes, hold, length, start_ns)) begin
      fail($sformatf("no lane edges fit witness timeframe %0d", plan_ns.size()));
      return;
    end
    for (int n = 0; n < timeframes; n++)
      for (int lane = 0; lane < 4; lane++) begin
        fragment f;
        f = make_fragment(lane, base + n, length);
        f.start_ns = plan_edges[4 * n + lane] - 1.0;
        lane_plan[lane].push_back(f);
        group.push_back(f);
      end
    drain("witness");
    check_counters("witness");

    // aim, hold and latency per timeframe
    others_low = 1.0e9;
    others_high = -1.0e9;
    latency_low = 1.0e9;
    latency_high = -1.0e9;
    predicted_misses = 0;
    aimed_miss = 0.0;
    aimed_written = -1;
    for (int n = 0; n < timeframes; n++) begin
      fragment f;
      f = group[4 * n];
      for (int lane = 0; lane < 4; lane++)
        heads[lane] = find_cycle(head_number[lane], head_cycle[lane], base + n);
      released = find_cycle(release_number, release_cycle, base + n);
      trace = find_trace(base + n);
      if (heads[0] < 0 || released < 0 || trace < 0) begin
        fail($sformatf("witness timeframe %0d: lane 0 marker not seen at its head, in its release or at its queue write", n));
        continue;
      end
      latest = heads[0];
      latest_lane = 0;
      for (int lane = 1; lane < 4; lane++)
        if (heads[lane] > latest) begin
          latest = heads[lane];
          latest_lane = lane;
        end
      written = trace_cycle[trace_start[trace]];
      actual_hold = int'(released - heads[0]) - 1;
      predicted = core_edges_upto(write_ns(0, f.marker_ns)) + write_offset + actual_hold;
      aimed_at = aim_cycle + (n - aimed) * MODEL_TIMEFRAME_CYCLES + hold;
      miss = (written - origin) - aimed_at;
      latency = (written + 0.5 - actual_hold) * core_period - f.marker_ns;
      if (latency < latency_low)
        latency_low = latency;
      if (latency > latency_high)
        latency_high = latency;
      if (n != aimed && miss < others_low)
        others_low = miss;
      if (n != aimed && miss > others_high)
        others_high = miss;
      tag = n == aimed ? " (aimed)" : "";
      $display("aim timeframe %0d number %08h%s: aimed at model cycle %0.2f, written in %0d (miss %0.2f), lane 0 edge %0.3f ns for %0.3f ns, predicted %0d",
               n, base + n, tag, aimed_at, written - origin, miss, f.marker_ns, plan_ns[n], predicted - origin);
      if (latest_lane == 0)
        line = "no other marker reached its head register later";
      else
        line = $sformatf("lane %0d reached its head register %0d cycles after lane 0", latest_lane, latest - heads[0]);
      $display("hold timeframe %0d: lane 0 marker released %0d cycles after reaching its head register, %0d beyond the minimum (aimed %0d, planned %0d), %s",
               n, released - heads[0], actual_hold, hold, plan_held[n], line);
      if (n == aimed) begin
        aimed_miss = miss;
        aimed_written = written - origin;
        if (miss > 1.0 || miss < -1.0)
          fail($sformatf("the aimed witness marker (timeframe %0d) was written %0.2f cycles from aim_cycle %0.3f + hold %0d",
                         n, miss, aim_cycle, hold));
        if (aimed_written != longint'($ceil(aim_cycle)) + hold)
          fail($sformatf("witness timeframe %0d: marker written in model cycle %0d, not in ceil(aim_cycle) + hold = %0d",
                         n, aimed_written, longint'($ceil(aim_cycle)) + hold));
      end
      if (written != predicted) begin
        predicted_misses++;
        if (written - predicted > 1 || predicted - written > 1)
          fail($sformatf("witness timeframe %0d: marker written in cycle %0d, %0d predicted from its lane edge", n, written, predicted));
      end
      if (trace_words(trace) != length) begin
        fail($sformatf("witness timeframe %0d: %0d of %0d words written into input 0", n, trace_words(trace), length));
        continue;
      end

      // body words against the marker latency
      early = 0;
      late_words = 0;
      most_early = 0;
      most_late = 0;
      for (int k = 1; k < length; k++) begin
        longint offset;
        offset = trace_cycle[trace_start[trace] + k] - longint'($ceil(write_point(f.marker_ns + k * lane_period[0])));
        if (offset < 0)
          early++;
        if (offset > 0)
          late_words++;
        if (offset < most_early)
          most_early = int'(offset);
        if (offset > most_late)
          most_late = int'(offset);
      end
      $display("words timeframe %0d: of %0d words after the marker, %0d written up to %0d cycles earlier and %0d up to %0d cycles later than the marker's latency gives",
               n, length - 1, early, -most_early, late_words, most_late);
    end
    if (!(origin inside {reference_cycle}))
      fail($sformatf("bench cycle %0d, taken as model cycle 0, was not seen as a reference boundary", origin));
    if (timeframes > 1)
      line = $sformatf("the other timeframes by %0.2f to %0.2f", others_low, others_high);
    else
      line = "no other timeframe";
    $display("aim: timeframe %0d written in model cycle %0d for aim_cycle %0.3f + hold %0d (miss %0.2f), %s, %0d writes off their prediction",
             aimed, aimed_written, aim_cycle, hold, aimed_miss, line, predicted_misses);
    $display("latency: %0.3f to %0.3f ns (%0.2f to %0.2f core cycles) from the lane 0 edge that presents the marker to the core edge that writes it, at the minimum hold",
             latency_low, latency_high, latency_low / core_period, latency_high / core_period);

    // write log of input 0
    for (int index = 0; index < trace_number.size(); index++) begin
      longint number;
      number = longint'(trace_number[index]) - longint'(base);
      if (number < 0 || number >= timeframes)
        continue;
      line = $sformatf("writes input 0 timeframe %0d number %08h: %0d", number, trace_number[index], trace_cycle[trace_start[index]] - origin);
      for (int k = 1; k < trace_words(index); k++)
        line = {line, $sformatf(" %0d", trace_cycle[trace_start[index] + k] - trace_cycle[trace_start[index] + k - 1])};
      $display("%s", line);
    end

    // page peaks
    worst = 0;
    for (int source = 0; source < 4; source++) begin
      $display("peak pages input %0d: %0d at model cycle %0d", source, page_peak[source], page_peak_cycle[source] - origin);
      if (page_peak[source] > worst)
        worst = page_peak[source];
    end
    $display("FIGURE peak_pages %0d", worst);
    if (worst > page_limit)
      fail($sformatf("peak_pages %0d is over the page limit %0d", worst, page_limit));
  endtask
`endif

  // main
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h1234_5678 ^ seed;
    for (int o = 0; o < 4; o++) begin
      ready_low_now[o] = 1'b0;
      held[o] = 1'b0;
      in_frame[o] = 1'b0;
    end
    for (int source = 0; source < 4; source++)
      for (int o = 0; o < 4; o++) begin
        open_frag[source][o] = null;
        next_index[source][o] = 0;
      end
    for (int lane = 0; lane < 4; lane++) begin
      lane_current[lane] = null;
      probe_after_reset[lane] = 1'b0;
      lane_measure[lane] = 1'b0;
    end
    core_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    #200.0;
    rx_rst_n = 4'hF;
    #103.3;
    core_rst_n = 1'b1;
    new_segment();
    wait_cycles(10);

    $display("test %s", test_name);
    case (test_name)
      "workload": test_workload();
      "spread16": test_spread16();
      "spread256": test_spread256();
      "deskew": test_deskew();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "lane_reset": test_lane_reset();
      "core_reset": test_core_reset();
      "registers": test_registers();
      "unspread": test_unspread();
      "pages": test_pages();
      "skew": test_skew();
`ifdef BENCH_PROBES
      "counters": test_counters();
      "witness": test_witness();
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    final_checks();
`ifdef BENCH_PROBES
    probe_report();
`endif
    $display("FIGURE cycles %0d", cycle);
    if (error_count > 0)
      $display("BENCH FAIL %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
