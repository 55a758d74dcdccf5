`verilator_config
tracing_off -file "*tb/*"
