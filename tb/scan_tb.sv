// ----------------------------------------------------------------------------
// scan_tb.sv  Shift of every scan chain of the routed netlist
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module scan_tb;
  import scan_expect::*;

  localparam int CHAINS       = 16;
  localparam int SHIFT_PERIOD = 5000;
  localparam int MARGIN       = 64;
  localparam int PATTERN      = 256;

  function automatic int longest_chain();
    int longest;
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int FLUSH  = longest_chain() + MARGIN;
  localparam int CYCLES = FLUSH + PATTERN + FLUSH;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              csr_rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  guadiana_esu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .csr_rst_n (csr_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = !clk;

  // ------------------------------------------------------------ stimulus
  // Each chain gets zeros for a flush, then an alternating run, a walking one
  // and bits of its own LFSR, then zeros again so the whole pattern leaves.
  bit stimulus [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ (16'h1111 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        int offset;
        offset = cycle - FLUSH;
        if (offset < 0 || offset >= PATTERN) begin
          stimulus[chain][cycle] = 1'b0;
        end else if (offset < 32) begin
          stimulus[chain][cycle] = offset[0];
        end else if (offset < 64) begin
          stimulus[chain][cycle] = (offset == 40 + chain);
        end else begin
          stimulus[chain][cycle] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
        end
      end
    end
  end

  // ------------------------------------------------------------ shift
  // Inputs change at the falling edge. After rising edge n a chain of L
  // flops shows the bit driven before edge n - L + 1, inverted when the
  // chain inverts an odd number of times.
  int mismatches [CHAINS];
  int checked    [CHAINS];

  initial begin
    rst_n     = 1'b1;
    csr_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      checked[chain]    = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int source;
          logic expected;
          source = cycle - CHAIN_LENGTH[chain];
          if (source < 0) continue;
          expected = stimulus[chain][source] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5) begin
              $error("scan: chain %0d gave %b after edge %0d, expected %b (input of edge %0d)",
                     chain, scan_out[chain], cycle, expected, source + 1);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    // ------------------------------------------------------------ verdict
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan: chain %0d, %0d flops, %s, %0d bits checked, %0d mismatches",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "not inverting",
                 checked[chain], mismatches[chain]);
        if (mismatches[chain] != 0 || checked[chain] < PATTERN) begin
          failed++;
        end
      end
      if (failed == 0) begin
        $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, CYCLES);
      end else begin
        $error("SCAN FAIL %0d chains", failed);
      end
    end
    $finish;
  end

endmodule
