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

Frozen check
------------

``signoff run signoff/tx_parity_count.toml --only frozen,goals`` on the layout of try 2:
ports, pins, pin order and outline unchanged; 490 cells added, 168 removed (swept), 6
resized (the ECO repair's flavour swaps), 5 moved, 1,348 nets rerouted. The 5 moved cells
(``_084324_``, ``_097844_``, ``_098796_``, ``rebuffer5808``,
``u_miss_table.entry_deadline[4][8]``) shifted by one or two sites, 54 to 108 nm, and the
stage that moved them is not yet found. The clock tree gained the 50 new flops. The check
was not run on try 3.

Not run
-------

The whole sign-off command on the ECO configuration (neither ``--record`` nor
``--release``), the scan shift, reset, idle power, clock, SLVT and outline checks on the
ECO database, the views of 1.1 and ``make signoff`` from a clean clone. The refusal case of
the ECO's equivalence (``make eco-equivalence-bad``) stopped before the proof, because the
gate that it flips on ``fab_tx_valid`` is an OA33 without a twin in the flipping script. The chain lengths
of 1.1 are not yet traced. No layout picture of the ECO is committed.
