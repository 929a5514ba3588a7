// ============================================================================
// trace_search.vlt : trace scope of the turn-around run
// ============================================================================

`verilator_config

tracing_off -scope "*"
tracing_on -scope "mcf_tb.dut.u_search.u_trace*"
