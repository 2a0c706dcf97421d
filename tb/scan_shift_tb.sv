// ============================================================================
// scan_shift_tb.sv  Scan shift and capture through every chain of a netlist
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
  logic              reg_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int    length   [CHAINS];
  int    compared [CHAINS];
  int    wrong    [CHAINS];
  string inverted [CHAINS];
  int    errors;
  int    capture_faults;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  // Only the clocks, resets and scan ports are driven. The functional inputs
  // float, so the macro enables must stay low whatever the logic ahead of
  // them holds.
`ifdef SCAN_TOP
  orf dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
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
  // Chains by clock
  // --------------------------------------------------------------------------

  // At the top, chain 8 holds the register port's flops on reg_clk
  function automatic bit on_reg_clk(int chain);
`ifdef SCAN_TOP
    return chain == 8;
`else
    return 1'b0;
`endif
  endfunction

  function automatic string clock_name(int chain);
    return on_reg_clk(chain) ? "reg_clk" : "clk";
  endfunction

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

  // Pulses only one clock, with the other held low, so that a flop on the
  // wrong clock stops its chain. Each step compares scan_out with bit
  // t - length and drives bit t, both while the clock is low, ahead of the
  // edge that shifts bit t in.
  task automatic shift(bit reg_domain);
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_reg_clk(chain) == reg_domain && length[chain] + PATTERN_BITS + TAIL_BITS > cycles) begin
        cycles = length[chain] + PATTERN_BITS + TAIL_BITS;
      end
    end
    for (int step = 0; step < cycles; step++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int back;
        if (on_reg_clk(chain) != reg_domain) begin
          continue;
        end
        back = step - length[chain];
        if (back >= 0 && back < PATTERN_BITS + TAIL_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern_bit(chain, back)) begin
            wrong[chain]++;
            errors++;
            if (errors <= MESSAGES_MAX) begin
              $error("chain %0d: scan_out %b at shift %0d on %s, bit %0d of the pattern is %b",
                     chain, scan_out[chain], step, clock_name(chain), back, pattern_bit(chain, back));
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, step);
      end
      #(PERIOD / 4);
      if (reg_domain) reg_clk = 1'b1;
      else            clk     = 1'b1;
      #(PERIOD / 2);
      if (reg_domain) reg_clk = 1'b0;
      else            clk     = 1'b0;
    end
    $display("shifted %0d cycles on %s", cycles, reg_domain ? "reg_clk" : "clk");
  endtask

  // --------------------------------------------------------------------------
  // Load and capture
  // --------------------------------------------------------------------------

  // Fills every flop of the domain's chains, with ones or with random bits.
  // The bit shifted in at a step ends in flop cycles - 1 - step of its chain,
  // counted from scan_in. A flop that sits behind an odd number of
  // inversions gets a zero, so that it holds a one.
  task automatic load(bit reg_domain, bit ones);
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_reg_clk(chain) == reg_domain && length[chain] > cycles) begin
        cycles = length[chain];
      end
    end
    for (int step = 0; step < cycles; step++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int flop;
        if (on_reg_clk(chain) != reg_domain) begin
          continue;
        end
        flop = cycles - 1 - step;
        if (flop >= length[chain]) begin
          scan_in[chain] = 1'b0;
        end else if (ones) begin
          scan_in[chain] = inverted[chain].getc(flop) == "0";
        end else begin
          scan_in[chain] = $urandom_range(1, 0);
        end
      end
      #(PERIOD / 4);
      if (reg_domain) reg_clk = 1'b1;
      else            clk     = 1'b1;
      #(PERIOD / 2);
      if (reg_domain) reg_clk = 1'b0;
      else            clk     = 1'b0;
    end
  endtask

  // One clk edge with scan_en low. scan_en falls and rises again while the
  // clock is low and high respectively, as the tester drives it.
  task automatic capture(int index, bit ones, int macros);
    bit clean;
    scan_shift_pkg::capture_index   = index;
    scan_shift_pkg::capture_clocked = 0;
    scan_shift_pkg::capture_enabled = 0;

    #(PERIOD / 4);
    scan_shift_pkg::phase = scan_shift_pkg::CAPTURE;
    scan_en = 1'b0;
    #(PERIOD / 8);
    scan_shift_pkg::phase = scan_shift_pkg::CAPTURE_EDGE;
    #(PERIOD / 8);
    clk = 1'b1;
    #(PERIOD / 4);
    scan_en = 1'b1;
    #(PERIOD / 4);
    clk = 1'b0;
    #(PERIOD / 4);
    scan_shift_pkg::phase = scan_shift_pkg::SHIFT;

    clean = scan_shift_pkg::capture_clocked == 0 && scan_shift_pkg::capture_enabled == 0;
    if (!clean) begin
      capture_faults++;
    end
    $display("capture %0d load %s macros %0d clocked %0d enabled %0d %s", index, ones ? "ones" : "random",
             macros, scan_shift_pkg::capture_clocked, scan_shift_pkg::capture_enabled,
             clean ? "passed" : "FAILED");
  endtask

  initial begin
    int    chains;
    int    macros;
    int    random_loads;
    string ones_file;
    int    ones_fd;

    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan_chains=%0d given, the netlist has %0d chains", chains, CHAINS);
    end
    if (!$value$plusargs("scan_macros=%d", macros)) begin
      $fatal(1, "no macro count given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      compared[chain] = 0;
      wrong[chain]    = 0;
    end
    errors         = 0;
    capture_faults = 0;

    if (!$value$plusargs("scan_random_loads=%d", random_loads) || random_loads < 1) begin
      $fatal(1, "no count of random loads given");
    end

    // One line a chain: its number, then for each flop from scan_in a 1
    // where an odd number of inversions lies ahead of its scan input
    if (!$value$plusargs("scan_ones=%s", ones_file)) begin
      $fatal(1, "no file of chain inversions given");
    end
    ones_fd = $fopen(ones_file, "r");
    if (ones_fd == 0) begin
      $fatal(1, "cannot read %s", ones_file);
    end
    for (int line = 0; line < CHAINS; line++) begin
      int    chain;
      string bits;
      if ($fscanf(ones_fd, "%d %s", chain, bits) != 2 || chain < 0 || chain >= CHAINS
          || bits.len() != length[chain] || inverted[chain] != "") begin
        $fatal(1, "%s: line %0d does not give the inversions of a chain", ones_file, line + 1);
      end
      inverted[chain] = bits;
    end
    $fclose(ones_fd);

    shift(1'b0);
`ifdef SCAN_TOP
    shift(1'b1);
`endif

    // Capture after a load of ones, then after random loads
    for (int index = 0; index <= random_loads; index++) begin
      load(1'b0, index == 0);
`ifdef SCAN_TOP
      load(1'b1, index == 0);
`endif
      capture(index, index == 0, macros);
    end

    #(PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d clock %s length %0d compared %0d wrong %0d %s", chain, clock_name(chain), length[chain],
               compared[chain], wrong[chain],
               wrong[chain] == 0 && compared[chain] == PATTERN_BITS + TAIL_BITS ? "passed" : "FAILED");
    end
    $display("macros watched %0d of %0d, clock edges and enables while shifting: %0d",
             scan_shift_pkg::macro_probes, macros, scan_shift_pkg::macro_faults);
    if (scan_shift_pkg::macro_probes != macros) begin
      $fatal(1, "scan shift FAILED: %0d macros in the netlist, %0d watched", macros, scan_shift_pkg::macro_probes);
    end
    if (errors > 0 || scan_shift_pkg::macro_faults > 0) begin
      $fatal(1, "scan shift FAILED");
    end
    if (capture_faults > 0) begin
      $fatal(1, "scan shift FAILED: %0d of %0d captures clocked or enabled macros", capture_faults,
             random_loads + 1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != PATTERN_BITS + TAIL_BITS) begin
        $fatal(1, "scan shift FAILED: chain %0d compared %0d bits", chain, compared[chain]);
      end
    end
    $display("scan shift passed");
    $finish;
  end

endmodule
