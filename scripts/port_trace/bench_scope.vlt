`verilator_config
// Trace only the bench's own signals (trace_top.tb), which are every pin of the design:
// nothing below the bench and no package. Used by port-compare-eco, whose traces are kept.
tracing_off -scope "trace_top.tb.*.*"
tracing_off -scope "*pkg*"
