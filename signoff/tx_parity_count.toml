include = "signoff/boleite_rtu.limits.toml"
# release 1.1: the transmit parity count, as an ECO on the routed database of release 1.0
design = "build/eco/design.json"
# the timing audits of 90,000 cells ran past the one-hour time-out on a loaded machine
patience = 3

# the build folders, which a trial layout can override with -D
[vars]
flow = "build/eco/flow"
synth = "build/eco/synth"

[files]
synth = "$synth/boleite_rtu.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# hand-off views, committed small, against the ones make views writes from the routed design
[[rebuilt]]
committed = "views/1.1/*.lef"
built = "$flow/views/*.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built = "$flow/views/*.lib"

[[rebuilt]]
committed = "views/1.1/*.sdc"
built = "$flow/views/*.sdc"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/sim/fakeregfile_32x46.v"]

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
reason = "the AHB address, direction and write data are held from the request toggle until its acknowledge, and the core loads them only on the synchronized toggle"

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

# the routed design of release 1.0, as its DEF, which the checker reads; only the ECO's own cells may differ
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# written by eco/frozen_except.py from the ECO's list of swept cells; make eco-except fails if they differ
except = [
  "u_config.tx_parity_*", "u_config.u_tx_parity_sync.*", "u_fab_tx.check*", "_084775_", "_087250_", "_087262_",
  "_087286_", "_087287_", "_087288_", "_087289_", "_087290_", "_087293_",
  "_087294_", "_087295_", "_087296_", "_087297_", "_087298_", "_087299_",
  "_087300_", "_087301_", "_087302_", "_087303_", "_087304_", "_087305_",
  "_087306_", "_087307_", "_087308_", "_087309_", "_087310_", "_087311_",
  "_087312_", "_087313_", "_087314_", "_087315_", "_087316_", "_087317_",
  "_087318_", "_087319_", "_087320_", "_087321_", "_087322_", "_087323_",
  "_087324_", "_087325_", "_087326_", "_087327_", "_087328_", "_087329_",
  "_087330_", "_087331_", "_087332_", "_087333_", "_087334_", "_087335_",
  "_087336_", "_087337_", "_087338_", "_087339_", "_087340_", "_087341_",
  "_087342_", "_087343_", "_087344_", "_087345_", "_087346_", "_087347_",
  "_087348_", "_087349_", "_087350_", "_087351_", "_087352_", "_087354_",
  "_097534_", "_097543_", "_097639_", "_097640_", "_097641_", "_097642_",
  "_097643_", "_097644_", "_097645_", "_097646_", "_097647_", "_097648_",
  "_097649_", "_097650_", "_097651_", "_097652_", "_097653_", "_097654_",
  "_097655_", "_097656_", "_097657_", "_097658_", "_097659_", "_097660_",
  "_097661_", "_097662_", "_097663_", "_097670_", "_097671_", "_097672_",
  "_097673_", "_097674_", "_097680_", "_097681_", "_097682_", "_097685_",
  "_097686_", "_097687_", "_097688_", "_097689_", "_097690_", "_097696_",
  "_097697_", "_097698_", "_097704_", "_097705_", "_097706_", "_097781_",
  "_097782_", "_097908_", "_097909_", "_097920_", "_098715_", "_098716_",
  "_098717_", "_098718_", "_099301_", "_099302_", "_099303_", "_099304_",
  "_099305_", "_099306_", "_099307_", "_099308_", "_099309_", "_099310_",
  "_099311_", "_099312_", "_105922_", "_105923_", "_105924_", "_106406_",
  "_106648_", "_106691_", "_106692_", "_106849_", "_106850_", "_106851_",
  "_106852_", "_106853_", "_106869_", "_106930_", "_106931_", "_106932_",
  "_106933_", "_106934_", "_106935_", "_106936_", "_106937_", "_106938_",
  "_106939_", "_106940_", "_106941_", "_106942_", "_106943_", "_106944_",
  "_106945_", "_106946_", "_106947_", "_106948_", "_106949_", "_106950_",
  "_106951_", "_106952_", "_106953_", "_106954_", "_106955_", "_106956_",
  "_106957_", "_106958_", "_107097_", "_107346_", "_107347_", "_107350_",
  "_107351_", "_112327_", "_112328_", "_112750_", "_112751_", "_112837_",
  "rebuffer1357", "rebuffer3995", "rebuffer3996", "rebuffer6953", "rebuffer8079",
]
reason = "release 1.1 changes the function of the configuration registers as an ECO on the routed layout of release 1.0. placement: the swept cells are the gates, buffers and inverters that the new cone leaves without a load (mostly the read-data multiplexer of the configuration registers, which the cone copies anew with the 0x03C entry); they are removed, and no start cell moves. clock_tree: the added registers (the transmit parity count, its Gray count, synchronizer, seen and delta registers, the registered carry blocks, and the transmit FIFO's parity and pad bits that move with each word) are new flops, each clocked from the leaf net of its nearest flop of the same clock and clock gate, so the tree's sinks grow by them and its buffers and places stay."

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# what the patched RTL needs in this layout: the cone script copies 83 registers and 510 gates from the
# patched synthesis (593 cells), and the sizing of the copied cells adds 37 buffers on nets that the cone joined
[[goal]]
figure = "cells_added"
max = 630
