Fine clock gates, idle power and the final size
===============================================

The first routed design of this pass (26 entries, both modes repaired, a buffer on
every port) met timing in both modes, but the idle power measurement on its routed
netlist gave 37.5% of the sustained standard-cell power, against the specification's
15%. Synthesis had added no fine clock gate, so every register with an enable kept a
multiplexer and stayed clocked::

   idle       standard cells  21.57 mW  (sequential 14.70, combinational 0.15, clock 6.72)
   sustained  standard cells  57.48 mW  (sequential 34.20, combinational 8.18, clock 15.10)

Synthesis was told to gate every enable of four bits or more. At 26 entries that gave
60,154 cells against 77,906, so the depth was raised to 50 (77,826 cells) to stay near
the planned 78,000 cells. The routed result (``build/flow3``) idled at 23.5% (10.50 against
44.60 mW). The idle dump showed 2,614 clock pins still toggling, most of them the
request and translated port words, the FIFO words and the event counters, whose
enables come from input ports, so synthesis had left them a multiplexer (771 bits
"with a late or untimed enable"). Those words got clock gates of their own in the
RTL.

At 52 entries (77,762 cells) the tree stage then missed setup by 97.6 ps, with a TNS
of -9,631 ps. The failing endpoints were the enables of fine gates in the miss table::

   u_miss_table.mark_apply$_DFF_P_/CLK  338.0 ps  (launch clock)
   clockgate$_601/ENA                   930.7 ps  (data arrival)
   clockgate$_601/CLK                   902.5 ps  (capture clock, 76 ps early)
   library setup time                   -82.8 ps
   slack                                -97.6 ps  (VIOLATED)

A fine gate is clocked about 70 ps before its registers and needs about 80 ps of
setup, where a flop needs 35, and these enables come out of the one-cycle decision
logic. The miss table and the pending lists were taken out of the gating: their
regional gates already stop them when the block is idle. The event counters' own
gates had the same late enables and were taken out again. Without the gates an entry
costs about 830 cells, so the depth went to 40 (78,068 cells). That run met timing
after the tree (+3.8 ps) and after routing (+1.8 ps at clk_core), and the outline for
62% at 3:2 was derived from it (plan, floorplan section). On that outline the routed
design idles at 13.1%::

   idle       standard cells   6.90 mW  (sequential 1.51, combinational 0.23, clock 5.20)
   sustained  standard cells  52.60 mW  (sequential 28.30, combinational 6.80, clock 17.90)
   ok    idle standard-cell power is 13.1% of the sustained power (limit 15%)

===========================  ==========  =========  =================  ================
Design                       Entries     Cells      Setup, clk_core    Idle / sustained
===========================  ==========  =========  =================  ================
No fine gates                26          77,906     +7.0 ps routed     37.5%
Synthesis gates everything   50          77,826     -15.3 ps routed    23.5%
Own gates on port words      52          77,762     -97.6 ps tree      not run
No gates in the miss table   40          78,068     +10.7 ps routed    13.1%
===========================  ==========  =========  =================  ================

The sustained figure is the all-hit workload, which keeps the miss table's regional
gate open, so the miss table's registers count in it. The macros' power is left out of
both figures. The runs have no cell delays, so glitch power is not counted.
