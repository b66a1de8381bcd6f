rtl/rglru_delay.sv
rtl/rglru_fma_csa.sv
rtl/rglru_fma_mul.sv
rtl/rglru_fma_align.sv
rtl/rglru_fma_lzc.sv
rtl/rglru_fma_add.sv
rtl/rglru_fma_round.sv
rtl/rglru_state_loop.sv
rtl/rglru_bf16_round.sv
rtl/rglru_bist_collar.sv
rtl/rglru_sram_state.sv
rtl/rglru_sram_decay.sv
rtl/rglru_beat_ctrl.sv
rtl/rglru_lane.sv
rtl/rglru_part.sv
model/macros/fakeram_256x128.v
model/macros/fakeram7_256x32.v
