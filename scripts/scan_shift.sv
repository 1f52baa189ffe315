`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP marialite_ts
`endif

module scan_shift_tb;

  localparam integer CHAINS = 12;
  localparam real PERIOD = 50.0;
  localparam integer PATTERN_BITS = 32;

  // Every clock, reset and test port is driven. Functional inputs are left
  // open on purpose, since a shift must not depend on them.
  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .rx0_clk    (clock),
    .rx0_rst_n  (1'b1),
    .rx1_clk    (clock),
    .rx1_rst_n  (1'b1),
    .rx2_clk    (clock),
    .rx2_rst_n  (1'b1),
    .rx3_clk    (clock),
    .rx3_rst_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // chain description
  // The flow writes one line per chain, in chain order or not:
  //   chain <n> clock <clock> length <flops> in scan_in[<n>] out scan_out[<n>]
  // Blank lines and lines that start with # are skipped. Any other line
  // that does not match fails the run.
  integer lengths [0:CHAINS-1];
  string clocks [0:CHAINS-1];
  integer errors = 0;
  integer chain_count = 0;

  task automatic read_chains(input string path);
    integer file;
    integer fields;
    integer chain;
    integer length;
    integer input_index;
    integer output_index;
    string line;
    string clock_name;
    string expected_clock;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open the chain description %s", path);
      $fatal(1);
    end
    while ($fgets(line, file)) begin
      if (line.len() > 0 && line[line.len() - 1] == 8'h0A) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "chain %d clock %s length %d in scan_in[%d] out scan_out[%d]",
        chain, clock_name, length, input_index, output_index);
      if (fields != 5) begin
        $display("unparsed line: %s", line);
        errors = errors + 1;
        continue;
      end
      if (chain < 0 || chain >= CHAINS) begin
        $display("chain %0d is out of range", chain);
        errors = errors + 1;
        continue;
      end
      if (lengths[chain] != 0) begin
        $display("chain %0d is described twice", chain);
        errors = errors + 1;
      end
      if (chain < 8) begin
        expected_clock = "core_clk";
      end else begin
        expected_clock = $sformatf("rx%0d_clk", chain - 8);
      end
      if (clock_name != expected_clock) begin
        $display("chain %0d is clocked by %s, expected %s", chain, clock_name, expected_clock);
        errors = errors + 1;
      end
      if (input_index != chain || output_index != chain) begin
        $display("chain %0d uses scan_in[%0d] and scan_out[%0d]", chain, input_index, output_index);
        errors = errors + 1;
      end
      if (length < 1) begin
        $display("chain %0d has length %0d", chain, length);
        errors = errors + 1;
        continue;
      end
      lengths[chain] = length;
      clocks[chain] = clock_name;
      chain_count = chain_count + 1;
    end
    $fclose(file);
  endtask

  // pattern: 0011 four times, then a single one at a place that differs per chain
  function automatic bit pattern(input integer chain, input integer index);
    if (index < 16) begin
      return (index % 4) >= 2;
    end
    return index - 16 == chain;
  endfunction

  // shift
  // scan_in changes while the clocks are low. The bit driven before rising
  // edge k leaves the last flop of an L-flop chain before rising edge k + L.
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  integer longest;
  integer cycle;
  integer chain;
  integer index;
  string path;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lengths[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no chain description given (+chains=FILE)");
      $fatal(1);
    end
    $display("chain description: %s", path);
    read_chains(path);
    if (chain_count != CHAINS) begin
      $display("found %0d chains, expected exactly %0d", chain_count, CHAINS);
      errors = errors + 1;
    end
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL: %0d errors in the chain description", errors);
      $fatal(1);
    end

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end

    for (cycle = 0; cycle < longest + PATTERN_BITS; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        index = cycle - lengths[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          if (scan_out[chain] !== pattern(chain, index)) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = index;
            end
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern(chain, cycle) : 1'b0;
      end
      #(PERIOD / 2.0);
      clock = 1'b1;
      #(PERIOD / 2.0);
      clock = 1'b0;
    end

    // report
    $display("shifted %0d cycles at %0.1f ns with scan_en and test_mode high", longest + PATTERN_BITS, PERIOD);
    $display("chain  clock     length  result");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0) begin
        $display("%5d  %-8s  %6d  pass", chain, clocks[chain], lengths[chain]);
      end else begin
        $display("%5d  %-8s  %6d  FAIL: %0d of %0d bits wrong, first at bit %0d",
          chain, clocks[chain], lengths[chain], mismatches[chain], PATTERN_BITS, first_mismatch[chain]);
        errors = errors + 1;
      end
    end
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains do not pass their pattern", errors, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
