# Boleite-RTU

Boleite-RTU is the network-side remote translation unit of a supercomputer NIC. Remote
puts and gets arrive on two 128-bit request ports with virtual addresses, are looked up
in a 2,048-entry, 4-way translation cache in two banks, and leave translated on two
ports. Misses are held in a 40-entry miss table, their requests are parked in per-page
pending lists, and one MISS per page goes over the fabric to a shared translation agent,
which answers with fills and revokes translations with shootdowns. The block is one flat
level in ASAP7 at 1.5625 GHz (640 ps), with 18 SRAM macros, two asynchronous clocks
(clk_core and clk_fab) and a scan clock.

![Routed layout](doc/layout_routed.png)

The picture is the routed design of commit `68cd5de` (cells only: the ten cache and
payload macros along the north edge as five face-to-face pairs, the link and FIFO macros
on the south edge, the logic band below the macro row).

## Status

The design is **not signed off**. The whole sign-off command was run on the routed
design of commit `68cd5de` (`signoff run signoff/boleite_rtu.toml -j 4`, both modes, SS, TT
and FF, extracted parasitics); its verdict was SIGNOFF FAIL with 21 checks passed. Failed: bench
(scan_clk had no period in the design description, fixed in `a70d156`, whose CI bench check
passes), rtl (the check's reader cannot map the output stage's two-lane word arrays, each
lane written under its own gated clock), clocks, sdc, constrained and exceptions (their
common timing audit ran past its 60-minute time-out while other runs loaded the machine;
`patience = 3` is now set) and record; open: mutants. Each stands in `signoff/pending`
with its figure, and `runs/signoff_final.rst` has the report's lines.

The RTL is frozen at commit `7d72caf`; the outline was fixed from a routed run of that
RTL (`doc/plan.rst`, floorplan section). One change followed the freeze: commit `9d33f2f`
declares the per-lane gated port and skid words packed, because the sign-off rtl check
could not map them as unpacked arrays (`doc/plan.rst`, RTL freeze). Layout figures below are from the routed design
of commit `68cd5de`, which `make final` rebuilds exactly at eight threads.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, all hits, lanes in different banks | at least 1,980 per 1,000 cycles | 2,000 | bench `workload`, `7d72caf` |
| Hit latency, uncontended | at most 6 cycles | 6 | bench `latency`, `7d72caf` |
| Distinct-page misses at a 1.0 us round trip | at least 0.9 per us per entry | 39.2 per us with 40 entries (0.98) | bench `missrate`, `7d72caf` |
| Cells at synthesis | about 78,000 | 78,068 (19,657 registers) | `make synth`, `7d72caf` |
| Setup at SS, 5% OCV, both modes | slack at least 0 | +20.8 ps (func), +2,607.7 ps (shift) | `signoff run`, slack check, `68cd5de` |
| Hold at SS, TT and FF, both modes | slack at least 0 | +20.3, +12.6 and +6.9 ps in both modes | same run |
| Slew, capacitance, a buffer at every port | within Liberty and SDC limits | 13 of 13 items pass | same run, electrical check |
| Static IR drop | at most 2% per rail | 1.26% on VDD (8.8 mV), 1.19% on VSS (8.3 mV), at the FIFO macros (estimate, assumed macro power) | same run, ir check |
| DRC, LVS | none beyond a stock block's | DRC 3 of 3 items pass; LVS 7 of 7 items pass | same run |
| Clock-domain crossings | every crossing listed and built to its scheme | 9 of 9 items pass | same run |
| Coverage | 90% of lines and branches | 3 of 3 items pass | same run |
| Mutation check | 26 of 30 and 14 of 20 caught | **23 of 30 and 12 of 20**, open | `signoff run`, mutants check, `a70d156` (CI) and `68cd5de` |
| Insertion delay, clk_core / clk_fab | at most 380 ps in each domain and region | 318.8 / 204.9 ps at SS, 246.0 / 159.6 at TT, 208.7 / 135.6 at FF; every region within 318.8 ps | `make clock-corners`, `68cd5de` |
| Skew, clk_core (all regions together) / clk_fab | at most 60 ps | 34.2 / 13.0 ps at SS, 26.7 / 12.2 at TT, 24.5 / 11.7 at FF; 11.3 to 30.4 ps within each region at SS | `make clock-corners`, `68cd5de` |
| Idle power | at most 15% of sustained full-load standard-cell power | 12.9% (6.80 mW idle against 52.60 mW sustained, typical corner) | `make idle-power`, `68cd5de` |
| SLVT share | at most 32% of instances | 18.8% of 89,584 standard cells | `flow/check_slvt.py`, `68cd5de` |
| Outline | 3:2 at 62% utilization | die 273.376 x 182.250 um (49,822.8 um2), 62.27% after routing | `make check-outline`, `68cd5de` |
| Routing layers | M1 to M7 | signal routing M2 to M7, supply pins on M7 | `make final`, `68cd5de` |
| Router DRC, global-route overflow | none | 0 violations, global-route overflow of 6 tracks on 6 gcell edges before detailed routing | `make final`, `68cd5de` |
| Scan shift through every chain, routed netlist | every chain | 16 chains, 19,657 of 19,657 flops traced and shifted | `make scan-shift`, `68cd5de` |
| Control outputs known after reset (four states) | no X | all eight known within 7 core cycles of the release, RTL and routed netlist | `make reset-check reset-check-netlist`, `68cd5de` |
| Equivalence of the routed netlist with the RTL | proved | routed netlist proved equal to the synthesized one, register by register; the RTL against the clock-gated synthesized netlist is **inconclusive** (no relation found in 3,581 s), open | routed netlist proved equal to the synthesized one, register by register; the RTL against the clock-gated synthesized netlist is **inconclusive** (no relation found in 3,581 s), open_RUN |

The macros have a typical-only view and are derated 10%, so every figure on a path through
them, and the power and IR figures that include them, are estimates. The idle and
sustained power are measured on the routed netlist at the typical corner from 1,000 cycles
of the testbench's `idle` and `workload` runs, macros left out (`tests/power/README.rst`).
The design is one flat level, so flat timing across a hierarchy does not apply.
signoff/pending lists every open sign-off item with its figure, and `runs/` records each
run that decided something.

The protocol models (`make model`) pass with every rule in force, and each rule of the
second review gives a counterexample when it is switched off (see `model/README.rst`).

Known weaknesses: a transmitted word whose FIFO parity fails is sent as read and not
reported; some mutants change nothing at the ports or only timing by a cycle, as
`tests/tb/README.rst` explains; an index into the 40-entry miss table and the six-word
replay buffer can pass the end of its array, which no reachable state does but which the
proofs must take as any value. The miss table and the pending lists have no fine clock
gates (their regional gates stop them when idle), because their enables arrive too late
for a gate. The eqcheck job of the RTL against the clock-gated synthesized netlist ends
inconclusive, so the routed netlist is proved equal to the synthesized one and the RTL
rests on the sign-off command's own equiv and rtl checks; CI reports the job as open.
Global routing leaves an overflow of a few tracks that detailed routing clears.

## Using it

The sign-off tool this project needs is the machine's `signoff` command (version 1.6d);
only its `SIGNOFF PASS` is a sign-off. The synthesis, layout, simulation and equivalence
tools and the steps each runs are listed in `tools/README.rst`. Verilator, Yosys, Python 3
with docutils, and KLayout for the picture and the GDS are also used.

The test command, which CI runs, is

    make ci

It builds the documents, checks the reference model against the case files, runs the unit
testbenches, runs `signoff run signoff/boleite_rtu.toml --only lock,design,bench,mutants,coverage`,
takes the full design through detailed placement, holds the placed design to the floorplan
and scan targets, runs `signoff run --early` on the placed DEF, then builds the clock tree,
routes, writes the DEF and GDS, holds the routed design to non-negative slack in both modes,
the insertion and skew limits and the SLVT share, and proves the routed netlist equal to the
RTL. Each of the project's own checks is also seen to refuse a bad input. It ends on a line
with the passed and failed counts.

`make signoff` rebuilds the routed design, runs the whole `signoff run` and then the
project's own checks (clock tables at SS, TT and FF, SLVT share, outline, scan shift, the
four-state reset check, idle power), each with its refusal case. `make views` writes the hand-off views
of the routed design into `build/flow/views`: GDS, abstract LEF, netlist, SPEF and a
timing view for SS, TT and FF (one corner a session, written from the functional
constraints with their driving cells), and the constraints of both modes. Other targets:
`make bench` (the twelve testbench runs in Verilator), `make unit`, `make model` (protocol model checks,
outside CI), `make synth`, `make place`, `make final`, `make picture`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `rtu_pkg` |
| `sim/` | Behavioural models of the three macros and of the kit cells that the RTL instantiates |
| `tests/tb/`, `tests/unit/` | Top-level testbench with the fabric agent model, and unit testbenches |
| `tests/scan/`, `tests/reset/`, `tests/power/` | Scan shift, four-state reset and idle power checks |
| `tests/cases/` | Case files, their generator and the bad inputs of the checks |
| `model/` | Murphi protocol models and the Python reference model |
| `constraints/` | SDC for the functional and the scan shift modes |
| `flow/` | Layout stages, floorplan and checks, with their settings |
| `tools/` | Everything that names the team's tools |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, unit interfaces and design review |
| `runs/` | Table of runs and a record of each run that decided something |
