// ============================================================================
// power_slice.vlt
// Trace the cell pins of slice 0 alone
// ============================================================================

`verilator_config

// OpenSTA takes activity by cell pin, so the ports of every cell in the
// slice are traced. The cell models' own wires begin with an underscore and
// stay out of the dump, because the build leaves out --trace-underscore.
tracing_off -scope "power_bench.*"
tracing_on  -scope "power_bench.bench.dut.u_slice0.*"
