# MODES
# The modes and their constraints come from a speed grade's file
# (signoff/venc_grade_*.toml), which reads the grade's period ahead of each
# mode's constraints.

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field above bit 19"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_req", "u_apb.status_req", "u_apb.u_core.config_ack", "u_apb.u_core.status_ack", "u_apb.u_core.core_alive"]
reason = "four-phase handshake levels and the core's alive level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.frame_stripes", "u_apb.near_base", "u_apb.scale_base", "u_apb.force_near", "u_apb.force_scale", "u_apb.rate_drain", "u_apb.rate_target", "u_apb.scale_step", "u_apb.status_select", "u_apb.status_clear", "u_apb.u_core.status_data"]
reason = "configuration and status words held stable from the request until the synchronized acknowledge, and loaded only by an enable that comes from the handshake's synchronizer"

# POWER
[power]
workload = "test=workload"
