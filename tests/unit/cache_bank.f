rtl/rtu_pkg.sv
rtl/rtu_sram_256x128.sv
rtl/rtu_cache_bank.sv
sim/fakeram_256x128.v
tests/unit/cache_bank_tb.sv
