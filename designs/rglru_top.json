{
 "top": "rglru_top",
 "files": [
  "build/repair/src/rtl/rglru_pkg.sv",
  "build/repair/src/rtl/rglru_tables_pkg.sv",
  "build/repair/src/rtl/rglru_sync.sv",
  "build/repair/src/rtl/rglru_reset_sync.sv",
  "build/repair/src/rtl/rglru_clock_gate.sv",
  "build/repair/src/rtl/rglru_sram_state.sv",
  "build/repair/src/rtl/rglru_sram_decay.sv",
  "build/repair/src/rtl/rglru_sram_ring.sv",
  "build/repair/src/rtl/rglru_bist_collar.sv",
  "build/repair/src/rtl/rglru_delay.sv",
  "build/repair/src/rtl/rglru_sigmoid.sv",
  "build/repair/src/rtl/rglru_decay.sv",
  "build/repair/src/rtl/rglru_scale.sv",
  "build/repair/src/rtl/rglru_lane_front.sv",
  "build/repair/src/rtl/rglru_fma_mul.sv",
  "build/repair/src/rtl/rglru_fma_csa.sv",
  "build/repair/src/rtl/rglru_fma_align.sv",
  "build/repair/src/rtl/rglru_fma_add.sv",
  "build/repair/src/rtl/rglru_fma_lzc.sv",
  "build/repair/src/rtl/rglru_fma_round.sv",
  "build/repair/src/rtl/rglru_state_loop.sv",
  "build/repair/src/rtl/rglru_bf16_round.sv",
  "build/repair/src/rtl/rglru_beat_ctrl.sv",
  "build/repair/src/rtl/rglru_lane.sv",
  "build/repair/src/rtl/rglru_part.sv",
  "build/repair/src/rtl/op_sched.sv",
  "build/repair/src/rtl/res_merge.sv",
  "build/repair/src/rtl/kv_ring_pair.sv",
  "build/repair/src/rtl/kv_ring.sv",
  "build/repair/src/rtl/ahb_regs.sv",
  "build/repair/src/rtl/mbist_ctrl.sv",
  "build/repair/src/rtl/tap_ctrl.sv",
  "build/repair/src/rtl/rglru_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  },
  {
   "port": "tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rglru_tb",
  "files": [
   "build/repair/src/model/rglru_model_pkg.sv",
   "build/repair/src/tb/bench_pkg.sv",
   "build/repair/src/tb/op_agent.sv",
   "build/repair/src/tb/kv_agent.sv",
   "build/repair/src/tb/ahb_master.sv",
   "build/repair/src/tb/tap_driver.sv",
   "build/repair/src/tb/rglru_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/repair/src/tests/cases/bist/procedure.txt"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=decode",
   "+test=gaps",
   "+test=hazard",
   "+test=ring",
   "+test=ahb +then=core_refusal",
   "+test=bist +then=tap_start",
   "+test=fp",
   "+test=protocol",
   "+test=resets +then=fabric_edges",
   "+test=reset_len",
   "+test=macro_fault +procedure=build/repair/src/tests/cases/bist/procedure.txt +stuck_macro=g_pair[1].u_pair.g_macro[1],u_part2.g_lane[0],u_part1.u_decay +stuck_addr=37,70,141 +stuck_bit=201,54,6 +stuck_value=1,0,1"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "build/repair/src/model/rglru_model_pkg.sv",
 "macros": [
  "fakeram7_256x256",
  "fakeram_256x128",
  "fakeram7_256x32",
  "rglru_part"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/rglru_top/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_token",
  "claimed": 256
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
