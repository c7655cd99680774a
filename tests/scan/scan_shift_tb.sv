// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS     = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 8192;
  localparam int WINDOW     = 256;

  // Chain lengths, from the stitch record: "chain length" a line, -1 unchecked
  int expected_length [CHAINS];
  int cycles;

  logic              clk     = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every clock runs at the shift rate, in phase
  `SCAN_TOP dut (
    .clk      (clk),
`ifdef SCAN_CONFIG_CLOCK
    .cfg_clk  (clk),
`endif
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Expected chains
  // ==========================================================================
  task automatic read_expected();
    string path;
    int    file;
    int    chain;
    int    length;
    int    longest;

    foreach (expected_length[index]) expected_length[index] = -1;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    longest = 0;
    while ($fscanf(file, "%d %d\n", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS || length < 1) $fatal(1, "bad line in %s: %0d %0d", path, chain, length);
      expected_length[chain] = length;
      if (length > longest) longest = length;
    end
    $fclose(file);
    if (longest == 0) $fatal(1, "%s lists no chain", path);
    cycles = longest + WINDOW + 2;
    if (cycles > MAX_CYCLES) $fatal(1, "chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // One xorshift sequence per chain, so that no two chains carry the same bits
  int unsigned lfsr [CHAINS];

  function automatic bit next_bit(int chain);
    int unsigned state;
    state = lfsr[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    lfsr[chain] = state;
    return state[31];
  endfunction

  function automatic string polarity_name(int inverted);
    return inverted ? "inverted" : "true";
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Each 10 ns cycle, from the falling edge: new scan inputs at 1 ns, scan
  // outputs sampled at 2 ns, scan_en pulsed low from 2 to 3 ns while the
  // clock is low to see the outputs forced low, and the rising edge at 5 ns.
  bit   sent       [CHAINS][MAX_CYCLES];
  logic seen       [CHAINS][MAX_CYCLES];
  int   not_low    [CHAINS];
  int   high_gated [CHAINS];

  initial begin
    int failures;

    read_expected();
    foreach (lfsr[index]) lfsr[index] = 32'h9E37_79B9 * (index + 1) + 32'h1234_5678;
    foreach (not_low[index]) begin
      not_low[index]    = 0;
      high_gated[index] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1ns;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain]     = sent[chain][cycle];
      end
      #1ns;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      scan_en = 1'b0;
      #1ns;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] !== 1'b0) not_low[chain]++;
        if (seen[chain][cycle] === 1'b1) high_gated[chain]++;
      end
      scan_en = 1'b1;
      #2ns clk = 1'b1;
      #5ns clk = 1'b0;
    end

    // ========================================================================
    // Delivery
    // ========================================================================
    // A chain of N QN-only flops returns bit c at cycle c + N, complemented
    // when N is odd.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inversion;
      int wrong;
      int delivered;
      length = expected_length[chain];
      if (length < 0) continue;
      inversion = length % 2;
      wrong     = 0;
      delivered = 0;
      for (int cycle = 0; cycle + length < cycles; cycle++) begin
        if (seen[chain][cycle + length] !== 1'(sent[chain][cycle] ^ inversion)) wrong++;
        delivered++;
      end

      if (wrong == 0 && not_low[chain] == 0 && high_gated[chain] > 0) begin
        $display("chain %0d: %0d flops, %s, %0d bits delivered, output low whenever scan_en was low (%0d times after a high bit)",
                 chain, length, polarity_name(inversion), delivered, high_gated[chain]);
        continue;
      end

      failures++;
      if (wrong != 0) begin
        int found_length;
        int found_inversion;
        found_length = -1;
        found_inversion = 0;
        for (int delay = 1; delay + WINDOW <= cycles && found_length < 0; delay++) begin
          for (int polarity = 0; polarity < 2 && found_length < 0; polarity++) begin
            int agreed;
            agreed = 0;
            for (int cycle = 0; cycle + delay < cycles && cycle < WINDOW; cycle++) begin
              if (seen[chain][cycle + delay] === 1'(sent[chain][cycle] ^ polarity)) agreed++;
            end
            if (agreed == WINDOW) begin
              found_length    = delay;
              found_inversion = polarity;
            end
          end
        end
        if (found_length < 0)
          $display("ERROR chain %0d: %0d of %0d bits wrong, and the pattern does not come out at any length",
                   chain, wrong, delivered);
        else
          $display("ERROR chain %0d: pattern comes out after %0d flops %s, expected %0d %s",
                   chain, found_length, polarity_name(found_inversion), length, polarity_name(inversion));
      end
      if (not_low[chain] != 0)
        $display("ERROR chain %0d: scan_out not low in %0d cycles with scan_en low", chain, not_low[chain]);
      if (high_gated[chain] == 0)
        $display("ERROR chain %0d: scan_out was never high, so its gate went unseen", chain);
    end

    if (failures != 0) $fatal(1, "SCAN SHIFT FAIL: %0d chains", failures);
    $display("SCAN SHIFT PASS: every chain delivered its pattern in %0d cycles", cycles);
    $finish;
  end

endmodule
