# Shandong-PRACH

Shandong-PRACH is a non-coherent, multi-antenna PRACH detector with an
order-statistic CFAR threshold, for the uplink L1 accelerator of a macro-cell
baseband chip. It adds the power of up to 16 antennas and 4 repetitions of a
1,024-bin delay profile, sorts window energies for a noise floor, and reports
each of 64 signatures that passes its scaled threshold, with its energy and
timing advance. It is built in ASAP7 at 1.0 GHz in two levels: the occasion
partition `prach_occ`, hardened once and placed four times, and the top
`prach_top` with the sample crossbar, the report merger, the threshold table
and the APB registers. The specification is in `doc/` (start at
`doc/index.rst`).

![prach_top routed, four partitions in a row](runs/prach_top_routed.png)

The picture shows the routed top of revision A (run 113, whose layout
run 114 repeated exactly), signal layers
M2 to M4 in blue and M7 in red: the four partitions in a row, the 30 um
south strip, the north strip and the east column. M7 crosses the partitions
on the top's two of every three tracks. Release 1.1's routed top of
revision A (run 305, whose layout run 306 repeated exactly) is in
`runs/prach_top_a11_routed.png`.

## Status

The releases are listed below. A release is named by its commit; the
repository carries no release tags.

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | 841a2a6 | 114 | Both revisions, both levels; `signoff run --release` passes on all four configurations |
| 1.1 | 6c6c38f | 306 | Saturation flags [5:4] in the summary word, overload bits IRQ_STATUS[11:8] and IRQ_ENABLE[11:8], ID revision 0x1A/0x1B, as an ECO on release 1.0's routed databases |

**Release 1.0.** `signoff run --release` gives `SIGNOFF PASS` on all four
configurations, both levels of both revisions (run 114). The release rests
on run 114: `make signoff` in a fresh clone of commit e3c1a97, with an
empty `build/` and no build link, which built both revisions of both
levels from synthesis to GDS, the ECO stage included, in 2 h 40 min
(9,593 s), and passed 23 of its 24 steps (runs/114-release.rst). The
release runs read that build. The release commit is 841a2a6, which differs
from e3c1a97 only in documents and records. Release 1.0's RTL, its
revision B patches, its stage scripts and settings are unchanged since,
and every stage stamp of both levels and revisions reads the same inputs
(checked on run 114's build). Run 303 (`make signoff` of commit 00c060d
in a fresh clone) built release 1.0 again: each of its four sign-off runs
recorded the same 14 figures as run 114. Their tops' routing check was
ended for memory there (four top runs at once); run alone on the same
layout (`--only routing`), it passed on both tops.

| Level | `make signoff`, run 114 | `--release`, run 114 |
|---|---|---|
| `prach_occ` revision A | `SIGNOFF PASS` | `SIGNOFF PASS` |
| `prach_top` revision A | `SIGNOFF PASS` | `SIGNOFF PASS` |
| `prach_occ` revision B | `SIGNOFF PASS` | `SIGNOFF PASS` |
| `prach_top` revision B | `SIGNOFF PASS` | `SIGNOFF PASS` |

Closed in release 1.0: revision A against every target. Open: revision B's
partition starts at 51.2% utilization against the specification's about
54%, the one failed step of run 114 and a row in `signoff/pending`;
revision B adds 43 cells to the partition, not the estimated 2,000, and no
logic is added to reach a size. Revision B is therefore not signed off as
a whole.

`make handoff VARIANT=a` and `VARIANT=b` ran on run 114's build and each
wrote the full hand-off set: GDS, LEF, Liberty and SPEF per corner,
netlists, pin tables and DEF pins, SDC per mode, and a README.

**Release 1.1.** `signoff run --release` gives `SIGNOFF PASS` on all
four release 1.1 configurations, both levels of both revisions (run 306).
The release rests on run 306: `SIGNOFF_RECORD=1 make signoff` in a fresh
clone of commit 6c6c38f, with an empty `build/` and `HOME`, which rebuilt
release 1.0 of both revisions from synthesis to GDS, ran both ECOs of both
revisions on those databases, and signed off and checked all eight
configurations in 4 h 28 min (16,070 s), 48 of 54 steps passed
(`runs/306-release-1-1.rst`). The six failed steps are the rows in
`signoff/pending`: revision B's utilization in both releases and the
ECO's wires-kept target at each of the four levels. With these two
targets open, release 1.1 is not signed off as a whole, though every
sign-off run passes. Commits after 6c6c38f change only documents and
records.

Release 1.1 is release 1.0 with a functional change made as an ECO. The
specification (section 13), an independent review of it (design review,
section 3, findings E1 to E10) and the model came first. The RTL and bench
changes are the patches in `eco/release_1_1`, applied to a copy of each
revision (variants `a11` and `b11`). The ECO stages (`7_1_eco_patch`,
`7_2_eco_route`) synthesize the changed RTL, copy the changed cones into
release 1.0's routed database with every existing cell locked, and route
the changed nets with the other nets held; the tops take the ECO'd
partition's views and GDS.

| Level | ECO, run 306 | `make signoff`, run 306 | `--release`, run 306 |
|---|---|---|---|
| `prach_occ` revision A | 57 cells added (4 registers), 42 removed, none moved or resized; abstract equal to release 1.0's | `SIGNOFF PASS` | `SIGNOFF PASS` |
| `prach_occ` revision B | 53 cells added (4 registers), 42 removed, none moved or resized; abstract equal to release 1.0's | `SIGNOFF PASS` | `SIGNOFF PASS` |
| `prach_top` revision A | 136 cells added (8 registers), 70 removed, 3 resized, none moved | `SIGNOFF PASS` | `SIGNOFF PASS` |
| `prach_top` revision B | 135 cells added (8 registers), 72 removed, 2 resized, none moved | `SIGNOFF PASS` | `SIGNOFF PASS` |

Every project check of release 1.1 passed in run 306 on both revisions
(floorplan, chip tracks, scan flush, four-state reset, flat timing with
every boundary within budget at every corner, SLVT share, drop split),
but revision B's listed utilization and the ECO's own target that nets
outside the change keep their wires: the whole-database routes that clear
the held route's markers moved 104 of partition A's 27,829 compared nets,
129 of partition B's 27,752, 138 of top A's 19,543 and 115 of top B's
19,659. Release 1.0 was rebuilt in the same run: its four sign-off runs
recorded run 114's figures, and its final DEFs equal those of run 303's
build byte for byte.

`make handoff VARIANT=a11` and `VARIANT=b11` ran on run 306's build and
each wrote the full hand-off set. For the integrator only registers
changed: pins, outline and pin order are those of release 1.0, and the
views are rebuilt (`doc/integration.rst`, section 11).

The route to release 1.1 took runs 301 to 305, each with a record in
`runs/`. Runs 303 and 304 failed at the tops on the change's own nets,
since the ECO plan's search for a new register's neighbours followed the
clock pin and put every new register at the centre of all registers, in
the channel west of `u_occ3`; kept off clock pins and nets of more than
64 loads (commit aa2a4ec), the search puts them among the register file's
cells. Top B then kept one slew pin over (0.32012 ns against 0.32 ns) on
a kept net that the partition's new view loads 0.2 fF more; commit
d745e78 opens the kept nets into a partition to the patch's electrical
repair (run 305).

CI (`.ci/run`) of commit 6c6c38f passed from a fresh clone with an empty
`HOME`, 32 of 32 steps in 13 min 43 s (823 s), beside run 306's layouts.

Revision A's RTL was frozen at commit 3d46862 and has changed twice since
in release 1.0, each for a report (specification, section 12): the
partition inputs reach a register within two cells (84f0b4b), and the
report merger writes its banks from a register stage (cdb0688). Revision B
is the patch set in `eco/revision_b`, applied by `make revision-b` to a
copy; it keeps the outline, pins and macro and partition places (frozen
tables and the floorplan check pass).

## Targets and results

Each figure is from run 114's release runs and `make signoff` checks
unless another run is named; run 113 gave the same figures. Figures of
paths and power that touch the SRAMs rest on typical-only macro views
and are estimates.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty, partition | setup >= 0 | +23.3 ps | +45.9 ps |
| Same, top with partition views | setup >= 0 | +20.8 ps (run 111: -28.0 ps) | +17.8 ps |
| Hold, all corners and modes, partition / top | >= 0 | +6.7 / +5.0 ps | +7.0 / +7.7 ps |
| Flat timing across both levels, setup / hold | >= 0 | +20.8 ps (SS) / +5.0 ps (FF) | +17.8 ps (SS) / +7.7 ps (FF) |
| Boundary budgets, flat, every corner | inputs <= 450 ps, outputs <= 520 ps | 375.0 / 322.1 ps at SS | 390.8 / 444.6 ps at SS |
| Partition inputs within two cells of a register | all | 129 of 129 | 129 of 129 |
| Occasion, partition alone / four partitions | <= 35,000 cycles | 33,477 / 33,583 | 33,629 / 33,648 |
| SLVT share, each level | <= 35% | 0.5% / 0.5% | 0.5% / 0.5% |
| Partition starting utilization | 50% (A), about 54% (B) | 51.0% | 51.2% (miss, in `signoff/pending`) |
| Cells, partition / top own logic (synthesis) | about 25,000 / 12,000 (A), +2,000 / a few hundred (B) | 26,391 / 16,488 | 26,434 / 16,458 |
| Static IR drop, partition share | <= 0.5% | 0.23% / 0.22% | 0.23% / 0.22% (run 201: 0.83% VSS) |
| Static IR drop, top share, 16 um bumps at 50 um | <= 2.5% | 1.84% / 1.15% | 1.84% / 1.15% |
| Static IR drop, both levels (`check-ir-split`) | <= 3% per rail | 2.07% / 1.37% | 2.07% / 1.37% |
| Power at TT, workload, partition / top | - | 53.0 / 235.0 mW | 53.0 / 234.9 mW |
| Slew, capacitance, fanout | within limits | pass at both levels | pass at both levels |
| DRC (deck, sampled windows), router, LVS | clean | pass at both levels | pass at both levels |
| Register skew, insertion at SS, top | - | 47 ps, 444 ps | 59 ps, 416 ps |
| Chip M7 tracks free, database and abstract | all 1,708 | pass | pass |
| Top M7 wire length | - | 1,622 um (384 in run 106) | 1,462 um |
| Scan chains flush | every chain | 4 + 18 chains pass | 4 + 18 chains pass |
| Control outputs known after reset (four-state) | all | pass | pass |
| Line / branch coverage, partition / top | >= 90% | 100 / 99.5%, 98.2 / 96.2% | 100 / 99.5%, 98.2 / 96.2% |
| Mutants, all / control, partition / top (in brackets: release runs, own benches alone) | >= 85% / 70% | 100 / 95%, 100 / 100% (96.7 / 95%, 96.7 / 100%) | 100 / 100%, 100 / 100% (96.7 / 100%, 96.7 / 100%) |
| Frozen outline, pins, pin order against revision A | unchanged | - | pass at both levels |

Release 1.1's figures, from run 306's sign-off runs (`--record`, then
`--release` with the same figures) and project checks, against release
1.0's. The release runs count no extra bench, and their coverage and
mutant figures equal those of the `make signoff` runs.

| Target | Limit | Release 1.0, A / B | Release 1.1, A | Release 1.1, B |
|---|---|---|---|---|
| Partition: setup, SS / hold, FF | >= 0 | +23.3 / +6.7 ps, +45.9 / +7.0 ps | +25.3 / +7.3 ps | +45.6 / +6.7 ps |
| Top: setup, SS / hold, FF | >= 0 | +20.8 / +5.0 ps, +17.8 / +7.7 ps | +21.5 / +5.8 ps | +17.3 / +7.9 ps |
| Flat timing across both levels, setup / hold | >= 0 | +20.8 / +5.0 ps, +17.8 / +7.7 ps | +21.5 / +5.8 ps | +17.3 / +7.9 ps |
| Boundary budgets, flat, every corner | inputs <= 450 ps, outputs <= 520 ps | 375.0 / 322.1 ps, 390.8 / 444.6 ps at SS | 363.5 / 319.5 ps at SS | 390.8 / 421.1 ps at SS |
| Slew, capacitance, fanout, both levels | within limits | pass | pass | pass |
| Power at TT, workload, partition / top | - | 53.0 / 235.0 mW, 53.0 / 234.9 mW | 52.97 / 235.04 mW | 52.97 / 234.95 mW |
| Partition: cells added / removed / resized / moved | recorded; none moved | - | 57 / 42 / 0 / 0 | 53 / 42 / 0 / 0 |
| Top: cells added / removed / resized / moved | recorded; none moved | - | 136 / 70 / 3 / 0 | 135 / 72 / 2 / 0 |
| Nets outside the change with their wires unchanged, partition | all | - | 104 of 27,829 compared rerouted (miss) | 129 of 27,752 compared rerouted (miss) |
| Same, top | all | - | 138 of 19,543 compared rerouted (miss) | 115 of 19,659 compared rerouted (miss) |
| Abstract of the partition (LEF) | equal to release 1.0's | - | equal | equal |
| Frozen outline, pins, pin order, ports, placement, clock tree | unchanged but for the listed cells | - | pass at both levels | pass at both levels |
| Equivalence with the new netlist | proved | - | pass at both levels | pass at both levels |
| Scan chains flush, partition / top | every chain | 4 + 18 chains | 4 chains, 3,118 flops / 18 chains, 15,604 flops | 4 chains, 3,153 flops / 18 chains, 15,744 flops |
| Control outputs known after reset (four-state) | all | pass | pass | pass |
| SLVT share, chip tracks, top floorplan | as release 1.0 | pass | pass | pass |
| Partition starting utilization (floorplan check) | 50% (A), about 54% (B) | 51.0% / 51.2% | pass | 51.2% (miss, as release 1.0) |
| Line / branch coverage, partition / top | >= 90% | 100 / 99.5%, 98.2 / 96.2% | 100 / 99.5%, 98.2 / 96.4% | 100 / 99.5%, 98.3 / 96.4% |
| Mutants, all / control, partition / top, release runs | >= 85% / 70% | A: 96.7 / 95%, 96.7 / 100%; B: 96.7 / 100%, 96.7 / 100% | 96.7 / 95%, 96.7 / 100% | 96.7 / 100%, 96.7 / 100% |

## Building and testing

The project needs the `signoff` command (the sign-off tool installed on this
machine; only its `SIGNOFF PASS` counts as signed off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python
3 with pytest, and ORFS's ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls, is

    make ci

It runs the model's unit tests; `signoff run --only lock,design,bench,coverage,mutants`
on both levels; the partition's flow through global placement with the
flow's checks (an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply fails it); the floorplan and scan
target check on the placed partition; both checks again on deliberately
faulted inputs, where they must fail; the top's synthesis; and
`signoff run --early` on the placed partition and on the top's netlist;
the same function, flow and early steps on revision B; and for release
1.1 of both revisions the function steps, the synthesis of both levels and
`signoff run --early` on each synthesized netlist (the top's on its
revision's release 1.0 partition views, whose ports release 1.1 keeps).
Revision A, revision B and release 1.1 run as three chains at once.

The flow is driven by make, one stage script each, with a database saved per
stage and a stage redone when the content of its inputs changes:

    make occ-place            # prach_occ to detailed placement
    make top-place            # prach_top, building the partition's views first
    make occ-gds              # prach_occ clock tree, routing, final database and GDS
    make top-gds              # prach_top to GDS, with the partition's stream merged
    make occ-check-floorplan  # floorplan and scan targets of the placed partition
    make handoff              # GDS, LEF, Liberty, netlists, SPEF, pins and SDC of both levels
    make signoff              # both levels from a clean checkout to GDS, both sign-off runs, own checks

`make signoff` (scripts/signoff.sh) runs the layouts, `signoff run` on the
partition and then on the top, and the project's own checks for what the
command does not measure:

| Target | Check |
|---|---|
| `check-scan-flush` | traces every scan chain in the final netlist of each level and shifts a pseudo-random pattern through it in Verilator |
| `check-xstate` | four-state Icarus simulation of each level's RTL from an all-X start; every control output known after the minimum reset |
| `check-flat-timing` | both levels' netlists and SPEF in one OpenSTA session a corner; block slack, each boundary against its budget, and every partition input within two cells of a register |
| `check-slvt` | SLVT share of cells at each level against 35% |
| `check-ir-split` | the two levels' sign-off drops per rail against 0.5%, 2.5% and 3%, and the bump model of the top's sources |
| `occ-check-floorplan`, `top-check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers, and for revision B the macro and partition places of revision A |
| `top-check-chip-tracks` | no top wire, via, strap or pin on the chip's M7 tracks, and the abstract's M7 obstructions leave them free |
| `occ-check-eco-wires`, `top-check-eco-wires` | release 1.1: every net outside the ECO's change has the same wire geometry as in release 1.0's database, and every changed net is routed and connected |

Each has a `-fault` twin (for example `make check-slvt-fault`) that runs it
on a deliberately faulted input in `tests/cases/`, where it must fail; each
was seen to fail there (`occ-check-eco-wires-fault` for the wire
comparison). `make signoff` builds both revisions (VARIANT a and b) to
GDS, the ECO stage included, the two revisions' layouts side by side, and
after each revision its release 1.1 (a11, b11) as an ECO on that
revision's routed databases; it then runs both sign-off runs and the
checks above for the four variants, four chains at once. With `SIGNOFF_RECORD=1` the sign-off runs write their figures
to `runs/signoff.csv`, which the `record` check of later runs compares
against. A build takes about 4 h 30 min on 15 cores with release 1.1
(run 306; 2 h 40 min for release 1.0 alone, run 114), and runs the top
sign-offs two at a time for memory.
Revision B's sources are made by `make revision-b` in `build/revision_b`,
and release 1.1's by `scripts/release_1_1.sh a` (or `b`) in
`build/release_1_1/`. The ECO of one level runs with, for example,
`make occ-gds VARIANT=a11`; it builds release 1.0's database of the
revision first if it is missing.

`build/` is a working folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `occ/` partition units, `top/` top units, `lib/` wrappers of SRAMs, clock gates and synchronizers, `models/` behavioural models of the three SRAM macros |
| `tb/` | `occ_tb.sv` and `top_tb.sv`, self-checking against the model |
| `model/` | bit-exact Python reference model and the case generators |
| `tests/` | model unit tests; `cases/` generated cases and faulted inputs of the project's own checks |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | generic stage scripts and each level's floorplan, pins, grid and settings |
| `signoff/`, `designs/` | sign-off configuration and the specification's locked limits |
| `scripts/` | the project's own checks and CI script |
| `eco/` | `revision_b/` and `release_1_1/`: patches that make applies to copies of the RTL, benches and design files |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table and records of the deciding runs, layout pictures |

## Open items

- Release 1.1 misses the ECO's own target that nets outside the change
  keep their wires, and revision B keeps release 1.0's utilization miss.
  Both stand in `signoff/pending`.
- The ECO's route keeps every untouched net only while the other nets are
  held as special wires, and the router misses corner spacing and shorts
  against them; the whole-database routes that clear them moved 104 nets
  outside the change on partition A, 129 on partition B, and 138 and 115
  on the tops (runs 305 and 306, `signoff/pending`).
- The patch stage times the changed nets on placement estimates; the new
  registers' places come from the plan's gate distance alone, which knows
  no partition between two cells. Run 305's places are right for this
  change, whose cells all read and feed the register file; a change that
  spans the east column and a channel would meet run 303's detours again.
- The route stage accepts, after a rip-up round that the router cannot
  clear, the round before it where its only new rule-check markers are
  corner spacing or end-of-line keep-out between two nets; sign-off's deck
  then judges them. No layout of runs 302, 303, 305 and 306 took that path.
- The clock-gate checks could not move into the main testbenches:
  sign-off's design check rejects any `bind` into the design in them
  (`bench/inside`), and the gated registers' values do not reach the ports.
  They stay in the extra benches, and the release runs of 1.1 (runs 305
  and 306) list the same clock-gate survivors as release 1.0's: the window unit's
  gate enable stuck at 1 (partition) and a bank gate's test enable
  inverted (top).
- The top bench meets a write-1-to-clear with an overload event in one
  cycle, but from the ports that outcome cannot be told from the clear one
  cycle earlier, so a reversed priority would pass it.
- Release 1.1's build repeats exactly for three of its four levels
  only. Partition A's whole-database route drew four nets outside the
  change a little differently in run 306 than in run 305 (setup +25.3
  against +22.6 ps, the same 104 nets rerouted); partition B and both tops
  came out byte for byte the same. The patch stage's dead-gate sweep
  visits its candidates in the order of their object handles, so the
  order of removal differs from run to run (the cells removed do not);
  whether that or the router causes the difference was not tested.
- At `SORT_DEPTH` = 32 a clipped noise value always comes with a clipped
  signature window, so release 1.1 judges the signature windows alone at
  that depth (design review, E8).

- Revision B's partition starts at 51.2% utilization, not about 54%, since
  revision B adds 43 cells, not about 2,000 (run 201); no logic is added to
  reach a size (`signoff/pending`).
- The ECO stage routes the whole level again once it changes a cell, since
  the detailed router did not keep untouched nets' wires (run 110). In run
  111 the new route moved slack by up to 33 ps, so the top's repair now
  keeps 40 ps of setup before routing and 30 ps in the ECO (run 113).
- The ECO stage, where nothing misses, still extracts, routes globally
  and legalizes before it copies the routed database unchanged: 112 s of
  the partition's build in run 114. Its output is right; the stage could
  skip to the copy, and does not yet.
- The partition's setup slack is +23.3 ps in run 113, against +49.1 ps
  before the floorplan's row cut. The worst path is now the input
  `rpt_tready` through its load-enable tree, about 145 loads, to the
  report queue's data registers (`u_report/queue_data`). After the row cut, placement
  buffered it as BUFx5 (35 loads), BUFx3 (50) and BUFx5 (62), 60 ps
  slower than the former BUFx5, BUFx16f (45) and BUFx5 (71), on which the
  same path had +79.1 ps. The flow's repair at global route ended at
  +1.8 ps on its own estimates, short of its 10 ps margin, so it left the
  tree as it was. This was read from the two sign-off reports; no fix was
  tried, since the path passes.
- One mutant, the inverted `current_minus` in `occ_detect`, survives; it
  cannot be seen at the ports (the proof is in run 109). The clock-gate
  checks live in extra benches, which sign-off counts for coverage and
  mutants but not at a release. The release runs (run 114) therefore
  list two more survivors (besides `current_minus` in revision A's
  partition), clock-gate mutants that only the extra benches
  catch: the window unit's gate enable stuck at 1 (partition, both
  revisions) and an accumulator bank gate's test enable inverted (top,
  both revisions). The mutant bars pass with them (96.7% of all mutants
  at each level).
- Bus bits are not in index order along the top's edges (the pin placer
  orders them); the hand-off pin table gives every pin.
