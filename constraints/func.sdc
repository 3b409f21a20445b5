set core_period 6.451
set fab_period 10.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]

# mission mode: reset synchronisers in use, SRAMs enabled
set_case_analysis 0 [get_ports scan_mode]
# no shift, and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

set stream_delay 4.0
set depth_delay 5.0
# scan test: the reset synchronisers are bypassed
set scan_test 0
source constraints/common.sdc
