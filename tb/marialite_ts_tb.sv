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
  localparam real WORKLOAD_PERIOD_NS = 9620.0;
  // core cycles from a lane word at the pins to its bank write, 7 to 8 without skew, with margin
  localparam int WRITE_DELAY_MIN = 4;
  localparam int WRITE_DELAY_MAX = 16;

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
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.696;
    forever begin
      #(period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    lane_period[0] = FAST_LANE_NS;
    lane_period[1] = SLOW_LANE_NS;
    lane_period[2] = FAST_LANE_NS;
    lane_period[3] = SLOW_LANE_NS;
  end

  // 12.5025 ns is kept on average with 1 ps steps
  task automatic run_lane_clock(int lane);
    bit toggle;
    toggle = 1'b0;
    #(1.3 + 3.1 * lane);
    forever begin
      rx_clk[lane] = 1'b1;
      if (lane % 2 == 0) begin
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
  initial begin
    forever begin
      @(posedge core_clk);
      #1.5;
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
        if (f.received != size || !f.error_seen)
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
      index = f.received + k;
      if (index >= f.driven || index >= f.queued_limit()) begin
        fail($sformatf("output %0d: fragment %08h of input %0d has word %0d, which was never sent or kept",
                       o, f.number, source, index));
        break;
      end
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
        add_expect(lane, WORDS, size, size);
        add_expect(lane, CRC_ERRORS, f.crc_bad, f.crc_bad);
        add_expect(lane, DECODE_ERRORS, f.error_words, f.error_words);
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    final_checks();
    $display("FIGURE cycles %0d", cycle);
    if (error_count > 0)
      $display("BENCH FAIL %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
