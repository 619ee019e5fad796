rtl/rtu_pkg.sv
rtl/rtu_sram_256x128.sv
rtl/rtu_sram_256x32.sv
sim/fakeram_256x128.v
sim/fakeram7_256x32.v
rtl/rtu_pending.sv
rtl/rtu_replay.sv
tests/unit/pending_tb.sv
