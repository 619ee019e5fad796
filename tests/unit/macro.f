rtl/rtu_sram_256x128.sv
rtl/rtu_sram_256x32.sv
rtl/rtu_regfile_32x46.sv
sim/fakeram_256x128.v
sim/fakeram7_256x32.v
sim/fakeregfile_32x46.v
tests/unit/macro_tb.sv
