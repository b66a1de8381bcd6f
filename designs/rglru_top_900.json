{
 "top": "rglru_top",
 "files": [
  "build/900/src/rtl/rglru_pkg.sv",
  "build/900/src/rtl/rglru_tables_pkg.sv",
  "build/900/src/rtl/rglru_sync.sv",
  "build/900/src/rtl/rglru_reset_sync.sv",
  "build/900/src/rtl/rglru_clock_gate.sv",
  "build/900/src/rtl/rglru_sram_state.sv",
  "build/900/src/rtl/rglru_sram_decay.sv",
  "build/900/src/rtl/rglru_sram_ring.sv",
  "build/900/src/rtl/rglru_bist_collar.sv",
  "build/900/src/rtl/rglru_delay.sv",
  "build/900/src/rtl/rglru_sigmoid.sv",
  "build/900/src/rtl/rglru_decay.sv",
  "build/900/src/rtl/rglru_scale.sv",
  "build/900/src/rtl/rglru_lane_front.sv",
  "build/900/src/rtl/rglru_fma_mul.sv",
  "build/900/src/rtl/rglru_fma_csa.sv",
  "build/900/src/rtl/rglru_fma_align.sv",
  "build/900/src/rtl/rglru_fma_add.sv",
  "build/900/src/rtl/rglru_fma_lzc.sv",
  "build/900/src/rtl/rglru_fma_round.sv",
  "build/900/src/rtl/rglru_state_loop.sv",
  "build/900/src/rtl/rglru_bf16_round.sv",
  "build/900/src/rtl/rglru_beat_ctrl.sv",
  "build/900/src/rtl/rglru_lane.sv",
  "build/900/src/rtl/rglru_part.sv",
  "build/900/src/rtl/op_sched.sv",
  "build/900/src/rtl/res_merge.sv",
  "build/900/src/rtl/kv_ring_pair.sv",
  "build/900/src/rtl/kv_ring.sv",
  "build/900/src/rtl/ahb_regs.sv",
  "build/900/src/rtl/mbist_ctrl.sv",
  "build/900/src/rtl/tap_ctrl.sv",
  "build/900/src/rtl/rglru_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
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
   "build/900/src/model/rglru_model_pkg.sv",
   "build/900/src/tb/bench_pkg.sv",
   "build/900/src/tb/op_agent.sv",
   "build/900/src/tb/kv_agent.sv",
   "build/900/src/tb/ahb_master.sv",
   "build/900/src/tb/tap_driver.sv",
   "build/900/src/tb/rglru_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/900/src/tests/cases/bist/procedure.txt"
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
   "+test=macro_fault +procedure=build/900/src/tests/cases/bist/procedure.txt +stuck_macro=g_pair[1].u_pair.g_macro[1],u_part2.g_lane[0],u_part1.u_decay +stuck_addr=37,70,141 +stuck_bit=201,54,6 +stuck_value=1,0,1"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "build/900/src/model/rglru_model_pkg.sv",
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
   "constraints/rglru_top_900/func.sdc"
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
