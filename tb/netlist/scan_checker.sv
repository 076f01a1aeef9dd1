// Shift driver and checker for a level's scan chains.
module scan_checker #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int HISTORY = 16384;
  localparam int WINDOW = 256;            // bits compared at each candidate length

  logic [31:0] expected [CHAINS];
  logic [31:0] state [CHAINS];
  bit          sent [CHAINS][HISTORY];
  bit          seen [CHAINS][HISTORY];
  string       lengths_file;
  int          cycles;
  int          longest;
  int          failures;
  int          length;
  int          measured;
  bit          inverted;

  // PATTERN
  function automatic logic [31:0] xorshift(logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Every sample from the chain equals the bit sent delay cycles earlier, inverted or not.
  function automatic bit shifted_copy(int chain, int delay, bit flipped);
    for (int n = delay; n < cycles; n++)
      if (seen[chain][n] != (sent[chain][n - delay] ^ flipped))
        return 0;
    return 1;
  endfunction

  // The shortest delay, either polarity, at which the chain matches, or -1.
  function automatic int measure(int chain);
    inverted = 0;
    for (int delay = 0; delay <= cycles - WINDOW; delay++)
      for (int polarity = 0; polarity < 2; polarity++)
        if (shifted_copy(chain, delay, polarity[0])) begin
          inverted = polarity[0];
          return delay;
        end
    return -1;
  endfunction

  function automatic bit stuck(int chain, int from);
    for (int n = from + 1; n < cycles; n++)
      if (seen[chain][n] != seen[chain][from])
        return 0;
    return 1;
  endfunction

  initial begin
    scan_in = '0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      expected[chain] = 32'hffff_ffff;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL: no +lengths=FILE given");
      $finish;
    end
    $readmemh(lengths_file, expected);

    // LENGTHS FROM THE NETLIST
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected[chain] == 32'hffff_ffff) begin
        $display("SCAN FAIL: %s holds no length for chain %0d", lengths_file, chain);
        $finish;
      end
      if (int'(expected[chain]) > longest)
        longest = int'(expected[chain]);
      state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
    end
    cycles = longest + WINDOW;
    if (2 * cycles > HISTORY) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench history", longest);
      $finish;
    end

    // SHIFT
    // Twice the needed cycles, so that a chain longer than expected is still measured.
    cycles = 2 * cycles;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        sent[chain][n] = state[chain][31];
        scan_in[chain] = state[chain][31];
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][n] = scan_out[chain];
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = int'(expected[chain]);
      if (shifted_copy(chain, length, 0)) begin
        $display("chain %2d  length %5d  PASS", chain, length);
        continue;
      end
      failures++;
      if (shifted_copy(chain, length, 1)) begin
        $display("chain %2d  length %5d  FAIL: data arrives inverted", chain, length);
        continue;
      end
      if (stuck(chain, cycles - WINDOW)) begin
        $display("chain %2d  length %5d  FAIL: scan_out stuck at %0d", chain, length, seen[chain][cycles - WINDOW]);
        continue;
      end
      measured = measure(chain);
      if (measured >= 0 && inverted)
        $display("chain %2d  length %5d  FAIL: measured %0d flops, inverted", chain, length, measured);
      else if (measured >= 0)
        $display("chain %2d  length %5d  FAIL: measured %0d flops", chain, length, measured);
      else
        $display("chain %2d  length %5d  FAIL: no shifted copy of scan_in appears at scan_out", chain, length);
    end

    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
