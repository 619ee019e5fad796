Release 1.3 as a new layout
===========================

Release 1.3 corrects eight faults of release 1.2 in the miss table, the fabric engine,
the shootdown engine's wait for fills and the configuration slave. The miss table gains
136 registers (a HELD state, a fill owed per entry, the zero-deadline flags) and the
slave one. Spare cells hold no flop, so a metal-only ECO as in 1.2 could not carry it, and a placement ECO as
in 1.1 would have copied cones that reach the whole miss table, in the congested centre
of the logic band. The release is therefore laid out as a new run of the flow from its
sources. The patches of 1.1 and 1.2 were first applied to ``rtl/``, ``constraints/`` and
the benches (commit ``a7a34d9``), and the flow was run on those sources before any
correction, to see how much margin a new run of the released function has.

Runs
----

Each run went from synthesis through routing, the ECO stage and the final stage in about
13 minutes at 8 threads. Timing is the flow's own at SS after extraction.

=====================  ========  ========  =========  =============  ========  ==========
Sources                clk_core  clk_fab   Crossings  Hold at FF     Overflow  Std. cell
                       (ps)      (ps)      (ps)       core / fab     (tracks)  area (um2)
=====================  ========  ========  =========  =============  ========  ==========
Release 1.2            +2.0      +36.1     +58.4      +6.0 / +12.8   26        14,434
First 1.3 sources      +12.5     +43.1     +76.7      +6.3 / +12.3   15        14,631
Release 1.3            -9.7      +48.3     +86.6      +6.6 / +10.9   12        14,571
=====================  ========  ========  =========  =============  ========  ==========

The run of the 1.2 sources met timing without the ECO stage's help, with less margin on
clk_core than the release layout of 1.0 (+10.8 ps) because synthesis and placement start
from another netlist. A timing-only sign-off of that layout (``signoff run --only
timing``, stopped after its slack and corner checks) passed, with +7.9 ps of setup on
clk_core and +60.6 ps on the crossings at SS, and +6.0 ps of hold at FF, so the flow's own
report is the stricter of the two by about 6 ps of setup.

The first run of the corrected sources synthesized to 79,906 cells with 19,877 registers,
against 78,238 and 19,740 for the 1.2 sources in the same synthesis. Its worst clk_core
path after routing runs from the fabric reset's view in the core domain to a drain job's
entry in the miss table::

   Startpoint: u_reset_link.core_seen_q$_DFF_P_
   Endpoint: u_miss_table.job_entry[0][4]$_DFFE_PP_
   Path Group: clk_core
                                 12.5   slack (MET)

The ECO stage found nothing to fix. The detailed router ended with no violation, and
the global route left 15 tracks of overflow on 15 gcell edges, which it cleared. The
same sources built in a second build folder gave the same placed DEF, clock tree and
final DEF at 8 threads.

Power-up state of the configuration slave
-----------------------------------------

The four-state reset check of the routed netlist of that first run failed, where the
RTL passed::

   ahb_hreadyout  unknown at core cycle 64, 14144 edges FAIL
   ahb_hresp      unknown at core cycle 64, 14144 edges FAIL
   RESET CHECK FAIL: 5 failures

The corrected slave chose between ERROR and idle in the fabric reset by reading its bus
state, which nothing set at power-up, so the netlist kept it unknown through the
reset, and ``request_q`` became unknown again after the release. The RTL passed
because an unknown condition takes the else branch. From the third cycle of the reset
the state is now set to idle without being read (``fab_reset_age``), and the
synthesized netlist passes the check. That small change moved the layout: the second
run of the release's sources routed at -9.7 ps on clk_core, from the fabric reset's view
in the core domain to the miss table's drain jobs::

   Startpoint: u_reset_link.core_seen_q$_DFF_P_
   Endpoint: u_miss_table.answer_ready$_DFF_P_
                      291.7  291.7   clock network delay (propagated)
                      240.9  880.9   clock network delay (propagated)
                              -9.7   slack (VIOLATED)

The path has about 22 levels, and under OCV its capture clock arrives some 50 ps
earlier than its launch clock. The first run had met the same paths with +12.5 ps, so
the margin of the design at 640 ps is now within the spread that placement gives.

Attempts on the release layout
------------------------------

Each attempt ran the whole flow in a trial folder at 8 threads, with the corrected
sources, and was judged by the flow's timing and the outline check's utilization
(limit 62% within one point, so at most 63.0%).

=====================================  ========  ============  =========================
Change                                 clk_core  Utilization   Result
                                       (ps)      (%)
=====================================  ========  ============  =========================
none (the release layout)              -9.7      62.95         setup missed
hold margin 5 to 2 ps (first sources)  +12.9     63.16         more hold cells, kept 5
clock skew target 45 to 25 ps          -39.1     63.16         worse, not kept
setup margin 10 ps, half the spares    -16.4     62.73         worse, not kept
half the spares                        -9.3      62.77         setup missed, not kept
=====================================  ========  ============  =========================

The first corrected sources, before the power-up change, reached 63.07% with their
3,184 hold cells, most of them on scan-in pins, so the outline check failed there; the
release layout meets it with 62.95%. The ECO stage was also given a sizing pass on the
extracted wires of the release layout, first sizing alone, then with a higher price on
slack, then with buffering and remapping. The sizer took back every step (``Unable to
repair all setup violations``), the slack stayed at -9.7 ps, and the stage was left as
it was. The setup miss stands in the pending list under ``routed_slack`` and
``boleite_rtu:slack``.

Closing the setup miss
----------------------

The paths that missed all ran through the fabric reset's mark of every entry. In the
miss table a fabric reset set ``marked`` for all 48 entries, and ``marked`` entered the
timeout pick (a prefix OR over 48 entries), the entry encode, a 48-to-1 read of the
retry count, its compare with the limit, the drain-job push and the job count before
``answer_ready``. The RTL now takes ``fab_reset_seen`` as the last term of the answer,
timeout and recall decisions (it only ever blocks them), compares every entry's retry
count with the limit ahead of the pick, and lets the push choose between two bounds on
the popped job count. The functions are the same, which the equivalence proof of the
routed netlist covers. The same commit (``cc1e15d``) counts a MISS as sent only when the
transmit FIFO takes it and registers TIMEOUT and the backoff with their zero flags
(design review rows 30 and 31), which adds 28 registers.

That run met timing, with +2.4 ps on clk_core, but came out at 63.09% utilization, over
the one-point limit, with 3,744 hold buffers. A count of the scan connections of that
layout showed where they went::

   same-leaf pairs 11202 buffers 8 ; different-leaf pairs 8409 buffers 2543

The chains are stitched by location before the tree exists, and a neighbour on another
leaf sees the skew between the leaves on its scan-in hold check in shift mode. The
clock tree stage now reorders each chain by leaf before hold repair (``d117828``,
*Boleite-RTU specification*, section *Clocking*). A first version, which kept the old walk
order inside each leaf, reached 62.84% with 1,916 hold buffers and +9.0 ps. A second,
which takes the leaves and the flops within each as nearest-neighbour paths, reached
62.90% with 2,056 hold buffers and +12.0 ps, but the proof of its routed netlist failed
(``layout NOT-EQUIVALENT``) and the testbench on that netlist reported wrong
translations, so its idle-power run read 15.4%. To reconnect the end of each chain, it
had moved the input of the buffer nearest the old last flop, and on 13 chains that
buffer or one behind it also drove logic. Only the port's own buffer is moved now
(``5a50432``), and that layout is kept.

===========================================  ========  ========  ========  ============  ==========
Run (8 threads, flow timing at SS)           clk_core  clk_fab   Hold FF   Hold buffers  Utilization
                                             (ps)      (ps)      (ps)                    (%)
===========================================  ========  ========  ========  ============  ==========
Release layout of ``bca51ad``                -9.7      +48.3     +6.6      3,357         62.95
``cc1e15d`` sources                          +2.4      +59.7     +0.7      3,744         63.09
same, chains reordered in walk order         +9.0      +52.6     +1.4      1,916         62.84
same, nearest-neighbour, logic rewired       +12.0     +55.0     +5.9      2,056         62.90
same, port buffer alone moved (kept)         +5.9      +47.9     +0.4      1,909         62.68
===========================================  ========  ========  ========  ============  ==========

The kept run has 91,095 standard cells (14,440.9 um2 without taps and fill), and its
worst clk_core paths are the translated ports' ready inputs into the output skid
buffers (+5.9 ps). The drain-job paths are no longer among the worst. The global route
ended with no overflow against the real track capacity, and with 375 tracks over the
adjusted capacity on 371 gcell edges that all had free tracks, against 12 tracks of real
overflow before. Its total wire length at global route was 999,779 um, against 958,511
um for the release layout of ``bca51ad``. The detailed router ended with no violation.
On that layout the proof of the routed netlist passed (rtl, gating and layout jobs
equivalent), and so did the scan shift through all 16 chains, the four-state reset check
of the RTL and the netlist, the clock tables at three corners, the outline (62.68%),
the SLVT share (18.0%), the ECO stage's planted hold case, and the idle power (12.9%,
6.90 mW against 53.60 mW).

Timing views on three inputs
----------------------------

CI on that layout (commit ``b181b48``) passed 25 of 26 steps and failed the view check,
which times every port through each corner's timing view and through the block itself::

   views_check: MISS SS req1_data[118] setup: view 149.73, block without the shared clock credit 155.33 ps
   views_check: MISS SS req1_data[118] hold: view 85.95, block without the shared clock credit 80.82 ps
   views_check: SS fails, 6 differences beyond 2.0 ps

The same three inputs (``req1_data[118]``, ``[119]`` and ``[121]``) differ by 3.6 to
5.8 ps at SS, TT and FF. Each port drives a wire of 14 to 17 fF to a buffer that
timing-driven global placement inserted next to its register (``rebuffer8581`` and its
neighbours). The port buffers are added after global placement, and the step that adds
them passes over an input that already drives a buffer, so these ports got none.

A first trial kept the port buffers from later repair (dont_touch) and changed nothing,
since the three ports had no port buffer to keep. A second trial added a buffer of the
ports' own type at every input that drives a placement buffer (four ports, ``req1_data
[107]`` as well). It passed the view check at all three corners, with clk_core +15.4 ps,
clk_fab +32.5 ps, hold at FF +7.8 ps and 62.73% utilization, and its routed netlist was
proved equivalent (trial folder, not kept). It was not landed, because the whole sign-off
of ``e3b385c`` was already running and a second one would not have finished in the time
left. The miss stands in ``signoff/pending`` under ``views_check``. On the layout of
``e3b385c`` the view reads about 5 ps less setup slack and 5 ps more hold slack than the
block on these inputs, whose hold slack is 80 ps at SS and 40 ps at FF.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of ``e3b385c`` with an empty
build folder, beside the CI runs of ``b181b48`` and ``7b2620e``. The layout took 368 s and
gave the same final DEF as the build of this record, the early sign-off of the placed
DEF passed (258 s), and the rebuilt views equalled ``views/manifest.txt`` (48 s). The
sign-off command passed in 6,273 s::

   PASS  slack        36 of 36 items passed, 3610 s
   PASS  gatesim      24 of 24 items passed, 5159 s
   PASS  drc          3 of 3 items passed, 5770 s
   PASS  mutants      2 of 2 items passed, 6254 s
   SIGNOFF PASS boleite_rtu: 29 passed; not applicable: frozen, antenna, levels, faults, record

It recorded 3.26 ps of setup, from ``xlate0_ready`` to ``u_output.skid_older[0]`` at SS,
and 1.31 ps of hold, 80,211 synthesized cells, 14,440.9 um2 of cell area and 187.6 mW
(``runs/signoff.csv``). The mutants check caught 27 of 30 and 17 of 20, with the
survivors 9, 15, 17, 94, 98 and 104 (``tests/tb/README.rst``). The own checks that follow
passed, 17 of 18: clock tables and their refusal, SLVT share, outline, scan shift and the
length refusal, the reset checks, idle power and the proof. The refusal case of the
proof failed before it ran::

   _124207_ is a OA331x1_ASAP7_75t_R, which has no twin here

The gate flip had twins for the cells of earlier syntheses only. Its OA331 twin, AO331,
names the third input C instead of C1, and a flip of the type alone was rejected as an
unparsable netlist (exit 3 and 4), which the case does not take for a refusal. With the
pin renamed (``4a16345``) both jobs ended ``NOT-EQUIVALENT`` with exit 1 in the same clone,
as the case requires.
