# Boleite-RTU

Boleite-RTU is the network-side remote translation unit of a supercomputer NIC. Remote
puts and gets arrive on two 128-bit request ports with virtual addresses, are looked up
in a 2,048-entry, 4-way translation cache in two banks, and leave translated on two
ports. Misses are held in a miss table, their requests are parked in per-page pending
lists, and one MISS per page goes over the fabric to a shared translation agent, which
answers with fills and revokes translations with shootdowns. The block is one flat
level in ASAP7 at 1.5625 GHz (640 ps), with 18 SRAM macros, two asynchronous clocks
(clk_core and clk_fab) and a scan clock.

![Placed layout](doc/layout_placed.png)

The picture is the detailed-placed design of commit `c7721aa` (ten cache and payload
macros along the north edge as five face-to-face pairs, the link and FIFO macros on the
south edge).

## Status

The design is **not signed off**. The RTL, the testbench and the flow through detailed
placement are complete at full size. Clock tree synthesis, routing, GDS and the full
sign-off run have not been done yet, so every layout, power, IR and final-timing target
below is open.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, all hits, lanes in different banks | at least 1,980 per 1,000 cycles | 2,000 | bench `workload`, `ff71003` |
| Hit latency, uncontended | at most 6 cycles | 6 | bench `latency`, `ff71003` |
| Distinct-page misses at a 1.0 us round trip | at least 0.9 per us per entry | 25.5 per us with 26 entries (0.98) | bench `missrate`, `ff71003` |
| Cells at synthesis | about 78,000 | 78,386 (17,919 registers) | `make synth`, `ff71003` |
| Setup, clk_core at SS, 5% OCV | slack at least 0 after routing | +22.0 ps placed, ideal clocks | `make place`, `c7721aa` |
| Setup, clk_fab at SS, 5% OCV | slack at least 0 after routing | +96.5 ps placed, ideal clocks | `make place`, `c7721aa` |
| Hold at SS and FF | slack at least 0 | not run | |
| Outline | 3:2 at 62% utilization | core 266.9 x 177.9 um, 59.9% placed | `make place`, `c7721aa` |
| Insertion delay and skew, per domain and per clk_core region | at most 380 ps and 60 ps | not run (no clock tree yet) | |
| Idle power | at most 15% of sustained full-load standard-cell power | not run | |
| SLVT share | at most 32% of instances | not measured | |
| Static IR drop | at most 2% per rail | not run | |
| Routing layers | M1 to M7 | set, not routed | |

The protocol models (`make model`) pass with every rule in force, and each rule of the
second review gives a counterexample when it is switched off (see `model/README.rst`).
The mutation check of the sign-off command is open; `signoff/pending` lists it with its
figures.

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
and scan targets, runs `signoff run --early` on the placed DEF, and proves the placed
netlist equal to the RTL. It ends on a line with the passed and failed counts. Other
targets: `make bench` (the twelve testbench runs in Verilator), `make unit`, `make model`
(protocol model checks, outside CI), `make synth`, `make place`, `make picture`.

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
