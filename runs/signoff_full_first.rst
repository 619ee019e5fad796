First whole sign-off run
========================

The sign-off command was run in full on the routed design of commit ``99db1fb``
(26 entries, no fine clock gates), as ``signoff run signoff/boleite_rtu.toml -j 4``,
with the power window of the sustained workload added to the configuration. It is
the first run of every check on this design, and it decided most of the work that
followed.

Passed: lock, size, design, equiv, placement, lvs, grid, coverage, bench,
parasitics, corners, routing, power, macros, rtl and gatesim. The coverage check
found 90% of lines and branches reached without any exclusion.

Failed, from the report::

   FAIL  structure   fail unread_input: 13 unread inputs not listed under [[allow]]:
                     ahb_htrans[0], ahb_hwdata[20], ahb_hwdata[21] and 10 more
   FAIL  crossings   fail unlisted/func: 2521 crossings with no [[crossing]] entry
   OPEN  electrical  fail port_buffers: 290 ports meet logic with no buffer or pad
   OPEN  slack       fail hold/shift/FF: -0.053255 ns, 105 of 37626 endpoints miss
                     fail output_hold/shift/FF: -0.013279 ns, 161 of 440 endpoints miss
   FAIL  ir          fail drop/VDD: 5.3801 % (at most 2), 37.7 mV at u_fab_rx.u_ram1.u_macro
                     fail drop/VSS: 5.0143 % (at most 2), 35.1 mV at u_fab_tx.u_ram1.u_macro

Diagnosis and fixes:

- The configuration slave stores 20 bits of write data and needs no SEQ/NONSEQ
  distinction, so the 13 inputs are listed under ``[[allow]]`` with that reason.
- The crossings got their entries: the four Gray pointers, the configuration
  toggles and the reset handshake as synchronizers, the configuration words as
  qualified by their toggles, and the two reset pins.
- The flow now puts ``buffer_ports`` on every port before repair.
- The shift-mode hold misses were the crossings and reset pins, which become scan
  clock paths between a short fabric tree and a long core tree. Every stage from the
  clock tree on now opens both modes at both corners as four scenes, so repair fixes
  shift hold together with functional timing.
- Only the six FIFO macros passed 14 mV. The worst standard cell dropped 7.8 mV. The
  current report shows each FIFO macro fed along its thin M4 pin bars from the one
  core strap that crossed it and the straps beside it. The FIFO macros now have a
  grid of their own with M5 straps every 1.08 um.

The drc, mutants and clocks checks of this run were still running when the layout
was rebuilt with the fixes above, so their results belong to the next run.
