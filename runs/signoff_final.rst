Whole sign-off of the final layout
==================================

The sign-off command was run in full on the routed design of commit ``68cd5de``
(40 entries, fine clock gates, M7 supply straps 5.4 um apart, the test pins repaired
for slew), as ``signoff run signoff/boleite_rtu.toml -j 4``. It took about 80 minutes
beside other runs.

Passed: lock, size, design, structure, equiv, placement, crossings, lvs, grid,
coverage, parasitics, electrical, slack, corners, power, macros, ir, routing, gatesim
and drc.
Timing in both modes at every corner, from the slack check's reports (ns)::

   func  SS setup 0.0208  hold 0.0203
   func  TT setup 0.1039  hold 0.0126
   func  FF setup 0.1401  hold 0.0069
   shift SS setup 2.6077  hold 0.0203
   shift FF setup 2.7860  hold 0.0069

The static IR drop is 8.8 mV (1.26%) on VDD and 8.3 mV (1.19%) on VSS, fed over 49
and 50 M7 pin shapes. Before the FIFO macros' own straps and the denser M7 straps it was
37.7 mV (5.38%), and 16.6 mV (2.37%) with the macro straps alone.

Failed or open::

   FAIL  bench     fail clock/scan_clk: period_ns is null; the runs applied 4.0 ns
   OPEN  mutants   fail all: 76.667 % (at least 85), 23 of 30 caught
                   fail control: 60 % (at least 70), 12 of 20 caught

The bench item came from the random run, which now keeps scan_clk running at 4 ns in
func mode to catch a mutant of the clock mux; the design description gave scan_clk no
period. It was given 4.0 ns in commit ``a70d156``, and the bench check of the CI run of
that commit passes 17 of 17 items. The mutation check stays open with its survivors
listed in the testbench README.

The run ended ``SIGNOFF FAIL boleite_rtu (not signed off): 21 passed; failed: bench,
rtl, clocks, sdc, constrained, exceptions, record; open: mutants``. The other errors::

   ERROR rtl          error run: read_slang: these cells are in no Liberty file and no
                      [[macro]]: $mem_v2
   ERROR sdc          error run: openroad had not finished after 60 minutes (patience = 3
                      triples every time-out)
   ERROR record       error run: runs/signoff.csv has no row for boleite_rtu

Yosys's memory mapping, which the rtl check uses, refuses ``u_output.port_word`` and
``u_output.skid_word`` ("write clock 1 is incompatible with other clocks"): each is an
unpacked array of two lanes, and each lane is now written under its own clock gate. A
packed declaration would avoid the memory, but it is an RTL change after freeze and was
not made in this pass. The clocks, sdc, constrained and exceptions checks share one
timing audit, which ran past its time-out with the CI run, the project's checks and an
equivalence search on the machine at the same time; on the layout of ``99db1fb`` it
passed within the run. ``patience = 3`` is now set, and a rerun of those four checks was
started. The record item needs a whole run made with ``--record``.
