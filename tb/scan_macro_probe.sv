// ============================================================================
// scan_macro_probe.sv  Register file macro stand-in for scan shift
// ============================================================================

// Takes the place of the macro model in the scan shift testbench. scan_en is
// high from time 0 and falls only for the capture cycles. A clock edge at
// any time after time 0 is a fault, and so is an enable while shifting or
// ahead of a capture edge. From the capture edge until scan_en is high again
// the enables may follow the captured state, because no clock edge can reach
// the macro then.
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

  import scan_shift_pkg::*;

  int    shift_faults = 0;
  int    clocked_in   = -1;
  int    enabled_in   = -1;
  string where;

  assign rdata_out = '0;

  initial begin
    where = $sformatf("%m");
    macro_probes++;
  end

  // Each macro names its first shift fault only
  function automatic void shift_fault(string what);
    macro_faults++;
    shift_faults++;
    if (shift_faults == 1) begin
      message($sformatf("%s: %s while shifting", where, what));
    end
  endfunction

  // Counted once a macro and capture
  function automatic void capture_clock(string what);
    if (clocked_in != capture_index) begin
      clocked_in = capture_index;
      capture_clocked++;
      message($sformatf("%s: %s in capture %0d", where, what, capture_index));
    end
  endfunction

  function automatic void capture_enable(string what);
    if (enabled_in != capture_index) begin
      enabled_in = capture_index;
      capture_enabled++;
      message($sformatf("%s: %s ahead of capture edge %0d", where, what, capture_index));
    end
  endfunction

  // Clocks closed
  always @(posedge rclk) begin
    if ($time > 0) begin
      if (phase == SHIFT) shift_fault($sformatf("rclk rises to %b", rclk));
      else                capture_clock($sformatf("rclk rises to %b", rclk));
    end
  end

  always @(posedge wclk) begin
    if ($time > 0) begin
      if (phase == SHIFT) shift_fault($sformatf("wclk rises to %b", wclk));
      else                capture_clock($sformatf("wclk rises to %b", wclk));
    end
  end

  // Enables low, also where they never leave X
  always @(ren_in or wen_in or phase) begin
    if ($time > 0 && (ren_in !== 1'b0 || wen_in !== 1'b0)) begin
      if (phase == SHIFT)        shift_fault($sformatf("ren_in %b, wen_in %b", ren_in, wen_in));
      else if (phase == CAPTURE) capture_enable($sformatf("ren_in %b, wen_in %b", ren_in, wen_in));
    end
  end

  initial begin
    #1ns;
    if (ren_in !== 1'b0 || wen_in !== 1'b0) begin
      shift_fault($sformatf("ren_in %b, wen_in %b", ren_in, wen_in));
    end
  end

endmodule
