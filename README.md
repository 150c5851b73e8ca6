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

The picture shows the routed top of revision A (run 113), signal layers
M2 to M4 in blue and M7 in red: the four partitions in a row, the 30 um
south strip, the north strip and the east column. M7 crosses the partitions
on the top's two of every three tracks.

## Status

Revision A's RTL was frozen at commit 3d46862 and has changed twice since,
each for a report (specification, section 12): the partition inputs reach a
register within two cells (84f0b4b), and the report merger writes its banks
from a register stage (cdb0688). Revision B is the patch set in
`eco/revision_b`, applied by `make revision-b` to a copy; it keeps the
outline, pins and macro and partition places (frozen tables and the
floorplan check pass).

| Level | Verdict, run 113 |
|---|---|
| `prach_occ` revision A | `SIGNOFF PASS` |
| `prach_top` revision A | `SIGNOFF PASS` |
| `prach_occ` revision B | `SIGNOFF PASS` |
| `prach_top` revision B | `SIGNOFF PASS` |

Run 113 is `make signoff` in a clean clone (empty `build/`, no build link),
in two parts in the same clone (runs/113-clean-signoff.rst):

- Part 1, commit 759dc8e: built both revisions of both levels from
  synthesis, in 2 h 29 min.
- Part 2, commit 11f6ba3: the clone pulled one fix of the ECO stage, which
  had written its database without the router's patches. `make signoff`
  then redid the ECO stage and what follows it, at both levels, and every
  sign-off run and check, in 1 h 46 min (6,351 s).

No stage before the ECO changed between the two commits. A single build
of one commit from an empty folder has not been run since 11f6ba3. The
commit after the run changes documents and records, and one line of the
ECO stage that sets the date of its copy of the routed database; that
line was not run (runs/113-clean-signoff.rst). `make handoff VARIANT=a`
and `VARIANT=b` ran in the same clone after the sign-off runs. Each wrote
the full set of 33 files: GDS, LEF, Liberty and SPEF per corner, netlists,
pin tables and DEF pins, SDC per mode, and a README. A release
(`signoff run --release`) has not been run.

## Targets and results

Each figure is from run 113's sign-off runs and checks unless another run
is named. Figures of paths and power that touch the SRAMs rest on
typical-only macro views and are estimates.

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
| Mutants, all / control, partition / top (own bench alone) | >= 85% / 70% | 100 / 95%, 100 / 100% (96.7 / 95%, 96.7 / 100%) | 100 / 100%, 100 / 100% (96.7 / 100%, 96.7 / 100%) |
| Frozen outline, pins, pin order against revision A | unchanged | - | pass at both levels |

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
and the same function, flow and early steps on revision B.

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

Each has a `-fault` twin (for example `make check-slvt-fault`) that runs it
on a deliberately faulted input in `tests/cases/`, where it must fail; each
was seen to fail there. `make signoff` builds both revisions (VARIANT a
and b) to GDS, the ECO stage included, the two revisions' layouts side by
side; it then runs both sign-off runs and the checks above for each
revision. With `SIGNOFF_RECORD=1` the sign-off runs write their figures
to `runs/signoff.csv`, which the `record` check of later runs compares
against. A build takes about 2.5 hours on 15 cores (run 113).
Revision B's sources are made by `make revision-b` in `build/revision_b`.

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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table and records of the deciding runs, layout pictures |

## Open items

- Revision B's partition starts at 51.2% utilization, not about 54%, since
  revision B adds 43 cells, not about 2,000 (run 201); no logic is added to
  reach a size (`signoff/pending`).
- Run 113 is not one build of one commit from an empty folder: its second
  part reused the first part's stages up to routing (see Status).
- The ECO stage routes the whole level again once it changes a cell, since
  the detailed router did not keep untouched nets' wires (run 110). In run
  111 the new route moved slack by up to 33 ps, so the top's repair now
  keeps 40 ps of setup before routing and 30 ps in the ECO (run 113).
- The partition's setup slack is +23.3 ps in run 113, against +49.1 ps in
  run 009, from the same scripts except the floorplan's row cut; the cause
  was not traced.
- One mutant, the inverted `current_minus` in `occ_detect`, survives; it
  cannot be seen at the ports (the proof is in run 109). The clock-gate
  checks live in extra benches, which sign-off counts for coverage and
  mutants but not at a release.
- Bus bits are not in index order along the top's edges (the pin placer
  orders them); the hand-off pin table gives every pin.
- No release run (`signoff run --release`) has been made.
