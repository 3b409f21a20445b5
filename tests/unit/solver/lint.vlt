`verilator_config
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -file "*/rtl/dup_lane*.sv"
lint_off -rule UNUSEDPARAM -file "*/rtl/dup_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/dup_sequencer.sv" -match "*'*_stage'*"
lint_off -rule SYNCASYNCNET -file "*/rtl/dup_solver.sv" -match "*'rst_n'*"
