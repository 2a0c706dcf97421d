// ============================================================================
// scan_shift_pkg.sv  Fault count shared by the scan shift testbench
// ============================================================================

package scan_shift_pkg;

  int macro_faults = 0;

endpackage
