Closure of the final layout
===========================

The whole sign-off run of ``68cd5de`` ended SIGNOFF FAIL with 21 checks passed. This
record covers the changes that took the block from there to the release run of
``8dc9415``, class by class, and the excerpts of that run's reports.

RTL against the netlist
-----------------------

The rtl check could not read the RTL: its memory mapping left ``u_output.port_word`` and
``u_output.skid_word`` as ``$mem_v2`` cells, because each of the two lanes of these
unpacked arrays is written under its own gated clock ("write clock 1 is incompatible
with other clocks"). Commit ``9d33f2f`` declares both, and the intake's port word of the
same form, as packed ``logic [1:0][127:0]``. Synthesis gives the same 78,068 cells and
19,657 registers. The rtl check then passed 7 of 7 items on its own run
(``signoff run --only rtl``), one compare point of 61,507
(``u_pending.u_link1.u_macro/addr_in[0]``) resting on 20,000 random cycles rather than
on proof.

The project's own equivalence job of the RTL against the clock-gated netlist had ended
inconclusive after 3,581 s, with 914 registers without a partner. Synthesis adds its 509
fine clock gates after the last of the stages that guide the proof, so 18,887 registers
stood behind gates with no hint, and no budget would have changed that. Synthesis now
runs a second time with ``CLOCK_GATING=off``, which keeps every register name, and the
proof is split into three jobs. All three are proved on the final layout.

======  ===============================================  ==========  ======
Job     Golden and candidate                             Verdict     Time
======  ===============================================  ==========  ======
rtl     RTL, netlist synthesized without fine gates      EQUIVALENT  27 s
gating  ungated netlist, gated netlist (gates as         EQUIVALENT  8 s
        enables, registers paired)
layout  gated netlist, routed netlist (registers         EQUIVALENT  5 s
        paired)
======  ===============================================  ==========  ======

``make equivalence-bad`` turns the inverter ahead of ``u_fab_tx.valid0_q`` into a buffer
in a copy of the ungated netlist, and both jobs that read it end NOT-EQUIVALENT.

Timing audit
------------

The clocks, sdc, constrained and exceptions checks share one audit per mode, which
had run past its 60-minute time-out in the run of ``68cd5de``. Its script times every
port on its own, once before the exceptions are applied and once after, with a path
search from or to that port. On the earlier layout, with the machine half loaded, the
functional mode's 887 ports took 49 minutes in the first pass (about 3.3 s a port), so
the audit of a mode needs about 100 minutes. That is the design's port count and not a
fault of the constraints, and ``patience = 3`` gives each tool 180 minutes. The release
run below was made with only one other check run on the machine in its first half hour.

Spare cells and the ECO stage
-----------------------------

83 groups of nine spare cells (747 cells, 72.6 um2) are placed after global placement
(``flow/spares.tcl``). The structure, placement, equiv and lvs checks pass with them and
need no entry. They raise the routed utilization from 62.27% to 62.39%, inside the
outline goal.

The ECO stage (``flow/10_eco.tcl``) found nothing to fix on the routed design and carried
it over unchanged. ``make eco-case`` swapped a hold buffer and its driver to SLVT on a copy
of the routed design, which took ``u_fabric.tx_data[11]`` to a hold slack of -0.30 ps in
shift at FF. The stage added one HB1xp67 delay cell and routed it with 0 violations, and
every scene was left with the design's own worst slack (func setup +10.76 ps at SS, hold
+5.23 ps at FF).

Layout
------

================================  ====================  ====================
Figure                            ``68cd5de``           ``8dc9415``
================================  ====================  ====================
Standard cells (taps, fill out)   89,584, 14,244 um2    90,709, 14,306 um2
Routed utilization                62.27%                62.39%
Setup at SS, flow (core / fab)    +17.9 / +53.3 ps      +10.8 / +50.5 ps
Hold at FF, flow (core / fab)     +7.1 / +8.4 ps        +5.2 / +10.1 ps
Global-route overflow             6 tracks              3 tracks
Router violations                 0                     0
SLVT share                        18.8%                 20.4%
Insertion / skew, clk_core, SS    318.8 / 34.2 ps       303.3 / 31.0 ps
================================  ====================  ====================

The setup margin fell by 7 ps with the new placement that the spare cells and the packed
words bring. The worst flow path at SS runs within clk_core.

Hand-off views
--------------

The timing views written before had no wire parasitics: the session extracted the wires
but never read the extraction back, and the timer sees an extraction only once it is read
from a file (224 ps of clock insertion at SS in the view, against 297 ps). The views are
now written after the SPEF has been read, from constraints without port drivers and
loads, and ``make views-check`` finds every port of each view within 2 ps of the block at
SS, TT and FF, outputs compared without the clock reconvergence credit.

Mutants
-------

New checks in the bench catch mutants 25, 91 and 96, and the check proved mutants 0, 5
and 90 equal to the RTL. The mutation check of ``9d33f2f`` caught 26 of 30 and 15 of 20
(bars 26 and 14). The survivors and their traces are in the testbench README.
Mutants 10, 15 and 17 hold a regional gate open and 101 leaves a list flag set that only
the pending-list gate shows. The bench's clock probes see all four, but the sign-off
design check bars a bench that reaches inside the design, so the probes run only in the
local and netlist builds.

Release run
-----------

The closing run was made in a clean clone of ``8dc9415``. ``make signoff`` rebuilt the
layout and the views there from an empty build folder and passed every one of the
project's own checks with its refusal case (clock tables, SLVT share, outline, scan
shift, reset check, idle power), with the figures of the working build. Its sign-off
step stopped at once, because the command does not take ``--release`` and ``--record``
together ("CI and releases compare figures with the record; write it in a run of your
own"). The whole run was then made in that clone with ``--record``, with only a check run
and later the CI run on the machine beside it::

   signoff run signoff/boleite_rtu.toml -j 4 --record
   SIGNOFF PASS boleite_rtu: 29 passed; not applicable: frozen, antenna, levels, faults, record

It took 7,736 s. The two timing audits started 38 minutes in and took about 90 minutes
each, the functional one with 887 ports in each of its two passes. Timing in both modes at every corner, from the slack
check (ps)::

   func   SS  setup    +15.4  hold  +18.1
   func   TT  setup   +109.8  hold  +11.1
   func   FF  setup   +152.4  hold   +5.8
   shift  SS  setup +2,558.0  hold  +18.1
   shift  TT  setup +2,690.3  hold  +11.1
   shift  FF  setup +2,763.0  hold   +5.8

The record holds 23 figures, among them 84,058 timed endpoints, 21 exceptions covering
866 endpoints, 186.65 mW of power on the workload and 735,986 um of wire. The mutation
check caught 26 of 30 and 15 of 20, the static IR drop was 8.84 mV (1.26%) on VDD and
8.35 mV (1.19%) on VSS, and DRC passed 3 of 3 items.

The release run, ``signoff run signoff/boleite_rtu.toml -j 4 --release`` on ``6465082`` in
the same checkout, which also holds the figures to the record, ended in about 7,560 s::

   SIGNOFF PASS boleite_rtu: 30 passed; not applicable: frozen, antenna, levels, faults

Its record check passed 25 of 25 items, every main figure within 2% of
``runs/signoff.csv``. Release 1.0 is commit ``6465082``, tagged ``v1.0``.

Violations by class
-------------------

=====================  ===========================  ===========================  ========================================
Class                  ``68cd5de``                  ``8dc9415``                  Cause and fix
=====================  ===========================  ===========================  ========================================
Setup                  +20.8 ps at SS               +15.4 ps at SS               none to fix; the new placement cost
                                                                                 5 ps, and the ECO stage found no miss
Hold                   +6.9 ps at FF                +5.8 ps at FF                none to fix; flow margin of 5 ps held
Slew, capacitance      13 of 13 items               13 of 13 items               none to fix
DRC                    3 of 3 items, router 0       3 of 3 items, router 0       none to fix
IR                     1.26% / 1.19%                1.26% / 1.19%                none to fix
Crossings              9 of 9 items                 9 of 9 items                 none to fix
Structure              7 of 7 items                 7 of 7 items                 spare cells need no entry
RTL reading            error (``$mem_v2``)          7 of 7 items                 unpacked two-lane words, declared packed
Timing audit           time-out at 60 minutes       pass in about 90 minutes     port count, ``patience = 3``
Bench                  16 of 17 items               17 of 17 items               scan_clk period added (``a70d156``)
Mutants                23 of 30, 12 of 20           26 of 30, 15 of 20           new bench checks
Record                 no record                    23 figures recorded          run with ``--record``
=====================  ===========================  ===========================  ========================================

Worst paths
-----------

The five worst setup paths at SS in func, from the slack check's report (``setup.rpt``,
paths from the register's clock pin, clock arrival included)::

   +15.4  u_config.counter_q[4][0] -> u_config.counter_q[4][31]   19 stages
          slowest SDFHx1 clock-to-Q 77 ps, OR4x1 42 ps
   +18.6  u_config.counter_q[5][0] -> u_config.counter_q[5][31]   19 stages
          slowest SDFHx1 clock-to-Q 106 ps, OR3x1 45 ps
   +21.1  u_miss_table.mark_apply -> u_miss_table.job_count[2]    23 stages
          slowest SDFHx4 clock-to-Q 54 ps, AO33x2 38 ps, 10.5 fF at rebuffer17162
   +23.1  u_miss_table.mark_apply -> u_miss_table.answer_ready    23 stages
          slowest SDFHx4 clock-to-Q 54 ps, AO33x2 38 ps, 10.5 fF at rebuffer17162
   +23.4  u_miss_table.count_fill -> u_config.counter_q[3][31]    20 stages

The worst path is the carry of a 32-bit event counter of the configuration block: the
increment ripples through 19 stages of OR and AND gates behind a clock-to-Q of a
flop that the scan stage made an RVT or LVT SDFHx1. Nothing on it is a long wire (the
largest load is 3.2 fF), so it is limited by logic depth. The miss-table paths behind it
carry the job count and the answer-ready flag through the decision logic.

The five worst hold endpoints at FF, the same in both modes (shift adds 6.3 ps of clock
arrival to both sides)::

   +5.8  u_intake.access_set[5] -> u_bank0.u_way1.u_macro (address)  3 stages
         SDFHx1 40 ps, BUFx3 23 ps, 15.1 fF at rebuffer8205; macro view typical only
   +6.0  u_fabric.sd_valid -> u_shootdown.sd_ready                    Q to D
   +6.0  u_intake.port_word[12] -> u_intake.port_word[22] (scan in)   Q to D
   +6.0  u_pending.park_space[4] -> u_pending.slots_spare[9] (scan in) Q to D
   +6.7  u_miss_table.timer[5] -> u_miss_table.entry_deadline[6][5]    Q to D

Four of the five are direct connections from Q to a D or scan input, where the margin is
the flop's clock-to-Q against the capture clock's later arrival. The first is an SRAM
address, whose hold requirement comes from the macro's typical-only view.

The global-route demand map (``doc/congestion.png``) is committed beside the routed
picture. The fullest layer of 73.2% of the gcells is under half full, and 85 gcells
reach 85% or more, all in the center of the logic band.

Closed and open
---------------

Every check of the sign-off command passes, and the pending list is empty. What is left
is listed in the README's weaknesses: mutants 10, 15, 17 and 101 are seen only by the
clock probes, one compare point of the rtl check rests on random cycles, and the timing
views cannot hold the outputs' clock reconvergence credit.
