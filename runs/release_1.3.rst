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

====================================  ========  ============  =========================
Change                                clk_core  Utilization   Result
                                      (ps)      (%)
====================================  ========  ============  =========================
none (the release layout)             -9.7      62.95         setup missed
hold margin 5 to 2 ps (first sources) +12.9     63.16         more hold cells, kept 5
clock skew target 45 to 25 ps         -39.1     63.16         worse, not kept
setup margin 10 ps, half the spares   -16.4     62.73         worse, not kept
half the spares                       -9.3      62.77         setup missed, not kept
====================================  ========  ============  =========================

The first corrected sources, before the power-up change, reached 63.07% with their
3,184 hold cells, most of them on scan-in pins, so the outline check failed there; the
release layout meets it with 62.95%. The ECO stage was also given a sizing pass on the
extracted wires of the release layout, first sizing alone, then with a higher price on
slack, then with buffering and remapping. The sizer took back every step (``Unable to
repair all setup violations``), the slack stayed at -9.7 ps, and the stage was left as
it was. The setup miss stands in the pending list under ``routed_slack`` and
``boleite_rtu:slack``.
