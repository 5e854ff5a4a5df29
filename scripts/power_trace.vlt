`verilator_config
// ============================================================================
// power_trace.vlt    trace the netlist only in gate-level power runs
// ============================================================================

tracing_off -scope "power_window*"
tracing_on  -scope "power_window.bench.dut*"
