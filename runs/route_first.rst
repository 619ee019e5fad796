First clock tree and route
==========================

The tree, routing and final stages were added and run on the placed design. Timing is
the flow's own, with the router's extraction, SS for setup, SS and FF for hold, and the
macros derated 10%.

Memory clock pins
-----------------

The first tree hung the 18 memory clock pins straight on leaf nets. The memories were
then clocked 40 to 80 ps after the registers that feed and take their data, and the
skew over all clk_core registers and memories was 123 ps (84.9 ps over registers
alone), with a latest insertion of 407 ps at a memory. The memory pins were taken off
the network before the tree and each memory was given its own buffer, fed from the
nearest leaf net, after it. Skew fell to 14.6 ps and the latest insertion to 298 ps.
The memories still come 5 to 15 ps after their result registers in bank 1, which the
specification wants the other way round; a BUFx24 in place of the BUFx12f made it
later still and was taken back.

Slew at the FIFO macros
-----------------------

The first routed run left four maximum-slew misses: hold buffers (HB1xp67) driving the
shared address pins of three FIFO macros reached 444 ps against 320 ps. A design repair
after global route removed them, with no loss of setup.

Result
------

After routing, on the RTL of the corrected counters (77,906 cells at synthesis)::

   setup at slow  path delay  wns     90.4 ps  tns        0.0 ps
   setup at slow  clk_core    wns     12.4 ps  tns        0.0 ps
   setup at slow  clk_fab     wns     42.7 ps  tns        0.0 ps
   hold at slow   clk_core    wns     21.2 ps  tns        0.0 ps
   hold at fast   clk_core    wns      6.6 ps  tns        0.0 ps
   hold at fast   clk_fab     wns      6.8 ps  tns        0.0 ps

The router left no violation. Global route showed 3 to 5 gcell edges over the
capacity derated by 25%, all with free tracks, and none over the real capacity. The
stages grew the design from 77,906 to 88,102 cells, of which about 1,370 are hold
buffers.

Clock latency at SS after routing (ps):

==========  ==========  =========  =========  ======  ======  =====
Domain      Region      Kind       Count      First   Last    Skew
==========  ==========  =========  =========  ======  ======  =====
clk_core    always-on   registers  7,205      261.3   281.6   20.3
clk_core    bank 0      registers  1,489      268.3   282.5   14.2
clk_core    bank 1      registers  1,489      261.6   281.3   19.7
clk_core    miss table  registers  3,448      266.5   276.6   10.2
clk_core    pending     registers  2,916      264.1   275.8   11.7
clk_core    replay      registers  714        265.8   272.7   6.8
clk_core    all         registers  17,261     261.3   282.5   21.3
clk_fab     all         registers  660        152.9   165.4   12.5
==========  ==========  =========  =========  ======  ======  =====

From the pin to the regional gates' clock pins takes about 108 ps, the scan mux
included, against a budget of 130 ps, and the gates and region trees about 177 ps
against 205. The netlist has only the five regional gates, so the fine-gate segment of
the budget is unused. The gate enable paths pass at +252 to +287 ps setup.

What was not run
----------------

The clock table is at SS only. Neither the sign-off command's timing (its own
extraction, each corner in its own session, both modes) nor the shift mode has been
run on this database, and nor have DRC and LVS on the GDS, power or IR drop.
