rtl/rtu_pkg.sv
rtl/rtu_intake.sv
tests/unit/intake_tb.sv
