rtl/rglru_pkg.sv
rtl/rglru_tables_pkg.sv
rtl/rglru_sync.sv
rtl/rglru_reset_sync.sv
rtl/rglru_clock_gate.sv
rtl/rglru_sram_state.sv
rtl/rglru_sram_decay.sv
rtl/rglru_sram_ring.sv
rtl/rglru_bist_collar.sv
rtl/rglru_delay.sv
rtl/rglru_sigmoid.sv
rtl/rglru_decay.sv
rtl/rglru_scale.sv
rtl/rglru_lane_front.sv
rtl/rglru_fma_mul.sv
rtl/rglru_fma_csa.sv
rtl/rglru_fma_align.sv
rtl/rglru_fma_add.sv
rtl/rglru_fma_lzc.sv
rtl/rglru_fma_round.sv
rtl/rglru_state_loop.sv
rtl/rglru_bf16_round.sv
rtl/rglru_beat_ctrl.sv
rtl/rglru_lane.sv
rtl/rglru_part.sv
rtl/op_sched.sv
rtl/res_merge.sv
rtl/kv_ring_pair.sv
rtl/kv_ring.sv
rtl/ahb_regs.sv
rtl/mbist_ctrl.sv
rtl/tap_ctrl.sv
rtl/rglru_top.sv
model/macros/fakeram_256x128.v
model/macros/fakeram7_256x32.v
model/macros/fakeram7_256x256.v
model/rglru_model_pkg.sv
tb/cells/ICGx1_ASAP7_75t_L.v
tb/bench_pkg.sv
tb/op_agent.sv
tb/kv_agent.sv
tb/ahb_master.sv
tb/tap_driver.sv
tb/rglru_tb.sv
