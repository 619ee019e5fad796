rtl/rtu_pkg.sv
rtl/rtu_intake.sv
rtl/rtu_clock_gate.sv
sim/ICGx2_ASAP7_75t_SL.v
tests/unit/intake_tb.sv
