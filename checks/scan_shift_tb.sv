`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam real CLK_PERIOD = 10.0;         // shift mode, 100 MHz
  localparam int  WINDOW = 256;              // cycles compared after the longest chain has filled

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // DESIGN
  // Both resets are held asserted, since shift mode ignores the flops' D inputs.
  choiseul_pds dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .axi_aresetn (1'b0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // PATTERN
  // Each chain gets its own pseudo-random sequence, so that a chain whose
  // output follows another chain's input, or the wrong cycle of its own, is
  // told apart.
  function automatic logic [31:0] next_state(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  int scan_flops;
  int added_flops;
  int search_limit;
  int cycles;
  logic sent [CHAINS][];
  logic seen [CHAINS][];

  initial begin
    logic [31:0] state [CHAINS];
    int lengths [CHAINS];
    int total;
    int shortest;
    int longest;
    int failures;

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < CHAINS) begin
      $error("no scan flop count given (+scan_flops=N)");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    search_limit = 2 * ((scan_flops + CHAINS - 1) / CHAINS);
    cycles = search_limit + WINDOW;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
    end

    // SHIFT
    // Inputs change on the falling edge, and outputs are read there too,
    // half a cycle after the rising edge that moved the chains.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0) seen[chain][cycle - 1] = scan_out[chain];
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycles - 1] = scan_out[chain];

    // CHAIN LENGTHS
    // Every flop drives QN, so a chain of odd length returns its input
    // inverted. A length fits when the whole window matches with that
    // inversion.
    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
      for (int length = 1; length <= search_limit && lengths[chain] == 0; length++) begin
        logic inverted;
        bit   fits;
        inverted = length % 2;
        fits = 1'b1;
        for (int cycle = search_limit - 1; cycle < cycles && fits; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - length + 1] ^ inverted)) fits = 1'b0;
        end
        if (fits) lengths[chain] = length;
      end
      if (lengths[chain] == 0) begin
        int unknown;
        unknown = 0;
        for (int cycle = search_limit - 1; cycle < cycles; cycle++) unknown += $isunknown(seen[chain][cycle]);
        $display("chain %2d: BROKEN, no length up to %0d returns the pattern (%0d of %0d outputs unknown)",
                 chain, search_limit, unknown, WINDOW + 1);
        failures++;
      end else begin
        $display("chain %2d: %0d flops, output %s", chain, lengths[chain],
                 lengths[chain] % 2 ? "inverted" : "true");
        total += lengths[chain];
      end
    end

    // BALANCE AND COVERAGE
    if (failures == 0) begin
      shortest = lengths[0];
      longest = lengths[0];
      foreach (lengths[chain]) begin
        shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
        longest = lengths[chain] > longest ? lengths[chain] : longest;
      end
      $display("%0d flops on %0d chains, %0d to %0d a chain; the netlist has %0d scan flops",
               total, CHAINS, shortest, longest, scan_flops);
      if (total != scan_flops) begin
        $display("chains hold %0d flops, not the %0d scan flops of the netlist", total, scan_flops);
        failures++;
      end
      // A functional ECO stitches each register it adds into the nearest
      // chain, so the chains may then differ by as many as it added.
      if (!$value$plusargs("added_flops=%d", added_flops)) added_flops = 0;
      if (longest - shortest > 1 + added_flops) begin
        $display("chains are not balanced: %0d to %0d flops, with %0d flops added after the stitch",
                 shortest, longest, added_flops);
        failures++;
      end
    end

    if (failures != 0) begin
      $error("scan shift failed");
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
