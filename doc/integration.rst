Boleite-RTU integration
=======================

Boleite-RTU is delivered as one flat hard block, ``boleite_rtu``, in ASAP7. It runs on
two asynchronous clocks, clk_core at 640 ps and clk_fab at 833.3 ps, and on scan_clk in
the shift mode. The routed design of commit ``68cd5de`` has a die of 273.376 x 182.250 um
with the core inset by 2.16 um on every side, 89,584 standard cells without fill and
taps, 19,657 scan flops and 18 SRAM macros. The behaviour at the ports is specified in
*Boleite-RTU interface*, and the derivation of the sizes, budgets and floorplan in
*Boleite-RTU specification*.

Layout figures below come from the routed design of commit ``68cd5de`` and name the
run that measured them. That design is not signed off (section *Open items and known
weaknesses*). The figures will be measured again on the release layout.

Views
-----

``make views`` writes the hand-off views of the routed design into a ``views`` folder of
the flow's build directory. The timing views and the parasitics are written one corner a
session, so that no corner's delays enter another corner's view.

=====================  =================================================================
View                   Contents
=====================  =================================================================
GDS                    Routed layout merged with the kit's cell layouts. The 18 macros
                       are empty cells named after their masters, to be filled with the
                       chip's macro layouts.
Abstract LEF           Outline, signal pins on M4 and M5, supply pins on M7, and the
                       blockages of the routed layout
Netlist                Flat Verilog of the routed design, without fill and tap cells and
                       without supply pins
Liberty, SS, TT, FF    Timing model of the block in func mode, one per corner, written
                       from the functional constraints with the port driving cells and
                       loads left out, so that the chip's own drivers and loads apply
SPEF, SS, TT, FF       Parasitics of the routed design, one file per corner
SDC, func and shift    Constraints of each mode as resolved on the routed design at SS,
                       with the collections expanded and each port delay bound to its
                       reference pin
=====================  =================================================================

==========  ===============  ==========================================================
Corner      Kit libraries    Used for
==========  ===============  ==========================================================
SS          0.63 V, 100 C    Setup and hold sign-off, timing view
TT          0.7 V, 25 C      Power, IR drop, clock tables, timing view
FF          0.77 V, 0 C      Hold sign-off, timing view
==========  ===============  ==========================================================

The macros have a typical view only. The constraints derate their delays by 10% (early
0.90, late 1.10) at every corner, where the other cells and the nets get 5%, and every
figure on a path through a macro is an estimate. The kit has one set of extraction rules,
so the three parasitic files hold the same parasitics and the corners differ in their
cells only (wire capacitance 118.5 pF at every corner in the whole sign-off run of
``68cd5de``).

The timing views describe the func mode alone. There test_mode, scan_en and scan_clk
are held constant, so these pins carry no timing arcs. Shift timing at the chip level has
to be run on the netlist and the parasitics with the resolved shift constraints.

The tools of each step are named in *Tools*. The first four versions below are those
that made the layout, as *Tools* gives them in its section *Versions*, and ``make
versions`` prints the installed ones. The others are the installed versions.

=====================================  =================================================
Step                                   Version
=====================================  =================================================
Synthesis                              0.19.0, source 058d8684d804
Layout, timing views and parasitics    0.25.0, source a6fef608b6be
Simulation                             2026-12-14, 3b6340a265dc
Equivalence                            0.14.0, source 38f893b5e77d
Sign-off command                       ``signoff`` 1.6d
GDS merge                              KLayout 0.30.12
Floorplan script and layout checks     OpenROAD 26Q2
=====================================  =================================================

Outline and pins
----------------

Signal pins stand on the die edge. The positions below are those of the routed design
of ``68cd5de`` (its DEF), measured from the lower left corner of the die.

=====================================================  =====  =====  ============================
Pins                                                   Count  Layer  Position (um)
=====================================================  =====  =====  ============================
``req0_*``, ``req1_*``                                 260    M4     west edge, y 46.2 to 93.9
``xlate0_*``, ``xlate1_*``                             260    M4     east edge, y 46.2 to 93.9
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  34     M5     south edge, x 5.0 to 60.5
``ahb_*``                                              86     M5     south edge, x 67.1 to 132.3
``rst_*_n``, ``clk_core``, ``clk_fab``, ``scan_clk``   5      M5     south edge, x 134.7 to 138.7
``fab_tx_*``, ``fab_rx_*``                             260    M5     south edge, x 140.9 to 269.0
VDD, VSS                                               49/50  M7     straps over the whole core
=====================================================  =====  =====  ============================

Signals are routed on M2 to M7, so the chip routes over the block on M8 and M9 only.
The ten tall macros stand in a row along the north edge of the core, and the FIFO and
link macros on the south edge (*Boleite-RTU specification*, section *Floorplan*).

Clocks and port budgets
-----------------------

===========  ========  ============  ================  ==================================
Clock        Period    Uncertainty   Mode              Source
                       setup / hold
===========  ========  ============  ================  ==================================
clk_core     640 ps    20 / 8 ps     func              NIC clock generator
clk_fab      833.3 ps  25 / 8 ps     func              fabric, asynchronous to clk_core
scan_clk     4,000 ps  25 / 8 ps     shift             chip test controller
===========  ========  ============  ================  ==================================

Every data and handshake port is registered at the block boundary, and every port has
a buffer of its own.
The external delays below were used to close the block. Each is counted from the mean
clock arrival at the registers of its domain, and the minimum external delay is 0 for
every port. The loads are those of the block's constraints, which also drive the inputs
with BUFx4 and the clock pins with BUFx8.

========================================  ==========  ==============  ===========  ======
Ports                                     Clock       External delay  Left inside  Load
========================================  ==========  ==============  ===========  ======
Requests, west                            clk_core    224 ps          396 ps       3 fF
Translated, east                          clk_core    320 ps          300 ps       8 fF
Fabric, south                             clk_fab     458 ps          350 ps       5 fF
AHB-Lite, south                           clk_fab     333 ps          475 ps       5 fF
``scan_in``, ``scan_out`` [13:0], func    clk_core    160 ps          460 ps       5 fF
``scan_in``, ``scan_out`` [15:14], func   clk_fab     208.3 ps        600 ps       5 fF
All ports in shift                        scan_clk    1,000 ps        2,975 ps     5 fF
========================================  ==========  ==============  ===========  ======

The constraints apply each external delay with ``at_mean_arrival``. Once the clock tree
is built, it binds the delay to the register clock pin whose arrival, midway between
early and late, stays nearest the mean of the domain's registers over every corner
loaded. Before the tree it refers to the ideal clock. The resolved SDC of each mode names
the pin. The mean late arrival of the registers, from the clock tables of ``68cd5de``
(``make clock-corners``), is given in the table of the section *Clock trunk and gates*.

The budgets hold only when the registers on the far side of a port are clocked together
with the block's registers. The chip's clock tree must therefore reach the block's clock
pins earlier than its neighbours' registers by about the block's insertion delay, or the
difference comes out of the external budget. A chip that times the block through its
timing views sees the real arcs and needs no such allowance.

In func mode ``scan_out`` is driven by the QN output of the last flop of each chain, so
it toggles with the functional state of that register.

Clock-domain crossings
----------------------

Every path between clk_core and clk_fab is one of the crossings below, as the sign-off
configuration lists them. Every synchronizer has two flops. Each crossing is bounded in
the functional constraints by a maximum delay of 640 ps without clock latency, with hold
not checked. The two clocks are not put in clock groups. A chip constraint that places
clk_core and clk_fab in asynchronous clock groups overrides these bounds in a flat
analysis, so the bounds must be kept there.

==============  ================================================  ===========================================
Scheme          Source registers                                  Destination
==============  ================================================  ===========================================
synchronizer    ``u_fab_tx.wr_gray_q``, ``u_fab_tx.rd_gray_q``,   Gray pointer synchronizers
                ``u_fab_rx.wr_gray_q``, ``u_fab_rx.rd_gray_q``    (``u_wr_gray_sync``, ``u_rd_gray_sync``)
synchronizer    ``u_config.request_q``, ``u_config.ack_q``        ``u_config.u_request_sync``,
                                                                  ``u_config.u_ack_sync``
synchronizer    ``u_reset_link.core_req_q``, ``core_ack_q``,      the five synchronizers of
                ``core_hold_q``, ``fab_req_q``, ``fab_ack_q``     ``u_reset_link``
qualified       ``u_config.address_q``, ``write_q``, ``wdata_q``  core registers loaded on the synchronized
                                                                  request toggle
qualified       ``u_config.rdata_q``                              ``u_config.hrdata_q``, loaded on the
                                                                  synchronized acknowledge
reset (func)    ``rst_core_n`` pin                                ``u_core_reset.u_pin_sync.stage0_q``
reset (func)    ``rst_fab_n`` pin                                 ``u_fab_reset.u_pin_sync.stage0_q``
==============  ================================================  ===========================================

The FIFO words cross inside the six ``fakeregfile_32x46`` macros, written on one clock
and read on the other, and they are read only after the Gray write pointer has crossed
(*Unit interfaces*, section *Crossings*). The crossings check of the whole sign-off run
of ``68cd5de`` passes 9 of 9 items. It does not see the crossings inside the FIFO macros,
and it does not search the shift mode.

Resets and JOIN
---------------

Both reset pins are asynchronous and active low. Each enters its own domain through a
two-flop synchronizer and a register, so the internal reset follows its pin three edges
of its clock later, on both edges of the pin. Every register has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. The clocks must therefore run during
a reset.

==============================  ==================================  ==================================
Item                            ``rst_core_n``                      ``rst_fab_n``
==============================  ==================================  ==================================
Clock                           clk_core                            clk_fab
Minimum assertion               8 clk_core cycles, both clocks      8 clk_fab cycles, both clocks
                                running                             running
In test_mode                    held inactive inside the block      held inactive inside the block
Core domain                     miss table and lists emptied,       cache swept invalid, entries in
                                configuration and counters to       WAIT (and DRAIN with requests
                                reset values, then the cache        left) to RETRY, configuration and
                                sweep                               counters kept
Fabric domain                   FIFOs flushed, AHB-Lite answers     port registers, AHB-Lite slave and
                                ERROR                               fabric side of the FIFOs reset
``req*_ready``                  low until the sweep ends, at most   can go low while the sweep runs
                                300 clk_core cycles after release
``xlate*_valid``                low, and a word not taken is lost   translations in flight are
                                                                    delivered
``fab_tx_valid``, ``fab_rx_*``  low until the FIFO reset handshake  low until the FIFO reset handshake
                                ends                                ends
AHB-Lite                        ERROR to every transfer             no transfer taken,
                                                                    ``ahb_hreadyout`` high,
                                                                    ``ahb_hresp`` low
==============================  ==================================  ==================================

Either domain may be reset alone. A reset of either one takes both sides of both FIFOs
through a four-phase handshake across the crossing, so the pointers never jump on one
side only. The AHB-Lite slave sees the core domain in reset within 16 clk_fab cycles of
each edge of ``rst_core_n`` (*Boleite-RTU interface*, section *Resets at the ports*).

After a reset of either domain the block goes through these steps:

#. The FIFO reset handshake runs, and the fabric ports stay closed until it ends.
#. The reset sweep writes all 256 sets of both banks invalid. A request offered during
   the sweep is taken after it and misses. STATUS reads 0x00800000 while the sweep runs
   and 0 after it, until the JOIN_ACK.
#. The block sends JOIN as its first word on the fabric, once no translation made before
   the reset remains inside. The join number is one more than that of the previous JOIN,
   modulo 256, and 1 after both domains were reset together.
#. No MISS is sent until the JOIN_ACK with the number of the latest JOIN arrives. FILL and
   NACK words before it are dropped and counted in DROP_COUNT. The JOIN_ACK sets the
   joined bit and the epoch in STATUS.

The JOIN also acknowledges every SHOOTDOWN that the agent sent before it, so a
SHOOTDOWN_ACK pending at the reset is not sent. The reasons for each rule are given in
*Boleite-RTU specification*, section *JOIN and resets*.

The four-state reset check (``make reset-check reset-check-netlist``, ``68cd5de``) holds
both resets for 64 clk_core cycles from an unknown state. All eight control outputs are
known within 7 clk_core cycles of the release, on the RTL and on the routed netlist, both
request ports are ready within 300 cycles, and the first fabric word is JOIN with join
number 1.

Test mode and scan
------------------

=====  ===========  =========  ===================  ===================  ===============
Mode   test_mode    scan_en    clk_core             clk_fab              scan_clk
=====  ===========  =========  ===================  ===================  ===============
func   0            0          640 ps               833.3 ps             held low
shift  1            1          held low             held low             4,000 ps
=====  ===========  =========  ===================  ===================  ===============

test_mode is a static select. At 1 it switches the root clock mux of each domain to
scan_clk, opens every clock gate through its test enable (the five regional gates and
all fine gates, those that synthesis added included), and holds both synchronized resets
inactive. Each root mux is one AO22 cell and is not glitch free, so test_mode must change
only while clk_core, clk_fab and scan_clk are all low. Shift leaves arbitrary values in
every register, and both resets must be applied after the return to func mode.

scan_en reaches every scan flop through a buffer tree with a fanout of at most 24. Both
modes hold it constant, so its switching is not timed in either of them. Capture, with
test_mode at 1 and scan_en at 0, has no constraints and is not checked. The macros are in
no chain.

Each chain stays within one clock domain, so it needs no lock-up latch, and no chain ends
on the first stage of a synchronizer. The scan flop has only a QN output, so every flop
inverts the bit it shifts, and the buffers and inverters that the layout inserted add
their own inversions. The lengths and the polarity of ``scan_out`` against ``scan_in``
below come from the trace of the routed netlist of ``68cd5de`` (``make scan-shift``). The
polarity can change with every layout, and the trace of the release layout gives it
again.

=====  ==================================  ========  =====  ==========================
Chain  Ports                               Clock in  Flops  ``scan_out`` polarity
                                           func
=====  ==================================  ========  =====  ==========================
0      ``scan_in[0]``, ``scan_out[0]``     clk_core  1,357  inverted
1      ``scan_in[1]``, ``scan_out[1]``     clk_core  1,357  inverted
2      ``scan_in[2]``, ``scan_out[2]``     clk_core  1,357  inverted
3      ``scan_in[3]``, ``scan_out[3]``     clk_core  1,357  inverted
4      ``scan_in[4]``, ``scan_out[4]``     clk_core  1,357  inverted
5      ``scan_in[5]``, ``scan_out[5]``     clk_core  1,357  inverted
6      ``scan_in[6]``, ``scan_out[6]``     clk_core  1,357  inverted
7      ``scan_in[7]``, ``scan_out[7]``     clk_core  1,357  inverted
8      ``scan_in[8]``, ``scan_out[8]``     clk_core  1,357  inverted
9      ``scan_in[9]``, ``scan_out[9]``     clk_core  1,357  inverted
10     ``scan_in[10]``, ``scan_out[10]``   clk_core  1,357  inverted
11     ``scan_in[11]``, ``scan_out[11]``   clk_core  1,357  inverted
12     ``scan_in[12]``, ``scan_out[12]``   clk_core  1,357  inverted
13     ``scan_in[13]``, ``scan_out[13]``   clk_core  1,356  true
14     ``scan_in[14]``, ``scan_out[14]``   clk_fab   330    true
15     ``scan_in[15]``, ``scan_out[15]``   clk_fab   330    true
=====  ==================================  ========  =====  ==========================

All chains shift on scan_clk. The shift simulation of the same netlist traced and
shifted 19,657 of 19,657 scan flops and compared each chain over at least 101 bits. It
has no delays, so hold on the shift paths rests on static timing in the shift mode
(section *Margins*).

Clock trunk and gates
---------------------

The clk_core pin is on the south edge below the clock root, which sits at the top of the
logic band in the middle of the north macro row. In the layout of ``68cd5de`` the scan
mux of clk_core is placed beside the pin, and the trunk runs from it north to the root.
The five regional gates and their enable registers are placed beside the root. Clock
buffers are SLVT.

==============================================  ==============  =========================
Cell                                            Kind            Location (um)
==============================================  ==============  =========================
clock root                                                      136.674, 96.072
``u_clock_control.u_core_mux.u_mux``            AO22 mux        136.674, 2.160
``u_clock_control.u_gate_bank0.u_icg``          ICGx2, SLVT     136.836, 94.770
``u_clock_control.enable_bank0_q``              scan flop       135.432, 94.500
``u_clock_control.u_gate_bank1.u_icg``          ICGx2, SLVT     136.782, 94.500
``u_clock_control.enable_bank1_q``              scan flop       135.216, 94.230
``u_clock_control.u_gate_mt.u_icg``             ICGx2, SLVT     136.998, 93.960
``u_clock_control.enable_mt_q``                 scan flop       134.298, 93.960
``u_clock_control.u_gate_pend.u_icg``           ICGx2, SLVT     136.890, 93.690
``u_clock_control.enable_pend_q``               scan flop       135.108, 93.690
``u_clock_control.u_gate_replay.u_icg``         ICGx2, SLVT     136.782, 93.420
``u_clock_control.enable_replay_q``             scan flop       135.108, 93.420
==============================================  ==============  =========================

Each enable register is loaded with the OR of the wake terms of its region and resets to
1, so every region is clocked during reset. A term raised in cycle *c* opens the gate for
edge *c* + 2. With both clocks running, no traffic and no outstanding miss, all five gates
are closed.

=============  ========================================================================
Gate           Wake terms
=============  ========================================================================
bank 0         Request held in the intake, a bank 0 lookup or access in I1, or a fill
               for bank 0 held (``intake_bank_wake[0]``). An access in RA or TC
               (``bank0_busy_wake``). A shootdown taken, waiting for a fill or
               sweeping (``shootdown_bank_wake``).
bank 1         As bank 0, for bank 1
miss table     Request held in the intake or a lookup in I1 (``intake_mt_wake``). A
               lookup in the miss table, an entry not FREE, or a fill or drain job
               pending (``table_mt_wake``). The cycles up to the shootdown mark
               (``shootdown_mt_wake``). A fabric answer waiting (``answer_valid``).
pending lists  Park queue not empty, list walk or word in progress, or a free-list
               pop pending (``pending_wake``). A decision or an entry in progress in
               the miss table (``table_pend_wake``).
replay path    Drain job, replay word or buffered word in progress
               (``replay_path_wake``). An entry in progress in the miss table
               (``table_replay_wake``).
=============  ========================================================================

Inside the regions and the always-on units, fine gates hold the register enables of at
least four bits. The miss table and the pending lists have none, because their enables
arrive too late in the cycle for a gate, and only their regional gates stop them.

The insertion delay of clk_core is built to a budget per segment, whose derivation is in
*Boleite-RTU specification*, section *Clocking*. The tables of the layout report only the
register clock pins, so the delay of each segment is not given.

===========================================================  ======
Segment                                                      Budget
===========================================================  ======
Pin to root                                                  90 ps
Scan mux                                                     40 ps
Regional gate, or the matched delay of the always-on branch  35 ps
Region tree                                                  170 ps
Fine gate                                                    40 ps
Total                                                        375 ps
===========================================================  ======

The measured tree is given below, from ``make clock-corners`` on the routed design of
``68cd5de``, one corner a session with its own extraction. Each cell holds the latest
arrival of the rising edge at the register clock pins, late derate included, and the
skew, as insertion / skew. The limits are 380 ps of insertion in every domain and region
and 60 ps of skew, held across all clk_core regions together. The last two rows give the
mean late arrival of each domain's registers. The port budgets refer to a register near
the mean of the early and late arrivals, whose arrival is not given separately.

========================  =========  ===============  ===============  ===============
Domain and region         Registers  SS (ps)          TT (ps)          FF (ps)
========================  =========  ===============  ===============  ===============
clk_core all regions      18,997     318.8 / 34.2     246.0 / 26.7     208.7 / 24.5
clk_core always-on        7,205      307.1 / 22.5     240.1 / 20.7     205.6 / 21.5
clk_core bank 0           1,489      309.7 / 20.8     241.6 / 15.0     206.7 / 14.7
clk_core bank 1           1,489      318.8 / 30.4     246.0 / 25.2     208.0 / 22.9
clk_core miss table       4,876      306.6 / 11.3     242.2 / 11.6     208.7 / 12.2
clk_core pending lists    3,224      305.4 / 14.2     238.5 / 12.9     203.6 / 12.4
clk_core replay path      714        306.6 / 13.4     237.9 / 13.4     202.2 / 14.1
clk_fab                   660        204.9 / 13.0     159.6 / 12.2     135.6 / 11.7
clk_core mean arrival     18,997     298.9            232.1            197.0
clk_fab mean arrival      660        196.2            151.2            127.3
========================  =========  ===============  ===============  ===============

The scan_clk tree is held to the same limits but is not measured by these tables, so its
insertion delay and skew are not given.

Idle power
----------

The idle power limit is 15% of the sustained full-load standard-cell power. Both figures
were measured with ``make idle-power`` on the routed netlist of ``68cd5de`` at TT, with
extracted parasitics, the functional constraints and the activity of every net from a
simulation of the netlist. Each window is 640 ns (1,000 clk_core cycles). The idle window
runs from 642 to 1,282 ns of the testbench run ``idle`` (clocks running, no traffic, no
outstanding miss), and the sustained window from 1,364 to 2,004 ns of the run
``workload`` (all hits at two translations per cycle).

=========================  ===========  ================
Group                      Idle (mW)    Sustained (mW)
=========================  ===========  ================
Sequential                 1.52         28.3
Combinational              0.24         6.80
Clock tree and gates       5.03         17.8
Standard cells, total      6.80         52.60
Macros, not counted        46.9         97.4
=========================  ===========  ================

The idle power is 12.9% of the sustained power. The standard-cell totals are the report's
total less its macro group, and the groups are rounded to three digits, so they do not add
up to the totals exactly. Leakage is counted. The macro power is only what their Liberty
files state, which is an estimate, and it is left out of both figures. The simulation has
no cell delays, so glitch power is not counted, and the sustained window does not
exercise the miss path.

Supply
------

The block has one supply, VDD and VSS at 0.7 V. Its supply pins are the M7 straps, which
run north to south over the whole core height (y 2.151 to 180.099 um). There are 49 VDD
shapes with centres from x 6.860 to 266.060 um and 50 VSS shapes from x 4.160 to
268.760 um, each 0.544 um wide and 5.4 um apart, with VDD and VSS alternating every
2.7 um (routed design of ``68cd5de``). The chip's grid must reach every shape from M8,
because the IR analysis assumes an ideal supply at each of them.

===================  ========  ========  =======================================================
Layer                Width     Pitch     Use
===================  ========  ========  =======================================================
M1, M2               0.018 um  row       Rails along the cell rows
M5                   0.12 um   5.4 um    Straps over the core and over the wide macros, whose
                                         M4 supply bars they feed
M5 over FIFO macros  0.12 um   1.08 um   Straps of their own over each ``fakeregfile_32x46``
M6                   0.288 um  5.4 um    Straps
M7                   0.544 um  5.4 um    Straps and supply pins, one pitch for each rail
===================  ========  ========  =======================================================

The IR analysis adds an assumed power to each macro instance (*Boleite-RTU
specification*, section *Floorplan*).

=======================  =====  ============  ==========
Macro                    Count  Each          All
=======================  =====  ============  ==========
``fakeram_256x128``      10     3.0 mW        30.0 mW
``fakeram7_256x32``      2      1.5 mW        3.0 mW
``fakeregfile_32x46``    6      0.8 mW        4.8 mW
Sum                                           37.8 mW
=======================  =====  ============  ==========

The static IR drop in the whole sign-off run of ``68cd5de`` is within the limit of 2% of
0.7 V (14 mV) on both rails. The analysis took the sign-off power of the workload at TT,
187.0 mW in all, of which 135.2 mW is macro power from their Liberty files and the assumed
figures.

======  ===============  =====================================================
Rail    Worst drop       Location
======  ===============  =====================================================
VDD     8.84 mV, 1.26%   ``u_fab_tx.u_ram2.u_macro``, at 176.016, 10.704 um
VSS     8.35 mV, 1.19%   ``u_fab_rx.u_ram1.u_macro``, at 196.176, 9.936 um
======  ===============  =====================================================

Margins
-------

The whole sign-off run of ``68cd5de`` (``signoff run signoff/boleite_rtu.toml -j 4``)
timed both modes at every corner with extracted parasitics, 5% OCV and 10% on the macros.
The slack check passed 36 of 36 items. Setup is signed off at SS and hold at SS and FF,
and the other corners are given for reference.

=====  ======  ==========  =========  ===============  ==============
Mode   Corner  Setup (ps)  Hold (ps)  Output setup     Output hold
                                      (ps)             (ps)
=====  ======  ==========  =========  ===============  ==============
func   SS      +20.8       +20.3      +64.9            +116.9
func   TT      +103.9      +12.6      +156.6           +76.2
func   FF      +140.1      +6.9       +194.6           +52.2
shift  SS      +2,607.7    +20.3      +2,641.7         +105.9
shift  TT      +2,722.9    +12.6      +2,738.3         +71.6
shift  FF      +2,786.0    +6.9       +2,789.6         +49.4
=====  ======  ==========  =========  ===============  ==============

The worst setup path at SS in func runs from ``u_reset_link.core_seen_q`` to
``u_miss_table.answer_ready``. At TT and FF it runs from the port ``xlate0_ready`` to the
enable of the skid word's clock gate in ``u_output``. The worst hold path at every corner
ends on the scan input of a miss-table register. The electrical check of the same run
passed 13 of 13 items (slew, capacitance and a buffer at every port).

Open items and known weaknesses
-------------------------------

The whole sign-off run of ``68cd5de`` ended ``SIGNOFF FAIL`` with 21 checks passed. The
checks that did not pass are listed below with their state (*Whole sign-off of the final
layout*).

======================================  ======  =====================================================
Check                                   State   Cause
======================================  ======  =====================================================
bench                                   failed  scan_clk had no period in the design description. It
                                                was given 4.0 ns in ``a70d156``, whose CI bench check
                                                passes 17 of 17 items.
rtl                                     error   The check's reader could not map the output stage's
                                                two-lane word arrays (``u_output.port_word``,
                                                ``skid_word``), each lane written under its own
                                                gated clock. Commit ``9d33f2f`` declares them and
                                                the intake's port word packed, after the RTL
                                                freeze. No result of the check on that RTL is
                                                recorded yet.
clocks, sdc, constrained, exceptions    error   Their common timing audit ran past its 60-minute
                                                time-out on a loaded machine. It passed on the
                                                layout of ``99db1fb``. ``patience = 3`` is now set,
                                                and no rerun on ``68cd5de`` has finished.
record                                  error   The run was made without ``--record``.
mutants                                 open    23 of 30 mutants caught (at least 85% needed) and 12
                                                of 20 control mutants (at least 70%). The survivors
                                                are listed in *Boleite-RTU testbench*, section
                                                *Mutants*.
======================================  ======  =====================================================

The equivalence job of the RTL against the clock-gated synthesized netlist ends
inconclusive, with no relation between the registers found in 3,581 s of a 5,400 s budget
(sign-off pending list, entered in ``68cd5de``). The routed netlist is proved equal
to the synthesized one register by register, and the sign-off's equiv check, which
compares the same two netlists, passes. No check of that run proves a netlist equal to
the RTL. The gate-level simulation of the sign-off passed 24 of 24 items.

The other known weaknesses are these:

* A transmitted word whose parity fails in the transmit FIFO is sent as it was read and is
  not reported, because the fabric side has no path to report it.
* An index into the 40-entry miss table or the six-word replay buffer can pass the end of
  its array. No reachable state does so, but proofs must take the result as any value.
* The kit's models of the fakeram macros write the OR of the old and the new word, and
  its model of the 32x46 register file has the wrong ports. Gate-level simulation of the
  netlist must use the project's macro models in ``sim/``.
* The DRC and LVS checks take the macros as black boxes with their LEF pins. The DRC deck
  ran on 107 of the die's 532 windows, and 70,479 markers in 14 rules that stock blocks
  also break were not judged. The LVS check traced the metal and vias to the cell pins
  and extracted no devices, because the kit has no LVS deck.
* Global routing left an overflow of 6 tracks on 6 gcell edges, which detailed routing
  cleared with no violations.
