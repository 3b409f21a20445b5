set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fab_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {depth_tdata* depth_tvalid depth_tlast depth_tuser}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fab_edge [at_mean_arrival fab_clk]

# guide and ToF streams
set stream_inputs [get_ports {guide_tdata* guide_tvalid guide_tlast tof_tdata* tof_tvalid tof_tlast}]
set_input_delay {*}$fab_edge -max $stream_delay $stream_inputs
set_input_delay {*}$fab_edge -min 0.0 $stream_inputs
set_output_delay {*}$fab_edge -max $stream_delay [get_ports {guide_tready tof_tready}]
set_output_delay {*}$fab_edge -min 0.0 [get_ports {guide_tready tof_tready}]

# depth stream
set_input_delay {*}$fab_edge -max $depth_delay [get_ports depth_tready]
set_input_delay {*}$fab_edge -min 0.0 [get_ports depth_tready]
set_output_delay {*}$fab_edge -max $depth_delay [get_ports {depth_tdata* depth_tvalid depth_tlast depth_tuser}]
set_output_delay {*}$fab_edge -min 0.0 [get_ports {depth_tdata* depth_tvalid depth_tlast depth_tuser}]

# test control
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports {scan_mode scan_en}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_mode scan_en}]

# Resets, like the other ports, count from the mean clock arrival. In mission
# mode they reach only their synchronisers, under the bound of the crossings
# below; in scan test they bypass the synchronisers and are timed at every
# register, recovery and removal alike.
set core_reset_delay [expr {0.4 * $core_period}]
set fab_reset_delay [expr {0.4 * $fab_period}]
set_input_delay {*}$core_edge -max $core_reset_delay [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$fab_edge -max $fab_reset_delay [get_ports fab_rst_n]
set_input_delay {*}$fab_edge -min 0.0 [get_ports fab_rst_n]

# scan chains, the first on fab_clk and the rest on core_clk
set fab_scan_chains 4
set fab_scan_in {}
set fab_scan_out {}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 64} {incr chain} {
    if {$chain < $fab_scan_chains} {
        lappend fab_scan_in [get_ports "scan_in\[$chain\]"]
        lappend fab_scan_out [get_ports "scan_out\[$chain\]"]
    } else {
        lappend core_scan_in [get_ports "scan_in\[$chain\]"]
        lappend core_scan_out [get_ports "scan_out\[$chain\]"]
    }
}
set_input_delay {*}$fab_edge -max [expr {0.4 * $fab_period}] $fab_scan_in
set_input_delay {*}$fab_edge -min 0.0 $fab_scan_in
set_output_delay {*}$fab_edge -max [expr {0.4 * $fab_period}] $fab_scan_out
set_output_delay {*}$fab_edge -min 0.0 $fab_scan_out
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out

# Crossings. Each path below leaves one clock for the other or for an
# asynchronous pin. It is bounded by one mission-mode core_clk period of data
# delay, in every mode, so that the synchronisers see settled values well
# inside their two stages. Its hold check is dropped because the two clocks
# keep no phase.
set crossing_bound 6.451

# Gray pointers of the guide, ToF and depth buffers into their synchronisers
set gray_pointers [get_cells {u_crossing.*.wr_gray* u_crossing.*.rd_gray*}]
set pointer_syncs [get_pins {u_crossing.*_ptr_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $gray_pointers -to $pointer_syncs
set_false_path -hold -from $gray_pointers -to $pointer_syncs

# buffer words into the reading clock, read only once their write pointer has passed the synchroniser
set fab_words [get_cells {u_crossing.u_guide_buffer.memory* u_crossing.u_tof_buffer.memory*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $fab_words -to [get_clocks core_clk]
set_false_path -hold -from $fab_words -to [get_clocks core_clk]
set core_words [get_cells u_crossing.u_depth_buffer.memory*]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_words -to [get_clocks fab_clk]
set_false_path -hold -from $core_words -to [get_clocks fab_clk]

# reset pins into their synchronisers and into the stream side's view of
# core_rst_n. The bound counts from the pin, so it holds the pin's own budget
# too: in mission mode one core_clk period more than that budget. In scan test
# the synchronisers are bypassed and each pin drives its whole reset tree,
# which u_reset_ctrl's registers sit on, so there the bound is the period.
if {$scan_test} {
    set core_reset_bound $core_period
    set fab_reset_bound $fab_period
} else {
    set core_reset_bound [expr {$core_reset_delay + $crossing_bound}]
    set fab_reset_bound [expr {$fab_reset_delay + $crossing_bound}]
}
set reset_control [get_cells u_reset_ctrl.*]
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_control
set_max_delay $fab_reset_bound -ignore_clock_latency -from [get_ports fab_rst_n] -to $reset_control
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}] -to $reset_control

# reset hand-shake: the core side's run flag to the stream side
set core_running [get_cells u_reset_ctrl.core_running*]
set core_running_sync [get_pins u_reset_ctrl.u_core_side_sync.stage1*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_running -to $core_running_sync
set_false_path -hold -from $core_running -to $core_running_sync

# reset hand-shake: the stream side's hold on the core side's reset synchronisers
set buffers_live [get_cells u_reset_ctrl.buffers_live*]
set core_reset_syncs [get_pins {u_reset_ctrl.u_core_reset_sync.*/RESET_B u_reset_ctrl.u_buffer_reset_sync.*/RESET_B}]
set_max_delay $crossing_bound -ignore_clock_latency -from $buffers_live -to $core_reset_syncs
set_false_path -hold -from $buffers_live -to $core_reset_syncs
