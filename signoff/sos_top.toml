# Siberut-SOS top sos_top with four sos_part instances
include = "signoff/sos_top.limits.toml"
design = "designs/sos_top.json"

[files]
synth = "build/flow/sos_top/synth/sos_top.v"
def = "build/flow/sos_top/final/sos_top.def"
gds = "build/flow/sos_top/final/sos_top.gds"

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
lef = "build/flow/sos_part/final/sos_part.lef"
gds = "build/flow/sos_part/final/sos_part.gds"
lib = { slow = "build/flow/sos_part/final/sos_part_slow.lib", typical = "build/flow/sos_part/final/sos_part_typ.lib", fast = "build/flow/sos_part/final/sos_part_fast.lib" }

# Clocks and resets: the chip's clock generator and reset logic
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["rst_n", "ring_rst_n"]
driver = "sg13g2_buf_2"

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

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Supply taps on TopMetal2, five a rail, from the chip's core ring.
# These points must match the floorplan script: a die of 6400 x 2200 um, taps at the centres of five
# 1280 um strips, each on its comb's spine 5 um inside the north (y = 2195) or south (y = 5) edge.
# North edge VDD-VSS-VDD-VSS-VDD, south edge VSS-VDD-VSS-VDD-VSS.
[power.sources]
VDD = [
    ["TopMetal2", 640.0, 2195.0],
    ["TopMetal2", 3200.0, 2195.0],
    ["TopMetal2", 5760.0, 2195.0],
    ["TopMetal2", 1920.0, 5.0],
    ["TopMetal2", 4480.0, 5.0],
]
VSS = [
    ["TopMetal2", 1920.0, 2195.0],
    ["TopMetal2", 4480.0, 2195.0],
    ["TopMetal2", 640.0, 5.0],
    ["TopMetal2", 3200.0, 5.0],
    ["TopMetal2", 5760.0, 5.0],
]
