kind = "block"
kit = "asap7"

# a ceiling at twice the 78,000-cell estimate, because synthesis settings alone move the count by half
cells = 156000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# assumed macro power for IR analysis, added to each instance
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 1.5, fakeregfile_32x46 = 0.8 }

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# clock ports
[[timing.port]]
name = ["clk_core", "clk_fab", "scan_clk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

# west edge, request ports from the adjacent packet engines
[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.224]
output_ns = [0.0, 0.224]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# east edge, translated ports to the DMA engine
[[timing.port]]
name = ["xlate*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# south edge, fabric port
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# south edge, AHB-Lite configuration
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan ports where the functional mode times them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every port that the shift mode times, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# resets and test_mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# throughput and latency from the testbench
[[goal]]
figure = "bench_translations_per_kcycle"
min = 1980

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

# distinct-page misses per us at a 1.0 us round trip, for each miss-table entry
[[goal]]
figure = "misses_per_entry_us"
value = "bench_misses_per_us / bench_miss_table_entries"
min = 0.9

# the outline fixed at RTL freeze: 3:2 at 62% utilization, die 273.376 x 182.250 um
[[goal]]
figure = "die_area_um2"
max = 49823.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
