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

![prach_top of release 1.3, revision A, routed](runs/prach_top_a13_routed.png)

Top A of release 1.3, routed (run 313): signal layers M2 to M4 in blue, M7
in red and the spare groups in green, with the four partitions in a row,
the south and north strips and the east column.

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
| 1.3 | 0b992cb | 313 | Four mends of the top; both levels laid out anew with releases 1.1 and 1.2 in the RTL and the flow |

`signoff run --release` gives `SIGNOFF PASS` on all four configurations of
releases 1.0 to 1.3. Revision A of releases 1.0 and 1.3 meets every target.
Revision B misses its starting utilization in every release. Releases 1.1
and 1.2 miss the target that existing nets keep their wires (in 1.2, the
partitions only), and release 1.2 is worse than 1.1 beyond leakage by under
a picosecond of slack. Revision B and releases 1.1 and 1.2 are therefore
not signed off as a whole (`runs/releases.rst`).

Releases 1.0 to 1.2 carry four faults of the top that release 1.3 mends: a
sample port drops the occasion after a one-profile occasion that ended
without `tlast`, an abort between profiles discards the next occasion's
profile 0, the report stream leaves a gap after every second word while a
full merger drains, and the core reset reaches the APB bridge's `pclk`
flops unsynchronized (design review, C2, C5, R9 and T1). Release 1.3 is
laid out from synthesis at commit 8aa9f2d, with release 1.1's patches in
the RTL and benches and the spare cells placed by the flow's global route
stage, in release 1.2's outline and pins. The ECO patches, scripts and
configurations of releases 1.1 and 1.2 (`eco/release_1_1`,
`scripts/release_1_1.sh`, `scripts/eco_route.sh`, `scripts/spare_route.sh`,
`flow/scripts/eco_*.tcl`, `signoff/*_a11*` to `*_b12*` and the scripts they
call) stay in the tree outside the build and CI; they run at commit
40391ec.

## Targets and results, release 1.3

Release 1.3 is built at commit 8aa9f2d. Each figure is from run 313's
sign-off runs (`--record`, then `--release`) and project checks
(`runs/313-release-1-3-signoff.rst`). Figures of paths and power that touch
the SRAMs rest on typical-only macro views and are estimates.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Sign-off verdict, partition / top | SIGNOFF PASS | PASS / PASS | PASS / PASS |
| Core clock 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty, partition / top with partition views | setup >= 0 | +46.9 / +15.9 ps | +76.5 / +7.5 ps |
| Hold at FF, partition / top | >= 0 | +7.2 / +7.7 ps | +5.1 / +2.7 ps |
| Flat timing across both levels, setup at SS / hold at FF | >= 0 | +15.9 / +7.2 ps | +7.5 / +2.7 ps |
| Boundary budgets, flat, at SS | inputs <= 450 ps, outputs <= 520 ps | 378.2 / 400.6 ps | 397.1 / 422.1 ps |
| Partition inputs within two cells of a register | all | 129 of 129 | 129 of 129 |
| Occasion, partition alone / four partitions (bench) | <= 35,000 cycles | 33,477 / 33,583 | 33,629 / 33,648 |
| SLVT share, partition / top | <= 35% | 0.5% / 0.7% | 0.5% / 0.4% |
| Partition starting utilization | 50% (A), about 54% (B) | 50.8% | 51.0% (miss) |
| Cells, partition / top own logic (synthesis) | about 25,000 / 12,000 (A), +2,000 / a few hundred (B) | 26,294 / 16,738 | 26,293 / 16,668 |
| Spares, partition / top (share of the level's cells) | about 1 to 2% | 306 (1.12%) / 387 (1.95%) | 306 (1.11%) / 360 (1.84%) |
| Largest distance from a cell to a spare group, partition / top | about 20 um (check: 22 um) | 14.9 / 20.5 um | 15.9 / 21.1 um |
| Outline and signal pins against release 1.2's floorplans | equal | equal at both levels | equal at both levels |
| Equivalence with the netlist | proved | pass at both levels | pass at both levels |
| Static IR drop VDD / VSS, partition; top | <= 0.5%; <= 2.5% | 0.23 / 0.22%; 1.84 / 1.15% | 0.23 / 0.22%; 1.84 / 1.15% |
| Static IR drop, both levels (`check-ir-split`) | <= 3% per rail | 2.07% / 1.36% | 2.07% / 1.37% |
| Power at TT, workload, partition / top | - | 52.90 / 234.71 mW | 52.95 / 234.86 mW |
| Slew, capacitance, fanout (worst slew at SS, top) | within limits (slew 0.32 ns) | pass (0.2776 ns) | pass (0.3116 ns) |
| DRC (deck, sampled windows), router, LVS | clean | pass at both levels | pass at both levels |
| Register skew, insertion at SS, top | - | 49 ps, 446 ps | 44 ps, 444 ps |
| Chip M7 tracks free, database and abstract | all 1,708 | pass | pass |
| Scan chains flush, partition / top | every chain | 4 chains, 3,118 flops / 18 chains, 15,608 flops | 4 chains, 3,153 flops / 18 chains, 15,748 flops |
| Control outputs known after reset (four-state) | all | pass | pass |
| Line / branch coverage, partition / top | >= 90% | 100 / 99.5%, 98.7 / 96.9% | 100 / 99.5%, 98.7 / 96.9% |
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
checks below on them; it took 2 h 06 min on 15 cores (run 313). Earlier releases are built and signed off by `make signoff`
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

- **Thin margins at top B.** Top B keeps +7.5 ps of setup at SS and
  +2.7 ps of hold at FF, and its worst slew pin 8 ps under the limit (run
  313). The slew repair's margin of 30% cost setup at both tops against run
  312 (+43.7 and +27.8 ps there); how much of it came from the margin and
  how much from the new placement was not measured.
- **Spares after the last repair.** The spare groups are placed at global
  route. Cells that the repair stage adds later are not covered by the
  plan, and a cell so placed in a grid cell without a group fails the
  spare check. In run 313 the 146 cells that top A's repair stage added
  stayed within the plan.
- **Revision B's utilization.** Revision B's partition starts at 51.0%
  utilization (51.2% up to release 1.2), not about 54%. It adds 43 cells, not about 2,000 (run 201),
  and no logic is added to reach a size. Every release keeps it
  (`signoff/pending`).
- **Releases 1.1 and 1.2.** They miss the target that existing nets keep
  their wires (release 1.1 at all four levels, release 1.2 in both
  partitions), and release 1.2 is worse than release 1.1 beyond leakage by
  under a picosecond of slack (runs 306 and 310, `runs/releases.rst`).
  Release 1.3 is laid out anew and has no such target.
- **Clock-gate checks.** Sign-off rejects a `bind` in the main benches, so
  the clock-gate checks stay in extra benches, which do not count at a
  release. Release 1.3's release runs (run 313) list a bank gate's test
  enable inverted (both tops) and the window unit's gate enable stuck at 1
  (both partitions) as survivors, for a mutant share of 96.7% at every
  level.
- **Other survivors and notes.** The inverted `current_minus` in
  `occ_detect` cannot be seen at the ports (run 109). At `SORT_DEPTH` = 32
  the signature windows are judged alone (design review, E8). Bus bits are
  not in index order along the top's edges; the hand-off pin table gives
  every pin.
