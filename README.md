# Boleite-RTU

Boleite-RTU is the network-side remote translation unit of a supercomputer NIC. Remote
puts and gets arrive on two 128-bit request ports with virtual addresses, are looked up
in a 2,048-entry, 4-way translation cache in two banks, and leave translated on two
ports. Misses are held in a miss table, their requests are parked in per-page pending
lists, and one MISS per page goes over the fabric to a shared translation agent, which
answers with fills and revokes translations with shootdowns. The block is one flat
level in ASAP7 at 1.5625 GHz (640 ps), with 18 SRAM macros, two asynchronous clocks
(clk_core and clk_fab) and a scan clock.

![Routed layout](doc/layout_routed.png)

The picture is the routed design of commit `99db1fb` (cells only: the ten cache and
payload macros along the north edge as five face-to-face pairs, the link and FIFO macros
on the south edge, the logic band below the macro row).

## Status

The design is **not signed off**. The RTL, the testbench and the flow to a routed
database and GDS are complete at full size, and the figures below come from the
testbench, the flow's own reports and one sign-off run of the timing checks alone. The
whole `signoff run` (extracted parasitics at every
corner, both modes, power, IR drop, DRC and LVS) has not been run yet, so every figure
that only it measures is open.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, all hits, lanes in different banks | at least 1,980 per 1,000 cycles | 2,000 | bench `workload`, `043f71e` |
| Hit latency, uncontended | at most 6 cycles | 6 | bench `latency`, `043f71e` |
| Distinct-page misses at a 1.0 us round trip | at least 0.9 per us per entry | 25.5 per us with 26 entries (0.98) | bench `missrate`, `043f71e` |
| Cells at synthesis | about 78,000 | 77,906 (17,921 registers) | `make synth`, `043f71e` |
| Setup at SS, 5% OCV, routed, functional mode | slack at least 0 | +19.3 ps by the sign-off command (flow: clk_core +12.4, clk_fab +42.7, crossings +90.4) | `signoff run --only slack,electrical,clocks`, `99db1fb` |
| Hold at SS and FF, routed, functional mode | slack at least 0 | +21.2 ps at SS, +3.1 ps at FF by the sign-off command | same run |
| Hold, shift mode | slack at least 0 | **-53 ps** at SS and FF on 105 endpoints, open | same run, `runs/signoff_timing_first.rst` |
| A buffer on every port | every switching port | **290 ports** without one, open | same run |
| Router DRC | none | 0 violations | `make route`, `99db1fb` |
| Insertion delay, clk_core (all regions) / clk_fab | at most 380 ps | 282.5 / 165.4 ps at SS | clock table of `make route`, `99db1fb` |
| Skew, clk_core (all regions together) / clk_fab | at most 60 ps | 21.3 / 12.5 ps at SS; per region 6.8 to 20.3 ps | clock table of `make route`, `99db1fb` |
| SLVT share | at most 32% of instances | 13.2% of 88,102 standard cells | `flow/check_slvt.py` on the final DEF, `99db1fb` |
| Outline | 3:2 at 62% utilization | core 266.9 x 177.9 um, 59.9% after placement | `make place`, `99db1fb` |
| Routing layers | M1 to M7 | M2 to M7 signal routing, M7 supply pins | `make final`, `99db1fb` |
| Idle power | at most 15% of sustained full-load standard-cell power | not run | |
| Static IR drop | at most 2% per rail | not run | |
| Equivalence, placed netlist against the RTL | proved | proved in functional mode, scan held off | `make equivalence`, `043f71e` |
| Mutation check | 26 of 30 and 14 of 20 caught | 26 of 30 and 15 of 20 | `signoff run --only bench,mutants`, testbench before `043f71e` |

Timing marked as the sign-off command's comes from its slack check alone, with its own
extraction; the other timing, insertion and skew figures are the flow's own reports (the
router's extraction, the SS and FF libraries). The macros are derated 10% for their
typical-only view, so every figure on a path through them is an estimate. signoff/pending
lists the open sign-off items with their figures. The clock table is measured
at SS only; the other corners come with the full sign-off run. The design is one flat
level, so flat timing across a hierarchy does not apply.

The protocol models (`make model`) pass with every rule in force, and each rule of the
second review gives a counterexample when it is switched off (see `model/README.rst`).

Known weaknesses: a transmitted word whose FIFO parity fails is sent as read and not
reported; four mutants (two clock enables stuck on, an inverted test pin of a clock gate,
a hold path of the reset handshake) change nothing at the ports, and four more change only
timing by a cycle, as `tests/tb/README.rst` explains; an index into the 26-entry miss
table and the six-word replay buffer can pass the end of its array, which no reachable
state does but which the proofs must take as any value.

## Using it

The sign-off tool this project needs is the machine's `signoff` command (version 1.6d);
only its `SIGNOFF PASS` is a sign-off. The synthesis, layout, simulation and equivalence
tools and the steps each runs are listed in `tools/README.rst`. Verilator, Python 3 with
docutils, and KLayout for the picture are also used.

The test command, which CI runs, is

    make ci

It builds the documents, checks the reference model against the case files, runs the unit
testbenches, runs `signoff run signoff/boleite_rtu.toml --only lock,design,bench,mutants`,
takes the full design through detailed placement, holds the placed design to the floorplan
and scan targets, runs `signoff run --early` on the placed DEF, proves the placed netlist
equal to the RTL, then builds the clock tree, routes, writes the DEF and GDS, and holds the
routed design to non-negative slack, the insertion and skew limits and the SLVT share. Each
of the project's own checks is also seen to refuse a bad input. It ends on a line with the
passed and failed counts. Other targets: `make bench` (the twelve testbench runs in
Verilator), `make unit`, `make model` (protocol model checks, outside CI), `make synth`,
`make place`, `make final`, `make picture`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `rtu_pkg` |
| `sim/` | Behavioural models of the three macros and of the kit cells that the RTL instantiates |
| `tests/tb/`, `tests/unit/` | Top-level testbench with the fabric agent model, and unit testbenches |
| `tests/cases/` | Case files and their generator |
| `model/` | Murphi protocol models and the Python reference model |
| `constraints/` | SDC for the functional and the scan shift modes |
| `flow/` | Layout stages, floorplan and checks, with their settings |
| `tools/` | Everything that names the team's tools |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, unit interfaces and design review |
| `runs/` | Table of runs and a record of each run that decided something |
