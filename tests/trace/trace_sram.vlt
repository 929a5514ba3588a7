// ============================================================================
// trace_sram.vlt : trace scopes of the SRAM enable run
// ============================================================================

`verilator_config

tracing_off -scope "*"
tracing_on -scope "mcf_tb.dut.u_sram_trace*"
tracing_on -scope "*.u_tile.u_sram_trace*"
tracing_on -scope "*.u_bank.u_sram_trace*"
