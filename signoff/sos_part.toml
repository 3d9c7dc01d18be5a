# Siberut-SOS partition sos_part, hardened once and placed four times in sos_top
include = "signoff/sos_part.limits.toml"
design = "designs/sos_part.json"

# The layout, which the metal-only ECO's sign-off points at its own
[vars]
layout_def = "build/flow/sos_part/sos_part.def"
layout_gds = "build/flow/sos_part/sos_part.gds"

[files]
synth = "build/flow/sos_part/synth/sos_part.v"
def = "$layout_def"
gds = "$layout_gds"

[[mode]]
name = "func"
sdc = ["sdc/sos_part.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sos_part.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The bench runs the whole top, whose own SRAMs need their model here too.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Clocks and resets: the top drives each partition clock from the end of a wide trunk
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

# In shift the resets pass every synchronizer's bypass and the tester drives them like scan_in.
[[timing.port]]
name = ["rst_n", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["rst_n", "ring_rst_n"]
driver = "sg13g2_buf_2"

# Port budgets, derived from the top's budgets and the floorplan in the partition's constraints
[[timing.port]]
name = ["smp_data*", "smp_valid", "smp_ready"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["ctl_arm", "ctl_load", "ctl_win_start", "ctl_win_index*", "ctl_captured", "ctl_win_done", "lag_data*", "lag_valid", "lag_ready"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 20

# nbr_in carries a hold margin because it is launched on the neighbor's clock tree
[[timing.port]]
name = ["nbr_in*", "nbr_out*"]
input_ns = [-0.3, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["ring_out", "ring_shift", "ring_update", "ring_freeze"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_2"
load_ff = 20

# ring_in carries a hold margin because it is launched on the previous segment's ring_clk tree
[[timing.port]]
name = "ring_in"
input_ns = [-0.5, 22.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Shift paths join flops on different partition trees with nothing between them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [-0.5, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Resets enter a reset_sync in each domain and test_mode hands them through in shift.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released by the reset_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset_sync, and the tester holds both resets released while it shifts"

# The top qualifies this crossing: ctl_load follows the freeze answer's synchronizer in sos_top,
# which the partition does not contain, so it is listed here on its reason.
[[crossing]]
scheme = "other"
from = ["u_ring.frozen*"]
to = ["u_settings.*"]
reason = "frozen settings are written by ring_freeze and hold still until the top's ctl_load, which follows the freeze answer through a sync_2ff in sos_top"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
