# Boleite-RTU

Boleite-RTU is the network-side remote translation unit of a supercomputer NIC. Remote
puts and gets arrive on two 128-bit request ports with virtual addresses, are looked up
in a 2,048-entry, 4-way translation cache in two banks, and leave translated on two
ports. Misses are held in a 40-entry miss table, their requests are parked in per-page
pending lists, and one MISS per page goes over the fabric to a shared translation agent,
which answers with fills and revokes translations with shootdowns. The block is one flat
level in ASAP7 at 1.5625 GHz (640 ps), with 18 SRAM macros, two asynchronous clocks
(clk_core and clk_fab) and a scan clock.

## Release 1.3

Release 1.3 corrects eight faults of release 1.2 at the ports: a SHOOTDOWN of scope 3
acted as a page scope, a backoff or TIMEOUT of 0 waited for the 20-bit timer to wrap,
attempt tags came back within 8 MISSes of an entry, a configuration transfer cut by
`rst_fab_n` could end with OKAY and no effect (or ERROR and an effect), a MISS waiting
for the JOIN_ACK already counted as sent, a lowered retry limit gave 16 more resends, a
FILL read just before a SHOOTDOWN of another page was dropped, and a lookup just ahead of
its page's fill could allocate the page again. Each correction is listed in
`doc/release_notes.rst` and specified in the interface and the specification, and each
has a case in the testbench that fails on the RTL of 1.2 (`tests/tb/README.rst`).

The release is laid out as a new run of the flow from its sources, not as an ECO,
because the miss table gains 136 registers and spare cells hold no flop
(`runs/release_1.3.rst`). The sources of 1.1 and 1.2 were first brought into `rtl/`,
`constraints/` and the benches. The scripts, patches and sign-off configurations of the
ECOs of 1.1 and 1.2 stay in `eco/` and `signoff/`, outside the build and CI, and run at
commit `c96f201`.

**Release 1.3 is not signed off.** Its layout misses setup at SS on clk_core by 9.7 ps in
the flow's own timing, on the paths from the fabric reset's view in the core domain
(`u_reset_link.core_seen_q`) to the miss table's drain jobs. The miss stands in
`signoff/pending` (`routed_slack`, `boleite_rtu:slack`, and `eco_case`, whose after-check
reads the same paths). The first run of the corrected sources had met these paths with
+12.5 ps, but its routed netlist failed the four-state reset check, and the change that
set the slave's state at power-up moved the layout. Four changes of the flow's settings
and three sizing passes in the ECO stage did not close it. A review of the corrections
(`doc/design_review.rst`, rows 30 to 34) found one serious and four minor open cases, the
serious one being that a MISS counts as sent when it enters the fabric engine's transmit
word, so a MISS held there by a full FIFO or a fabric reset handshake can time out.

`make signoff SIGNOFF_ARGS=--record` was started in a clean clone of commit `bca51ad`
with an empty build folder. Its first three steps passed: the layout (1,190 s, the same
final DEF as this checkout's build), the early sign-off of the placed DEF (538 s), and
the rebuilt views, all eleven equal to `views/manifest.txt` (120 s). The whole sign-off
command on `signoff/boleite_rtu.toml` was still running when this README was written.
Of its checks, lock, rebuilt (6 of 6), size, design (14 of 14), structure (7 of 7), equiv
(6 of 6), crossings (10 of 10), grid (7 of 7), lvs (7 of 7) and placement (4 of 4) had
passed, with frozen and antenna not applicable, and later bench (17 of 17), coverage (3 of
3), electrical (13 of 13), parasitics (3 of 3), corners (11 of 11), power (4 of 4), rtl (7 of
7), ir (2 of 2), macros (15 of 15) and routing (6 of 6) passed. Its slack
check read the setup miss on its own extracted wires as 35 of 36 items, open under the
pending row: -4.0 ps at SS in func mode, from `u_reset_link.core_seen_q` to
`u_miss_table.answer_ready`, 4 of 42,033 endpoints missing by 9.9 ps in all. Its verdict, the DRC, gate-level, mutation and
constraint-audit checks and the own checks after it are not yet known, so no figure of
this table comes from the sign-off command.

![Routed layout of release 1.3](doc/layout_routed.png)

The picture is the routed design of commit `bca51ad`: the ten cache and payload macros
along the north edge as five face-to-face pairs, the link and FIFO macros on the south
edge, the logic band below the macro row. `doc/congestion.png` shows the fullest routing
layer of each gcell against its capacity (`make picture`). Every layout figure below is
from that layout, rebuilt in a clean clone by `make signoff`, whose hand-off views equal
`views/manifest.txt`.

| Target | Specification | Measured (layout of `bca51ad`) | Run |
|---|---|---|---|
| Throughput, all hits, lanes in different banks | at least 1,980 per 1,000 cycles | 2,000 | bench `workload`, CI function run |
| Hit latency, uncontended | at most 6 cycles | 6 | bench `latency`, same run |
| Distinct-page misses at a 1.0 us round trip | at least 0.9 per us per entry | 39.1 per us with 40 entries (0.98) | bench `missrate`, same run |
| Cells at synthesis | about 78,000 | 79,596 (19,879 registers) | `make synth` |
| Setup at SS, 5% OCV, both modes | slack at least 0 | **missed**: clk_core -9.7 ps (TNS -79 ps), clk_fab +48.3 ps, crossings +86.6 ps, shift +2,531 ps, flow timing; -4.0 ps on 4 endpoints in the sign-off slack check | `make final`; sign-off slack check in the clean clone |
| Hold at SS and FF, both modes | slack at least 0 | +20.2 ps at SS, +6.6 ps at FF (flow timing) | `make final` |
| Insertion delay, clk_core / clk_fab | at most 380 ps in each domain and region | 301.7 / 219.3 ps at SS, 231.6 / 170.0 at TT, 198.1 / 144.4 at FF | `make clock-corners` |
| Skew of the registers, clk_core (all regions together) / clk_fab | at most 60 ps | 23.4 / 17.7 ps at SS, 21.4 / 12.6 at TT, 24.2 / 12.8 at FF; 11.6 to 23.4 ps within each region at SS | same run |
| Idle power | at most 15% of sustained full-load standard-cell power | 13.4% (7.20 mW idle against 53.60 mW sustained, typical corner) | `make idle-power` |
| SLVT share | at most 32% of instances | 17.7% of 93,357 standard cells | `flow/check_slvt.py` |
| Outline | 3:2 at 62% utilization | die 273.376 x 182.250 um, 62.95% after routing (fixed outline, limit one point) | `make check-outline` |
| Routing layers | M1 to M7 | signal routing M2 to M7, supply pins on M7 | `make final` |
| Router DRC, global-route overflow | none | 0 violations, 12 tracks on 12 gcell edges before detailed routing | `make final` |
| Scan shift through every chain, routed netlist | every chain | 16 chains, 19,879 flops, at the lengths of `tests/scan/lengths_1.3.txt` | `make scan-shift` |
| Control outputs known after reset (four states) | no X | all eight known, RTL and routed netlist (AHB outputs from core cycle 11 in the netlist) | `make reset-check reset-check-netlist` |
| Equivalence of the routed netlist with the RTL | proved | proved in three jobs (RTL, gating, layout) | `make equivalence`, CI |
| Mutation check | 26 of 30 and 14 of 20 caught | 27 of 30 and 17 of 20 | CI function run |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all eleven written and equal to the manifest in the clean clone; committed views equal the rebuilt ones | `make views-verify`, CI `signoff_views` |

The macros have a typical-only view and are derated 10%, so every figure on a path
through them, and the power figures that include them, are estimates. The macro clock
pins are not held to the skew limit, which the tree sets for the registers: the four
bank 0 macros spread over 108 ps at SS.

Known weaknesses of 1.3, besides the setup miss and the open review rows:
- The margin of clk_core is now within the spread that placement gives (+12.5 to -9.7 ps
  over runs of nearly the same sources), and the paths from `core_seen_q` have some 22
  levels.
- The bench's check of a transfer cut by a fabric reset sweeps the fall at four clk_core
  phases of 640 ps; other periods and a core reset during a cut transfer are not run.
- The backoff-0 case is bounded at the ports by a port event plus 20 cycles, so a resend
  delayed up to that bound would pass. Whether a MISS sent before a retry-limit write
  keeps its old limit is not checked.
- Mutation survivors 9, 15, 17, 94, 98 and 104 of the new draw match survivors of earlier
  draws with the reasons in `tests/tb/README.rst` (clock gate enables seen only by the
  clock probes, reset handshake terms that the synchronized hold covers, a replacement
  write that writes the state it read); no better test was written for them.
- The earlier weaknesses remain: not run are the release-table probes inside the reset
  windows on 1.0 and 1.1, and a transfer whose core-busy view rises in its wait states;
  the timing views cannot hold the clock reconvergence credit of the outputs.

CI (`bash .ci/run`, which runs `make ci`) passed from a clean clone of commit `e90d9e6`
in 34 minutes 12 seconds, with 24 steps passed, 0 failed and 2 open (`routed_slack` and
`eco_case`, listed in `signoff/pending`). It shared the machine with the `make signoff`
run above, and its function lane (2,044 s, mutants 2,040 s of it) set its length. An
earlier CI run of `bca51ad`, before `eco_case` was listed, failed that step alone.

## Earlier releases

| Release | Change | Layout | Sign-off | Scripts |
|---|---|---|---|---|
| 1.0 | the design | routed design of `8dc9415` | `SIGNOFF PASS boleite_rtu`, 29 passed (record), 30 passed (release) | this tree, up to `c96f201` |
| 1.1 | TX_PARITY_COUNT at 0x03C | ECO on the 1.0 layout, `da824ec` | `SIGNOFF PASS tx_parity_count`, 30 passed; release run of `07b4e3d` 31 passed | `eco/`, at `c96f201` |
| 1.2 | a write to a read-only register gets ERROR | metal-only ECO on the 1.1 layout, `1e7c8d8` | `SIGNOFF PASS read_only_error`, 30 passed; release run of `1c2dca8` 31 passed | `eco/1.2/`, at `c96f201` |

Their figures are in `doc/release_notes.rst` and in the history of `runs/signoff.csv`,
and their run records in `runs/`. The README of commit `c96f201` describes them in full.

## Using it

The sign-off tool this project needs is the machine's `signoff` command (version 1.6d);
only its `SIGNOFF PASS` is a sign-off. The synthesis, layout, simulation and equivalence
tools and the steps each runs are listed in `tools/README.rst`. Verilator, Yosys, Python 3
with docutils, and KLayout for the pictures and the GDS are also used.

The test command, which CI runs, is

    make ci

It runs three lanes side by side (`tests/ci.sh`), each in its own order, and a step that
reads another lane's result waits for it:
- Function: `signoff run signoff/boleite_rtu.toml --only
  lock,design,bench,mutants,coverage -j 8`.
- Layout: the full design through synthesis, placement, the clock tree, routing, the ECO
  stage and the final stage to GDS.
- Checks:
  - builds the documents and the netlist synthesized without fine gates for the proof;
  - checks the reference model against the case files;
  - runs the lanes themselves with stand-in tools in a scratch copy
    (`tests/cases/ci_refuses.sh`), which must fail when a step fails and when a lane
    dies before its verdict;
  - runs the unit testbenches;
  - holds the placed design to the floorplan and scan targets, and runs `signoff run
    --early` on its DEF;
  - holds the routed design to non-negative slack in both modes, to the insertion and
    skew limits and to the SLVT share;
  - runs the ECO stage's planted hold case;
  - writes the hand-off views and holds them to the committed ones and to the block's
    own port timing;
  - proves the RTL equal to the routed netlist.

Each of the project's own checks is also seen to refuse a bad input, in CI or in `make
signoff`. CI ends on a line with the passed and failed counts. A step whose input failed
is not run and counts as failed, a step listed in `signoff/pending` counts as open, and
the count of verdicts must equal the count of steps (26).

`make signoff` rebuilds the routed design and its views, runs `signoff run --early` on
its placed DEF, compares the views with `views/manifest.txt`, runs the whole `signoff run
signoff/boleite_rtu.toml -j 4` (with `SIGNOFF_ARGS=--record` or `SIGNOFF_ARGS=--release`;
the command takes the two only in separate runs) and then the project's own checks
(clock tables at SS, TT and FF, SLVT share, outline, scan shift at the specified chain
lengths, the four-state reset check of the RTL and of the netlist, idle power, the
equivalence proof), each with its refusal case. `make views` writes the hand-off views
into `build/flow/views` (`views/README.rst`), `make views-commit` copies them into
`views/`, and `make views-verify` rebuilds them against `views/manifest.txt`. Other
targets: `make bench` (the twelve testbench runs in Verilator), `make unit`, `make model`
(protocol model checks, outside CI), `make synth`, `make place`, `make final`, `make
eco-case`, `make equivalence`, `make picture`.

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
| `flow/` | Layout stages, floorplan, spare cells, ECO stage, views and checks, with their settings |
| `views/` | Committed hand-off views (abstract, timing views, resolved constraints) and the manifest of release 1.3; `views/1.1/` and `views/1.2/` hold those of the ECO layouts |
| `tools/` | Everything that names the team's tools |
| `eco/` | Patches and scripts of the ECO of release 1.1, and in `eco/1.2/` those of the metal-only ECO of release 1.2, which run at commit `c96f201` |
| `signoff/` | Sign-off configuration of the design (`boleite_rtu.toml`), those of the 1.1 and 1.2 ECOs, the locked limits, and the pending list |
| `doc/` | Specification, interface, unit interfaces, integration notes, release notes and design review |
| `runs/` | Table of runs, a record of each run that decided something, and the sign-off record |
