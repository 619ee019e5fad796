Boleite-RTU integration
=======================

Boleite-RTU is delivered as one flat hard block, ``boleite_rtu``, in ASAP7. It runs on
two asynchronous clocks, clk_core at 640 ps and clk_fab at 833.3 ps, and on scan_clk in
the shift mode. The layout of release 1.3, built from the sources of commit ``5a50432``,
has a die of 273.376 x 182.250 um and a core of 269.028 x 177.930 um with its lower left
corner at 2.16, 2.16 um (``make check-outline``, 62.68% utilization). It holds 91,095
standard cells without fill and taps, among them 19,907 scan flops and 747 spare cells,
and 18 SRAM macros. Of these cells 18.0% are SLVT, against a limit of 32%. The behaviour at the ports is
specified in *Boleite-RTU interface*, and the derivation of the sizes, budgets and
floorplan in *Boleite-RTU specification*.

The layout of 1.3 is a new run of the same flow, floorplan, pin plan, power grid and
clock structure as the layout of release 1.0 (commit ``8dc9415``), so the outline, the
pins and the structure described below are those of both. Figures that name
``8dc9415`` were measured on the layout of 1.0 and were not measured again on the layout
of 1.3, except where a section gives the figure of 1.3. The layout of 1.3 meets setup at
SS with +5.9 ps on clk_core and +47.9 ps on clk_fab, and hold at FF with +0.4 ps, in
the flow's timing. Its clock tables (``make clock-corners``) give an insertion delay of
at most 316.1 ps at SS (the always-on macros) and a register skew of 26.5 ps on
clk_core and 17.9 ps on clk_fab, and its idle power is 12.9% of the sustained power
(6.90 mW against 53.60 mW, ``make idle-power``). Its scan chains are reordered by clock leaf after the tree is
built (*Boleite-RTU specification*, section *Clocking*). The ECO layouts of releases 1.1 and
1.2, and their views in ``views/1.1`` and ``views/1.2``, are described at commit
``c96f201``.

Views
-----

``make views`` writes the hand-off views of the routed design into a ``views`` folder of
the flow's build directory. The timing views and the parasitics are written one corner a
session, so that no corner's delays enter another corner's view. Each session extracts
the routed wires and reads its SPEF file back before it writes the timing view, so the
timing views carry the wire delays.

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
so the corners differ mainly in their cells. Each parasitic file of the views is
extracted in its own corner's session, and the three are nearly but not exactly
identical. In the views of ``8dc9415`` (``make views``), 56 of the 4,577,840 lines differ
between SS and TT and 426 between SS and FF, in the last digits of a few values and in
the node numbers of a few nets, and each file holds 129.825 pF in all. The sign-off run
makes one extraction of its own for all three corners, with 119.0 pF of wire capacitance
(whole sign-off run of ``8dc9415``).

The views of the release layout are the committed ones. Written again in the clean
checkout of ``8dc9415``, every file matched the committed manifest, the GDS once its
dates were set to zero. ``make views-check`` times every port through each corner's view
and through the block. On these files it passes at SS, TT and FF, with each of the 1,770
port checks of a corner within 2 ps (*Boleite-RTU hand-off views*, section *Check
against the block*, run at ``4f55a02`` on the same files). The block is compared there
without its clock reconvergence credit, which a view cannot hold, so outputs read worse
through the view than in the block by that credit.

The timing views describe the func mode alone. There test_mode, scan_en and scan_clk
are held constant, so these pins carry no timing arcs. Shift timing at the chip level has
to be run on the netlist and the parasitics with the resolved shift constraints. The
chip must also supply two items that the views leave out:

* The exceptions to the reset pins. The block bounds ``rst_core_n`` and ``rst_fab_n``
  by a 640 ps maximum delay with no hold check, and a chip without the same two
  exceptions reads a hold violation on them.
* The derates of the block's cell delays (0.95 early, 1.05 late), because the
  clock-to-output arcs are written without them. The chip's checks themselves are not
  derated.

The tools of each step are named in *Tools*. The first four versions below are those
that made the layout, as *Tools* gives them in its section *Versions*, and the logs of the
clean checkout of ``8dc9415`` name the same synthesis and layout versions. ``make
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

Signal pins stand on the die edge. The positions below are the pin centres in the DEF
of the release layout (``8dc9415``), measured from the lower left corner of the die.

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

Spare cells
-----------

Spare cells are placed for metal-only changes, in 83 groups spread on a grid over the
core and beside the macros. Each group holds nine RVT cells (a tie-low cell, INVx2,
BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1 and OAI22x1), named
``spare_<group>_<cell>`` and with every input tied low. The layout of release 1.3 places
all 747 of them, 72.6 um2 in all, and uses none. There is no spare flop, so a change
that needs a register takes a new layout (*Boleite-RTU specification*, section *Spare
cells and ECO*).

A spare can stand for a simpler gate with the inputs that a change does not use left on
the group's tie-low net. An AOI21 with B low is a NAND2, and with A1 and A2 low an
inverter. An OAI21 with A2 low, and an AOI22 or OAI22 with one input of each pair low,
are NAND2s. A NOR2 with one input low is an inverter, and an OAI22 with B2 low is an
OAI21. There is no tie-high cell, so a NAND2 can not stand for an inverter. A cone of
more than a few gates with late inputs fits only where it can be mapped onto the AOI and
OAI cells as well, because each group holds one cell of each type. The metal-only ECO of
release 1.2 and its spare inventory are described at commit ``c96f201``.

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
the pin. The mean late arrival of the registers, from the clock tables of ``8dc9415``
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
of ``8dc9415`` passes 9 of 9 items. It does not see the crossings inside the FIFO macros,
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
AHB-Lite                        ERROR to every transfer             ERROR to a transfer taken in
                                                                    reset, and OKAY with its effect
                                                                    or ERROR without to one cut by
                                                                    the reset
==============================  ==================================  ==================================

Either domain may be reset alone. A reset of either one takes both sides of both FIFOs
through a four-phase handshake across the crossing, so the pointers never jump on one
side only. The AHB-Lite slave sees the core domain in reset within 16 clk_fab cycles of
each edge of ``rst_core_n`` (*Boleite-RTU interface*, section *Resets at the ports*).

After a reset of either domain the block goes through these steps:

#. The FIFO reset handshake runs, and the fabric ports stay closed until it ends.
#. The reset sweep writes all 256 sets of both banks invalid. A request offered during
   the sweep is taken after it and misses. After ``rst_core_n``, STATUS reads
   0x00800000 while the sweep runs and 0 after it, until the JOIN_ACK. After ``rst_fab_n``
   alone, only its joined bit is cleared and its bit 23 set while the sweep runs. The
   epoch and the count of entries not FREE keep their values.
#. The block sends JOIN as its first word on the fabric, once no translation made before
   the reset remains inside. The join number is one more than that of the previous JOIN,
   modulo 256, and 1 after resets of both domains that overlap in time, in either order.
   A JOIN that a later reset flushes from the transmit FIFO still counts.
#. No MISS is sent until the JOIN_ACK with the number of the latest JOIN arrives. FILL and
   NACK words before it are dropped and counted in DROP_COUNT. The JOIN_ACK sets the
   joined bit and the epoch in STATUS.

The JOIN also acknowledges every SHOOTDOWN that the agent sent before it, so a
SHOOTDOWN_ACK pending at the reset is not sent. The reasons for each rule are given in
*Boleite-RTU specification*, section *JOIN and resets*.

The four-state reset check (``make reset-check reset-check-netlist``, ``8dc9415``) starts
from an unknown state and holds both resets for 64 clk_core cycles. All eight control
outputs are known from clk_core cycle 7 of the reset at the latest (cycle 6 on the RTL),
well before the release, and stay known through cycle 4,064, on the RTL and on the routed
netlist alike. Both request ports are ready 275 cycles after the release, and the first
fabric word is JOIN with join number 1.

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
below come from the trace of the routed netlist of release 1.3 (``make scan-shift``). The
polarity can change with every layout, so a new layout must be traced again.

=====  ==================================  ========  =====  ==========================
Chain  Ports                               Clock in  Flops  ``scan_out`` polarity
                                           func
=====  ==================================  ========  =====  ==========================
0      ``scan_in[0]``, ``scan_out[0]``     clk_core  1,373  inverted
1      ``scan_in[1]``, ``scan_out[1]``     clk_core  1,373  inverted
2      ``scan_in[2]``, ``scan_out[2]``     clk_core  1,373  inverted
3      ``scan_in[3]``, ``scan_out[3]``     clk_core  1,373  inverted
4      ``scan_in[4]``, ``scan_out[4]``     clk_core  1,373  inverted
5      ``scan_in[5]``, ``scan_out[5]``     clk_core  1,373  inverted
6      ``scan_in[6]``, ``scan_out[6]``     clk_core  1,373  inverted
7      ``scan_in[7]``, ``scan_out[7]``     clk_core  1,373  inverted
8      ``scan_in[8]``, ``scan_out[8]``     clk_core  1,373  inverted
9      ``scan_in[9]``, ``scan_out[9]``     clk_core  1,373  inverted
10     ``scan_in[10]``, ``scan_out[10]``   clk_core  1,373  inverted
11     ``scan_in[11]``, ``scan_out[11]``   clk_core  1,373  inverted
12     ``scan_in[12]``, ``scan_out[12]``   clk_core  1,373  inverted
13     ``scan_in[13]``, ``scan_out[13]``   clk_core  1,362  true
14     ``scan_in[14]``, ``scan_out[14]``   clk_fab   348    true
15     ``scan_in[15]``, ``scan_out[15]``   clk_fab   348    true
=====  ==================================  ========  =====  ==========================

All chains shift on scan_clk. The shift simulation of the same netlist traced and
shifted 19,907 of 19,907 scan flops and compared each chain over at least 101 bits. It
has no delays, so hold on the shift paths rests on static timing in the shift mode
(section *Margins*).

Clock trunk and gates
---------------------

The clk_core pin is on the south edge below the clock root, which sits at the top of the
logic band in the middle of the north macro row. In the release layout (``8dc9415``, its
DEF and the clock tree stage's log) the scan mux of clk_core is placed beside the pin,
and the trunk runs from it north to the root. The five regional gates and their enable
registers are placed beside the root. All 618 clock buffers are SLVT. Locations are the
cell origins.

==============================================  ==============  =========================
Cell                                            Kind            Location (um)
==============================================  ==============  =========================
clock root                                                      136.674, 96.072
``u_clock_control.u_core_mux.u_mux``            AO22x2, SLVT    136.674, 2.160
``u_clock_control.u_gate_bank0.u_icg``          ICGx2, SLVT     136.890, 94.500
``u_clock_control.enable_bank0_q``              scan flop       135.270, 94.500
``u_clock_control.u_gate_bank1.u_icg``          ICGx2, SLVT     137.106, 94.230
``u_clock_control.enable_bank1_q``              scan flop       135.054, 94.230
``u_clock_control.u_gate_mt.u_icg``             ICGx2, SLVT     137.430, 93.960
``u_clock_control.enable_mt_q``                 scan flop       134.514, 93.960
``u_clock_control.u_gate_pend.u_icg``           ICGx2, SLVT     136.998, 93.690
``u_clock_control.enable_pend_q``               scan flop       135.108, 93.690
``u_clock_control.u_gate_replay.u_icg``         ICGx2, SLVT     136.944, 93.420
``u_clock_control.enable_replay_q``             scan flop       135.594, 93.420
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

The measured tree is given below, from ``make clock-corners`` on the release layout of
``8dc9415``, one corner a session with its own extraction. Each cell holds the latest
arrival of the rising edge at the register clock pins, late derate included, and the
skew, as insertion / skew. The limits are 380 ps of insertion in every domain and region
and 60 ps of skew, held across all clk_core regions together, and the check finds no
miss in the three tables. The last two rows give the mean late arrival of each domain's
registers. The port budgets refer to a register near the mean of the early and late
arrivals, whose arrival is not given separately.

========================  =========  ===============  ===============  ===============
Domain and region         Registers  SS (ps)          TT (ps)          FF (ps)
========================  =========  ===============  ===============  ===============
clk_core all regions      18,997     303.3 / 31.0     234.7 / 24.6     199.6 / 23.0
clk_core always-on        7,205      303.3 / 30.2     234.7 / 23.2     199.6 / 20.2
clk_core bank 0           1,489      291.2 / 18.9     225.9 / 15.8     191.9 / 14.3
clk_core bank 1           1,489      291.9 / 17.9     225.2 / 13.5     190.8 / 14.1
clk_core miss table       4,876      290.0 / 9.5      229.1 / 9.5      198.0 / 10.7
clk_core pending lists    3,224      290.7 / 11.9     223.4 / 11.5     188.4 / 11.5
clk_core replay path      714        292.5 / 20.1     226.3 / 12.0     193.4 / 9.4
clk_fab                   660        212.4 / 13.2     166.0 / 12.5     141.5 / 12.5
clk_core mean arrival     18,997     284.2            220.5            187.3
clk_fab mean arrival      660        202.8            155.9            131.1
========================  =========  ===============  ===============  ===============

The scan_clk tree is held to the same limits but is not measured by these tables, so its
insertion delay and skew are not given.

Idle power
----------

The idle power limit is 15% of the sustained full-load standard-cell power. Both figures
were measured with ``make idle-power`` on the routed netlist of ``8dc9415`` at TT, with
extracted parasitics, the functional constraints and the activity of every net from a
simulation of the netlist. Each window is 640 ns (1,000 clk_core cycles). The idle window
runs from 642 to 1,282 ns of the testbench run ``idle`` (clocks running, no traffic, no
outstanding miss), and the sustained window from 1,364 to 2,004 ns of the run
``workload`` (all hits at two translations per cycle).

=========================  ===========  ================
Group                      Idle (mW)    Sustained (mW)
=========================  ===========  ================
Sequential                 1.51         28.1
Combinational              0.258        7.00
Clock tree and gates       4.91         17.4
Standard cells, total      6.70         52.60
Macros, not counted        46.9         97.4
=========================  ===========  ================

The idle power is 12.7% of the sustained power, within the limit. The standard-cell
totals are the report's total less its macro group, and the groups are rounded to three
digits, so they do not add up to the totals exactly. Leakage is counted. The macro power is only what their Liberty
files state, which is an estimate, and it is left out of both figures. The simulation has
no cell delays, so glitch power is not counted, and the sustained window does not
exercise the miss path.

Supply
------

The block has one supply, VDD and VSS at 0.7 V. Its supply pins are the M7 straps, which
run north to south over the whole core height (y 2.151 to 180.099 um). There are 49 VDD
shapes with centres from x 6.860 to 266.060 um and 50 VSS shapes from x 4.160 to
268.760 um, each 0.544 um wide and 5.4 um apart, with VDD and VSS alternating every
2.7 um (DEF of the release layout, ``8dc9415``). The chip's grid must reach every shape
from M8, because the IR analysis assumes an ideal supply at each of them.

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

The static IR drop in the whole sign-off run of ``8dc9415`` is within the limit of 2% of
0.7 V (14 mV) on both rails, and its ir check passed 2 of 2 items. The analysis took the
sign-off power of the workload at TT, 186.7 mW in all, of which 135.2 mW is macro power
from their Liberty files and the assumed figures.

======  ===============  =====================================================
Rail    Worst drop       Location
======  ===============  =====================================================
VDD     8.84 mV, 1.26%   ``u_fab_tx.u_ram2.u_macro``, at 176.016, 10.704 um
VSS     8.35 mV, 1.19%   ``u_fab_rx.u_ram1.u_macro``, at 196.176, 9.936 um
======  ===============  =====================================================

Margins
-------

The whole sign-off run of ``8dc9415`` (``signoff run signoff/boleite_rtu.toml -j 4
--record``) timed both modes at every corner with extracted parasitics, 5% OCV and 10% on
the macros. The slack check passed 36 of 36 items. Setup is signed off at SS and hold at
SS and FF, and the other corners are given for reference.

=====  ======  ==========  =========  ===============  ==============
Mode   Corner  Setup (ps)  Hold (ps)  Output setup     Output hold
                                      (ps)             (ps)
=====  ======  ==========  =========  ===============  ==============
func   SS      +15.4       +18.1      +82.2            +121.0
func   TT      +109.8      +11.1      +155.1           +79.0
func   FF      +152.4      +5.8       +194.4           +55.0
shift  SS      +2,558.0    +18.1      +2,641.3         +113.7
shift  TT      +2,690.3    +11.1      +2,734.9         +76.0
shift  FF      +2,763.0    +5.8       +2,787.4         +49.8
=====  ======  ==========  =========  ===============  ==============

The worst setup path at SS in func runs from ``u_config.counter_q[4][0]`` to
``u_config.counter_q[4][31]``, along the carry of one of the configuration block's
32-bit counters. At TT and FF it runs from the port ``xlate0_ready`` to the enable of the
skid word's clock gate in ``u_output``. The worst hold path at SS and TT ends on the scan input of
``u_pending.slots_spare[9]``. At FF it ends on an address pin of the bank 0 macro
``u_bank0.u_way1.u_macro``. The SRAM model of that macro has a typical view only, so the
FF hold figure rests on a typical-corner model with the 10% derate, and it is an
estimate. The worst output setup path
ends on ``xlate1_data[25]`` in func and on ``scan_out[10]`` in shift. The electrical check
of the same run passed 13 of 13 items (slew, capacitance and a buffer at every port).

The hold margin at FF, +5.8 ps, is the smallest of the block, and a chip can lose part
of it. A top-level timing run that takes the block flat, with its netlist and
parasitics rather than its timing views, typically reads hold 4 to 6 ps worse than the
block alone, so this margin can be nearly used up there, and its worst endpoint is the
macro pin above.

The flow's ECO stage timed the routed design in both modes at the slow and the fast
corner and found no setup or hold miss and no limit violation, so the routed database
went on to the final stage unchanged (``make eco`` in the clean checkout of
``8dc9415``). The worst slacks that it read were 10.76 ps of setup and 5.23 ps of hold,
the layout tool's own figures rather than the sign-off's.

Open items and known weaknesses
-------------------------------

Release 1.3 is signed off. The whole sign-off run of ``e3b385c``, made with ``--record``
from a clean checkout by ``make signoff``, ended ``SIGNOFF PASS boleite_rtu: 29 passed;
not applicable: frozen, antenna, levels, faults, record`` in 6,273 s, with 3.3 ps of
setup and 1.3 ps of hold, and the project's own checks of ``make signoff`` passed (the
refusal case of the proof after the correction of ``4a16345``). Its timing views differ
from the block by up to 5.8 ps on three request inputs that have no port buffer, against
the view check's 2 ps, which stands in ``signoff/pending`` as ``views_check``. The
margins are thin, 3.3 ps of setup and 1.3 ps of hold in the sign-off. The rest of this section describes the sign-off of the layout of release 1.0.

The whole sign-off run of ``8dc9415``, made with
``--record`` from a clean checkout, ended ``SIGNOFF PASS boleite_rtu: 29 passed; not
applicable: frozen, antenna, levels, faults, record`` in 7,736 s. frozen does not apply
because the configuration freezes nothing, antenna because the kit has no antenna rules,
levels because no macro is a hardened block, faults because none is listed, and record
because the run wrote the record (``runs/signoff.csv``). The checks that ``make signoff``
adds in the same checkout (clock tables, SLVT share, outline, scan shift, resets and idle
power) all passed, each with its refusal case. The checks that finished last are these.

======================================  ================  ==========================================
Check                                   Verdict           Note
======================================  ================  ==========================================
clocks, sdc, constrained, exceptions    pass              One timing audit serves all four. The
                                                          configuration gives each tool three times
                                                          the usual time (``patience = 3``).
                                                          13, 22, 19 and 3 items, all passed.
drc                                     pass              3 of 3 items
routing                                 pass              6 of 6 items
mutants                                 pass              26 of 30 mutants caught (at least 85%
                                                          needed) and 15 of 20 control mutants
                                                          (at least 70%)
gatesim                                 pass              24 of 24 items
record                                  not applicable    23 figures written
======================================  ================  ==========================================

Mutants 10, 15, 17 and 101 change only the clocking. The first three hold a regional
clock gate open, and 101 leaves a stale list flag after a core reset, which opens the
pending-list gate. They are seen only by the bench's clock probes, which the sign-off's
design check does not allow in its runs, so every sign-off run of the bench is built
without them. The other survivors (8, 93, 97, 98 and 109) change nothing that the ports
show. Each survivor is listed with its reason in *Boleite-RTU testbench*, section
*Mutants*.

``make equivalence`` proves the routed netlist of ``8dc9415`` equal to the RTL in three
jobs, each ending ``EQUIVALENT``: rtl (the RTL against a netlist synthesized without fine
clock gates), gating (that netlist against the gated one) and layout (the gated netlist
against the routed one), in 27, 8 and 5 s (*Tools*, section *Equivalence*). In the whole
sign-off run the equiv check passed 6 of 6 items and the rtl check 7 of 7. In the rtl
check, one compare point of 61,507 (``u_pending.u_link1.u_macro/addr_in[0]``) rests on
20,000 random cycles rather than on a proof. Every one of these comparisons holds scan_en
and test_mode at 0 and leaves ``scan_out`` out.

The known weaknesses are these:

* A transmitted word whose parity fails in the transmit FIFO is sent as it was read and is
  not reported, because the fabric side has no path to report it.
* An index into the 40-entry miss table or the six-word replay buffer can pass the end of
  its array. No reachable state does so, but proofs must take the result as any value.
* The kit's models of the fakeram macros write the OR of the old and the new word, and
  its model of the 32x46 register file has the wrong ports. Gate-level simulation of the
  netlist must use the project's macro models in ``sim/``.
* The LVS check takes the macros as black boxes with their LEF pins. It traces the metal
  and vias to the cell pins and extracts no devices, because the kit has no LVS deck. In
  the whole sign-off run of ``8dc9415`` it passed 7 of 7 items on these terms.
* The DRC check takes the macros as black boxes too. It runs its deck on a part of the
  die's windows and does not judge the markers in rules that stock blocks also break. In
  the run of ``8dc9415`` the deck ran on 107 of the die's 532 windows, and 69,513 markers
  in 13 such rules were not judged.
* Global routing of the release layout left an overflow of 3 tracks on 3 gcell edges,
  which detailed routing cleared with no violations (``make grt route`` in the clean
  checkout of ``8dc9415``).
