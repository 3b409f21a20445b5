set core_period 40.0
set fab_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]

# scan test: reset synchronisers bypassed, SRAMs disabled
set_case_analysis 1 [get_ports scan_mode]
# shift, with every clock gate held open
set_case_analysis 1 [get_ports scan_en]

set stream_delay [expr {0.4 * $fab_period}]
set depth_delay [expr {0.4 * $fab_period}]
# scan test: the reset synchronisers are bypassed
set scan_test 1
source constraints/common.sdc
