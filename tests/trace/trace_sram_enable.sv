// ============================================================================
// trace_sram_enable.sv : enables of one SRAM for the trace
// ============================================================================

module trace_sram_enable (
  input logic chip_enable,
  input logic write,
  input logic read
);
endmodule
