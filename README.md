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
`doc/index.rst`); what the chip sees of the block is in
`doc/integration.rst`.

![prach_top of release 1.2, revision A, routed](runs/prach_top_a12_routed.png)

Top A of release 1.2, routed (drawn from run 309's layout, which run 310
repeated byte for byte): signal layers M2 to M4 in blue, M7 in red and the
spare groups in green, with the four partitions in a row, the south and
north strips and the east column.

## Releases

A release is named by its commit; the repository carries no release tags.
Each rests on one `make signoff` from a fresh clone with an empty `build/`,
then `signoff run --release` on its four configurations (both levels of
both revisions). Their records are in `runs/releases.rst`.

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | 841a2a6 | 114 | Both revisions, both levels |
| 1.1 | 6c6c38f | 306 | Saturation flags in the summary word, overload interrupts, ID revision 0x1A/0x1B, as an ECO on release 1.0's routed databases |
| 1.2 | 511a31d | 310 | Spare cells at both levels (specification, section 14), as a placement ECO on release 1.1's routed databases |

`signoff run --release` gives `SIGNOFF PASS` on all four configurations of
every release. Revision A of release 1.0 meets every target. Revision B
misses its starting utilization in every release. Releases 1.1 and 1.2
miss the target that existing nets keep their wires (in 1.2, the
partitions only). Release 1.2 is also worse than 1.1 beyond leakage, by
under a picosecond of slack against the release 1.1 it was built on, and
its build took 3 minutes over 5 hours. Revision B and releases 1.1 and 1.2
are therefore not signed off as a whole (open items, and
`signoff/pending`).

## Targets and results, release 1.2

Each figure is from run 310's sign-off runs (`--record`, then
`--release`) and project checks, unless a run is named. Figures of paths
and power that touch the SRAMs rest on typical-only macro views and are
estimates.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty, partition / top with partition views | setup >= 0 | +22.2 / +21.6 ps | +45.0 / +17.5 ps |
| Hold at FF, partition / top | >= 0 | +7.1 / +5.5 ps | +6.7 / +8.0 ps |
| Flat timing across both levels, setup / hold | >= 0 | +21.6 / +5.5 ps | +17.5 / +8.0 ps |
| Boundary budgets, flat, every corner (worst at SS) | inputs <= 450 ps, outputs <= 520 ps | 364.3 / 320.5 ps | 391.8 / 421.5 ps |
| Partition inputs within two cells of a register | all | 129 of 129 | 129 of 129 |
| Occasion, partition alone / four partitions | <= 35,000 cycles | 33,477 / 33,583 | 33,629 / 33,648 |
| SLVT share, each level | <= 35% | 0.5% / 0.4% | 0.4% / 0.5% |
| Partition starting utilization | 50% (A), about 54% (B) | 51.0% | 51.2% (miss) |
| Cells, partition / top own logic (synthesis) | about 25,000 / 12,000 (A), +2,000 / a few hundred (B) | 26,294 / 16,411 | 26,293 / 16,409 |
| Spares, partition / top (share of the level's cells) | about 1 to 2% | 306 (1.11%) / 360 (1.87%) | 306 (1.12%) / 360 (1.85%) |
| Largest distance from a cell to a spare group, partition / top | about 20 um (check: 22 um) | 16.6 / 21.6 um | 17.7 / 21.5 um |
| Cells moved, removed, resized by the spare ECO, both levels | 0 | 0, 0, 0 | 0, 0, 0 |
| Existing nets rerouted by the spare ECO, partition; top | 0 | 54 of 27,953 (miss); 0 of 19,852 | 78 of 27,875 (miss); 0 of 19,972 |
| Against release 1.1 (run 306): slack, power beyond leakage, partition / top | not worse | setup -3.1 ps (-0.4 against 1.1 rebuilt) / +0.2 ps, hold -0.2 / -0.4 ps, own power up to +0.002 mW (miss) | setup -0.6 / +0.2 ps (-0.8 against 1.1 rebuilt), hold +0.0 / +0.1 ps, own power up to +0.002 mW (miss) |
| Abstract of the partition (LEF) | equal to release 1.0's | equal | equal |
| Frozen outline, pins, pin order, ports, placement, clock tree | unchanged but for the spares | pass at both levels | pass at both levels |
| Equivalence with the netlist | proved | pass at both levels | pass at both levels |
| Static IR drop VDD / VSS, partition; top | <= 0.5%; <= 2.5% | 0.23 / 0.22%; 1.84 / 1.15% | 0.23 / 0.22%; 1.84 / 1.15% |
| Static IR drop, both levels (`check-ir-split`) | <= 3% per rail | 2.07% / 1.37% | 2.07% / 1.37% |
| Power at TT, workload, partition / top | - | 52.98 / 235.05 mW | 52.97 / 234.96 mW |
| Slew, capacitance, fanout | within limits | pass at both levels | pass at both levels |
| DRC (deck, sampled windows), router, LVS | clean | pass at both levels | pass at both levels |
| Register skew, insertion at SS, top | - | 46 ps, 444 ps | 58 ps, 416 ps |
| Chip M7 tracks free, database and abstract | all 1,708 | pass | pass |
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
`signoff run --early` of both levels, for revisions A and B and, without
the flow, for release 1.1 of each, as four chains at once.

The flow is driven by make, one stage script each, with a database saved per
stage and a stage redone when the content of its inputs changes:

    make occ-gds              # prach_occ to its final database and GDS
    make top-gds              # prach_top to GDS, the partition's views first
    make handoff VARIANT=a12  # hand-off set of one revision and release
    make signoff              # everything below from a clean checkout

`make signoff` (`scripts/signoff.sh`) builds both revisions from synthesis
to GDS, release 1.1 (`a11`, `b11`) as an ECO on them and release 1.2
(`a12`, `b12`) on that, and runs `signoff run` and the project's checks
below on release 1.2; it took 5 h 03 min on 15 cores (run 310). `make
signoff-1.0` and `make signoff-1.1` sign off an earlier release on the same
build. `SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv` for
later runs' `record` check. `build/` is never committed.

| Target | Check |
|---|---|
| `check-scan-flush` | every scan chain of each level's final netlist shifts a pseudo-random pattern in Verilator |
| `check-xstate` | four-state Icarus simulation from all-X, every control output known after the minimum reset |
| `check-flat-timing` | both levels in one OpenSTA session a corner: slack, boundary budgets, partition inputs within two cells of a register |
| `check-slvt` | SLVT share of each level against 35% |
| `check-ir-split` | both levels' drops per rail against 0.5%, 2.5% and 3%, and the top's bump model |
| `occ-check-floorplan`, `top-check-floorplan` | utilization, keep-outs, pin sides, macros, chains, layers, revision A's places for revision B |
| `top-check-chip-tracks` | the chip's M7 tracks free in the database and the abstract |
| `occ-check-eco-wires`, `top-check-eco-wires` | releases 1.1 and 1.2: existing nets keep the wires of the release below; changed nets are routed |
| `occ-check-spares`, `top-check-spares` | release 1.2: spares by group and type against the plan, ties, no spare on a chain or clock, every cell within 22 um of a group |

Each check has a `-fault` twin (for example `make check-slvt-fault`) that
was seen to fail on its faulted input in `tests/cases/`.

## Open items

- **Build time.** `make signoff` from a fresh clone took 18,168 s (5 h 03
  min) in run 310, a miss of the 5-hour target by 168 s. Top A's detailed
  route waited 85 minutes for a memory slot, while four stages that came
  after it took the slots. `scripts/heavy.sh` now hands out its slots in
  the order of arrival (commits 4a5adb8 and 19be100). A `make signoff` with that order
  has not been timed.
- **Revision B's utilization.** Revision B's partition starts at 51.2%
  utilization, not about 54%. It adds 43 cells, not about 2,000 (run 201),
  and no logic is added to reach a size. Releases 1.1 and 1.2 keep it
  (`signoff/pending`).
- **Wires kept, release 1.1.** Missed at all four levels: 104, 129, 138
  and 115 existing nets were rerouted (partition A, partition B, top A, top
  B; runs 305 and 306). The router misses corner spacing and shorts against
  held wires, and the whole-database routes that clear them move
  neighbouring nets.
- **Wires kept, release 1.2.** Missed in both partitions: 54 (A) and 78 (B)
  existing nets were rerouted (runs 309 and 310). Released wiring covers
  most free sites, and some spare registers' own M2 meets released M2 in
  every window searched, which only a whole-database route clears. The tops
  keep every wire.
- **Release 1.2 against release 1.1.** Release 1.2 is worse than release
  1.1 (run 306) by more than leakage, by small amounts:
  - setup: partition A by 3.1 ps, 2.7 ps of which came with release 1.1's
    rebuild at the new patch order (run 308), and partition B by 0.6 ps;
    top B by 0.8 ps against release 1.1 as rebuilt in run 310, its base;
  - hold: partition A by 0.2 ps and top A by 0.4 ps;
  - switching and clock power: up to 0.002 mW a level;
  - clock slew: top A by 1.0 ps.
  Every figure still meets its limit.
- **Release 1.1 rebuilt.** A rebuild of release 1.1 at the release 1.2
  commit (run 310) gives the same final DEFs as run 306 at partition B and
  top A, and different ones at partition A (the patch stage's order, run
  307) and top B (cause not traced). Partition A's rebuild passed sign-off
  at +22.6 / +7.3 ps (run 308), and top B's at +18.3 / +7.9 ps, against run
  306's +17.3 / +7.9, with the same cells (run 310).
- **Patch stage placement.** The patch stage times changed nets on
  placement estimates and places new registers by gate distance, which
  knows no partition.
- **Route fallback.** When the router cannot clear a rip-up round, the
  route stage accepts the round before it if its only new markers are
  corner spacing or end-of-line keep-out between two nets. No layout has
  taken that path.
- **Clock-gate checks.** Sign-off rejects a `bind` in the main benches, so
  the clock-gate checks stay in extra benches, which do not count at a
  release. The release runs list a bank gate's test enable inverted (top)
  and the window unit's gate enable stuck at 1 (partition A) as survivors
  (mutant share 96.7%).
- **Other survivors and notes.** The inverted `current_minus` in
  `occ_detect` cannot be seen at the ports (run 109). At `SORT_DEPTH` = 32
  the signature windows are judged alone (design review, E8). Bus bits are
  not in index order along the top's edges; the hand-off pin table gives
  every pin.
