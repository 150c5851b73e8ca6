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
| 1.3 | not yet | 311, 312 failed | Four mends of the top; both levels laid out anew with releases 1.1 and 1.2 in the RTL and the flow |

`signoff run --release` gives `SIGNOFF PASS` on all four configurations of
releases 1.0 to 1.2. Revision A of release 1.0 meets every target. Revision
B misses its starting utilization in every release. Releases 1.1 and 1.2
miss the target that existing nets keep their wires (in 1.2, the
partitions only), and release 1.2 is worse than 1.1 beyond leakage by under
a picosecond of slack. Revision B and releases 1.1 and 1.2 are therefore
not signed off as a whole (`runs/releases.rst`).

Releases 1.0 to 1.2 carry four faults of the top that release 1.3 mends: a
sample port drops the occasion after a one-profile occasion that ended
without `tlast`, an abort between profiles discards the next occasion's
profile 0, the report stream leaves a gap after every second word while a
full merger drains, and the core reset reaches the APB bridge's `pclk`
flops unsynchronized (design review, C2, C5, R9 and T1).

## Release 1.3, in progress

Release 1.3 is the RTL, benches, flow and documents at the head of this
repository. Release 1.1's patches are part of the RTL and benches, the
spare cells are placed by a flow stage after detailed placement, and both
levels of both revisions are laid out from synthesis in the same outline
and pins. The ECO patches, scripts and configurations of releases 1.1 and
1.2 (`eco/release_1_1`, `scripts/release_1_1.sh`, `scripts/eco_route.sh`,
`scripts/spare_route.sh`, `flow/scripts/eco_*.tcl`, `signoff/*_a11*` to
`*_b12*` and the scripts they call) stay in the tree outside the build and
CI; they run at commit 40391ec.

Its first build, run 311 (`runs/311-release-1-3-first-build.rst`), did
not pass: its layouts carried no spare cell, top A's `scan_in[16]` had no
port buffer, and both tops missed the 0.32 ns slew limit on a few link
nets into the partitions. The first two are mended (commits 8469ca5 and
5aabe57). Run 312 (`runs/312-release-1-3-spares.rst`), a fresh build of
5aabe57, passes sign-off and every project check at both partitions, but
both tops fail sign-off's electrical check on slew again, on other link
nets, and the spare check at the tops: the spare stage plans its groups
before the clock tree, which then adds scan output gates and clock buffers
up to 76 um from any group. Neither is mended, and release 1.3 is not
signed off. The figures below are run 312's.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Sign-off verdict, partition / top | SIGNOFF PASS | PASS / FAIL (electrical) | PASS / FAIL (electrical) |
| Core clock 1.0 GHz at SS, partition / top | setup >= 0 | +45.3 / +43.7 ps | +64.8 / +27.8 ps |
| Hold at FF, partition / top | >= 0 | +6.8 / +8.4 ps | +5.4 / +1.8 ps |
| Flat timing across both levels, setup at SS / hold at FF | >= 0 | +43.7 / +7.1 ps | +27.8 / +1.8 ps |
| Latest partition input after the partition's clock, flat | <= 450 ps | 378.6 ps | 372.8 ps |
| Slew at SS, top, worst pin | <= 0.32 ns | 0.3435 ns (miss) | 0.3269 ns (miss) |
| Spares, partition / top | about 1 to 2% | 306 (1.11%) / 342 (1.76%) | 306 (1.12%) / 288 (1.49%) |
| Largest distance from a cell to a spare group, partition / top | check: 22 um | 15.0 / 63.7 um (miss) | 14.9 / 75.8 um (miss) |
| Outline and signal pins against release 1.2's floorplans | equal | equal at both levels | equal at both levels |
| Power at TT, workload, partition / top | - | 52.90 / 234.66 mW | 52.95 / 234.85 mW |
| Static IR drop, top | <= 2.5% | 1.84% | 1.84% |
| Occasion, partition alone / four partitions (bench) | <= 35,000 cycles | 33,477 / 33,583 | 33,629 / 33,648 |
| Mutants, all / control, partition / top | >= 85% / 70% | 100 / 95%, 100 / 100% | 100 / 100%, 100 / 100% |
| Line / branch coverage, top | >= 90% | 98.7 / 96.9% | 98.7 / 96.9% |
| Scan chains flush, partition / top | every chain | 4 chains, 3,118 flops / 18 chains, 15,608 flops | pass |
| Partition starting utilization | 50% (A), about 54% (B) | pass | 51.2% (miss) |

## Targets and results, release 1.2

Release 1.2 is built at its commit, 511a31d. Each figure is from run 310's sign-off runs (`--record`, then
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
`signoff run --early` of both levels, for revisions A and B as two chains
at once.

The flow is driven by make, one stage script each, with a database saved per
stage and a stage redone when the content of its inputs changes:

    make occ-gds              # prach_occ to its final database and GDS
    make top-gds              # prach_top to GDS, the partition's views first
    make handoff VARIANT=a    # hand-off set of one revision
    make signoff              # everything below from a clean checkout

`make signoff` (`scripts/signoff.sh`) builds both levels of both
revisions from synthesis to GDS and runs `signoff run` and the project's
checks below on them; it took 1 h 58 min on 15 cores (run 312), beside
other work. Earlier releases are built and signed off by `make signoff`
at their own commits. `SIGNOFF_RECORD=1` writes the figures to
`runs/signoff.csv` for later runs' `record` check. `build/` is never
committed.

| Target | Check |
|---|---|
| `check-scan-flush` | every scan chain of each level's final netlist shifts a pseudo-random pattern in Verilator |
| `check-xstate` | four-state Icarus simulation from all-X, every control output known after the minimum reset |
| `check-flat-timing` | both levels in one OpenSTA session a corner: slack, boundary budgets, partition inputs within two cells of a register |
| `check-slvt` | SLVT share of each level against 35% |
| `check-ir-split` | both levels' drops per rail against 0.5%, 2.5% and 3%, and the top's bump model |
| `occ-check-floorplan`, `top-check-floorplan` | utilization, keep-outs, pin sides, macros, chains, layers, revision A's places for revision B |
| `top-check-chip-tracks` | the chip's M7 tracks free in the database and the abstract |
| `occ-check-spares`, `top-check-spares` | spares by group and type against the plan, ties, no spare on a chain or clock, every cell within 22 um of a group |

Each check has a `-fault` twin (for example `make check-slvt-fault`) that
was seen to fail on its faulted input in `tests/cases/`.

## Open items

- **Release 1.3.** Not signed off (section above and `signoff/pending`).
  - Slew at the tops: the repair stage checks slew before its full new
    route and not after it, and the link nets into the partitions are long
    and driven by one weak cell, so each new route can leave one over the
    limit. A second pass of the stage moved the miss to another net (run
    311). A wire length limit of 80 um in the global route's repair left
    no slew miss on top A in a trial outside the flow, at the cost of
    1,128 buffers and 38 ps of setup (run 312's record). A limit on the
    link and configuration nets alone, or link drivers placed near their
    partitions, is still to be written.
  - Spares at the tops: the groups are planned before the tree, which adds
    cells far from them. The tops' spares have to be placed once those
    cells exist, or planned on them. A trial of the spare stage on top A's
    tree database passed the spare check there (20.5 um, run 312's record);
    the flow does not do that yet.
  - No `--release` run, hand-off set or integration figures of release 1.3
    exist yet.
- **Revision B's utilization.** Revision B's partition starts at 51.2%
  utilization, not about 54%. It adds 43 cells, not about 2,000 (run 201),
  and no logic is added to reach a size. Every release keeps it
  (`signoff/pending`).
- **Releases 1.1 and 1.2.** They miss the target that existing nets keep
  their wires (release 1.1 at all four levels, release 1.2 in both
  partitions), and release 1.2 is worse than release 1.1 beyond leakage by
  under a picosecond of slack (runs 306 and 310, `runs/releases.rst`).
  Release 1.3 is laid out anew and has no such target.
- **Clock-gate checks.** Sign-off rejects a `bind` in the main benches, so
  the clock-gate checks stay in extra benches, which do not count at a
  release. Release 1.2's release runs list a bank gate's test enable
  inverted (top) and the window unit's gate enable stuck at 1 (partition A)
  as survivors (mutant share 96.7%), and run 311's top A sign-off run gives
  the same 96.7% by the design's own bench.
- **Other survivors and notes.** The inverted `current_minus` in
  `occ_detect` cannot be seen at the ports (run 109). At `SORT_DEPTH` = 32
  the signature windows are judged alone (design review, E8). Bus bits are
  not in index order along the top's edges; the hand-off pin table gives
  every pin.
