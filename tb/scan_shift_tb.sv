// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif

  // Shift mode runs both clocks at 10 ns
  localparam realtime PERIOD = 10ns;

  localparam int ALTERNATING_BITS = 8;
  localparam int PATTERN_BITS     = 56;
  localparam int TAIL_BITS        = 8;
  localparam int MESSAGES_MAX     = 20;

  logic              clk     = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int cycles;
  int checked;
  int errors;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  // Only the clocks, resets and scan ports are driven. The functional inputs
  // float, so the macro enables must stay low whatever the logic ahead of
  // them holds.
`ifdef SCAN_TOP
  orf dut (
    .clk       (clk),
    .reg_clk   (clk),
    .rst_n     (1'b1),
    .reg_rst_n (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `SCAN_LEVEL dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // Alternating bits, then single ones at growing gaps that start later on
  // each chain. No shift of the pattern against itself matches, so only the
  // exact length passes, and a chain crossed with another one fails.
  function automatic logic pattern_bit(int chain, int index);
    int gap_start;
    int position;
    if (index < 0 || index >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (index < ALTERNATING_BITS) begin
      return index % 2 == 0;
    end
    position  = index - ALTERNATING_BITS - chain;
    gap_start = 0;
    for (int step = 1; gap_start <= position; step++) begin
      if (gap_start == position) begin
        return 1'b1;
      end
      gap_start += step;
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  always #(PERIOD / 2) clk = !clk;

  initial begin
    int chains;

    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan_chains=%0d given, the netlist has %0d chains", chains, CHAINS);
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] + PATTERN_BITS + TAIL_BITS > cycles) begin
        cycles = length[chain] + PATTERN_BITS + TAIL_BITS;
      end
    end

    // Each step drives bit t and compares scan_out with bit t - length,
    // both while the clock is low, ahead of the edge that shifts bit t in.
    checked = 0;
    errors  = 0;
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int back;
        back = step - length[chain];
        if (back >= 0 && back < PATTERN_BITS + TAIL_BITS) begin
          checked++;
          if (scan_out[chain] !== pattern_bit(chain, back)) begin
            errors++;
            if (errors <= MESSAGES_MAX) begin
              $error("chain %0d: scan_out %b at shift %0d, bit %0d of the pattern is %b",
                     chain, scan_out[chain], step, back, pattern_bit(chain, back));
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, step);
      end
    end

    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %0d", chain, length[chain]);
    end
    $display("shifted %0d cycles, %0d bits compared, %0d wrong", cycles, checked, errors);
    $display("macro clock edges and enables while shifting: %0d", scan_shift_pkg::macro_faults);
    if (errors > 0 || checked != CHAINS * (PATTERN_BITS + TAIL_BITS) || scan_shift_pkg::macro_faults > 0) begin
      $fatal(1, "scan shift FAILED");
    end
    $display("scan shift passed");
    $finish;
  end

endmodule
