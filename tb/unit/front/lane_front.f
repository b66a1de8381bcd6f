rtl/rglru_pkg.sv
rtl/rglru_tables_pkg.sv
model/rglru_model_pkg.sv
rtl/rglru_delay.sv
rtl/rglru_sigmoid.sv
rtl/rglru_decay.sv
rtl/rglru_scale.sv
rtl/rglru_lane_front.sv
tb/unit/front/tb_lane_front.sv
