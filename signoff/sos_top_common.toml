# Siberut-SOS top sos_top with four sos_part instances: what its configurations share
include = "signoff/sos_top.limits.toml"
# the top's DRC and mutants run for over an hour each
patience = 2

# Partition views by corner
[vars]
part_lib_slow = "build/flow/sos_part/sos_part.lib"
part_lib_typical = "build/flow/sos_part/sos_part_typ.lib"
part_lib_fast = "build/flow/sos_part/sos_part_fast.lib"

[[mode]]
name = "func"
sdc = ["sdc/sos_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sos_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "sos_part"
lef = "build/flow/sos_part/sos_part.lef"
gds = "build/flow/sos_part/sos_part.gds"
lib = { slow = "$part_lib_slow", typical = "$part_lib_typical", fast = "$part_lib_fast" }
report = "build/signoff/sos_part/report.json"

# Clocks and resets: the chip's clock generator and reset logic
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

# In shift the resets pass every synchronizer's bypass and the tester drives them like scan_in.
[[timing.port]]
name = ["rst_n", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["rst_n", "ring_rst_n"]
driver = "sg13g2_buf_2"

# In shift the functional ports keep their functional budgets against the tester's 40 ns clocks.
[[timing.port]]
name = ["smp0_*", "smp1_*", "smp2_*", "smp3_*"]
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["res_data*", "res_valid", "res_ready"]
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["ring_in", "ring_out", "ring_shift", "ring_update"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan ports, with the ring's budget in shift and their south-edge neighbors' in func
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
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

# Freeze handshake, frozen settings and status between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_freeze_core.request_toggle"]
reason = "the freeze request toggle enters the ring through u_freeze_ring.u_sync_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_freeze_ring.answer_toggle"]
reason = "the freeze answer toggle enters the core through u_freeze_core.u_sync_answer"

[[crossing]]
scheme = "qualified"
from = ["u_freeze_ring.answer_legal"]
reason = "the legal bit changes with the answer toggle and is taken only at the toggle's synchronized edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frozen*"]
reason = "frozen settings hold still from the freeze until the load pulse, which the sequencer sends only after the synchronized answer"

[[crossing]]
scheme = "static"
from = ["u_status.status_window_cycles*", "u_status.status_fit_cycles*"]
reason = "the status copies change once a frame, after the last result, and the host captures them between frames"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# The extra rules on the 16.4 mm2 die outgrow the machine's memory, so the
# top runs the kit's main rules alone, as a release run of this size does.
[decks]
extra_rules = false

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Supply taps on TopMetal2, five a rail, from the chip's core ring.
# These points must match the top's floorplan and power grid: a die of 6785.76 x 2419.2 um whose core
# is cut into five strips of 1354.08 um, with each tap at its strip's middle on a 12 um spine along
# the north edge (y = 2416.2) or the south edge (y = 3.0), 3 um from the edge.
# North edge VDD-VSS-VDD-VSS-VDD, south edge VSS-VDD-VSS-VDD-VSS.
[power.sources]
VDD = [
    ["TopMetal2", 684.72, 2416.2],
    ["TopMetal2", 3392.88, 2416.2],
    ["TopMetal2", 6101.04, 2416.2],
    ["TopMetal2", 2038.8, 3.0],
    ["TopMetal2", 4746.96, 3.0],
]
VSS = [
    ["TopMetal2", 2038.8, 2416.2],
    ["TopMetal2", 4746.96, 2416.2],
    ["TopMetal2", 684.72, 3.0],
    ["TopMetal2", 3392.88, 3.0],
    ["TopMetal2", 6101.04, 3.0],
]
