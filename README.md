# Boleite-RTU

Boleite-RTU is the network-side remote translation unit of a supercomputer NIC. Remote
puts and gets arrive on two 128-bit request ports with virtual addresses, are looked up
in a 2,048-entry, 4-way translation cache in two banks, and leave translated on two
ports. Misses are held in a 40-entry miss table, their requests are parked in per-page
pending lists, and one MISS per page goes over the fabric to a shared translation agent,
which answers with fills and revokes translations with shootdowns. The block is one flat
level in ASAP7 at 1.5625 GHz (640 ps), with 18 SRAM macros, two asynchronous clocks
(clk_core and clk_fab) and a scan clock.

## Release 1.2

Release 1.2 answers a word write to ID (0x000), STATUS (0x010) or CAPABILITY (0x038) with
the two-cycle ERROR response and changes nothing; releases 1.1 and 1.0 ignored such a
write and answered OKAY (*Boleite-RTU interface*, section *Configuration registers*). It
is made as a metal-only ECO on the routed, filled layout of release 1.1, from the spare
cells that release 1.0 placed: `make spare-final` applies the patches of 1.1 and then
those in `eco/1.2/` to a copy of the released sources, synthesizes it with the release's
settings, finds the changed registers and their cones as 1.1 did (`eco/cone.py`), gives
one net of that cone a new driver (`eco/1.2/rectify.py`), maps it onto the spare types
(`tools/spare_map.tcl`), chooses the nearest spares (`eco/1.2/spare_place.py`), rewires
the 1.1 database (`eco/1.2/rewire.tcl`) and routes only the changed nets on M2 to M4 in
a session in which every other net is held as a special net (`eco/1.2/route.tcl`). `rtl/`,
`tests/tb/` and the patches of 1.1 are unchanged, and 1.0 and 1.1 still rebuild to their
manifests (`make views-verify`, `make eco-views-verify`).

Release 1.2 is **signed off** on the ECO layout built from commit `1e7c8d8`. The whole
sign-off command on its configuration (`signoff run signoff/read_only_error.toml -j 4
--record`, started on commit `fac30f9` in this checkout, 74 minutes) ended

    SIGNOFF PASS read_only_error: 30 passed; not applicable: antenna, levels, faults, record

and its 23 main figures stand under `read_only_error` in `runs/signoff.csv` (commit
`d3b812f`).

The release run, `make signoff SIGNOFF_ARGS=--release` in a clean clone of commit
`1c2dca8` with an empty build folder, took 3 hours 31 minutes and passed all 21 of its steps. It
rebuilt the layout of 1.0 (its hand-off files equal to `views/manifest.txt`), the ECO of
1.1 (equal to `views/1.1/manifest.txt`) and the metal-only ECO of 1.2 (equal to
`views/1.2/manifest.txt`, the layout that was recorded), and the sign-off command on the
configuration of 1.2 with `--release` ended, after 8,475 s,

    SIGNOFF PASS read_only_error: 31 passed; not applicable: antenna, levels, faults

with the record check passing 25 of 25 items. Every figure in the table below came out
the same in that run: setup +12.399 ps, hold +5.776 ps, 0 cells added, removed, resized or
moved, 18 nets rerouted, nothing changed from V4 up, mutants 26 of 30 and 16 of 20 with
the survivors of 1.1, 186.79 mW. Its own steps passed with their refusal cases: clocks per
region and corner, outline 62.54% at 1.5000, SLVT 20.5%, scan shift of the 16 chains at
the lengths of 1.1 (and the altered length refused), the four-state reset check of the
patched RTL and the netlist, idle power 12.9%, the mask list and the spare inventory
equal to the committed ones (and 1.0 against 1.1 refused for its base layers), and the
proofs of 1.2 and 1.1 with the refusal cases of 1.2, 1.1 and 1.0. A first release run on
`88da75a`, before the bench change of `1c2dca8`, had also passed its 21 steps (sign-off
8,218 s, the same figures). Nothing is on the pending list.

| Item | Result (ECO layout of `1e7c8d8`) |
|---|---|
| Setup, sign-off, worst of SS, TT, FF | +12.4 ps at SS (`u_config.counter_q[4]`, the counter of 1.0 that is also the worst path of 1.1 at +12.5 ps) |
| Hold, sign-off | +5.8 ps at FF (5.776 ps; 1.1: 5.8 ps) |
| New paths, flow timing at SS | +61.5 ps to `state_q[0]`, +66.0 ps to `hresp_q`; clk_core +8.2 (1.1: +8.3), clk_fab +44.1 (+44.1), crossings +33.3 ps (+50.5) |
| Frozen check against the 1.1 layout | ports, pins, pin order, outline, placement, base layers, clock tree and every layer from V4 up unchanged; nothing under `except` |
| Cells added, removed, resized, moved | 0, 0, 0, 0; 7 spare cells used, 18 nets rerouted |
| Mask list against 1.1 (`doc/masks_1.2.txt`) | M2, V1, V2, M3, V3 and M4 differ; every base layer, M1 and V4 up equal |
| Equivalence of the patched RTL with the ECO netlist (`make spare-equivalence`) | RTL, gating and layout jobs EQUIVALENT; the refusal case (`make spare-equivalence-bad`) refused |
| Bench, gate-level runs, mutants on the patched RTL (the same in the release run of `1c2dca8`) | 12 runs pass, workload 2,000 per 1,000 cycles, latency 6, 39.2 misses per us; mutants 26 of 30 and 16 of 20, survivors those of 1.1 |
| Power (TT, workload), IR drop | 186.8 mW; VDD 1.26%, VSS 1.19% |
| Own checks on the ECO layout (`make spare-checks spare-scan-shift spare-reset-check spare-idle-power` in this checkout) | scan shift of 16 chains, 19,740 flops, at the lengths of 1.1; reset of RTL and netlist; idle power 12.9% (limit 15%); clocks per region and corner; SLVT 20.5%; outline 62.54% at 1.5 |

The testbench patch (`eco/1.2/tb.patch`) adds eleven checks of the refused writes, the
reads, every read-write register and counter, back-to-back transfers and the cycles
after each reset; on the RTL of 1.1 seven of them fail (47 failed checks). Since commit
`1c2dca8` it also checks the cycle in which each ERROR starts in and after a reset (the
first cycle after the address phase at the first clk_fab edge after `rst_fab_n` rises,
the second in and after a core reset) and, after each fabric reset, that the first read
taken with `fab_rx_ready` high gets OKAY. No mutant of the sign-off draw lies in the new
decode term. The review of the change found four faults in the interface text and none
in the RTL (`doc/design_review.rst`, rows 25 to 28), and all four were fixed in the
specification. Row 29, found while those bench checks were written, is a fifth fault of
the text, present since 1.0: after a fabric reset, transfers can get ERROR until the FIFO
reset handshake ends, which *Resets at the ports* did not say. It is fixed in the
specification, and the RTL is unchanged. `runs/eco_1.2.rst` records the ten tries, and
`doc/release_notes.rst` the release. The picture marks the seven used spares in red, the
rerouted nets in green and the spares left in blue (`make spare-picture`), with a close
view of the changed corner in `doc/layout_eco_1.2_detail.png`.

![ECO layout of release 1.2](doc/layout_eco_1.2.png)

CI (`bash .ci/run`, which runs `make ci`) passed from a clean clone of `e025ad6` in 16
minutes 43 seconds: 30 steps passed, 0 failed. That run shared the machine with the
`make signoff` run of `c696641` below. Alone, the CI of `45ead14` (29 steps, without the
lanes' own refusal case) took 17 minutes 46 seconds. Both are within the aim of 30
minutes. The CI of `1c2dca8` had taken 38 minutes 58 seconds here, over the cap of 35.
Four changes brought it down. First, `tests/ci.sh` now runs its steps in three lanes side
by side:
- the function run of 1.2, on 8 cores from the start;
- the layout chain: 1.0 through its ECO stage, the ECO of 1.1, and the metal-only ECO of
  1.2 with its proof;
- the checks, one step at a time, each waiting for the layout step that it reads.

Second, the four syntheses that the ECOs and proofs read now run ahead of the layout.
Third, the ECO scripts read the Liberty faster. Their outputs (`cone.tcl` of 1.1 and 1.2,
`rectify.tcl`, `cone.v`) are byte for byte those of the CI run on `2cbe8bd`. Fourth, the
early sign-off of the placed design (402 s) moved out of CI into `make signoff`, where it
runs after the layout step. The ECO stage of 1.0 also gives its carried-over database a
date of its own. Before, a later `make` renewed that date, which would have set the 1.1
chain off again when two lanes run make side by side.

The function run sets CI's length: 994 s in the run of `e025ad6`, with mutants 992, bench
384 and coverage 405 inside it. The layout chain ended at 901 s. The steps of that run, in
seconds:

| Lane | Steps |
|---|---|
| layout | flow to placement 100, route to the ECO stage 358, ECO of 1.1 to its final database 153, except list 0, ECO of 1.2 with its proof 289 |
| checks | 1.2 design description 1, syntheses 39, documents 8, reference model 0, the lanes' refusal cases 1, unit tests 87 and on the 1.2 copy 98, floorplan check 97 and refusal 86, 1.0 to GDS and its netlist 57, routed slack, clock tree and their refusals 0 or 1 each, ECO stage case 106 and refusal 1, SLVT share 3 and refusal 2, views 69, rebuilt views 5, views check 15 and refusal 3, read-back refusal 3, equivalence 49 |

The refusal cases of the three proofs and the proof of 1.1 run in `make signoff`, as does
the early sign-off. The early sign-off's step from `tests/signoff.sh` was run alone in the
CI clone of `45ead14` and ended SIGNOFF PARTIAL with 5 passed: lock, placement, and
constrained, exceptions and sdc, in 369 s. In the same clone, `make eco-views-verify
spare-views-verify` found the rebuilt views of 1.1 and 1.2 equal to their manifests, 11 of
11 files each. `make signoff` (without `--release`) was then started from a clean clone of `c696641`
with an empty build folder, beside the CI run of `e025ad6` at first. Its first seven steps
passed:
- layout of 1.0, 529 s;
- the early sign-off, 409 s;
- views of 1.0, 91 s;
- ECO of 1.1, 254 s;
- views of 1.1, 74 s;
- metal-only ECO of 1.2, 282 s;
- views of 1.2, 78 s.

The views of 1.0, 1.1 and 1.2 were equal to their manifests. Its sign-off command on the
configuration of 1.2 then ended, after 7,897 s,

    SIGNOFF PASS read_only_error: 31 passed; not applicable: antenna, levels, faults

Its figures equal those in the table above: setup +12.399 ps, hold +5.776 ps, 0 cells
added, removed, resized or moved, 18 nets rerouted, mutants 26 of 30 and 16 of 20, and
186.79 mW. All 22 steps of the run passed, in 3 hours 23 minutes. The 14 steps after the
sign-off were these:
- clocks per region and corner, outline and SLVT share, with their refusal case;
- scan shift;
- the reset check, with its refusal case;
- idle power;
- the mask list, with its refusal case, and the spare inventory, both equal to the
  committed ones;
- the proofs of 1.2 and 1.1, with the refusal cases of 1.2, 1.1 and 1.0.

The last `--release` run is that of `1c2dca8` above.

Known weaknesses of 1.2: the spare NOR2 in group 4 has the worst slew of the block at SS
(295 ps against the limit of 320 ps), and the worst crossing path, through a reused
address decode, has +33.3 ps of flow margin against +50.5 ps in 1.1. The leaves that the change
ties off were chosen on random patterns; the equivalence proof is what holds them. Not
run: the probe transfers of the release table inside the reset windows on 1.0 and 1.1, a
read in the three clk_fab edges after `rst_fab_n` rises, and a transfer whose core-busy
view rises in its wait states. The specification gives no bound on the window after a
fabric reset in which transfers can get ERROR.

## Release 1.1

Release 1.1 adds TX_PARITY_COUNT at 0x03C, a count of the words whose parity check failed
in the transmit FIFO (*Boleite-RTU interface*, section *Transmit parity count*). It is
made as an ECO on the routed layout of release 1.0: `make eco-final` applies the patches
in `eco/` to a copy of the released sources, synthesizes it with the release's settings,
finds the changed registers and their cones (`eco/cone.py`), copies them into the 1.0
database, places, clocks, stitches, sizes and routes them with every start cell locked
(`eco/insert.tcl`), and runs the release's ECO repair, fill, extraction and GDS stages in
`build/eco/flow`. `rtl/` and `tests/tb/` are unchanged, and `make views-verify` of the 1.0
layout still compares its 11 hand-off files equal.

Release 1.1 is **signed off** on the ECO layout built from commit `da824ec`. The whole
sign-off command on its configuration (`signoff run signoff/tx_parity_count.toml -j 4
--record`, run on commit `188da67` in this checkout with nothing else running, 75
minutes) ended

    SIGNOFF PASS tx_parity_count: 30 passed; not applicable: antenna, levels, faults, record

and its 23 main figures stand under `tx_parity_count` in `runs/signoff.csv` (commit
`fc1ac08`).

| Item | Result (ECO layout of `da824ec`) |
|---|---|
| Setup, sign-off, worst of SS, TT, FF | +12.5 ps at SS (`u_config.counter_q[4]`, a counter of 1.0) |
| Hold, sign-off | +5.8 ps at FF (a cache macro's address pin, typical-only view) |
| Setup of the new logic, flow timing at SS | clk_core +8.3 ps, clk_fab +44.1 ps, crossings +50.5 ps |
| Frozen check against the 1.0 layout | ports, pins, pin order, outline unchanged; no start cell moved or resized; 194 swept cells and 83 added flops listed under `[frozen] except` |
| Cells added | 630: 83 registers and 510 gates of the patched synthesis's cone, 37 buffers of the ECO's sizing; 1,645 nets rerouted |
| Equivalence of the patched RTL with the ECO netlist (`make eco-equivalence`) | RTL, gating and layout jobs EQUIVALENT |
| Bench, gate-level runs, mutants on the patched RTL | 12 runs pass, workload 2,000 per 1,000 cycles, latency 6, 39.2 misses per us; mutants 26 of 30 and 16 of 20 |
| Power (TT, workload), IR drop | 186.8 mW; VDD 1.26%, VSS 1.19% |
| Own checks on the ECO layout | scan shift of 16 chains, 19,740 flops, at the specified lengths; reset of RTL and netlist; idle power 12.9% (limit 15%); clocks per region and corner; SLVT 20.5%; outline 62.5% at 1.5 |

`runs/eco_1.1.rst` records the five tries of the ECO, and `doc/release_notes.rst` the
release. The layout picture marks the 630 added cells in red (`make eco-picture`): the
configuration block's group at the bottom left, the transmit FIFO's along the small
macros at the bottom right.

![ECO layout of release 1.1](doc/layout_eco_1.1.png)

The release run was made by `make signoff SIGNOFF_ARGS=--release` in a clean clone of
commit `07b4e3d` with an empty build folder. It rebuilt the 1.0 layout (its 11 hand-off
files equal to `views/manifest.txt`) and the ECO (its 11 files equal to
`views/1.1/manifest.txt`, the same layout as the one recorded), and the sign-off command
on the ECO's configuration with `--release` ended, after 3,945 s,

    SIGNOFF PASS tx_parity_count: 31 passed; not applicable: antenna, levels, faults

with the record check passing 25 of 25 items. Of the own checks in that run, the clocks,
outline and SLVT checks with their refusal cases, the reset check of the patched RTL and
the netlist with its refusal case, and the idle power check passed. The scan shift itself
passed, but the step failed on its new chain-length refusal case, because the trace did
not print the miss that the case looks for; that was fixed in `f4910e3`, after which
`make eco-scan-shift` passes with its refusal, and `make scan-shift scan-lengths-bad` of
1.0 passes at the lengths of 1.0. The release run of 1.2 (above), from a clean clone of
`1c2dca8`, rebuilt 1.1 to its manifest, ran the fixed scan step with its chain-length
refusal on the layout of 1.2, and ran the proof of 1.1 with its refusal case, all of which
passed. Nothing is on the pending list.

CI (`bash .ci/run`, which runs `make ci`) passed from a clean clone of `f4910e3` in 35
minutes (2,089 s in its steps): 30 steps passed, 0 failed. Its steps, in seconds:
documents 3, reference model 1, unit tests 38 and on the 1.1 copy 48, 1.1 design
description 1, function run of 1.1 (lock, design, bench, mutants, coverage) 766, flow to
placement 34, floorplan check 36 and refusal 41, early sign-off 210, route to GDS 195,
routed slack, clock tree and their refusals 0 each, ECO stage case 53 and refusal 1, SLVT
share and refusal 2 each, views 35, rebuilt views 2, views check 8 and refusal 1,
read-back refusal 2, equivalence 44 and refusal 156, ECO of 1.1 through detailed routing
84, except list 0, ECO equivalence 93 and refusal 233. The earlier CI of 1.0 took 56
minutes with a function run of each release; the released RTL of 1.0 is frozen, so its
function run was cut. The commits after `f4910e3` change only documents.

## Release 1.0

The design is **signed off** on the routed design of commit `8dc9415` (RTL of `9d33f2f`).
The whole sign-off command, run in a clean clone of `8dc9415` after `make signoff` had
rebuilt the layout there with an empty build folder (`signoff run
signoff/boleite_rtu.toml -j 4 --record`, both modes, SS, TT and FF, extracted
parasitics), ended

    SIGNOFF PASS boleite_rtu: 29 passed; not applicable: frozen, antenna, levels, faults, record

and its 23 main figures are in `runs/signoff.csv`. Nothing of release 1.0 is on the pending list.

Release 1.0 is commit `6465082`, which adds the record to `8dc9415`; the
commits after `8dc9415` change only documents, `runs/` and the tools README, so the layout
and every input of the checks are the same. Its release run in the same clone
(`signoff run signoff/boleite_rtu.toml -j 4 --release`, which also holds the figures to
the record) ended

    SIGNOFF PASS boleite_rtu: 30 passed; not applicable: frozen, antenna, levels, faults

with the record check passing 25 of 25 items. `runs/closure.rst` records the closure from the first whole run to this one,
with excerpts of the timing reports, and `doc/release_notes.rst` lists the deliverables.

| Routed layout | Global-route demand |
|---|---|
| ![Routed layout](doc/layout_routed.png) | ![Global-route demand](doc/congestion.png) |

The pictures are the routed design of commit `8dc9415`. On the left are the cells: the
ten cache and payload macros along the north edge as five face-to-face pairs, the link
and FIFO macros on the south edge, the logic band below the macro row. On the right is
the fullest routing layer of each gcell from the route guides against its track
capacity (`flow/congestion.py`, `make picture`): white under 50%, light and dark blue
to 70% and 85%, orange to 100%, red above. 73.2% of the gcells are under half full,
81 are at 85 to 100% and 4 are over, all in the center of the logic band.

The RTL is frozen at commit `7d72caf`; the outline was fixed from a routed run of that
RTL (`doc/plan.rst`, floorplan section). One change followed the freeze: commit `9d33f2f`
declares the per-lane gated port and skid words packed, because the sign-off rtl check
could not map them as unpacked arrays (`doc/plan.rst`, RTL freeze). Every layout figure
below is from commit `8dc9415`, built from a clean checkout by `make signoff`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, all hits, lanes in different banks | at least 1,980 per 1,000 cycles | 2,000 | bench `workload`, sign-off bench check, `8dc9415` |
| Hit latency, uncontended | at most 6 cycles | 6 | bench `latency`, same run |
| Distinct-page misses at a 1.0 us round trip | at least 0.9 per us per entry | 39.2 per us with 40 entries (0.98) | bench `missrate`, same run |
| Cells at synthesis | about 78,000 | 78,068 (19,657 registers); the size check counts 78,050 | `make synth`, `9d33f2f`; size check of the run above |
| Setup at SS, 5% OCV, both modes | slack at least 0 | +15.4 ps (func), +2,558.0 ps (shift) | `signoff run --record`, slack check, `8dc9415` |
| Hold at SS, TT and FF, both modes | slack at least 0 | +18.1, +11.1 and +5.8 ps in both modes | same run |
| Slew, capacitance, a buffer at every port | within Liberty and SDC limits | 13 of 13 items pass | same run, electrical check |
| Static IR drop | at most 2% per rail | 1.26% on VDD (8.8 mV), 1.19% on VSS (8.4 mV), at the FIFO macros (estimate, assumed macro power) | same run, ir check |
| DRC, LVS | none beyond a stock block's | DRC 3 of 3 items pass; LVS 7 of 7 items pass | same run |
| Clock-domain crossings | every crossing listed and built to its scheme | 9 of 9 items pass | same run |
| Constraints audit (clocks, sdc, constrained, exceptions) | every check passes | clocks 13 of 13, sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3 items pass; 84,058 endpoints timed, 21 exceptions covering 866 endpoints | same run |
| Coverage | 90% of lines and branches | 3 of 3 items pass | same run |
| Mutation check | 26 of 30 and 14 of 20 caught | 26 of 30 and 15 of 20 caught; survivors 8, 10, 15, 17 and 93, 97, 98, 101, 109, each listed with its reason in `tests/tb/README.rst` | same run |
| Equivalence of the routed netlist with the RTL | proved | proved in three jobs: RTL against the netlist synthesized without fine gates (27 s), that against the gated netlist (8 s), that against the routed netlist (5 s); the sign-off rtl check passes 7 of 7 items, one compare point of 61,507 on random cycles | `make equivalence` on a trial build of the same layout (equal DEF); rtl check of the run above |
| Insertion delay, clk_core / clk_fab | at most 380 ps in each domain and region | 303.3 / 212.4 ps at SS, 234.7 / 166.0 at TT, 199.6 / 141.5 at FF; every region within 303.3 ps | `make clock-corners`, `8dc9415` (clean clone) |
| Skew, clk_core (all regions together) / clk_fab | at most 60 ps | 31.0 / 13.2 ps at SS, 24.6 / 12.5 at TT, 23.0 / 12.5 at FF; 9.5 to 30.2 ps within each region at SS | same run |
| Idle power | at most 15% of sustained full-load standard-cell power | 12.7% (6.70 mW idle against 52.60 mW sustained, typical corner) | `make idle-power`, same clone |
| SLVT share | at most 32% of instances | 20.4% of 90,709 standard cells | `flow/check_slvt.py`, same clone |
| Outline | 3:2 at 62% utilization | die 273.376 x 182.250 um (49,822.8 um2), 62.39% after routing, 0.15 points of it for 747 spare cells | `make check-outline`, same clone; goals check of the run above |
| Routing layers | M1 to M7 | signal routing M2 to M7, supply pins on M7 | `make final`, `8dc9415` |
| Router DRC, global-route overflow | none | 0 violations, global-route overflow of 3 tracks on 3 gcell edges before detailed routing | `make final`, `8dc9415` |
| Scan shift through every chain, routed netlist | every chain | 16 chains, 19,657 of 19,657 flops traced and shifted | `make scan-shift`, same clone |
| Control outputs known after reset (four states) | no X | all eight known by core cycle 7 of the reset, before its release at cycle 64, RTL and routed netlist | `make reset-check reset-check-netlist`, same clone |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all eleven written; the committed abstract, timing views and resolved constraints equal the rebuilt ones (rebuilt check, 6 of 6 items); every port of each view within 2 ps of the block at SS, TT and FF | `make views views-check`, rebuilt check, `8dc9415` |

The macros have a typical-only view and are derated 10%, so every figure on a path through
them, and the power and IR figures that include them, are estimates. The idle and
sustained power are measured on the routed netlist at the typical corner from 1,000 cycles
of the testbench's `idle` and `workload` runs, macros left out (`tests/power/README.rst`).
The design is one flat level, so flat timing across a hierarchy does not apply.
`runs/` records each run that decided something, and `runs/closure.rst` the closure
from the first whole sign-off run to the release.

The protocol models (`make model`) pass with every rule in force, and each rule of the
second review gives a counterexample when it is switched off (see `model/README.rst`).

Known weaknesses: a transmitted word whose FIFO parity fails is sent as read and not
reported; some mutants change nothing at the ports or only timing by a cycle, as
`tests/tb/README.rst` explains; mutants 10, 15, 17 and 101 are seen only by the bench's
clock probes, which the sign-off design check does not allow in its runs; an index into
the 40-entry miss table and the six-word replay buffer can pass the end of its array,
which no reachable state does but which the proofs must take as any value. The miss table
and the pending lists have no fine clock gates (their regional gates stop them when
idle), because their enables arrive too late for a gate. One compare point of the sign-off
rtl check rests on random cycles rather than proof. The timing views cannot hold the
clock reconvergence credit of the outputs, which read 8 to 25 ps worse through them
(`views/README.rst`). Global routing leaves an overflow of a few tracks that detailed
routing clears.

## Using it

The sign-off tool this project needs is the machine's `signoff` command (version 1.6d);
only its `SIGNOFF PASS` is a sign-off. The synthesis, layout, simulation and equivalence
tools and the steps each runs are listed in `tools/README.rst`. Verilator, Yosys, Python 3
with docutils, and KLayout for the pictures and the GDS are also used.

The test command, which CI runs, is

    make ci

It runs three lanes side by side (`tests/ci.sh`), each in its own order, and a step that
reads another lane's result waits for it:
- Function: `signoff run signoff/read_only_error.toml --only
  lock,design,bench,mutants,coverage -j 8` on the RTL of 1.2.
- Layout: takes the full design of 1.0 through detailed placement, the clock tree,
  routing and the ECO stage. It then builds the ECO of 1.1 to its final database and
  holds its `[frozen] except` list to the cells that it swept. Last, it builds the
  metal-only ECO of 1.2 through detailed routing to its final netlist and proves the
  patched RTL equal to it.
- Checks:
  - builds the documents and the syntheses that the ECOs and proofs read;
  - checks the reference model against the case files;
  - runs the lanes themselves with stand-in tools in a scratch copy
    (`tests/cases/ci_refuses.sh`), which must fail when a step fails and when a lane
    dies before its verdict;
  - runs the unit testbenches on the released RTL and on the patched copy of 1.2;
  - holds the placed design to the floorplan and scan targets;
  - writes the DEF and GDS of 1.0;
  - holds the routed design to non-negative slack in both modes, to the insertion and
    skew limits and to the SLVT share;
  - runs the ECO stage's planted hold case;
  - writes the hand-off views and holds them to the committed ones and to the block's
    own port timing;
  - proves the RTL equal to the routed netlist.

Each of the project's own checks is also seen to refuse a bad input, in CI or in `make
signoff`. CI ends on a line with the passed and failed counts. A step whose input failed
is not run and counts as failed, and the count of verdicts must equal the count of steps.
The RTL of 1.0 and 1.1 is frozen, so their own function runs are not repeated in CI. These
run in `make signoff` instead of CI: the early sign-off of the placed design (`signoff run
--early`), the refusal cases of the three equivalence proofs, and the proof of 1.1.

`make signoff` rebuilds the routed design of 1.0 and its views, runs `signoff run --early`
on its placed DEF, compares the views with the manifest of 1.0, builds the ECO of 1.1 with its views and compares them with the manifest
of 1.1, builds the metal-only ECO of 1.2 with its views and compares them with the
manifest of 1.2, runs the whole `signoff run signoff/read_only_error.toml` (with
`SIGNOFF_ARGS=--record` or `SIGNOFF_ARGS=--release`; the command takes the two only in
separate runs) and then the project's own checks on the database of 1.2 (clock tables at
SS, TT and FF, SLVT share, outline, scan shift at the specified chain lengths, the
four-state reset check of the patched RTL and of the netlist, idle power, the mask list
and the spare inventory against the committed ones, the equivalence proofs of 1.2 and
1.1), each with its refusal case. `make signoff-1.1` and `make signoff-1.0` do the same
for release 1.1 or 1.0 alone on its own configuration. `make views` writes the hand-off views into `build/flow/views`
(`views/README.rst`), and `make views-verify` rebuilds them against `views/manifest.txt`;
`make eco-views-commit` and `make eco-views-verify` do so for `views/1.1`, and `make
spare-views-commit` and `make spare-views-verify` for `views/1.2`. Other targets:
`make bench` (the twelve testbench runs in Verilator), `make unit`, `make model` (protocol
model checks, outside CI), `make synth`, `make place`, `make final`, `make eco-case`,
`make equivalence`, `make picture`, `make eco-route`, `make eco-final`, `make
eco-equivalence`, `make eco-picture`, `make spare-final`, `make spare-equivalence`, `make
spare-masks`, `make spare-inventory`, `make spare-picture`.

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
| `views/`, `views/1.1/`, `views/1.2/` | Committed hand-off views (abstract, timing views, resolved constraints) and the manifests of releases 1.0, 1.1 and 1.2 |
| `tools/` | Everything that names the team's tools |
| `eco/` | Patches of release 1.1 to the RTL, constraints and testbench, and the ECO's scripts; `eco/1.2/` the patches and scripts of the metal-only ECO of release 1.2 |
| `signoff/` | Sign-off configurations of release 1.0, of the 1.1 ECO and of the 1.2 ECO, the locked limits, and the pending list |
| `doc/` | Specification, interface, unit interfaces, integration notes, release notes and design review |
| `runs/` | Table of runs, a record of each run that decided something, and the sign-off record |
