module ts_queue_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  input  logic        wr_first,
  input  logic        wr_last,
  input  logic [1:0]  wr_dest,
  input  logic        wr_abort,
  input  logic        crc_bad,
  output logic        write_enable,
  output logic [9:0]  write_addr,
  output logic [31:0] write_data,
  input  logic [1:0]  queue_next,
  input  logic        window_next,
  input  logic        close_next,
  input  logic [2:0]  credit_level,
  output logic [1:0]  credit_taken,
  output logic        item_valid,
  output logic        item_word,
  output logic [9:0]  item_addr,
  output logic        item_first,
  output logic        item_close,
  output logic [1:0]  item_dest,
  output logic        item_last,
  output logic        item_error,
  output logic [9:0]  item_offset,
  output logic [5:0]  free_pages,
  output logic        event_word,
  output logic        event_truncated,
  output logic        event_word_discard
);

  localparam int PAGES = 32;
  localparam int QUEUES = 4;
  localparam logic [9:0] MAX_WORDS = 10'd768;

  // free pages
  logic [31:0] used_map_q;
  logic [5:0]  free_count_q;
  logic        used_clk;
  logic [31:0] free_upto;
  logic [31:0] lowest_free_onehot;
  logic [4:0]  lowest_free;
  logic        any_free;
  logic [31:0] allocate_onehot;
  logic [31:0] release_onehot;

  // write side
  logic       open_q;
  logic       discard_q;
  logic [4:0] current_page_q;
  logic [5:0] page_fill_q;
  logic [9:0] fragment_words_q;
  logic       write_clk;
  logic       start_word;
  logic       body_word;
  logic       dropped_word;
  logic       too_long;
  logic       need_page;
  logic       no_page;
  logic       allocate;
  logic       write_word;
  logic       truncate;
  logic       start_lost;
  logic       close_normal;
  logic [4:0] write_page;
  logic [4:0] write_offset;
  logic [5:0] page_fill_next;

  // page entries
  // meta_count is the number of words in the page that closes a fragment
  logic [31:0] meta_end;
  logic [5:0]  meta_count [PAGES];
  logic [31:0] meta_bad;
  logic [4:0]  link [PAGES];
  logic [31:0] page_onehot;
  logic [31:0] meta_select;
  logic        meta_existing;
  logic        meta_end_next;
  logic [5:0]  meta_count_next;
  logic        meta_bad_next;
  logic [4:0]  append_tail;
  logic [31:0] tail_onehot;
  logic [31:0] link_select;

  // queues
  logic [4:0] queue_head [QUEUES];
  logic [3:0] queue_valid;
  logic [5:0] queue_offset [QUEUES];
  logic [9:0] queue_fragment [QUEUES];
  logic [4:0] queue_tail [QUEUES];
  logic [3:0] cache_end;
  logic [5:0] cache_count [QUEUES];
  logic [3:0] cache_bad;
  logic [4:0] cache_link [QUEUES];

  // read side
  logic [1:0]  read_queue_q;
  logic        read_window_q;
  logic        read_close_q;
  logic        frame_open_q;
  logic [1:0]  gap_q;
  logic [4:0]  head;
  logic        head_valid;
  logic [5:0]  offset;
  logic [5:0]  offset_plus;
  logic [9:0]  fragment_offset;
  logic [9:0]  fragment_offset_plus;
  logic [4:0]  tail;
  logic        head_end;
  logic [5:0]  head_count;
  logic        head_bad;
  logic [4:0]  head_link;
  logic [31:0] head_onehot;
  logic        at_tail;
  logic        at_write;
  logic        finished;
  logic        word_ready;
  logic        word_last;
  logic        finish_ready;
  logic        read_word;
  logic        read_finish;
  logic        read_end;
  logic        move;
  logic        page_done;
  logic        fragment_done;
  logic        release_page;
  logic        successor_written;
  logic        successor_end;
  logic [5:0]  successor_count;
  logic        successor_bad;
  logic        successor_linked;
  logic [4:0]  successor_link;
  logic [4:0]  next_head;
  logic        next_valid;
  logic [5:0]  next_read_offset;
  logic [9:0]  next_fragment_offset;

  // lowest free page
  always_comb begin
    free_upto = ~used_map_q;
    for (int step = 1; step < PAGES; step = step * 2) begin
      for (int page = PAGES - 1; page >= step; page--) begin
        free_upto[page] = free_upto[page] | free_upto[page - step];
      end
    end
  end

  assign lowest_free_onehot = ~used_map_q & ~{free_upto[30:0], 1'b0};
  assign any_free = free_upto[31];

  always_comb begin
    lowest_free = '0;
    for (int page = 0; page < PAGES; page++) begin
      if (lowest_free_onehot[page]) begin
        lowest_free = lowest_free | page[4:0];
      end
    end
  end

  // write decisions
  // after a truncation the rest of the fragment is dropped here
  assign start_word = wr_valid & wr_first;
  assign body_word = wr_valid & ~wr_first & open_q;
  assign dropped_word = wr_valid & ~wr_first & discard_q;
  assign too_long = body_word & (fragment_words_q == MAX_WORDS);
  assign need_page = start_word | (body_word & page_fill_q[5]);
  assign no_page = need_page & ~any_free;
  assign allocate = need_page & any_free & ~too_long;
  assign write_word = (start_word | body_word) & ~too_long & ~no_page;
  assign truncate = (wr_abort & open_q) | too_long | (body_word & no_page);
  assign start_lost = start_word & ~any_free;
  assign close_normal = body_word & write_word & wr_last;

  assign write_page = allocate ? lowest_free : current_page_q;
  assign write_offset = allocate ? 5'd0 : page_fill_q[4:0];
  assign page_fill_next = {1'b0, write_offset} + 6'd1;

  assign write_enable = write_word;
  assign write_addr = {write_page, write_offset};
  assign write_data = wr_data;

  // write state
  ts_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_valid | wr_abort),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      discard_q <= 1'b0;
      current_page_q <= '0;
      page_fill_q <= '0;
      fragment_words_q <= '0;
    end else if (wr_abort) begin
      open_q <= 1'b0;
      discard_q <= 1'b0;
    end else if (start_word) begin
      open_q <= any_free;
      discard_q <= ~any_free;
      current_page_q <= lowest_free;
      page_fill_q <= 6'd1;
      fragment_words_q <= 10'd1;
    end else if (write_word) begin
      open_q <= ~wr_last;
      current_page_q <= write_page;
      page_fill_q <= page_fill_next;
      fragment_words_q <= fragment_words_q + 10'd1;
    end else if (truncate) begin
      open_q <= 1'b0;
      discard_q <= ~wr_last;
    end else if (dropped_word & wr_last) begin
      discard_q <= 1'b0;
    end
  end

  // counter events, in step with the deskew's own discard events
  assign event_word = write_word;
  assign event_truncated = truncate | start_lost;
  assign event_word_discard = too_long | (body_word & no_page) | dropped_word;

  // page metadata and links
  assign page_onehot = 32'd1 << current_page_q;
  assign allocate_onehot = lowest_free_onehot & {PAGES{allocate}};
  assign meta_select = allocate ? lowest_free_onehot : (page_onehot & {PAGES{close_normal | truncate}});
  assign meta_end_next = close_normal | truncate;
  assign meta_count_next = truncate ? page_fill_q : page_fill_next;
  assign meta_bad_next = truncate | crc_bad;

  assign append_tail = queue_tail[wr_dest];
  assign tail_onehot = 32'd1 << append_tail;
  assign link_select = tail_onehot & {PAGES{allocate & queue_valid[wr_dest]}};

  for (genvar page = 0; page < PAGES; page++) begin : g_page
    logic       meta_clk;
    logic       link_clk;
    logic       end_q;
    logic [5:0] words_q;
    logic       bad_q;
    logic [4:0] next_q;

    ts_clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (meta_select[page]),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    ts_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_select[page]),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge meta_clk or negedge rst_n) begin
      if (!rst_n) begin
        end_q <= 1'b0;
        words_q <= '0;
        bad_q <= 1'b0;
      end else begin
        end_q <= meta_end_next;
        words_q <= meta_count_next;
        bad_q <= meta_bad_next;
      end
    end

    always_ff @(posedge link_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_q <= '0;
      end else begin
        next_q <= lowest_free;
      end
    end

    assign meta_end[page] = end_q;
    assign meta_count[page] = words_q;
    assign meta_bad[page] = bad_q;
    assign link[page] = next_q;
  end

  // head of the queue being read
  assign head = queue_head[read_queue_q];
  assign offset = queue_offset[read_queue_q];
  assign fragment_offset = queue_fragment[read_queue_q];
  assign head_valid = queue_valid[read_queue_q];
  assign tail = queue_tail[read_queue_q];

  // each queue keeps a copy of its head page's metadata, so the status needs no page lookup
  assign head_end = cache_end[read_queue_q];
  assign head_count = cache_count[read_queue_q];
  assign head_bad = cache_bad[read_queue_q];
  assign head_link = cache_link[read_queue_q];

  // the next page may be closed or linked in this very cycle, so its new values are forwarded
  assign meta_existing = (close_normal | truncate) & ~allocate;
  assign successor_written = meta_existing & (current_page_q == head_link);
  assign successor_end = successor_written ? meta_end_next : meta_end[head_link];
  assign successor_count = successor_written ? meta_count_next : meta_count[head_link];
  assign successor_bad = successor_written ? meta_bad_next : meta_bad[head_link];
  assign successor_linked = allocate & (wr_dest == read_queue_q) & (tail == head_link);
  assign successor_link = successor_linked ? lowest_free : link[head_link];

  // a word is readable from the cycle after its write
  // a fragment closed after its last word was read still owes a descriptor, which a finish item carries
  assign offset_plus = offset + 6'd1;
  assign at_tail = head == tail;
  assign at_write = open_q & (head == current_page_q) & (offset == page_fill_q);
  assign finished = head_end & (offset == head_count);

  assign word_ready = head_valid & ~offset[5] & ~at_write & ~finished;
  assign word_last = head_end & (offset_plus == head_count);
  assign finish_ready = head_valid & finished;

  // slot state, one cycle after the slot counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_queue_q <= '0;
      read_window_q <= 1'b0;
      read_close_q <= 1'b0;
    end else begin
      read_queue_q <= queue_next;
      read_window_q <= window_next;
      read_close_q <= close_next;
    end
  end

  assign item_dest = read_queue_q;

  // read issue
  // the first read of a frame also holds the descriptor and crc entries
  assign read_word = read_window_q & (gap_q == 2'd0) & word_ready
                   & (frame_open_q ? credit_level[0] : credit_level[2]);
  assign read_finish = read_window_q & (gap_q == 2'd0) & finish_ready
                     & (frame_open_q | credit_level[1]);
  assign read_end = read_close_q & frame_open_q;

  assign item_valid = read_word | read_finish | read_end;
  assign item_word = read_word;
  assign item_first = (read_word | read_finish) & ~frame_open_q;
  assign item_close = fragment_done | read_end;

  always_comb begin
    if (read_word) begin
      credit_taken = frame_open_q ? 2'd1 : 2'd3;
    end else if (read_finish & ~frame_open_q) begin
      credit_taken = 2'd2;
    end else begin
      credit_taken = 2'd0;
    end
  end

  // two idle cycles after a fragment end leave room for its descriptor and crc
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      gap_q <= '0;
    end else begin
      frame_open_q <= (frame_open_q | read_word) & ~item_close;
      if (fragment_done) begin
        gap_q <= 2'd2;
      end else if (gap_q != 2'd0) begin
        gap_q <= gap_q - 2'd1;
      end
    end
  end

  // a fully read page is left only once its successor exists
  assign move = head_valid & offset[5] & ~head_end & ~at_tail;
  assign page_done = read_word & (offset[4:0] == 5'd31) & ~at_tail;
  assign fragment_done = (read_word & word_last) | read_finish;
  assign release_page = fragment_done | page_done | move;

  assign item_addr = {head, offset[4:0]};
  assign item_last = fragment_done;
  assign item_error = head_bad;
  assign item_offset = fragment_offset;

  assign next_head = release_page ? head_link : head;
  assign next_valid = ~(release_page & at_tail);
  assign next_read_offset = release_page ? 6'd0 : offset_plus;
  assign fragment_offset_plus = fragment_offset + 10'd1;

  always_comb begin
    if (fragment_done) begin
      next_fragment_offset = 10'd0;
    end else if (read_word) begin
      next_fragment_offset = fragment_offset_plus;
    end else begin
      next_fragment_offset = fragment_offset;
    end
  end

  // queue pointers
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic       selected;
    logic       append;
    logic       append_head;
    logic       moved;
    logic       head_written;
    logic       head_linked;
    logic       read_clk;
    logic       tail_clk;
    logic       cache_clk;
    logic       link_cache_clk;
    logic [4:0] head_q;
    logic       valid_q;
    logic [5:0] read_offset_q;
    logic [9:0] fragment_offset_q;
    logic [4:0] tail_q;
    logic       cache_end_q;
    logic [5:0] cache_count_q;
    logic       cache_bad_q;
    logic [4:0] cache_link_q;

    assign selected = read_queue_q == queue;
    assign append = allocate & (wr_dest == queue);
    assign append_head = append & (~queue_valid[queue] | (selected & release_page & at_tail));
    assign moved = selected & release_page;
    assign head_written = meta_existing & queue_valid[queue] & (queue_head[queue] == current_page_q);
    assign head_linked = append & queue_valid[queue] & (queue_tail[queue] == queue_head[queue]);

    ts_clock_gate u_read_gate (
      .clk         (clk),
      .enable      ((selected & (release_page | read_word)) | append_head),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    ts_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (append),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= '0;
        valid_q <= 1'b0;
        read_offset_q <= '0;
        fragment_offset_q <= '0;
      end else if (append_head) begin
        head_q <= lowest_free;
        valid_q <= 1'b1;
        read_offset_q <= '0;
        fragment_offset_q <= '0;
      end else begin
        head_q <= next_head;
        valid_q <= next_valid;
        read_offset_q <= next_read_offset;
        fragment_offset_q <= next_fragment_offset;
      end
    end

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_q <= '0;
      end else begin
        tail_q <= lowest_free;
      end
    end

    assign queue_head[queue] = head_q;
    assign queue_valid[queue] = valid_q;
    assign queue_offset[queue] = read_offset_q;
    assign queue_fragment[queue] = fragment_offset_q;
    assign queue_tail[queue] = tail_q;

    ts_clock_gate u_cache_gate (
      .clk         (clk),
      .enable      (append_head | moved | head_written),
      .test_enable (scan_en),
      .gated_clk   (cache_clk)
    );

    ts_clock_gate u_link_cache_gate (
      .clk         (clk),
      .enable      (append_head | moved | head_linked),
      .test_enable (scan_en),
      .gated_clk   (link_cache_clk)
    );

    always_ff @(posedge cache_clk or negedge rst_n) begin
      if (!rst_n) begin
        cache_end_q <= 1'b0;
        cache_count_q <= '0;
        cache_bad_q <= 1'b0;
      end else if (moved & ~append_head) begin
        cache_end_q <= successor_end;
        cache_count_q <= successor_count;
        cache_bad_q <= successor_bad;
      end else begin
        cache_end_q <= meta_end_next;
        cache_count_q <= meta_count_next;
        cache_bad_q <= meta_bad_next;
      end
    end

    always_ff @(posedge link_cache_clk or negedge rst_n) begin
      if (!rst_n) begin
        cache_link_q <= '0;
      end else if (moved & ~append_head) begin
        cache_link_q <= successor_link;
      end else begin
        cache_link_q <= lowest_free;
      end
    end

    assign cache_end[queue] = cache_end_q;
    assign cache_count[queue] = cache_count_q;
    assign cache_bad[queue] = cache_bad_q;
    assign cache_link[queue] = cache_link_q;
  end

  // page use map
  assign head_onehot = 32'd1 << head;
  assign release_onehot = head_onehot & {PAGES{release_page}};

  // every gated group resets to zero, so the map holds pages in use rather than free ones
  ts_clock_gate u_used_gate (
    .clk         (clk),
    .enable      (allocate | release_page),
    .test_enable (scan_en),
    .gated_clk   (used_clk)
  );

  always_ff @(posedge used_clk or negedge rst_n) begin
    if (!rst_n) begin
      used_map_q <= '0;
    end else begin
      used_map_q <= (used_map_q | allocate_onehot) & ~release_onehot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count_q <= 6'd32;
    end else begin
      free_count_q <= free_count_q + {5'd0, release_page} - {5'd0, allocate};
    end
  end

  assign free_pages = free_count_q;

endmodule
