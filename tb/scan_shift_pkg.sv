// ============================================================================
// scan_shift_pkg.sv  Macro counts shared by the scan shift testbench
// ============================================================================

package scan_shift_pkg;

  typedef enum {SHIFT, CAPTURE, CAPTURE_EDGE} phase_t;

  localparam int MESSAGES_MAX = 20;

  phase_t phase = SHIFT;

  int macro_faults = 0;
  int macro_probes = 0;

  // Macros clocked or enabled in the capture under way
  int capture_index   = -1;
  int capture_clocked = 0;
  int capture_enabled = 0;

  int messages = 0;

  function automatic void message(string text);
    messages++;
    if (messages <= MESSAGES_MAX) begin
      $error("%s", text);
    end
  endfunction

endpackage
