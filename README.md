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
has a case in the testbench that fails on the RTL of 1.2 (`tests/tb/README.rst`). A
review of the corrections (`doc/design_review.rst`, rows 30 to 34) found that a MISS
still counted as sent before the transmit FIFO took it, and that the timeout and backoff
could mix their old and new values for one cycle after a write. Both are corrected in the
RTL, and the other three rows in the documents. With the transmit FIFO full, a message
waiting for room can carry the node id from before a CONTROL write, and the words behind
a SHOOTDOWN can be read and applied before its SHOOTDOWN_ACK is sent (*Boleite-RTU
interface*, section *Fabric messages*; review rows 35 and 36, fixed in the documents).

The release is laid out as a new run of the flow from its sources, not as an ECO,
because the miss table gains 167 registers and spare cells hold no flop
(`runs/release_1.3.rst`). The scripts, patches and sign-off configurations of the ECOs
of 1.1 and 1.2 stay in `eco/` and `signoff/`, outside the build and CI, and run at
commit `c96f201`.

The first layout of 1.3 missed setup at SS by 9.7 ps on the paths from the fabric
reset's view in the core domain to the miss table's drain jobs, some 22 levels. The RTL
now applies that reset as the last term of those decisions, with the same function
(proved equal by the equivalence check). The clock tree stage now also reorders each scan
chain by clock leaf, which cut the hold buffers from 3,357 to 1,909 and brought the
utilization to 62.68%. The pending list holds one item, `views_check` (below).

**Release 1.3 is signed off.** `make signoff SIGNOFF_ARGS=--record` in a clean clone of
commit `e3b385c`, with an empty build folder, rebuilt the layout (368 s, the same final DEF
as this checkout's build), passed the early sign-off of the placed DEF and rebuilt the
views equal to `views/manifest.txt`. The sign-off command ended `SIGNOFF PASS
boleite_rtu: 29 passed; not applicable: frozen, antenna, levels, faults, record` in
6,273 s, with 3.3 ps of setup at SS (the translated ports' ready inputs into the output
skid buffers) and 1.3 ps of hold. Its record is in `runs/signoff.csv`, and excerpts of its
report are in `runs/release_1.3.rst`. The project's own checks that follow in `make
signoff` passed, each with its refusal case, but for the equivalence proof's refusal case,
whose gate flip had no twin for the cell that synthesis now puts before `fab_tx_valid`.
That case was mended in `4a16345` and then passed in the same clone. The one item in
`signoff/pending`, `views_check`, is a check of the hand-off views that CI runs and
`make signoff` does not.

![Routed layout of release 1.3](doc/layout_routed.png)

The picture is the routed design built from the sources of commit `5a50432` and landed
with its views in `e3b385c`: the ten cache and payload macros along the north edge as
five face-to-face pairs, the link and FIFO macros on the south edge, the logic band below
the macro row. `doc/congestion.png` shows the fullest routing layer of each gcell against
its capacity (`make picture`). The layout figures below are from that layout, in this
checkout's build at 8 threads.

| Target | Specification | Measured (layout of `e3b385c`) | Run |
|---|---|---|---|
| Throughput, all hits, lanes in different banks | at least 1,980 per 1,000 cycles | 2,000 | bench `workload`, `make bench` |
| Hit latency, uncontended | at most 6 cycles | 6 | bench `latency`, same run |
| Distinct-page misses at a 1.0 us round trip | at least 0.9 per us per entry | 39.1 per us with 40 entries (0.98) | bench `missrate`, same run |
| Cells at synthesis | about 78,000 | 80,229 (19,907 registers) | `make synth` |
| Setup at SS, 5% OCV, both modes | slack at least 0 | +3.3 ps (sign-off); clk_core +5.9 ps, clk_fab +47.9 ps, crossings +68.6 ps, shift +2,599 ps (flow timing) | sign-off slack check; `make final` |
| Hold at SS and FF, both modes | slack at least 0 | +1.3 ps (sign-off); +0.4 ps at FF on clk_core, +4.0 ps on clk_fab (flow timing) | same |
| Insertion delay, clk_core / clk_fab | at most 380 ps in each domain and region | 316.1 / 218.9 ps at SS, 246.9 / 166.7 at TT, 211.2 / 139.1 at FF | `make clock-corners` |
| Skew of the registers, clk_core (all regions together) / clk_fab | at most 60 ps | 26.5 / 17.9 ps at SS, 23.3 / 13.9 at TT, 24.5 / 12.2 at FF | same run |
| Idle power | at most 15% of sustained full-load standard-cell power | 12.9% (6.90 mW idle against 53.60 mW sustained, typical corner) | `make idle-power` |
| SLVT share | at most 32% of instances | 18.0% of 91,095 standard cells | `flow/check_slvt.py` |
| Outline | 3:2 at 62% utilization | die 273.376 x 182.250 um, 62.68% after routing (fixed outline, limit one point) | `make check-outline` |
| Routing layers | M1 to M7 | signal routing M2 to M7, supply pins on M7 | `make final` |
| Router DRC, global-route overflow | none | 0 violations; no overflow against the real track capacity (375 tracks over the adjusted capacity, on edges with free tracks) | `make final` |
| Scan shift through every chain, routed netlist | every chain | 16 chains, 19,907 flops, at the lengths of `tests/scan/lengths_1.3.txt` | `make scan-shift` |
| Control outputs known after reset (four states) | no X | all eight known, RTL and routed netlist | `make reset-check reset-check-netlist` |
| Equivalence of the routed netlist with the RTL | proved | proved in three jobs (RTL, gating, layout) | `make equivalence` |
| Mutation check | 26 of 30 and 14 of 20 caught | 27 of 30 and 17 of 20 | sign-off mutants check, CI function run |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all eleven written; committed views and manifest from this layout. **Open**: the timing views differ from the block by up to 5.8 ps on three request inputs, against the view check's 2 ps (`signoff/pending`, `views_check`) | `make views-commit`, `make views-check` |

The macros have a typical-only view and are derated 10%, so every figure on a path
through them, and the power figures that include them, are estimates. The macro clock
pins are not held to the skew limit, which the tree sets for the registers: the four
bank 1 macros spread over 52 ps at SS.

Known weaknesses of 1.3:
- Three inputs, `req1_data[118]`, `[119]` and `[121]`, have no port buffer, because
  timing-driven placement buffered them first. Each presents 14 to 17 fF of wire, and the
  timing views differ from the block there by up to 5.8 ps. A flow change that adds their
  buffer closed this in a trial and is not landed (`runs/release_1.3.rst`).
- The margins are thin: 3.3 ps of setup (the translated ports' ready inputs) and 1.3 ps
  of hold in the sign-off, +5.9 ps and +0.4 ps in the flow's timing.
- A last replay accepted before its fill's write is not reached from the ports by the
  merge run, and the tests of design review row 34 (the message model with recalls, an
  agent that holds one answer across 16 MISSes) were not run. Nor were the tests of rows
  35 and 36: the node id of a message that waits for a full transmit FIFO across a
  CONTROL write, and the words read behind a SHOOTDOWN whose SHOOTDOWN_ACK waits for one.
- The bench's check of a transfer cut by a fabric reset sweeps the fall at four clk_core
  phases of 640 ps; other periods and a core reset during a cut transfer are not run.
- The backoff-0 case is bounded at the ports by a port event plus 20 cycles, so a resend
  delayed up to that bound would pass. Whether a MISS sent before a retry-limit write
  keeps its old limit is not checked.
- The earlier weaknesses remain: not run are the release-table probes inside the reset
  windows on 1.0 and 1.1, and a transfer whose core-busy view rises in its wait states;
  the timing views cannot hold the clock reconvergence credit of the outputs.

CI (`bash .ci/run`, which runs `make ci`) passed from a clean clone of commit `657ae43`
in 23 minutes 26 seconds, with 25 steps passed, 0 failed and 1 open (`views_check`,
listed in `signoff/pending`). The runs of `987b2fe` (after the sign-off run above, in
21 minutes 51 seconds) and of `7b2620e` (beside it) gave the same verdicts; the commits
after `987b2fe` change only documents. Its function run caught 27 of
30 and 17 of 20 mutants. The run of `b181b48`, before `views_check` was listed, failed
that step alone.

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
