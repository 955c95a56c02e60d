`verilator_config
// The FIFO flush state is read as status on purpose; its other use is the
// FIFO's own asynchronous reset.
lint_off -rule SYNCASYNCNET -file "*/reset_bridge.sv"
