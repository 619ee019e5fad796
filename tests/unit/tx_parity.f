rtl/rtu_pkg.sv
rtl/rtu_sync.sv
rtl/rtu_reset_link.sv
rtl/rtu_config.sv
rtl/rtu_clock_gate.sv
sim/ICGx2_ASAP7_75t_SL.v
tests/unit/tx_parity_tb.sv
