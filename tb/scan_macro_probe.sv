// ============================================================================
// scan_macro_probe.sv  Register file macro stand-in for scan shift
// ============================================================================

// Takes the place of the macro model in the scan shift testbench. That
// testbench holds scan_en high from time 0, so any clock edge or enable that
// reaches a macro after time 0 comes from shifting and is a fault.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  timeunit 1ns;
  timeprecision 1ps;

  int    faults = 0;
  string where;

  assign rdata_out = '0;

  initial begin
    where = $sformatf("%m");
    scan_shift_pkg::macro_probes++;
  end

  // Each macro names its first fault only
  function automatic void fault(string what);
    scan_shift_pkg::macro_faults++;
    faults++;
    if (faults == 1) begin
      $error("%s: %s while shifting", where, what);
    end
  endfunction

  // Clocks closed
  always @(posedge rclk) begin
    if ($time > 0) begin
      fault($sformatf("rclk rises to %b", rclk));
    end
  end

  always @(posedge wclk) begin
    if ($time > 0) begin
      fault($sformatf("wclk rises to %b", wclk));
    end
  end

  // Enables low, also where they never leave X
  always @(ren_in or wen_in) begin
    if ($time > 0 && (ren_in !== 1'b0 || wen_in !== 1'b0)) begin
      fault($sformatf("ren_in %b, wen_in %b", ren_in, wen_in));
    end
  end

  initial begin
    #1ns;
    if (ren_in !== 1'b0 || wen_in !== 1'b0) begin
      fault($sformatf("ren_in %b, wen_in %b", ren_in, wen_in));
    end
  end

endmodule
