{
 "top": "rglru_part",
 "files": [
  "rtl/rglru_pkg.sv",
  "rtl/rglru_tables_pkg.sv",
  "rtl/rglru_sram_state.sv",
  "rtl/rglru_sram_decay.sv",
  "rtl/rglru_bist_collar.sv",
  "rtl/rglru_delay.sv",
  "rtl/rglru_sigmoid.sv",
  "rtl/rglru_decay.sv",
  "rtl/rglru_scale.sv",
  "rtl/rglru_lane_front.sv",
  "rtl/rglru_fma_mul.sv",
  "rtl/rglru_fma_csa.sv",
  "rtl/rglru_fma_align.sv",
  "rtl/rglru_fma_add.sv",
  "rtl/rglru_fma_lzc.sv",
  "rtl/rglru_fma_round.sv",
  "rtl/rglru_state_loop.sv",
  "rtl/rglru_bf16_round.sv",
  "rtl/rglru_beat_ctrl.sv",
  "rtl/rglru_lane.sv",
  "rtl/rglru_part.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "rglru_tb",
  "files": [
   "rtl/rglru_sync.sv",
   "rtl/rglru_reset_sync.sv",
   "rtl/rglru_clock_gate.sv",
   "rtl/rglru_sram_ring.sv",
   "rtl/op_sched.sv",
   "rtl/res_merge.sv",
   "rtl/kv_ring_pair.sv",
   "rtl/kv_ring.sv",
   "rtl/ahb_regs.sv",
   "rtl/mbist_ctrl.sv",
   "rtl/tap_ctrl.sv",
   "rtl/rglru_top.sv",
   "model/rglru_model_pkg.sv",
   "tb/bench_pkg.sv",
   "tb/op_agent.sv",
   "tb/kv_agent.sv",
   "tb/ahb_master.sv",
   "tb/tap_driver.sv",
   "tb/rglru_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_part0",
  "plusargs": [
   "+test=workload",
   "+test=decode",
   "+test=gaps",
   "+test=hazard",
   "+test=ring",
   "+test=ahb",
   "+test=bist",
   "+test=fp",
   "+test=protocol",
   "+test=resets",
   "+test=reset_len",
   "+test=macro_fault +stuck_macro=g_pair[1].u_pair.g_macro[1],u_part2.g_lane[0],u_part1.u_decay +stuck_addr=37,70,141 +stuck_bit=201,54,6 +stuck_value=1,0,1"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/partition.rst",
 "model": "model/rglru_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/rglru_part/func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
