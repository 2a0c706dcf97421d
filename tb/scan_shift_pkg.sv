// ============================================================================
// scan_shift_pkg.sv  Macro counts shared by the scan shift testbench
// ============================================================================

package scan_shift_pkg;

  int macro_faults = 0;
  int macro_probes = 0;

endpackage
