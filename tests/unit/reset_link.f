rtl/rtu_sync.sv
rtl/rtu_reset_link.sv
tests/unit/reset_link_tb.sv
