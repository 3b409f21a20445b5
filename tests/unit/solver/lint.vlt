`verilator_config
lint_off -rule UNUSEDPARAM -file "*dup_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*dup_sequencer.sv" -match "*'*_stage'*"
lint_off -rule SYNCASYNCNET -file "*dup_solver.sv" -match "*'rst_n'*"
