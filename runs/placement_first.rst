First placements of the full design
===================================

The flow took the full RTL through synthesis, the floorplan, the power grid, the scan
flop swap, global placement, chain stitching and detailed placement five times while
the RTL was being completed. Each run was timed after detailed placement with ideal
clocks and placement parasitics. The goal for this stage was a WNS no worse than 5%
of each period (-32 ps on clk_core, -42 ps on clk_fab).

First run
---------

The first run missed clk_core by 292 ps over 5,188 endpoints. Two paths of 38 cells
each stood out::

   u_fabric.sd_scope[0] -> u_miss_table.active            -292.2 (VIOLATED)
   u_miss_table.busy[1] -> u_miss_table.drain_ok[47]      -278.2 (VIOLATED)

The first is the shootdown scope decode, which fed the per-entry marking, the free
events and the activity flag in one cycle. The second is the choice of the two free
entries for allocation, written as a 48-long chain of ORs, which then steered every
entry's state update in the same cycle. Both are logic depth in the RTL. The pick was
rewritten as a prefix OR in log steps, and the entries in a shootdown's scope are
now registered one cycle before the mark is applied. The next run gave -148 ps on
the first path, and the following one removed it.

Setup repair before the tree
----------------------------

With the RTL complete (96,035 cells at 48 entries), the placement missed clk_core by
65 ps and clk_fab by 84 ps. The paths were short but drove long wires with weak
cells: a bank's set register across its channel, the park queue head into the
payload macro's data pins (281 ps slew), and a parity tree in front of the FIFO
macro. Setup repair after the first legalization was added to the placement stage,
and the same netlist then placed at +15.5 ps and +71.3 ps.

Current run
-----------

With ``MT_ENTRIES`` at 26 (78,386 cells, see the sizing record), placement at 60%
meets both clocks::

   path group clk_core    wns     22.0 ps  tns        0.0 ps
   path group clk_fab     wns     96.5 ps  tns        0.0 ps
   path group path delay  wns     31.0 ps  tns        0.0 ps

The worst paths are the intake's age update (``u_intake.port_valid[0]`` to
``queue_age``), the park queue head into a link macro address (+22.7 ps), the
``fab_tx_ready`` input into the transmit FIFO's output queue (+96.5 ps against its
458 ps budget), and the configuration's held address through the register write
decode, bounded at 640 ps as a crossing (+31.0 ps).

What was not run
----------------

No clock tree is built yet, so the regional gate enables, which get the period less
the insertion delay, are not timed against an early clock. Hold and the shift mode
are not timed, and nothing is routed.
