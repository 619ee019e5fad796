rtl/rtu_sync.sv
rtl/rtu_regfile_32x46.sv
rtl/rtu_reset_link.sv
rtl/rtu_fabric_fifo.sv
sim/fakeregfile_32x46.v
tests/unit/fifo_tb.sv
