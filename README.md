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

![prach_top placed, four partitions in a row](runs/prach_top_placed.png)

The picture shows the top of run 106 at placement: the four routed
partitions (dark) in a row, the crossbar in the 30 um south strip, the bus
stages and report merger in the north strip, and the bridge, registers,
table and report buffers in the east column.

## Status

Revision A's RTL is frozen at commit 3d46862, with the outlines of both
levels (partition die 64.800 x 127.440 um, top die 327.942 x 173.880 um).
The partition `prach_occ` passes the whole sign-off run (`SIGNOFF PASS`,
run 008). The top `prach_top` is routed and streamed, and its whole
sign-off run ends `SIGNOFF OPEN`: everything passes but small setup and
hold misses, clock-buffer slew, one DRC rule and one stale exception, each
in `signoff/pending` with its figure (run 106). The design is therefore not
signed off. Revision B is not started.

## Targets and results

Each figure names the run or check that gave it. Run 008 is of commit
9693275 in a clean clone, run 106 of commit b829087 in the working tree,
where the partition's views were identical to the clean clone's. Figures of
paths and power that touch the SRAMs rest on typical-only macro views and
are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty, partition | setup >= 0 | +19.2 ps | run 008, signoff slack |
| Same, top (partitions as their timing views) | setup >= 0 | -21.5 ps, 2 endpoints (miss) | run 106, signoff slack |
| Hold, partition / top, all corners and modes | >= 0 | +6.1 ps / -9.3 ps at SS, 14 endpoints (miss) | runs 008, 106 |
| Flat timing across both levels, setup / hold | >= 0 | -21.5 / -9.3 ps at SS, +205.4 / +0.7 ps at FF, +142.3 / -3.4 ps at TT | `make check-flat-timing`, run 106 |
| Partition boundary budget, flat | inputs within 450 ps | latest input 521.5 ps after the partition's mean clock (miss, see open items) | `make check-flat-timing`, run 106 |
| Occasion throughput, partition alone | <= 35,000 cycles | 33,477 | signoff bench, run 008 |
| Occasion throughput, four partitions at full rate | <= 35,000 cycles | 33,582 | signoff bench, run 106 |
| SLVT share of cells | <= 35% each level | 0.5% (occ), 0.5% (top) | `make check-slvt`, runs 008, 106 |
| Partition starting utilization, revision A | 50% | 50.1% | run 005, `make occ-check-floorplan` |
| Partition cells, first synthesis | nearest 25,000 by `SORT_DEPTH` | 25,796 at `SORT_DEPTH` 32 | run 005 |
| Top cells, own logic | estimate 12,000, ceiling 24,000 | 16,110 synthesized, 17,674 placed | run 106 |
| Plain channels between partitions | <= 12 um | 9.94 um | run 101 |
| Top aspect | about 2:1 | 327.9 x 173.9 um (1.89:1) | run 105 |
| Static IR drop, partition share | <= 0.5% | 0.29% VDD, 0.33% VSS | run 008, signoff ir |
| Static IR drop, top share, 16 um bumps at 50 um | <= 2.5% | 1.82% VDD, 1.13% VSS | run 106, signoff ir |
| Static IR drop, both levels | <= 3% per rail | 2.11% VDD, 1.46% VSS | `make check-ir-split`, runs 008 and 106 |
| Power at TT on the sustained workload | - | 52.9 mW a partition, 234.6 mW the top with its partitions | runs 008, 106, signoff power |
| Slew, capacitance, fanout | within limits | partition pass; top 41 pins over slew at SS (miss) | runs 008, 106 |
| Routing rules, LVS | clean | 0 router violations and LVS pass at both levels | runs 008, 106 |
| Crossings, structure | every crossing listed and of its scheme | pass at both levels | runs 008, 106 |
| DRC (flow's KLayout deck, sampled windows) | no class beyond a stock block's | partition 0; top 632 markers of M4.W.3 (miss) | runs 008, 106 |
| Chip M7 tracks free of top wires and straps | none | none on 1,708 reserved tracks | `make top-check-chip-tracks`, run 106 |
| Scan chains flush | every chain | 4 partition chains, 18 top chains (15,516 flops) pass | `make check-scan-flush`, run 106 |
| Control outputs known after reset (four-state) | all | pass at both levels | `make check-xstate` |
| Equivalence, RTL match, gate simulation | pass | pass at both levels | runs 008, 106 |
| Line and branch coverage | >= 90% each | occ 100% / 99.5%, top 98.2% / 96.2% | signoff coverage, runs 008, 106 |
| Mutants caught, all / control | >= 85% / 70% | occ 29/30, 19/20; top 29/30, 20/20 | signoff mutants, runs 008, 106 |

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
`signoff run --early` on the placed partition and on the top's netlist.

The flow is driven by make, one stage script each, with a database saved per
stage and a stage redone when the content of its inputs changes:

    make occ-place            # prach_occ to detailed placement
    make top-place            # prach_top, building the partition's views first
    make occ-gds              # prach_occ clock tree, routing, final database and GDS
    make top-gds              # prach_top to GDS, with the partition's stream merged
    make occ-check-floorplan  # floorplan and scan targets of the placed partition
    make handoff              # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels
    make signoff              # both levels from a clean checkout to GDS, both sign-off runs, own checks

`make signoff` (scripts/signoff.sh) runs the layouts, `signoff run` on the
partition and then on the top, and the project's own checks for what the
command does not measure:

| Target | Check |
|---|---|
| `check-scan-flush` | traces every scan chain in the final netlist of each level and shifts a pseudo-random pattern through it in Verilator |
| `check-xstate` | four-state Icarus simulation of each level's RTL from an all-X start; every control output known after the minimum reset |
| `check-flat-timing` | both levels' netlists and SPEF in one OpenSTA session a corner; block slack and each boundary's use of its budget |
| `check-slvt` | SLVT share of cells at each level against 35% |
| `check-ir-split` | the two levels' sign-off drops per rail against 0.5%, 2.5% and 3%, and the bump model of the top's sources |
| `occ-check-floorplan`, `top-check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| `top-check-chip-tracks` | no top wire, via, strap or pin on the chip's M7 tracks |

Each has a `-fault` twin (for example `make check-slvt-fault`) that runs it
on a deliberately faulted input in `tests/cases/`, where it must fail; each
was seen to fail there. The whole `make signoff` has not yet been run from a
clean checkout: the partition was rebuilt in a clean clone (run 008) and the
top in the working tree (run 106).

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

- The top is not signed off. Its misses stand in `signoff/pending`: setup
  -21.5 ps at 2 endpoints and hold -9.3 ps at 14, clock slew of up to 449 ps
  at the report buffers' macro clock buffers, 632 DRC markers of M4.W.3
  at the east edge of `u_occ3`, and a false path to `scan_out` that matches
  paths only before the clock tree stage. The flow has no ECO stage on the
  routed database yet, which is the next work.
- Flat timing shows the partitions' latest input arriving 521.5 ps after
  their mean clock, against the 450 ps that the partition's budget gives
  the top. Several partition inputs (`thr_ready`, `rpt_tready`,
  `in_tvalid`, `cfg_arm`, `cfg_abort`) also pass through 3 to 7 cells
  before their first register, against the specification's two-cell rule.
- The global router takes the partitions as blocked on M7, so every net
  between the top's strips runs through a channel or the east column
  (run 105). The chip's M7 tracks are reserved as planned, but the top
  makes almost no use of its own M7 tracks.
- Three mutants survive, within the bars. In `occ_window` the window clock
  gate's enable stuck at 1 only keeps the clock running, since every
  register behind the gate is qualified by valid bits; in `occ_detect` an
  inverted `current_minus` is read only when it holds the right value
  again; an inverted clock-gate test enable shows only in scan. No bench
  check can see these, so none was added.
- Revision B (type-B set) is not started.
