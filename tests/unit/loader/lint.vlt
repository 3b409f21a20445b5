`verilator_config
lint_off -rule UNUSEDPARAM -file "*dup_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*dup_guide_unit.sv" -match "*'next_*"
lint_off -rule UNUSEDSIGNAL -file "*dup_tof_loader.sv" -match "*'tof_data'*"
