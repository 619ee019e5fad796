Release 1.1 ECO on the routed layout of release 1.0
===================================================

The transmit parity count was added as an ECO on the routed database of release 1.0
(``build/flow/10_eco.odb``, before fill). ``eco/cone.py`` evaluates the routed netlist of
1.0 and the synthesis of the patched RTL under 16,384 random patterns (scan_en and
test_mode held at 0, most patterns with small values on register buses so that address
decodes are reached). A register whose next state differs, or that a new register feeds,
is changed. Its cone is copied from the patched synthesis back to nets that the layout
already drives with the same value. ``eco/insert.tcl`` then places the copied cells at the
mean place of their drivers and loads with every start cell locked, connects each new
flop to the clock and scan-enable leaves of its nearest peer flop, stitches it into a chain
of its own clock after the nearest flop of that clock, sizes the copied gates with every
start cell dont_touch and no buffer added, and routes the changed nets incrementally. The
release's ECO repair, fill, extraction and GDS stages follow in ``build/eco/flow``.

Runs
----

=====  =========  ===============================  =========  =========  ==========  ===========
Try    Commit     Change                           Cells      clk_core   clk_fab     Layout
                                                   added      WNS (ps)   WNS (ps)    equivalence
=====  =========  ===============================  =========  =========  ==========  ===========
1      ef8b29e    cone matched to the 1.0          478        -286.5     -136.5      not run
                  synthesis, no sizing
2      a8325b7    event count registered before    490        -92.8      +38.5       9 points
                  the add, cone sized                                                differ
3      75efb97    cone matched to the routed       480        -135.8     -90.5       2 points
                  1.0 netlist                                                        differ
4      483e480    reuse only of a gate of the      548        -89.8      -106.0      equivalent
                  same function, more patterns
5      da824ec    carry from registered blocks,    630        +8.3       +44.1       equivalent
                  parity checked on the FIFO's
                  output register, shallowest
                  reuse, buffers on joined nets
=====  =========  ===============================  =========  =========  ==========  ===========

Timing is the flow's own, at SS after the routed ECO and its repair. The crossing paths
(``path delay`` group) meet in every try, with +17.9 ps in try 4.

In try 1 the subtract of the synchronized count and the 32-bit add took 820 ps in one
clk_core cycle, and the transmit FIFO's parity check, which 1.0 had swept because nothing
read it, took 450 ps after the register file's 240 ps output delay::

   u_config.u_tx_parity_sync.stage1_q[2] -> u_config.tx_parity_count_q[27]  -286.5 (VIOLATED)
   u_fab_tx.u_ram0.u_macro -> u_fab_tx.error0_q                             -136.5 (VIOLATED)

Try 2 registered the events before the add (``tx_parity_delta_q``), and the copied gates
were sized. The worst path became the add alone, a 21-level carry chain in the patched
synthesis. A remap of the copied cone reached -69.2 ps at insertion, but it destroys and
creates cells under the script's lists, and it was not kept. The equivalence job of the
patched RTL against the ECO netlist found 9 differing points (``rdata_q`` bits 6, 14, 23,
26, 27, 30 and ``tx_parity_count_q[2:0]``). The cone had been matched to the synthesized
netlist of 1.0, whose instance names no longer stand for the same logic after the layout's
repair and rebuffering.

Try 3 matches the cone to the routed netlist of 1.0. The read data are now proved equal.
Two points still differ, ``tx_parity_count_q[0]`` and ``[1]``. The copied gates took a
reset term from an AND3 of the layout whose other two inputs are rare decodes that no
pattern had reached. Holding the test inputs free when a net is reused made all 32 count
bits differ, and was not kept.

Try 4 reuses a net only where its driver, past any buffers, is a gate of the same function
as in the patched synthesis, or the same register or port, and gives 61,440 of the
patterns small bus values. The cone grows to 498 gates, and ``u_config.hresp_q``, whose
change at 0x03C the fewer patterns had missed in one run, is found. All three equivalence
jobs of the patched RTL against the ECO netlist pass. The reuse of other nets moves the
loads on the parity check, and clk_fab misses on it by 106.0 ps::

   u_config.tx_parity_delta_q[0] -> u_config.tx_parity_count_q[31]  -89.8 (VIOLATED)
   u_fab_tx.u_ram1.u_macro -> u_fab_tx.error0_q                     -106.0 (VIOLATED)

Both misses are in the new logic, whose structure comes from the patched synthesis, and
sizing alone cannot close them. Restructuring the add (a carry-select form in the RTL) and
pipelining the parity check in the FIFO are the fixes that remain.

Try 5 changes the RTL patch in two places and the ECO script in three. The transmit FIFO
now moves the eight parity bits and two pad bits with the word (``CHECK_AT_OUTPUT``, set
on ``u_fab_tx`` only) and checks the word in place 0, so the check starts at a register
instead of at the macro's 240 ps output. The count's add keeps a 4-bit add for the low
bits, and each bit above flips on its carry when the bits between are one, read from
registered blocks of four (``tx_parity_ones_q``, one cycle late, which no carry can
notice; the unit test checks it at each carry and fails when one block is held at 0).
A first run of this RTL still missed by 15.6 ps on clk_core, through a chain of OR gates
that synthesis shares between the all-ones terms, and by 38.4 ps on clk_fab, where a
copied gate far from its driver loaded a hold buffer on ``fab_tx_ready``'s path to the
stage clock gates (+50.5 ps in 1.0)::

   u_config.tx_parity_count_q[5] -> u_config.tx_parity_count_q[31]   -15.6 (VIOLATED)
   fab_tx_ready -> u_fab_tx.u_stage1_gate.u_icg/ENA                  -38.4 (VIOLATED)

The sizing then got leave to buffer the nets that the cone joins (every other net is
dont_touch) and a 25 ps margin over the placement estimate. That run showed clk_core at
-130.2 ps, because the cone had taken ``core_reset`` from an equal net behind 15 gates
of the miss table, and it showed the cause of the cells that moved: the sizer shifts its
neighbours, dont_touch or not, to make room for a larger cell. The cone script now takes
the equal net with the fewest gates behind it, and copies the logic where the layout's is
deeper by more than two gates (6 nets), and every start cell is locked while the sizer
runs. ``eco/insert.tcl`` reports after each step how many start cells moved, and none
did. Flow timing of the routed ECO at SS, before and after::

   scene / group          1.0 layout   try 4     try 5
   clk_core setup WNS     +10.8        -89.8     +8.3
   clk_fab setup WNS      +50.5        -106.0    +44.1
   path delay             +130.8       +17.9     +50.5
   hold FF clk_core       +5.2         +5.2      +5.2
   hold FF clk_fab        +10.1        +10.5     +11.0

The worst clk_core path is again one of 1.0 (``u_config.address_q[8]`` to
``u_config.rdata_q[2]``, the read mux, +11.2 ps); the release's ECO repair stage finds
nothing to fix and carries the routed database over.

Placement of the new cells
--------------------------

Try 5 adds 630 cells: 83 registers and 510 gates copied from the patched synthesis, and 37
buffers from the sizing. 194 cells are swept, mostly the read mux of the configuration
registers that the cone copies anew with the 0x03C entry. The new cells stand at the mean
place of their drivers and loads, legalized with every start cell locked: 161 of them moved
up to 31.7 um, the transmit FIFO's ``check2_q`` flops furthest, since the rows beside its
output stage are full. 1,382 nets were routed again, with no router violation. The spare cells of release 1.0
are not used: the new logic is copied as new cells, and every spare cell is still in the
ECO's DEF where 1.0 placed it.
``doc/layout_eco_1.1.png`` (``make eco-picture``) marks the added cells in red: the
configuration block's group at the bottom left, the transmit FIFO's along the row of
small macros at the bottom right.

Frozen check
------------

``signoff run signoff/tx_parity_count.toml --only frozen,goals`` on the layout of try 5:
ports, pins, pin order and outline unchanged, 0 start cells moved, 0 resized, 630 added,
194 removed, 1,645 nets rerouted. Placement lists the 194 removed cells and clock_tree the
83 added flops, which ``[frozen] except`` now names (``eco/frozen_except.py``, held to the
ECO's sweep list by ``make eco-except``, which refuses the list with one name taken out).
On try 2 the same check had shown 5 start cells moved by one or two sites, the sizer's
doing.

Own checks on the ECO database
------------------------------

Run on the layout of try 5 (``make eco-checks eco-scan-shift eco-reset-check
eco-idle-power``): clock insertion and skew per region and corner within 380 and 60 ps
(SS: clk_core 307.1 ps and 34.8 ps over all regions), outline 62.54% at 1.5, SLVT share
20.5%, scan shift through 16 chains and 19,740 flops with the lengths of the
specification, four-state reset of the patched RTL and of the routed netlist, idle
standard-cell power 12.9% of the sustained power (limit 15%). The equivalence of the
patched RTL with the routed netlist passes in all three jobs (RTL 30 s, gating 5 s,
layout 4 s).

Sign-off
--------

The whole sign-off command on the ECO's configuration, ``signoff run
signoff/tx_parity_count.toml -j 4 --record`` on commit ``188da67`` (layout of
``da824ec``), with nothing else running, took 75 minutes and ended::

   PASS  frozen       7 of 7 items passed, 283 s
           note: placement: frozen.except allows 194 changes
           note: clock_tree: frozen.except allows 83 changes
   PASS  rtl          7 of 7 items passed, 1292 s
   PASS  slack        36 of 36 items passed, 1418 s
   PASS  mutants      2 of 2 items passed, 3607 s
   PASS  goals        11 of 11 items passed, 0 s
           note: nets_rerouted = 1645, with no bound
   SIGNOFF PASS tx_parity_count: 30 passed; not applicable: antenna, levels, faults, record

Its worst setup path is a counter of release 1.0 (``u_config.counter_q[4][1]`` to
``[31]``, +12.5 ps at SS), and its worst hold a cache macro's address pin (+5.8 ps at
FF), both as in 1.0. The mutants of the patched RTL were caught at 26 of 30 and 16 of 20;
the eight survivors (8, 10, 15, 17, 93, 97, 101 and 109) are in logic of 1.0 and are the
ones that release 1.0 lists with their reasons in the testbench README; none is in the new
logic.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ``07b4e3d`` (a first clone of
``fc1ac08`` stopped at the sign-off step, since ``make signoff`` did not yet write the
ECO's design description) rebuilt 1.0 in 260 s and the ECO in 168 s, compared both
releases' hand-off files with their manifests (equal), and ended::

   PASS  frozen       7 of 7 items passed, 300 s
   PASS  slack        36 of 36 items passed, 1416 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS tx_parity_count: 31 passed; not applicable: antenna, levels, faults

Its own checks passed but for the scan shift step, whose shift passed and whose new
chain-length refusal failed: the trace left the miss unprinted. Fixed in ``f4910e3``.

Not run
-------

``make signoff`` from a clean clone after ``f4910e3``. The refusal cases of the own checks
on the ECO database ran in the release run (clocks, outline, SLVT, reset) and the
chain-length refusal afterwards. The ECO's equivalence refusal (``make
eco-equivalence-bad``) passed in CI from a clean clone of ``f4910e3``: the flipped AO33
before ``u_fab_tx.valid0_q`` was found NOT-EQUIVALENT by the RTL and gating jobs.
