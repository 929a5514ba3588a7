// ============================================================================
// activity_dump.vlt : trace scope of the power activity run
// ============================================================================

`verilator_config

tracing_off -scope "*"
tracing_on -scope "mcf_tb.dut*"
