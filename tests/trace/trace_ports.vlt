// ============================================================================
// trace_ports.vlt : trace scope of the port timing runs
// ============================================================================

`verilator_config

tracing_off -scope "*"
tracing_on -scope "mcf_tb.dut.u_port_trace*"
