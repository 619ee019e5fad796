rtl/rtu_sync.sv
rtl/rtu_regfile_32x46.sv
rtl/rtu_reset_link.sv
rtl/rtu_fabric_fifo.sv
sim/fakeregfile_32x46.v
rtl/rtu_clock_gate.sv
sim/ICGx2_ASAP7_75t_SL.v
tests/unit/fifo_tb.sv
