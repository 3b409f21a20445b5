write_verilog -remove_cells [find_physical_only_masters] $::env(DUP_BUILD)/route.v
