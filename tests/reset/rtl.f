rtl/rtu_pkg.sv
rtl/boleite_rtu.sv
rtl/rtu_cache_bank.sv
rtl/rtu_clock_control.sv
rtl/rtu_clock_gate.sv
rtl/rtu_clock_mux.sv
rtl/rtu_config.sv
rtl/rtu_fabric.sv
rtl/rtu_fabric_fifo.sv
rtl/rtu_intake.sv
rtl/rtu_miss_table.sv
rtl/rtu_output.sv
rtl/rtu_pending.sv
rtl/rtu_regfile_32x46.sv
rtl/rtu_replay.sv
rtl/rtu_reset_link.sv
rtl/rtu_reset_sync.sv
rtl/rtu_shootdown.sv
rtl/rtu_sram_256x128.sv
rtl/rtu_sram_256x32.sv
rtl/rtu_sync.sv
sim/fakeram_256x128.v
sim/fakeram7_256x32.v
sim/fakeregfile_32x46.v
sim/ICGx2_ASAP7_75t_SL.v
sim/AO22x2_ASAP7_75t_SL.v
sim/INVx1_ASAP7_75t_SL.v
