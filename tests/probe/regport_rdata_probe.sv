// ============================================================================
// regport_rdata_probe.sv  Register port read data changes, for the bench
// ============================================================================

module regport_rdata_probe (
  input logic [31:0] core_rdata
);

  always @(core_rdata) begin
    orf_tb.rdl_note_change(core_rdata);
  end

endmodule

bind orf_regport regport_rdata_probe u_regport_rdata_probe (
  .core_rdata (core_rdata)
);
