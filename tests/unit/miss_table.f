rtl/rtu_pkg.sv
rtl/rtu_miss_table.sv
tests/unit/miss_table_tb.sv
