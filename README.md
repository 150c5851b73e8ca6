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

The picture shows run 104: the top placed around the four routed partitions
(dark), with the crossbar in the south strip, the bus stages and report
merger in the north strip, and the bridge, registers and table in the east
column.

## Status

Revision A is at the trial-netlist stage. Both levels' RTL is complete at
full size, both testbenches pass, and both levels are placed with positive
slack at the slow corner. The partition has been routed, and a sign-off run
of its timing, layout and deck checks passes everything but static IR drop
and one DRC rule (run 007). Nothing is signed off: the whole `signoff run`
has not been made at either level, the top has no clock tree yet, and
revision B is not started.

## Targets and results

Each figure names the run or check that gave it and the commit it ran on.
Figures from placement use placement parasitics and ideal clocks.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty, partition | WNS >= 0 at sign-off | +135.6 ps placed | run 005, commit e4f8e4d |
| Same, top (partitions as their timing views) | WNS >= 0 at sign-off | +75.8 ps placed | run 104, commit 8107744 |
| Partition routed, setup and hold, func and shift at SS, TT, FF, extracted | >= 0 | setup +51.7 ps, hold +7.0 ps | run 007, signoff `--only timing,layout,decks` |
| Hold at the top | >= 0 | not judged yet (no clock tree) | - |
| Occasion throughput, partition alone | <= 35,000 cycles | 33,477 | `occ_tb +test=workload`, signoff bench, e4f8e4d |
| Occasion throughput, four partitions at full rate | <= 35,000 cycles | 33,582 | `top_tb +test=workload`, signoff bench, e4f8e4d |
| SLVT share of cells | <= 35% each level | 0% (occ), 0% (top) | runs 005, 104 |
| Partition starting utilization, revision A | 50% | 50.1% | run 005 |
| Partition cells, first synthesis | nearest 25,000 by `SORT_DEPTH` | 25,796 at `SORT_DEPTH` 32 | run 005 |
| Top cells, own logic | estimate 12,000, ceiling 24,000 | 16,331 | synthesis, commit 92fc957 |
| Plain channels between partitions | <= 12 um | 9.94 um | run 101 |
| Top aspect | about 2:1 | 327.9 x 165.2 um (1.98:1) | run 101 |
| Static IR drop, top share | <= 2.5% | 1.76% (estimate, own script, not signoff's) | run 102 |
| Static IR drop, partition share | <= 0.5% | 1.04% VDD, 0.78% VSS (miss, in `signoff/pending`) | run 007, signoff ir |
| Partition DRC (flow's KLayout deck) | no class beyond a stock block's | 60 markers of M4.S.2 in the first routed run, 0 after the macros were streamed as outlines | run 007, signoff drc |
| Partition routing rules, LVS | clean | 0 violations, LVS pass | run 007 |
| Line and branch coverage | >= 90% each | occ 100% / 99.5%, top 98.2% / 96.2% | signoff coverage, e4f8e4d |
| Mutants caught, all / control | >= 85% / 70% | occ 29/30, 19/20; top 29/30, 20/20 | signoff mutants, e4f8e4d |
| Top routing, DRC, LVS; equivalence, structure, crossings, gate simulation at both levels | clean | not run | - |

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
    make occ-check-floorplan  # floorplan and scan targets of the placed partition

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

- The whole `signoff run` has not been made at either level. The
  partition's IR drop miss stands in `signoff/pending`; its function and
  logic groups (gate simulation, equivalence, structure, crossings) have not
  been run on the final netlist.
- The top has no clock tree yet, so the partitions' insertion delay is not
  balanced and hold is not judged at either level.
- Bump-pad source points for the sign-off IR check are not yet in
  `signoff/prach_top.toml`; the top's drop figure is an estimate from the
  project's own script with assumed partition power.
- Several partition inputs (`thr_ready`, `rpt_tready`, `in_tvalid`,
  `cfg_arm`, `cfg_abort`) pass through 3 to 7 cells before their first
  register, against the specification's two-cell rule for boundary inputs;
  the 450 ps budget closes at placement, but flat timing across the levels
  has not been run.
- Three mutants of the current draw survive, within the bars. In
  `occ_window` the window clock gate's enable stuck at 1 only keeps the
  clock running, since every register behind the gate is qualified by valid
  bits; in `occ_detect` an inverted `current_minus` is read only when it
  holds the right value again; at the top an inverted clock-gate test enable
  shows only in scan. No bench check can see these, so none was added.
- Revision B (type-B set) is not started.
