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
==========  =====================  =======  ===========  ===========  ============  ======  ========  ==========  =========================

Area is the placed standard-cell and macro area that the layout tool reports.
Hold, overflow and DRC come with clock tree synthesis and routing, which no run has
reached yet.
