model/macros/fakeram_256x128.v
model/macros/fakeram7_256x32.v
model/macros/fakeram7_256x256.v
tb/unit/macros/tb_macro_fault.sv
