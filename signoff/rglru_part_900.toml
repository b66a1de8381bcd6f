include = "signoff/rglru_part_900.limits.toml"
design = "designs/rglru_part_900.json"
name = "rglru_part_900"

[files]
synth = "build/900/synth/rglru_part/synth.v"
def = "build/900/rglru_part/final/rglru_part.def"
gds = "build/900/rglru_part/final/rglru_part.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

# The bench runs the partition inside the top, so the ring macros need their model too.
[[macro]]
name = "fakeram7_256x256"
model = ["model/macros/fakeram7_256x256.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rglru_part_900/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rglru_part_900/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rglru_part_900/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rglru_part_900/capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow, and the RTL drives scan_out low"

# PORT BUDGETS
# Every port is one top-level wire between a top register and the partition's pin
# register. The grade keeps the 800 MHz grade's 250 ps a side, because the wire is no
# shorter at the faster clock, which leaves the top 611 ps of the 1.111 ns period for it.
[[timing.port]]
name = ["rst_n", "op_*", "cfg_*", "bist_*", "res_*", "scan_in", "scan_out", "scan_en", "test_mode"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that end every scan segment, holding the last bit for half a cycle across the change of level"

[[allow]]
what = "latch"
names = ["spare_*_dll_*"]
reason = "DLLx1 lockup latches of the spare-cell clusters, with their inputs tied low and their outputs open, kept for a later change in metal only"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock gate or reset bypass of its own; the port keeps the test-mode distribution identical at every partition"

# RTL CHECK
[[retimed]]
registers = ["g_lane*", "res_*", "u_beat_ctrl*", "valid_d2"]
reason = "synthesis numbers the unpacked arrays of the beat control pipeline, the delay lines and the state word rings differently from the RTL reader, and merges result and valid registers with equal ones; the placed netlist is proved equal to the RTL by the equivalence step (make equiv)"

# FAULTS OF THE PROJECT'S OWN CHECKS
# A bad input planted in a copy, with the check that must catch it, at a release only.
# The chain checks first confirm that the hand-off comes from the final layouts, which a
# fault's copy of a build over 3 GB leaves out unless they are named under needs.
[[fault]]
name = "swapped_partition_scan_flops"
build = "python3 tests/faults/chain_file.py swap build/900/handoff/rglru_part/rglru_part_chains.txt 5 10"
command = "make scan-sim-900"
says = "shift part: SCAN SHIFT FAIL"
needs = ["build/900/handoff/rglru_top/rglru_top_chains.txt", "build/900/handoff/rglru_part/rglru_part_chains.txt", "build/900/rglru_part/final/rglru_part.v", "build/900/rglru_top/final/rglru_top.v", "build/900/rglru_part/route/10_final.odb", "build/900/rglru_part/final/rglru_part.def", "build/900/rglru_part/final/rglru_part.spef", "build/900/rglru_part/final/rglru_part.gds", "build/900/rglru_top/route/10_final.odb", "build/900/rglru_top/final/rglru_top.def", "build/900/rglru_top/final/rglru_top.spef", "build/900/rglru_top/final/rglru_top.gds"]
release = true
