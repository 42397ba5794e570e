`verilator_config

// scan controls reach the slice's flops only once the flow swaps in scan flops
lint_off -rule UNUSEDSIGNAL -file "*fts_slice.sv" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*fts_slice.sv" -match "*test_mode*"

// the planted fault's instance name is read by the gate-level bench alone
lint_off -rule UNUSEDSIGNAL -file "*fakeregfile_fault_pkg.sv" -match "*planted*"

// the kit latch's own model for simulation
lint_off -rule NOLATCH -file "*DLLx1_ASAP7_75t_R.sv"
