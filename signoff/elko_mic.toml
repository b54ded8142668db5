include = "signoff/elko_mic.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "build/elko_mic"
power_run = "test=workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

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

# BENCH
# design.json already holds the twelve runs that the bench may have, so the BIST run with a
# stuck cell in every macro is listed here. It counts for coverage and mutants, not at a release.
[[extra_bench]]
top = "elko_mic_tb"
files = ["tb/models/*.v", "tb/*.sv"]
plusargs = ["+test=bist +sram_fault=all"]

# The top is built with seven columns. The same bench at three and six columns runs the histogram,
# rebuild and workload cases against the model, with the rebuild held to the limit of each count.
[[extra_bench]]
top = "elko_mic_tb"
files = ["tb/models/*.v", "tb/*.sv"]
defines = ["ELKO_COLUMNS=3"]
plusargs = ["+test=hist", "+test=rebuild_loop", "+test=workload"]

[[extra_bench]]
top = "elko_mic_tb"
files = ["tb/models/*.v", "tb/*.sv"]
defines = ["ELKO_COLUMNS=6"]
plusargs = ["+test=hist", "+test=rebuild_loop", "+test=workload"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after the first placement"

# POWER
[power]
mode = "func"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q", "u_pass.bist_ack_q", "u_pass.pass_ack_q", "u_pass.snap_ack_q", "u_ring.u_regs.pass_req_q", "u_ring.u_regs.snap_req_q", "u_tap.bist_req_q"]
reason = "four-phase request and acknowledge levels and the held BIST done, each into a sync_bit of the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
modes = ["func", "bist"]
reason = "the core reset pin is released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_reset.stage1_q", "u_ring.u_reset.stage2_q"]
modes = ["func", "bist"]
reason = "the ring reset pin is released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "IEEE 1149.1 has the TAP leave Test-Logic-Reset on the first TCK edge after TRST with TMS held at 1 while TRST rises, so TRST resets the TAP directly with no release synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_q"]
to = ["u_tap.status_q"]
reason = "the fail bits are held while done is high, and the TAP captures them only when its synchronized done is 1"

[[crossing]]
scheme = "qualified"
from = ["u_pass.snap_rebuild_q", "u_pass.snap_status_q"]
to = ["u_ring.u_regs.newer_copy_q"]
reason = "the core holds the snapshot while its acknowledge is up, and the ring copies it only behind the synchronized acknowledge, accepting two equal copies"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.shift_q", "u_ring.u_regs.offset_q", "u_ring.u_regs.mode_q", "u_ring.u_regs.accum_q"]
to = ["u_pass.shift_q", "u_pass.offset_q", "u_pass.mode_q", "u_pass.accumulate_q"]
reason = "the configuration is held while the pass request is up and is copied behind the synchronized request, which is checked again four cycles later"
