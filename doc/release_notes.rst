Boleite-RTU release notes
=========================

Release 1.3
-----------

Release 1.3 corrects eight faults of release 1.2 at the ports. It adds no function and
no register, and its ports, pins, outline and floorplan are those of 1.2. Each
correction is specified in *Boleite-RTU interface* and *Boleite-RTU specification*.

=================================  ==========================================================
Fault of 1.2                       Behaviour of 1.3
=================================  ==========================================================
SHOOTDOWN of scope 3               Taken as scope 2 (all) by the sweep and the miss table
                                   alike. In 1.2 the sweep invalidated only the named page,
                                   so revoked translations of other pages still hit.
Backoff of 0, TIMEOUT of 0         A backoff of 0 sends the entry to SEND as its attempt
                                   ends, and TIMEOUT 0 is taken as 1. In 1.2 the deadline was
                                   met only when the 20-bit timer wrapped, about 2^20 cycles
                                   later.
Attempt tag reuse                  The tag advances once whenever an entry leaves WAIT, so a
                                   tag returns only after 16 MISSes of its entry. In 1.2 a
                                   miss could spend two tags on one MISS, and a late FILL
                                   could complete a later miss with another page.
Configuration transfer cut by      A transfer gets OKAY only with its full effect and ERROR
``rst_fab_n``                      only without effect. In 1.2 a write answered with OKAY
                                   could be lost, a read could return 0, and a write
                                   answered with ERROR could change another register.
MISS before the JOIN_ACK           A MISS counts as sent, and its timer starts, only when it
                                   is written to the transmit FIFO. In 1.2 a MISS held for
                                   the JOIN_ACK could time out or be recalled, which gave a
                                   second MISS or a RETRY_LIMIT status.
Retry limit lowered                A counted event ends the miss once the count has reached
                                   or passed the limit. In 1.2 a count above a lowered limit
                                   gave 16 more resends.
FILL before a SHOOTDOWN            A fill taken by the miss table before a SHOOTDOWN or a
                                   fabric reset is written first. In 1.2 it was dropped whatever its page,
                                   and its page missed again.
Lookup just before its fill        An entry is freed only after its fill is written and the
                                   lookups that read the set before the write have passed
                                   DC. In 1.2 such a lookup could allocate the page again
                                   and send a second MISS.
=================================  ==========================================================

In the RTL the changes are in the miss table, the fabric engine, the configuration
slave, the intake's fill handshake and the shootdown engine's wait for fills. The miss
table gains a HELD state between the hand-over of a MISS and its write, and keeps per
entry whether its fill is still owed, and registers the timeout and the backoff that it
uses. 167 registers are added (19,907 scan flops).

Release 1.3 is signed off on the layout landed in ``e3b385c``: ``SIGNOFF PASS
boleite_rtu: 29 passed``, with 3.3 ps of setup and 1.3 ps of hold, 27 of 30 and 17 of 20
mutants caught, and the project's own checks passed. The fidelity of the timing views
on three request inputs is open (``views_check`` in ``signoff/pending``).

Release 1.3 is laid out as a new run of the flow from its sources, not as an ECO. The
scripts, patches and configurations of the ECOs of 1.1 and 1.2 stay in ``eco/`` and
``signoff/`` and run at commit ``c96f201``. The spare cells are placed again by the same
script.

Release 1.2
-----------

Release 1.2 refuses a word write to a read-only register. In releases 1.1 and 1.0 a
word write to ID (0x000), STATUS (0x010) or CAPABILITY (0x038) was ignored and answered
with OKAY. In 1.2 it gets the two-cycle ERROR response of an unmapped address and changes
nothing. Reads of these registers and every other transfer behave as in 1.1. The rule
is specified in *Boleite-RTU interface*, section *Configuration registers*, with the
transfers by which software tells the three releases apart.

In the RTL the change is one term of the configuration slave's decode. In the state
that follows the address phase, a word write to one of the three addresses is taken as
illegal, so the bus state moves to its ERROR state and ``hresp`` rises, as for an
unmapped address. The request to the core domain is never raised, so no core register
is written. The fabric reset and the core-busy view take precedence as before.

The change is made as a metal-only ECO on the routed, filled layout of release 1.1
(``make spare-final``, scripts in ``eco/1.2``). Of the registers, only the next state of
the bus state's low bit and of ``hresp`` changes. One net of their cone in the layout is
given a new driver, taken from a synthesis of the patched RTL with nets that the layout
already holds reused, mapped onto the types of the spare cells that release 1.0 placed,
and built from the spares nearest to the pins that it connects. Only the changed nets
are routed again, on M2 to M4, with every other wire held. No cell is added, removed,
resized or moved, and the fill is that of 1.1. ``runs/eco_1.2.rst`` records the ten tries.

Seven spare cells of groups 3 and 4, at the south edge above the configuration unit, are
used: two AOI21 (one as an inverter), an AOI22, an inverter, two NOR2 and an OAI21. One
pin of the old logic moves to the new net, and no gate of the old logic is left without
a load. 18 nets are routed again. The spares left for the next change are listed in
*Boleite-RTU integration*, section *Spare cells*.

The mask list of 1.2 against 1.1 comes from a layer-by-layer comparison of the two GDS
files (``make spare-masks``, ``doc/masks_1.2.txt``). Only these masks are made again:

=====  ==============  ==============  ============
Layer  Layer/datatype  Shapes removed  Shapes added
=====  ==============  ==============  ============
M2     20/0            35              75
V1     21/0            27              34
V2     25/0            39              91
M3     30/0            22              125
V3     35/0            6               163
M4     40/0            3               76
=====  ==============  ==============  ============

Every base layer (wells, fins, gates, active, implants, the threshold layers, V0), M1,
and every layer from V4 up, pins and labels included, is equal to that of 1.1.

Release 1.2 is compatible with 1.1 at the ports and on the fabric. The only change that
software sees is the ERROR response to a word write to ID, STATUS or CAPABILITY, by which
it also tells 1.2 from 1.1.

Software that follows *Resets at the ports* should also note a rule that the text of 1.0
and 1.1 left out and that holds for all three releases. After a fabric reset, a transfer
taken before ``fab_rx_ready`` rises can get ERROR.

The whole sign-off run of the ECO layout of commit ``1e7c8d8``, ``signoff run
signoff/read_only_error.toml -j 4 --record`` on commit ``fac30f9``, ended::

   SIGNOFF PASS read_only_error: 30 passed; not applicable: antenna, levels, faults, record

The release run, ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ``1c2dca8``
with an empty build folder, rebuilt the layouts of 1.0, 1.1 and 1.2, found their hand-off
files equal to the committed manifests, and ended::

   SIGNOFF PASS read_only_error: 31 passed; not applicable: antenna, levels, faults

Its record check passed 25 of 25 items, and each of its own steps passed with its refusal
case (clocks, outline, SLVT share, scan shift at the chain lengths of 1.1, reset, idle
power, mask list, spare inventory, and the proofs of 1.2 and 1.1). Release 1.2 is named
by commit; it has no tag.

=====================================  ===============================================
Figure                                 Release 1.2, ECO layout of commit ``1e7c8d8``
=====================================  ===============================================
Setup slack, sign-off                  +12.4 ps (SS), on the counter of release 1.0
                                       that also limits 1.1 (+12.5 ps)
Hold slack, sign-off                   +5.8 ps (FF), as in 1.1
New paths, flow timing at SS           +61.5 ps and +66.0 ps
Frozen check against release 1.1       ports, pins, pin order, outline, placement, base
                                       layers, clock tree and every layer from V4 up
                                       unchanged, with nothing excepted
Cells added, removed, resized, moved   0, 0, 0, 0 (7 spare cells used, 18 nets routed
                                       again)
Equivalence with the patched RTL       proved (RTL, gating and layout jobs), and by the
                                       sign-off command's rtl and equiv checks
Power at TT, workload                  186.8 mW (an estimate, as for 1.1)
IR drop                                VDD 1.26%, VSS 1.19%
=====================================  ===============================================

Not run for 1.2: the probe transfers of the release table inside the reset windows on
1.0 and 1.1, a read in the three clk_fab edges after ``rst_fab_n`` rises, and a transfer
whose core-busy view rises in its wait states (*Boleite-RTU design review*, rows 25 to
27). The length of the window after a fabric reset has no bound in the specification.
The hand-off views of 1.2 are in ``views/1.2`` with their manifest.

Release 1.1
-----------

Release 1.1 adds one function to release 1.0. The transmit FIFO checks the parity of
each word that it reads, and in 1.0 a failure was not reported. In 1.1 each word whose
check failed is counted, when the fabric port takes it, in TX_PARITY_COUNT, a 32-bit
counter at 0x03C (read-write, reset 0, wraps, cleared by a write of any value). The
word is still sent as it was read. The register, its latency and its behaviour in a
reset are specified in *Boleite-RTU interface*, section *Transmit parity count*, and
the logic in *Unit interfaces*, section *Configuration*.

The function is made as an ECO on the routed layout of release 1.0, which keeps every
start cell in place. Only the swept cells are removed, and the added flops hang on leaf
nets of the existing clock tree. The spare cells of 1.0 are not used and stay in place. The transmit FIFO now checks parity on its output
register instead of on the macro output, with the same result in every cycle.

Release 1.1 is compatible with 1.0 at the ports and on the fabric. The only change that
software sees is the register at 0x03C, which 1.0 answered with ERROR as an unmapped
address. The ID register has no revision field, so it still reads 0x52545501, and
software tells 1.1 from 1.0 by the OKAY response to a word read of 0x03C.

The whole sign-off run of the ECO layout of commit ``da824ec``, ``signoff run
signoff/tx_parity_count.toml -j 4 --record`` on commit ``188da67``, ended::

   SIGNOFF PASS tx_parity_count: 30 passed; not applicable: antenna, levels, faults, record

The release run, ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ``07b4e3d``,
rebuilt both layouts from an empty build folder, found their hand-off files equal to the
committed manifests, and ended::

   SIGNOFF PASS tx_parity_count: 31 passed; not applicable: antenna, levels, faults

Its record check passed 25 of 25 items. Release 1.1 is named by commit; it has no tag.

=====================================  ===============================================
Figure                                 Release 1.1, ECO layout of commit ``da824ec``
=====================================  ===============================================
Setup slack, sign-off                  +12.5 ps (SS), on a counter of release 1.0
Hold slack, sign-off                   +5.8 ps (FF), at a cache macro's address pin
                                       whose view is typical only (an estimate)
Frozen check against release 1.0       ports, pins, pin order, outline, placement and
                                       clock tree unchanged but for the 194 swept cells
                                       and 83 added flops that ``[frozen] except`` lists;
                                       no start cell moved or resized
Cells added                            630 (83 registers, 510 gates, 37 buffers)
Equivalence with the patched RTL       proved (RTL, gating and layout jobs), and by the
                                       sign-off command's rtl and equiv checks
Power at TT, workload                  186.8 mW (an estimate, the macros' power is only
                                       what their Liberty gives)
IR drop                                VDD 1.26%, VSS 1.19%
Idle power, own check                  12.9% of the sustained power
=====================================  ===============================================

The hand-off views of 1.1 are in ``views/1.1``, beside those of 1.0, with the manifest of
the GDS, netlist and SPEF. The scan chains of 1.1 are listed in *Unit interfaces*, section
*Configuration*.

Release 1.0
-----------

Release 1.0 is the routed block of commit ``6465082``. Its layout was built by ``make
signoff`` from a clean checkout of ``8dc9415`` with an empty build folder, and the commits
between the two change only documents, ``runs/`` and the tools README. The whole sign-off
run of that layout, made with ``--record``, ended::

   SIGNOFF PASS boleite_rtu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run, ``signoff run signoff/boleite_rtu.toml -j 4 --release`` on ``6465082`` in
the same checkout, which also holds the figures to the record, ended in about 7,560 s::

   SIGNOFF PASS boleite_rtu: 30 passed; not applicable: frozen, antenna, levels, faults

Its record check passed 25 of 25 items, every main figure within 2% of
``runs/signoff.csv``. The release has no tag and is named by its commit, ``6465082``.

The main figures at release, from that run and the project's own checks in the same
checkout:

=====================================  ===============================================
Figure                                 Release 1.0
=====================================  ===============================================
Setup slack at SS, func / shift        +15.4 ps / +2,558.0 ps
Hold slack at SS, TT, FF, both modes   +18.1, +11.1, +5.8 ps
Insertion delay / skew, clk_core, SS   303.3 / 31.0 ps (clk_fab 212.4 / 13.2 ps)
Static IR drop, VDD / VSS              1.26% / 1.19%
Idle power                             12.7% of sustained (6.70 against 52.60 mW, TT)
Die, utilization                       273.376 x 182.250 um, 62.39%
Cells                                  78,068 at synthesis, 90,709 routed (747 spares)
Mutation check                         26 of 30, 15 of 20
=====================================  ===============================================

Deliverables
------------

======================================  ====================================================
Deliverable                             Where
======================================  ====================================================
RTL and testbench                       ``rtl/``, ``tests/tb/``, ``tests/unit/``
Constraints, func and shift             ``constraints/`` (sources), ``views/`` (resolved)
Abstract LEF, Liberty at SS, TT and FF  ``views/``, written by ``make views``
GDS, netlist, SPEF at SS, TT and FF     ``build/flow/views/`` after ``make views``; sizes
                                        and checksums in ``views/manifest.txt``
Layout scripts and settings             ``flow/``; synthesis in ``tools/``
Trunk and gate plan, measured tree      ``doc/plan.rst`` (Clocking), ``doc/integration.rst``
Idle power measurement                  ``doc/integration.rst``, ``tests/power/README.rst``
Integration notes                       ``doc/integration.rst``
Sign-off configuration and record       ``signoff/``, ``runs/signoff.csv``
======================================  ====================================================

Changes since the first full pass
---------------------------------

The first whole sign-off run, on the layout of ``68cd5de``, ended ``SIGNOFF FAIL`` with
21 checks passed. Since then:

* The port and skid words of the output stage and the port word of the intake are
  declared packed (``9d33f2f``, the one RTL change after freeze), so that the rtl check
  reads them. It now passes 7 of 7 items.
* The RTL is proved equal to the routed netlist in three jobs of the equivalence checker,
  through a netlist
  synthesized without fine clock gates (``make equivalence``).
* 83 groups of spare logic cells (747 cells, 0.54% of the standard-cell area) are placed
  for metal-only changes, and an ECO stage after detailed routing repairs setup, hold and
  slew from the reports of all four scenes. It found nothing to fix on this layout.
* The testbench has new checks for the mutants that survived, and the mutation check
  passes (26 of 30 and 15 of 20, from 23 and 12).
* The timing views are written with the wire parasitics read back and without port
  drivers and loads, the constraints of both modes are written resolved, and the
  committed views are held to the rebuilt ones by the rebuilt check.
* The timing audit of the constraints passes within ``patience = 3``, and the whole run
  is recorded in ``runs/signoff.csv``.
* The outline goals of the locked limits (die area and aspect) pass.
