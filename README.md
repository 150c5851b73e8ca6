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

The picture shows the routed top of revision A (run 111), signal layers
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

| Level | Verdict | Run |
|---|---|---|
| `prach_occ` revision A | `SIGNOFF PASS` | 009 |
| `prach_top` revision A | `SIGNOFF FAIL`: setup -28.0 ps at 22 endpoints from `rpt_tready`, in `signoff/pending` | 111 |
| `prach_occ` revision B | `SIGNOFF FAIL`: VSS drop 0.83% against 0.5%, in `signoff/pending` | 201 |
| `prach_top` revision B | `SIGNOFF FAIL` only on its partition's verdict (levels); every other check passes | 202 |

The design is therefore not signed off. The runs were made in the working
tree on the scripts of commits 5b1280b to 03b1531, with the top's clock tree
settings that commit 9d2497c records; `make signoff` has not been run end to
end from a clean checkout, and `make handoff` has not been run.

## Targets and results

Each figure names the run or check that gave it. Figures of paths and power
that touch the SRAMs rest on typical-only macro views and are estimates.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty, partition | setup >= 0 | +49.1 ps (009) | +21.0 ps (201) |
| Same, top with partition views | setup >= 0 | -28.0 ps, 22 endpoints (miss, 111) | +32.4 ps (202) |
| Hold, all corners and modes, partition / top | >= 0 | +7.9 / +7.5 ps (009, 111) | +8.5 / +4.3 ps (201, 202) |
| Flat timing across both levels, setup at SS | >= 0 | -28.0 ps (miss, same paths) | pass at all corners |
| Boundary budgets, flat, every corner | inputs <= 450 ps, outputs <= 520 ps | 369.9 / 372.1 ps at SS | 390.7 / 409.0 ps at SS |
| Partition inputs within two cells of a register | all | 129 of 129 | 129 of 129 |
| Occasion, partition alone / four partitions | <= 35,000 cycles | 33,477 / 33,583 | 33,629 / 33,648 |
| SLVT share, each level | <= 35% | 0.4% / 0.4% | 0.4% / 0.4% |
| Partition starting utilization | 50% (A), about 54% (B) | 51.0% | 51.2% (miss) |
| Cells, partition / top own logic (synthesis) | about 25,000 / 12,000 (A), +2,000 / a few hundred (B) | 26,391 / 16,488 | 26,434 / 16,458 |
| Static IR drop, partition share | <= 0.5% | 0.25% (009) | 0.83% VSS (miss, 201) |
| Static IR drop, top share, 16 um bumps at 50 um | <= 2.5% | 1.84% / 1.15% (111) | 1.84% / 1.15% (202) |
| Static IR drop, both levels (`check-ir-split`) | <= 3% per rail | pass | sum pass, partition share fails |
| Power at TT, workload, partition / top | - | 52.9 / 235.1 mW | 53.0 / 234.9 mW |
| Slew, capacitance, fanout | within limits | pass at both levels | pass at both levels |
| DRC (deck, sampled windows), router, LVS | clean | 0 at both levels | 0 at both levels |
| M4.W.3 on the whole partition GDS (deck's rule alone) | 0 | 0 (009; 7,776 in run 008) | not run |
| Chip M7 tracks free, database and abstract | all 1,708 | pass (111) | pass (202) |
| Top M7 wire length | - | 1,724 um (384 in run 106) | 1,532 um |
| Scan chains flush | every chain | 4 + 18 chains pass | 4 + 18 chains pass |
| Control outputs known after reset (four-state) | all | pass | pass |
| Line / branch coverage, partition / top | >= 90% | 100 / 99.5%, 98.2 / 96.2% | 100 / 99.5%, 98.2 / 96.2% |
| Mutants, all / control, partition / top | >= 85% / 70% | 100 / 95%, 100 / 100% | 100 / 100%, 100 / 100% |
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
was seen to fail there. `make signoff` runs both revisions (VARIANT a
and b) to GDS, the ECO stage included, with both sign-off runs and the
checks above for each; it has not yet been run from a clean checkout.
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

- `prach_top` revision A misses setup by 28.0 ps at the report stream's
  input `rpt_tready`: the port keeps 550 ps of the cycle and the output
  register's clock arrives 70 ps before the top's mean. The ECO stage's one
  round could not close it (run 111).
- `prach_occ` revision B drops 0.83% on VSS at a hold buffer on the one row
  between the stacked window buffers, which the grid feeds from its west end
  only; the rows between stacked macros are to be cut for both revisions.
  Its top fails only on that verdict.
- Revision B's partition starts at 51.2% utilization, not about 54%, since
  revision B adds 43 cells, not about 2,000 (run 201); no logic is added to
  reach a size.
- The ECO stage routes the whole level again once it changes a cell, since
  the detailed router did not keep untouched nets' wires (run 110); the new
  route moves slack by up to about 25 ps.
- `make signoff` from a clean checkout, which rebuilds both revisions, has
  not been run; the figures above come from working-tree runs.
- One mutant, the inverted `current_minus` in `occ_detect`, survives; it
  cannot be seen at the ports (the proof is in run 109). The clock-gate
  checks live in extra benches, which sign-off counts for coverage and
  mutants but not at a release.
- Bus bits are not in index order along the top's edges (the pin placer
  orders them); the hand-off pin table gives every pin.
