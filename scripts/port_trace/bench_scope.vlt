`verilator_config
// Only the bench's own signals (every pin of the design) and the wrapper's
tracing_off -scope "trace_top.tb.*.*"
tracing_off -scope "*pkg*"
