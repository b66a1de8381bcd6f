include = ["signoff/rglru_top_900.limits.toml", "signoff/rglru_top_900.sources.toml"]
design = "designs/rglru_top_900.json"
name = "rglru_top_900"
patience = 3

[files]
synth = "build/900/synth/rglru_top/synth.v"
def = "build/900/rglru_top/final/rglru_top.def"
gds = "build/900/rglru_top/final/rglru_top.gds"

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["model/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

[[macro]]
name = "rglru_part"
lef = "build/900/rglru_part/abstract/rglru_part.lef"
gds = "build/900/rglru_part/final/rglru_part.gds"
# The grade's partition is signed off into the grade's build folder.
report = "build/900/signoff/rglru_part_900/report.json"
# The partition's power views: its abstract's timing with leakage and the clock pin's energy.
# The top's power takes each partition from them in place of the partition's own run.
lib = { slow = "build/900/rglru_part/views/rglru_part_slow.lib", typical = "build/900/rglru_part/views/rglru_part_typical.lib", fast = "build/900/rglru_part/views/rglru_part_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rglru_top_900/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rglru_top_900/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rglru_top_900/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rglru_top_900/capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow, and the RTL passes scan_in through the partitions to scan_out; the stitch feeds each partition's scan_in from the segment before it, which only shift mode reads"

# SCAN PINS OUTSIDE TEST
# The last flop of each chain drives scan_out in every mode, so in func and bist the scan
# pins keep half the core period.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# FABRIC RESET
# hresetn is released on an hclk edge, as AHB-Lite does, and is timed as an AHB-Lite input
# with the bus's budget. The locked port table names the bus's other pins only.
[[timing.port]]
name = ["hresetn"]
modes = ["func", "bist"]
input_ns = [0.0, 1.125]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that end every scan segment and stand at each change of clock in the top's segments"

[[allow]]
what = "latch"
names = ["spare_*_dll_*"]
reason = "DLLx1 lockup latches of the spare-cell clusters, with their inputs tied low and their outputs open, kept for a later change in metal only"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite's SEQ and NONSEQ transfers are served alike, so only htrans[1] tells a transfer from IDLE or BUSY"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["part_bist_fail_q", "u_ahb_regs.decay_req", "u_kv_ring.bist_fail", "u_kv_ring.kv_proto_err", "u_mbist_ctrl.bist_req", "u_mbist_ctrl.done", "u_op_sched.decay_taken", "u_op_sched.fp_special", "u_op_sched.op_proto_err", "u_tap_ctrl.bist_start"]
reason = "status flags, the BIST start and both halves of the decay handshake, each bit through a two-flop rglru_sync in the receiving domain; the BIST fail flags are read only while done is set, when they are stable"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.decay_cmd", "u_ahb_regs.decay_mask", "u_ahb_regs.request_addr", "u_ahb_regs.decay_data_q"]
reason = "command, clear mask, decay address and word of a request: fabric registers without reset that load only while request and acknowledge are both low, so they are held from the request's rise until the acknowledge falls; the core reads them only while its synchronized request is high (the sample registers, the clear of the three sticky bits and the acknowledge with its ready)"

# Release 1.4's refused flag, synthesized in the grade as a register of its own.
[[crossing]]
scheme = "qualified"
from = ["u_op_sched.decay_refused"]
reason = "the refused flag of a decay write, a core register without reset beside the acknowledge: it loads only while the acknowledge is low, so it holds from the acknowledge's rise until its fall; the fabric reads it only while its synchronized acknowledge is high (the abort set term of DECAY_WAIT_ACK)"

# In shift and capture test_mode bypasses the synchronizers, so those modes get an entry of
# their own ahead of the functional one.
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift", "capture"]
reason = "in test mode the tester drives the resets directly through the synchronizers' bypass, timed as inputs on the tester's waveform"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core's reset pin into its three-stage synchronizer (u_core_reset)"

# hresetn has no synchronizer from release 1.6 on.
[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func", "bist"]
reason = "AHB-Lite asserts HRESETn asynchronously and releases it on an hclk edge, so the pin is timed as an AHB-Lite input with its hold check: it forces hreadyout high from its fall, resets the fabric registers at the next hclk edge, and the request and the registers that outlive the reset load only while it is high"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[2]"]
reason = "the core's synchronized reset, read by the fabric as the core-in-reset status bit through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST* clears the TAP controller, the instruction register and the BIST start asynchronously; tck is parked while trst_n rises"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_part0.scan_in"]
reason = "scan path from the top's segments into the first partition; it carries data only in shift mode, where clk and hclk come from one tester waveform"

# FAULTS OF THE PROJECT'S OWN CHECKS
# Each plants a bad input in a copy and runs the grade's check that must catch it, at a
# release only. The RTL patches apply to the mainline, under the grade's patches.
# The chain checks first confirm that the hand-off comes from the final layouts, which a
# fault's copy of a build over 3 GB leaves out unless they are named under needs.
[[fault]]
name = "unbalanced_chains"
build = "python3 tests/faults/chain_file.py drop build/900/handoff/rglru_top/rglru_top_chains.txt 0 40"
command = "make chain-balance-900"
says = "CHAIN BALANCE FAIL"
needs = ["build/900/handoff/rglru_top/rglru_top_chains.txt", "build/900/handoff/rglru_part/rglru_part_chains.txt", "build/900/rglru_part/final/rglru_part.v", "build/900/rglru_top/final/rglru_top.v", "build/900/rglru_part/route/10_final.odb", "build/900/rglru_part/final/rglru_part.def", "build/900/rglru_part/final/rglru_part.spef", "build/900/rglru_part/final/rglru_part.gds", "build/900/rglru_top/route/10_final.odb", "build/900/rglru_top/final/rglru_top.def", "build/900/rglru_top/final/rglru_top.spef", "build/900/rglru_top/final/rglru_top.gds"]
release = true

[[fault]]
name = "swapped_scan_flops"
build = "python3 tests/faults/chain_file.py swap build/900/handoff/rglru_top/rglru_top_chains.txt 3 20"
command = "make scan-sim-900"
says = "shift top: SCAN SHIFT FAIL"
needs = ["build/900/handoff/rglru_top/rglru_top_chains.txt", "build/900/handoff/rglru_part/rglru_part_chains.txt", "build/900/rglru_part/final/rglru_part.v", "build/900/rglru_top/final/rglru_top.v", "build/900/rglru_part/route/10_final.odb", "build/900/rglru_part/final/rglru_part.def", "build/900/rglru_part/final/rglru_part.spef", "build/900/rglru_part/final/rglru_part.gds", "build/900/rglru_top/route/10_final.odb", "build/900/rglru_top/final/rglru_top.def", "build/900/rglru_top/final/rglru_top.spef", "build/900/rglru_top/final/rglru_top.gds"]
release = true

[[fault]]
patch = "tests/faults/ring_head_reset.patch"
command = "make reset-sim-900"
says = "reset rtl: RESET X CHECK FAIL"
needs = ["build/900/rglru_part/final/rglru_part.v", "build/900/rglru_top/final/rglru_top.v"]
release = true

[[fault]]
patch = "tests/faults/stuck_state_bit.patch"
command = "make bist-sim-900 BIST_VCD=0"
says = "bist pass: BIST FAIL"
needs = ["build/900/rglru_part/final/rglru_part.v", "build/900/rglru_top/final/rglru_top.v"]
release = true
