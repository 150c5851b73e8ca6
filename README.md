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

The picture shows the routed top of revision A (run 113, whose layout run
114 repeated exactly), signal layers M2 to M4 in blue and M7 in red: the
four partitions in a row, the 30 um
south strip, the north strip and the east column. M7 crosses the partitions
on the top's two of every three tracks. Release 1.1's routed top of
revision A (run 305, whose layout run 306 repeated exactly) is in
`runs/prach_top_a11_routed.png`.

## Releases

A release is named by its commit. The repository carries no release tags.

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | 841a2a6 | 114 | Both revisions, both levels; `signoff run --release` passes on all four configurations |
| 1.1 | 6c6c38f | 306 | Saturation flags [5:4] in the summary word, overload bits IRQ_STATUS[11:8] and IRQ_ENABLE[11:8], ID revision 0x1A/0x1B, as an ECO on release 1.0's routed databases |

Release 1.2 adds groups of spare cells to both levels of both revisions, as
a placement ECO on release 1.1's routed databases, so that a later fix can
be made in metal only (specification, section 14). It is not released yet.
In run 309 all four of its configurations passed `signoff run --record`:
306 spares in 18 groups in each partition (1.1%, every cell within 17.7 um
of a group) and 360 in 40 groups at each top (1.9%, within 21.6 um). The
tops keep every existing wire; the partitions' whole-database routes moved
54 (A) and 78 (B) existing nets, a miss. Setup, hold and power moved by
under 1 ps and 0.01 mW at every level but partition A's setup (+22.2 ps,
against +25.3 ps in run 306 and +22.6 ps for release 1.1 rebuilt in run
308). `signoff run --release` passed on all four on that build too; the
release itself waits for `make signoff` from a fresh clone. Pictures with
the spares in green: `runs/prach_occ_a12_routed.png`,
`runs/prach_top_a12_routed.png` (`runs/309-release-1-2.rst`).

`signoff run --release` gives `SIGNOFF PASS` on all four configurations of
both releases, and release 1.0 of revision A meets every target. Revision B
misses its starting utilization in both releases, and release 1.1 misses the
ECO's target that nets outside the change keep their wires, so neither
revision B nor release 1.1 is signed off as a whole. The sign-off record of
both releases and the route to release 1.1 are in `runs/releases.rst`, and
what the chip sees of each release in `doc/integration.rst`, sections 11
and 13.

## Targets and results

Each figure is release 1.1's, from run 306's sign-off runs (`--record`, then
`--release` with the same figures) and project checks. A figure marked
(run 114) was measured on release 1.0 only, where run 113 gave the same
figures. Figures of paths and power that touch the SRAMs rest on
typical-only macro views and are estimates.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty, partition / top with partition views | setup >= 0 | +25.3 / +21.5 ps | +45.6 / +17.3 ps |
| Hold at FF, partition / top | >= 0 | +7.3 / +5.8 ps | +6.7 / +7.9 ps |
| Flat timing across both levels, setup / hold | >= 0 | +21.5 / +5.8 ps | +17.3 / +7.9 ps |
| Boundary budgets, flat, every corner | inputs <= 450 ps, outputs <= 520 ps | 363.5 / 319.5 ps at SS | 390.8 / 421.1 ps at SS |
| Partition inputs within two cells of a register | all | 129 of 129 (run 114) | 129 of 129 (run 114) |
| Occasion, partition alone / four partitions | <= 35,000 cycles | 33,477 / 33,583 (run 114) | 33,629 / 33,648 (run 114) |
| SLVT share, each level | <= 35% | pass (run 114: 0.5% / 0.5%) | pass (run 114: 0.5% / 0.5%) |
| Partition starting utilization | 50% (A), about 54% (B) | pass (run 114: 51.0%) | 51.2% (miss, in `signoff/pending`) |
| Cells, partition / top own logic (synthesis) | about 25,000 / 12,000 (A), +2,000 / a few hundred (B) | 26,391 / 16,488 (run 114) | 26,434 / 16,458 (run 114) |
| ECO cells added / removed / resized / moved, partition; top | recorded; none moved | 57 / 42 / 0 / 0; 136 / 70 / 3 / 0 | 53 / 42 / 0 / 0; 135 / 72 / 2 / 0 |
| Nets outside the change with their wires unchanged, partition; top | all | 104 of 27,829; 138 of 19,543 rerouted (miss) | 129 of 27,752; 115 of 19,659 rerouted (miss) |
| Abstract of the partition (LEF) | equal to release 1.0's | equal | equal |
| Frozen outline, pins, pin order, ports, placement, clock tree | unchanged but for the listed cells | pass at both levels | pass at both levels |
| Equivalence with the new netlist | proved | pass at both levels | pass at both levels |
| Static IR drop VDD / VSS, partition share | <= 0.5% | 0.23% / 0.22% (run 114) | 0.23% / 0.22% (run 114; run 201: 0.83% VSS) |
| Static IR drop, top share, 16 um bumps at 50 um | <= 2.5% | 1.84% / 1.15% (run 114) | 1.84% / 1.15% (run 114) |
| Static IR drop, both levels (`check-ir-split`) | <= 3% per rail | 2.07% / 1.37% (run 114) | 2.07% / 1.37% (run 114) |
| Power at TT, workload, partition / top | - | 52.97 / 235.04 mW | 52.97 / 234.95 mW |
| Slew, capacitance, fanout | within limits | pass at both levels | pass at both levels |
| DRC (deck, sampled windows), router, LVS | clean | pass at both levels (run 114) | pass at both levels (run 114) |
| Register skew, insertion at SS, top | - | 47 ps, 444 ps (run 114) | 59 ps, 416 ps (run 114) |
| Chip M7 tracks free, database and abstract | all 1,708 | pass | pass |
| Top M7 wire length | - | 1,622 um (run 114; 384 in run 106) | 1,462 um (run 114) |
| Scan chains flush, partition / top | every chain | 4 chains, 3,118 flops / 18 chains, 15,604 flops | 4 chains, 3,153 flops / 18 chains, 15,744 flops |
| Control outputs known after reset (four-state) | all | pass | pass |
| Line / branch coverage, partition / top | >= 90% | 100 / 99.5%, 98.2 / 96.4% | 100 / 99.5%, 98.3 / 96.4% |
| Mutants, all / control, partition / top, release runs | >= 85% / 70% | 96.7 / 95%, 96.7 / 100% | 96.7 / 100%, 96.7 / 100% |

## Building and testing

The project needs the `signoff` command (the sign-off tool installed on this
machine; only its `SIGNOFF PASS` counts as signed off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python
3 with pytest, and ORFS's ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls, is

    make ci

It runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants`,
the partition's flow to global placement with its checks, the floorplan and
scan check (also on faulted inputs, where it must fail), and synthesis and
`signoff run --early` of both levels. It does so for revisions A and B and,
without the flow, for release 1.1 of each (the top on release 1.0's
partition views), as four chains at once.

The flow is driven by make, one stage script each, with a database saved per
stage and a stage redone when the content of its inputs changes:

    make occ-place            # prach_occ to detailed placement
    make top-place            # prach_top, building the partition's views first
    make occ-gds              # prach_occ clock tree, routing, final database and GDS
    make top-gds              # prach_top to GDS, with the partition's stream merged
    make occ-check-floorplan  # floorplan and scan targets of the placed partition
    make handoff              # GDS, LEF, Liberty, netlists, SPEF, pins and SDC of both levels
    make signoff              # both levels from a clean checkout to GDS, both sign-off runs, own checks

`make signoff` (scripts/signoff.sh) builds revisions A and B to GDS, on
them release 1.1 (`a11`, `b11`) and on that release 1.2 (`a12`, `b12`) as
ECOs, each partition's releases beside its release 1.0 top. It then runs
`signoff run` and the project's own checks below, for what `signoff` does
not measure, on release 1.2 of both revisions. `make signoff-1.0` and
`make signoff-1.1` sign off an earlier release on the same build. With
`SIGNOFF_RECORD=1` the runs write their figures to `runs/signoff.csv` for
later runs' `record` check. Detailed routes take two memory slots at most
(`scripts/heavy.sh`), since three at once ran out of memory (run 308). A
build through release 1.1 took about 4 h 30 min on 15 cores (run 306); a
build through release 1.2 has not been timed (open items). `build/` is a
working folder and is never committed.

| Target | Check |
|---|---|
| `check-scan-flush` | every scan chain of each level's final netlist shifts a pseudo-random pattern in Verilator |
| `check-xstate` | four-state Icarus simulation of each level's RTL from all-X, every control output known after the minimum reset |
| `check-flat-timing` | both levels in one OpenSTA session a corner, for slack, boundary budgets and partition inputs within two cells of a register |
| `check-slvt` | SLVT share of each level against 35% |
| `check-ir-split` | both levels' drops per rail against 0.5%, 2.5% and 3%, and the bump model of the top's sources |
| `occ-check-floorplan`, `top-check-floorplan` | utilization, keep-outs, pin sides, macros, chains, layers, and revision A's places for revision B |
| `top-check-chip-tracks` | the chip's M7 tracks free in the database and the abstract |
| `occ-check-eco-wires`, `top-check-eco-wires` | releases 1.1 and 1.2: nets outside the change keep the wires of the release below, and changed nets are routed |
| `occ-check-spares`, `top-check-spares` | release 1.2: spares by group and type against the plan, their ties, no spare on a chain, clock or released net, and every cell within 22 um of a group |

Each check has a `-fault` twin (for example `make check-slvt-fault`) that
was seen to fail on its faulted input in `tests/cases/`.

## Open items

- Revision B's partition starts at 51.2% utilization, not about 54%, as it
  adds 43 cells, not about 2,000 (run 201), and no logic is added to reach
  a size. Release 1.1 keeps the miss (`signoff/pending`).
- Release 1.1 misses its target that nets outside the change keep their
  wires. The router misses corner spacing and shorts against the held
  wires, and the whole-database routes that clear them moved 104 nets on
  partition A, 129 on B, 138 on top A and 115 on top B (runs 305 and 306,
  `signoff/pending`).
- The patch stage times changed nets on placement estimates and places new
  registers by gate distance, which knows no partition. That suits run
  305's change, but a change across the east column and a channel would
  meet run 303's detours again.
- When the router cannot clear a rip-up round, the route stage accepts the
  round before it if its only new markers are corner spacing or end-of-line
  keep-out between two nets, for sign-off's deck to judge. No layout of
  runs 302, 303, 305 and 306 took that path.
- Partition A drew four nets outside the change differently in run 306 than
  in run 305 (setup +25.3 against +22.6 ps, the same 104 nets rerouted). The
  patch stage's dead-gate sweep visited its candidates in handle order,
  which changed the patch database with the heap layout (run 307); it now
  visits them by name. A rebuild of release 1.1 at the new commit gave
  partition A +22.6 / +7.3 ps and the same 104 rerouted nets (run 308,
  `SIGNOFF PASS`). Two builds of release 1.2's stages on the same release
  1.1 databases gave byte-identical final DEFs at all four levels (run
  309); two builds from an empty folder have not been compared.
- Release 1.2 misses its wires-kept target in both partitions: released
  wiring covers most of a partition's free sites, and some spare registers'
  own M2 meets released M2 in every window searched (9 of 36 at 20 um on
  partition A), which only a whole-database route clears. It moved 54 (A)
  and 78 (B) existing nets (runs 308 and 309, `signoff/pending`). The tops
  keep every wire: their tie nets take rounds of their own with obstructions
  over the markers (`scripts/spare_route.sh`).
- `make signoff` through release 1.2 has not been run or timed. Its
  critical path, from stage times of runs 308 and 309 taken with one or two
  other stages beside them, is about 4 h: partition B's layout (42 min),
  top B's layout (95), its release 1.1 and 1.2 ECOs (53 and 16) and top
  B's sign-off run (about 35). Two memory-heavy stages at once with
  sign-off runs beside them were ended by the kernel twice in run 309 (a
  partition's rule check reached 23 GB); `scripts/heavy.sh` now also waits
  for 24 GB to be free.
- The ECO stage routes the whole level again once it changes a cell (run
  110), which moved slack by up to 33 ps in run 111, so the top's repair
  keeps 40 ps of setup before routing and 30 ps in the ECO (run 113). Where
  nothing misses it still extracts, routes globally and legalizes before
  copying the routed database unchanged (112 s of the partition's build in
  run 114).
- Release 1.0's partition setup is +23.3 ps (run 113), against +49.1 ps
  before the row cut, from `rpt_tready` through about 145 loads to
  `u_report/queue_data`. Its buffers BUFx5 (35 loads), BUFx3 (50), BUFx5
  (62) are 60 ps slower than the former BUFx5, BUFx16f (45), BUFx5 (71) at
  +79.1 ps. The repair at global route stopped at +1.8 ps, short of its
  10 ps margin. No fix was tried, since the path passes.
- Sign-off rejects a `bind` in the main benches (`bench/inside`), so the
  clock-gate checks stay in extra benches, which do not count at a release.
  The release runs (runs 114, 305 and 306) list the window unit's gate
  enable stuck at 1 (partition) and a bank gate's test enable inverted
  (top) as survivors in both revisions, and the mutant bars pass (96.7%).
- The inverted `current_minus` in `occ_detect` survives in revision A's
  partition and cannot be seen at the ports (run 109).
- At `SORT_DEPTH` = 32 a clipped noise value always comes with a clipped
  signature window, so release 1.1 judges the signature windows alone at
  that depth (design review, E8).
- Bus bits are not in index order along the top's edges (the pin placer
  orders them). The hand-off pin table gives every pin.
