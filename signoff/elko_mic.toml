include = "signoff/elko_mic.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "build/elko_mic"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/elko_mic_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/elko_mic_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elko_mic_shift.sdc"]

# MACROS
# The testbench's models return unknown data when a read meets a write of the same word,
# which the kit's behavioural model does not.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after the first placement"

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
