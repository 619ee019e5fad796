Runs
====

One row for each run that reached a stage. Timing is at SS (0.63 V, 100 C) with 5%
OCV, 10% on the macros and the specification's uncertainties, under ideal clocks
until a clock tree is built. Figures on the macros rest on their typical-only view
and are estimates.

==========  =====================  =======  ===========  ===========  ============  ======  ========  ==========  =========================
Date        Record                 Stage    WNS (ps)     TNS (ps)     Hold (ps)     Over-   DRC       Area        RTL
                                            core / fab   core / fab                 flow              (um2)
==========  =====================  =======  ===========  ===========  ============  ======  ========  ==========  =========================
2026-12-21  placement_first        placed   -292 / -4    -566,288     not run       n/a     not run   30,065      full RTL, 48 entries
2026-12-21  placement_first        placed   -148 / met   -45,685      not run       n/a     not run   31,055      allocation pick in log steps
2026-12-21  placement_first        placed   -65 / -84    not kept     not run       n/a     not run   not kept    96,035 cells, no setup repair
2026-12-21  placement_first        placed   +15.5 / +71  0 / 0        not run       n/a     not run   31,193      same netlist, setup repair
2026-12-21  placement_first        placed   +22.0 / +97  0 / 0        not run       n/a     not run   28,448      26 entries, 78,386 cells
2026-12-21  route_first            tree     +2.2 / +29   0 / 0        +5.3 / +5.1   n/a     n/a       not kept    memories on leaves, skew 123
2026-12-21  route_first            tree     +3.4 / +39   0 / 0        +5.5 / +5.0   n/a     n/a       not kept    a buffer per memory, skew 15
2026-12-21  route_first            routed   +9.1 / +17   0 / 0        +4.3 / +10.6  0       0         not kept    four slew misses on FIFO pins
2026-12-21  route_first            routed   +12.4 / +43  0 / 0        +6.6 / +6.8   0       0         13,154      repair after global route
2026-12-21  clock_gating           routed   +7.0 / +17   0 / 0        +7.0 / +12.0  5       0         13,157      both modes repaired, 26 entries
2026-12-21  clock_gating           routed   -15.3 / +16  -406 / 0     +6.1 / +12.1  23      0         15,008      fine gates everywhere, 50
2026-12-21  clock_gating           tree     -98 / +9.5   -9,631 / 0   +5.4 / +8.7   n/a     n/a       15,093      own gates, 52 entries
2026-12-21  clock_gating           routed   +1.8 / +23   0 / 0        +5.5 / +12.3  2       0         14,144      no gates in miss table, 40
2026-12-21  clock_gating           routed   +12.2 / +70  0 / 0        +6.3 / +11.0  2       0         14,205      outline 269.028 x 177.930
2026-12-21  signoff_final          routed   +18.5 / +17  0 / 0        +7.7 / +11.7  1       0         14,224      M7 straps 5.4 um apart
2026-12-21  signoff_final          routed   +17.9 / +53  0 / 0        +7.1 / +8.4   6       0         14,232      test pins repaired for slew
2026-12-22  closure                routed   +10.8 / +51  0 / 0        +5.2 / +10.1  3       0         14,306      packed words, 747 spare cells
2026-12-22  eco_1.1                routed   -136 / -91   -877 / -312  +5.0 / +9.8   0       0         14,358      1.1 ECO, 480 cells added
2026-12-22  eco_1.1                routed   -90 / -106   -286 / -250  +5.2 / +10.5  0       0         14,361      548 cells added, proved
2026-12-22  eco_1.1                routed   -15.6 / -38  -16 / -205   +5.2 / +7.4   0       0         not kept    parity at FIFO output, blocks
2026-12-22  eco_1.1                routed   -130 / +44   -3,598 / 0   +5.2 / +10.3  0       0         not kept    buffers, reset from deep net
2026-12-22  eco_1.1                routed   +8.3 / +44   0 / 0        +5.2 / +11.0  0       0         14,375      630 cells added, signed off
2026-12-23  eco_1.2                routed   +8.2 / -57   0 / -408     +5.2 / +10.7  1       0         14,375      1.2 ECO, 27 spares, cones
2026-12-23  eco_1.2                routed   +8.0 / -83   0 / -874     +5.2 / +11.0  n/k     0         14,375      29 spares, pins moved
2026-12-23  eco_1.2                routed   +8.2 / +44   0 / 0        +5.2 / +11.1  n/k     0         14,375      one point, M5 and M6 hit
2026-12-23  eco_1.2                routed   +7.9 / -307  0 / -609     +5.2 / +11.1  n/k     0         14,375      below M5, 100 ps reuse
2026-12-23  eco_1.2                routed   +8.0 / -133  0 / -261     not kept      n/k     0         14,375      50 ps reuse
2026-12-23  eco_1.2                routed   +8.1 / -94   0 / -183     not kept      n/k     0         14,375      spares for other types
2026-12-23  eco_1.2                routed   +8.0 / -5.1  0 / -5.5     +5.2 / +11.1  n/k     0         14,375      late paths weighted
2026-12-23  eco_1.2                routed   +8.1 / -329  0 / -652     not kept      n/k     0         14,375      80 ps reuse
2026-12-23  eco_1.2                routed   +8.1 / +44   0 / 0        not kept      n/k     0         14,375      leaves tied off, 50 ps
2026-12-23  eco_1.2                routed   +8.2 / +44   0 / 0        +5.2 / +11.0  6       0         14,375      7 spares, 90 ps, kept
2026-12-24  release_1.3            routed   +2.0 / +36   0 / 0        +6.0 / +12.8  26      0         14,434      1.2 sources, new layout
2026-12-24  release_1.3            routed   +12.5 / +43  0 / 0        +6.3 / +12.3  15      0         14,631      first 1.3 sources
2026-12-24  release_1.3            routed   +12.9 / +41  0 / 0        +4.0 / +11.1  n/k     0         14,675      same, hold margin 2 ps
2026-12-24  release_1.3            routed   -9.7 / +48   -77 / 0      +6.6 / +10.9  12      0         14,571      power-up state set, kept
2026-12-24  release_1.3            routed   -39.1 / +39  -6,268 / 0   +6.7 / +11.0  n/k     0         14,673      skew target 25 ps
2026-12-24  release_1.3            routed   -16.4 / +20  -211 / 0     -2.4 / +9.5   n/k     0         14,465      setup margin 10, spares half
2026-12-24  release_1.3            routed   -9.3 / +29   -18 / 0      +3.5 / +12.9  n/k     0         14,485      spares half
2026-12-24  release_1.3            routed   +2.4 / +60   0 / 0        +0.7 / +8.6   n/k     0         n/k         late reset mark, row 30/31
2026-12-24  release_1.3            routed   +9.0 / +53   0 / 0        +6.2 / +1.4   n/k     0         n/k         chains by leaf, walk order
2026-12-24  release_1.3            routed   +12.0 / +55  0 / 0        +5.9 / +6.9   0       0         14,547      not equivalent, not kept
2026-12-24  release_1.3            routed   +5.9 / +48   0 / 0        +0.4 / +4.0   0       0         14,441      chains by leaf, kept
==========  =====================  =======  ===========  ===========  ============  ======  ========  ==========  =========================

Area is the placed standard-cell and macro area that the layout tool reports for the
placed runs, and the standard-cell area without taps and fill for the routed ones.
Hold is the worst of clk_core and clk_fab at FF. Overflow is global-route overflow
against the real capacity, and DRC the router's count. For the ECO of 1.2 the area is
that of 1.1, since no cell is added, and the overflow is that of the first global routes of the changed nets alone (n/k: not
kept).
