package ts_bench_pkg;

  // what the traffic allows to arrive for a fragment
  typedef enum int {
    EXPECT_CLEAN,
    EXPECT_BAD,
    EXPECT_LONG,
    EXPECT_NOEND,
    EXPECT_DISCARD,
    EXPECT_PREFIX,
    EXPECT_EXACT_PREFIX,
    EXPECT_LOSSY
  } expect_t;

  // what test mode left of a queued word
  typedef enum int {
    WORD_STORED,
    WORD_UNKNOWN,
    WORD_LOST
  } storage_t;

  localparam int MAX_FRAGMENT = 768;

  // crc-32 of one word, least significant byte first
  function automatic bit [31:0] crc_step(bit [31:0] crc, bit [31:0] word);
    bit [31:0] value;
    value = crc;
    for (int b = 0; b < 32; b++) begin
      if (value[0] ^ word[b])
        value = (value >> 1) ^ 32'hEDB88320;
      else
        value = value >> 1;
    end
    return value;
  endfunction

  class fragment;
    int id;
    int lane;
    bit [31:0] number;
    int dest = -2;
    expect_t kind = EXPECT_CLEAN;
    bit [31:0] data[$];
    bit [3:0] flags[$];
    int gap[$];
    int error_words;
    bit crc_bad;
    bit exact_discard;
    // words lost into a full elastic buffer, found as gaps at the output
    bit loss_allowed;
    int lost;
    int loss_runs;
    real start_ns;
    real marker_ns;
    bit measure_open;
    bit measure_close;
    bit measured;
    int epoch;

    // lane side
    longint drive_cycle[$];
    int driven;
    bit marker_driven;

    // output side
    bit started;
    bit done;
    bit error_seen;
    int received;
    bit last_frame_empty;

    function int queued_limit();
      if (kind == EXPECT_LONG)
        return MAX_FRAGMENT;
      return data.size();
    endfunction

    function bit must_arrive();
      return kind == EXPECT_CLEAN || kind == EXPECT_BAD || kind == EXPECT_LONG ||
             kind == EXPECT_NOEND || kind == EXPECT_EXACT_PREFIX;
    endfunction

    function int errors_in(int count);
      int total;
      total = 0;
      for (int k = 0; k < count && k < flags.size(); k++)
        if (flags[k][3])
          total++;
      return total;
    endfunction
  endclass

  class frame_record;
    int out;
    int source;
    fragment frag;
    int offset;
    int count;
    bit last;
    longint first_cycle;
    longint end_cycle;
    longint data_cycle[$];
    bit clean;
  endclass

  class segment;
    longint start;
    longint check_from;
    longint stop;
    int length;
    int order[4];
  endclass

endpackage
