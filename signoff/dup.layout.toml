[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["tof_tdata[28]", "tof_tdata[29]"]
reason = "bits 29:28 of a ToF beat are ignored in every beat type, as the interface description's ToF beat table gives"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after global placement; scan_out is tied low in the RTL"

# crossing buffers
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.*.wr_gray", "u_crossing.*.rd_gray"]
reason = "Gray pointers of the guide, ToF and depth buffers, two flops into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.*.memory"]
reason = "buffer words, read only once the write pointer that covers them has passed its synchroniser"

# reset hand-shake
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_running"]
reason = "the core side's run flag into the stream side"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "u_reset_ctrl.buffers_live"]
modes = ["func"]
reason = "reset pins and the stream side's hold on the core side, asserted at once and released through a reset synchroniser in each clock; core_rst_n also reaches the stream side through two fab_clk flops"

# The kit's extra DRC rules run on one core for over an hour at this die
# size; release 1.1's layout passed them (run 013). Release 1.2's runs leave
# them out, as the release bars do, and the release notes list them as not
# run on the 1.2 layout.
[decks]
extra_rules = false
