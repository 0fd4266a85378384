`verilator_config
// is_abort reads two bits of the crossbar word by design
lint_off -rule UNUSEDSIGNAL -file "*/rtr_pkg.sv" -match "*'w'*"
