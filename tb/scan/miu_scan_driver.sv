// ----------------------------------------------------------------------
// miu_scan_driver.sv    Scan shift stimulus and chain output check
// ----------------------------------------------------------------------

module miu_scan_driver #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Shift clock of 100 MHz
  localparam real HALF_NS = 5.0;

  logic [31:0] table_words [2*CHAINS];
  int          length    [CHAINS];
  bit          inverted  [CHAINS];
  int          checked   [CHAINS];
  int          mismatches[CHAINS];
  bit          pattern   [CHAINS][];
  string       table_file;
  int          pattern_bits;
  int          longest;
  int          cycles;
  logic [30:0] lfsr;
  int          position;
  logic        expected;
  bit          passed;

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;

    // Chain table
    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "SCAN BENCH no +chains table");
    if (!$value$plusargs("pattern=%d", pattern_bits)) pattern_bits = 256;
    for (int index = 0; index < 2 * CHAINS; index++) table_words[index] = 32'hxxxx_xxxx;
    $readmemh(table_file, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[2*chain]) || $isunknown(table_words[2*chain+1]))
        $fatal(1, "SCAN BENCH chain %0d missing from %s", chain, table_file);
      length[chain] = int'(table_words[2*chain]);
      inverted[chain] = table_words[2*chain+1][0];
      checked[chain] = 0;
      mismatches[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end

    // Patterns from a 31-bit LFSR, seeded apart for each chain
    cycles = longest + pattern_bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      lfsr = 31'h1234_567 ^ (31'(chain + 1) * 31'h0bad_f00d);
      for (int index = 0; index < cycles; index++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        pattern[chain][index] = lfsr[0];
      end
    end

    // Shift
    #(HALF_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #(HALF_NS);
      clk = 1'b1;
      #(HALF_NS);
      clk = 1'b0;

      // Bit that entered length edges ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle + 1 - length[chain];
        if (position >= 0 && position < pattern_bits) begin
          expected = pattern[chain][position] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("SCAN MISMATCH chain %0d edge %0d: out %b, expected %b", chain, cycle + 1, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end
    end

    // Verdict
    passed = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d length %0d inverted %0d checked %0d mismatches %0d",
               chain, length[chain], inverted[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != pattern_bits) passed = 1'b0;
    end
    $display("SCAN BENCH %s", passed ? "PASS" : "FAIL");
    $finish;
  end

endmodule
