set core_period 6.451
set fab_period 10.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]

# mission mode: reset synchronisers in use, SRAMs enabled
set_case_analysis 0 [get_ports scan_mode]

set stream_delay 4.0
set depth_delay 5.0
# scan test: the reset synchronisers are bypassed
set scan_test 0
source constraints/common.sdc

# The layout leaves scan_en free, so that shift paths get hold repair, and
# bounds it as a shift-mode input, which builds its buffer tree. Sign-off holds
# it constant in each mode instead.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Sign-off times the slow corner with 12% more wire capacitance than the kit's
# nominal extraction rules, which the layout uses. On a weakly driven net with
# a long wire that costs up to 0.6 ns of a path, so the layout keeps every
# slew under 0.9 ns at the slow corner.
set_max_transition 0.9 [current_design]
