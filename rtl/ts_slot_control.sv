module ts_slot_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [8:0]  slot_length,
  input  logic [31:0] map,
  input  logic [7:0]  credit_taken,
  input  logic [3:0]  credit_return,
  output logic [7:0]  queue_next,
  output logic        window_next,
  output logic        close_next,
  output logic [11:0] credit_level
);

  localparam int PORTS = 4;
  localparam logic [3:0] SKID_ENTRIES = 4'd10;

  logic [8:0] count_q;
  logic       spread;
  logic [1:0] order [PORTS];
  logic [1:0] rotation_q;
  logic [1:0] next_rotation;
  logic [7:0] queue_q;
  logic [7:0] next_queue;
  logic       turn;
  logic       turn_clk;
  logic [3:0] available [PORTS];

  // slot counter, cycles left in the slot
  // the count starts at 2 so that the first turn follows the reset

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 9'd2;
    end else begin
      count_q <= (count_q == 9'd1) ? slot_length : count_q - 9'd1;
    end
  end

  // reads of a slot run from its previous slot's last cycle to its fourth-last cycle
  assign window_next = (count_q == 9'd1) | (count_q == 9'd2) | (count_q >= 9'd5);
  assign close_next = count_q == 9'd4;

  // rotation order

  assign spread = (map[15:8] == map[7:0])
                & (map[23:16] == map[7:0])
                & (map[31:24] == map[7:0])
                & (map[1:0] != map[3:2])
                & (map[1:0] != map[5:4])
                & (map[1:0] != map[7:6])
                & (map[3:2] != map[5:4])
                & (map[3:2] != map[7:6])
                & (map[5:4] != map[7:6]);

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      order[k] = spread ? map[2*k +: 2] : k[1:0];
    end
  end

  // the last cycle of a slot already reads for the next slot

  assign turn = count_q == 9'd2;
  assign next_rotation = rotation_q + 2'd1;

  always_comb begin
    for (int input_index = 0; input_index < PORTS; input_index++) begin
      next_queue[2*input_index +: 2] = order[2'(input_index) - next_rotation];
    end
  end

  ts_clock_gate u_turn_gate (
    .clk         (clk),
    .enable      (turn),
    .test_enable (scan_en),
    .gated_clk   (turn_clk)
  );

  always_ff @(posedge turn_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_q <= 2'd3;
      queue_q <= '0;
    end else begin
      rotation_q <= next_rotation;
      queue_q <= next_queue;
    end
  end

  // every queue manager registers its own copy of the queue, window and close flags
  assign queue_next = turn ? next_queue : queue_q;

  // credits per output, one per free skid entry
  // a spend reaches the counter one cycle late, so the read issue sees the counter minus the last spend
  for (genvar output_index = 0; output_index < PORTS; output_index++) begin : g_credit
    logic [3:0] spent;
    logic [3:0] spent_q;
    logic [3:0] credit_q;

    always_comb begin
      spent = '0;
      for (int input_index = 0; input_index < PORTS; input_index++) begin
        if (queue_q[2*input_index +: 2] == output_index) begin
          spent = spent | {2'd0, credit_taken[2*input_index +: 2]};
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        spent_q <= '0;
        credit_q <= SKID_ENTRIES;
      end else begin
        spent_q <= spent;
        credit_q <= credit_q - spent_q + {3'd0, credit_return[output_index]};
      end
    end

    assign available[output_index] = credit_q - spent_q;
  end

  // bit k: at least k + 1 credits
  for (genvar input_index = 0; input_index < PORTS; input_index++) begin : g_input
    logic [3:0] credit;

    assign credit = available[queue_q[2*input_index +: 2]];
    assign credit_level[3*input_index +: 3] = {credit >= 4'd3, credit >= 4'd2, credit != 4'd0};
  end

endmodule
