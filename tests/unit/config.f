rtl/rtu_pkg.sv
rtl/rtu_sync.sv
rtl/rtu_reset_link.sv
rtl/rtu_config.sv
tests/unit/config_tb.sv
