include = "signoff/boleite_rtu.limits.toml"
design = "design.json"
# the timing audits of 90,000 cells ran past the one-hour time-out on a loaded machine
patience = 3

# the build folders, which a trial layout can override with -D
[vars]
flow = "build/flow"
synth = "build/synth"

[files]
synth = "$synth/boleite_rtu.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# hand-off views, committed small, against the ones make views writes from the routed design
[[rebuilt]]
committed = "views/*.lef"
built = "$flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$flow/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$flow/views/*.sdc"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_out is tied low in the RTL; the scan stage also ties the test enable of the clock gates that synthesis adds to test_mode, which synthesis leaves tied low"

# activity from the steady window of the sustained workload
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

# the outline fixed at RTL freeze: 62% at 3:2 from the routed run of the frozen RTL (plan, floorplan section)
[[goal]]
figure = "die_area_um2"
max = 49822.9

[[goal]]
figure = "utilisation_pct"
min = 61.0
max = 63.0

# AHB-Lite inputs that the configuration slave has no use for
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[0] only tells SEQ from NONSEQ, which a slave with single zero-wait transfers treats alike; no configuration register is wider than 20 bits, so write data bits 31:20 are never stored"

# crossings between clk_core and clk_fab
[[crossing]]
scheme = "synchroniser"
from = ["u_fab_tx.wr_gray_q", "u_fab_tx.rd_gray_q", "u_fab_rx.wr_gray_q", "u_fab_rx.rd_gray_q"]
reason = "FIFO pointers in Gray code, which change one bit at a time, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request_q", "u_config.ack_q"]
reason = "configuration request and acknowledge toggles, single bits into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_link.core_req_q", "u_reset_link.core_ack_q", "u_reset_link.core_hold_q", "u_reset_link.fab_req_q", "u_reset_link.fab_ack_q"]
reason = "four-phase reset handshake between the domains, single bits into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_config.address_q", "u_config.write_q", "u_config.wdata_q"]
reason = "the AHB address, direction and write data are held from the request toggle until its acknowledge, in a fabric reset too, or until the fabric side has seen the core domain hold for two cycles; the core loads them only on the synchronized toggle, and never while it holds"

[[crossing]]
scheme = "qualified"
from = ["u_config.rdata_q"]
to = ["u_config.hrdata_q"]
reason = "the read data are held from the core's acknowledge toggle on, and the fabric side loads them only on the synchronized acknowledge"

# reset pins, asynchronous at the pin
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.u_pin_sync.stage0_q"]
modes = ["func"]
reason = "rst_core_n enters clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_reset.u_pin_sync.stage0_q"]
modes = ["func"]
reason = "rst_fab_n enters clk_fab through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.tx_parity_gray_q"]
to = ["u_config.u_tx_parity_sync.stage0_q"]
reason = "the count of transmit parity failures in Gray code, which changes one bit at a time, into a two-flop synchronizer of three bits"
