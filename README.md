# Pickerel-PDS

Pickerel-PDS is the packet-delivery failure handler of an 800G NIC. It tracks
1,024 reliable-unordered connections: it records every packet the transmit
engine sends, merges cumulative ACKs and 64-bit SACK bitmaps, asks for
retransmission on timer expiry and NACK, completes work requests in order, and
fails every outstanding work request of a peer that becomes unreachable. A path
monitor counts failures per entropy value and hands out clean values for new
packets. The block is built in ASAP7 at 850 MHz as four hardened connection
slices (`pds_slice`, four SRAM macros each), a hardened path monitor
(`pds_pathmon`, four macros) and the top level (`pds_top`) with the event hub,
the output merges and the AHB-Lite registers.

![Placed top level: path monitor in the west column, the four slices around the central channel](runs/pds_top_place.png)

The top level as placed (run placement-2000). The partitions are drawn as
their abstracts. The top's own 12,900 cells sit in the west column and the
central channel and are too small to show at this scale. Each partition's own
picture is in `runs/`.

## Targets and measured results

All figures are estimates where they rest on the fakeram macros, which have
only a typical view (10% derate). Runs are recorded in `runs/` (the run table
is `runs/runs.csv`). Placement figures use ideal clocks and placement
parasitics. The two partitions have been routed and run through sign-off
once (`runs/partitions_first_route.rst`); the top has not.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Events accepted, both ports | at least 1,600 per kcycle | 1,641 | bench `+test=workload`, signoff bench | 1aa7ff6 |
| Events of the lowest slice | at least 400 per kcycle | 408 | bench `+test=workload` | 1aa7ff6 |
| NACK to retransmit request | at most 9 cycles | 8 | bench `+test=retransmit` | 1aa7ff6 |
| RTL coverage, all runs | at least 90% of lines and branches | 99.6% of lines, 98.5% of branches | signoff coverage, top | bdddf3e |
| Mutants caught, all modules | at least 85% of 30 | 29 of 30 | signoff mutants, top | 1aa7ff6 |
| Mutants caught, control logic | at least 70% of 20 | 19 of 20 | signoff mutants, top | 1aa7ff6 |
| Control outputs after reset, four-state | none unknown | none unknown (Icarus, from all-X registers) | `scripts/xprop.py` in pytest | 6c5b647 |
| Partition setup at SS, signed off | at least 0 | slice +0.0002 ns, path monitor +0.015 ns | first whole sign-off run of each partition | RTL of 45b5d15, flow of fd247fc |
| Partition hold at FF, signed off | at least 0 | slice +0.0001 ns, path monitor +0.0014 ns | same | same |
| Clock insertion inside a partition, SS | 240 ps (plan's share of 590 ps) | slice 304 ps (missed), path monitor 141 ps | same | same |
| Clock skew inside a partition | 100 ps | slice 86 ps, path monitor 33 ps | same | same |
| Static IR drop inside a partition | 2.0% (plan's share of 3%) | slice 0.42%, path monitor 0.49% | same | same |
| DRC and LVS of the partitions | clean | slice 3 DRC items at its clock pin, path monitor clean; LVS passes on both | same | same |
| Flat insertion delay and skew, top IR drop, top DRC | 590 ps, 100 ps, 1.0%, clean | not measured yet (the top is not routed) | | |
| Slice setup at SS, 1.176 ns, placed | WNS at least -0.059 ns at this stage | +0.050 ns | placement-1940 | slice RTL as in 2edc17a |
| Path monitor setup at SS, placed | WNS at least -0.059 ns | +0.136 ns | placement-2000 | 2edc17a |
| Top setup at SS, placed | WNS at least -0.059 ns | +0.003 ns (+0.122 ns with `scan_en` at 0, as in `func`) | placement-2000 | 2edc17a |
| Hold at FF, placed | at least 0 | +0.009, +0.008, +0.016 ns | placement-1940, -2000 | as above |
| Slice cells (first revision) | planned 20,400 | 20,564 at synthesis, 20,007 placed | first synthesis, placement-1940 | 0f15ec8 |
| Path monitor cells | planned 17,600, corrected to 9,600 | 9,356 at synthesis | placement-2000 | 2edc17a |
| Top cells of its own | planned 8,300, corrected to 12,200 | 12,363 at synthesis | placement-2000 | 2edc17a |
| Slice utilization | 54% for the final revision | 47.3% first revision, 53.5 to 54.2% estimated final | placement-1940 | as above |
| Path monitor utilization | 52% for the final revision | 43.9% first revision, about 52% estimated final | placement-2000 | 2edc17a |
| SLVT share of cells | at most 32% | slice 16.4%, path monitor 28.1%, top 23.3% (synthesis) | placement-1940, -2000 | as above |
| Global-route overflow at placement | 0 | 0 at every level | placement-1940, -2000 | as above |

## Status

Closed at this commit:

- Specification: `doc/interface.rst` (ports, registers, outcomes where requests
  meet), `doc/plan.rst` (pipeline, memories, sizing, floorplan, clocks,
  resets, power, port budgets, scan) and `doc/design_review.rst` (findings R1
  to R12 and the later cases P1 to P6, with the run that covers each).
- Reference model (`model/pds_ref.py`) with its pytest and generated vectors.
- Murphi models of the delivery protocol and of the slice pipeline
  (`make model`, outside CI; 25 s and about 3 minutes), with six planted
  faults that `make -C model planted` shows caught (`doc/models.rst`).
- RTL of every level at full size, with `PSN_WINDOW` at 128 (chosen from
  measured counts, `doc/plan.rst` section Sizing).
- Top-level testbench: ten runs, about 5 s together, passing `signoff ... --only
  lock,design,bench` at every level and the coverage and mutant checks at the top.
- Constraints by mode and the flow through placement of every level, each
  meeting 1.176 ns at SS at placement, with the partitions placed as abstracts
  at the top.
- CI (`.ci/run`, then `make ci`): pytest, bench at every level, coverage and
  mutants at the top, the slice through global placement held to the floorplan check, and
  `signoff run --early` at every level.

Open:

- The partitions are stitched (four chains each), clock-tree built, routed and
  streamed to GDS, and each has had one whole sign-off run. Neither passes
  yet: the misses are listed with their figures in `signoff/pending` (mutants
  of the partitions' own draws, structure entries, the slice's clock pin and
  tie-cell slew). The slice's clock insertion (304 ps at SS) is also over the
  plan's 240 ps share. The top is not yet routed, and the flat timing and
  clock measurements through the hierarchy are not run.
- The scan shift simulation through every chain is not written yet.
- The `[[crossing]]` and `[[allow]]` entries of the top's sign-off
  configuration are not written yet. They need the crossing check's draft from
  a final netlist.
- The final RTL drop is not built.

Known weaknesses:

- The lowest slice's throughput has about 2% margin. With other seeds of the
  workload (16 and 17 of 20 tried) it falls to 398 and 395 per kcycle, below
  400. Bursts of 4 events per slice and port drop the total to 1,532 per
  kcycle. The committed workload uses seed 1 and bursts of at most 2.
- Two mutants survive, both in the top's configuration bus (`pds_top_cfg`):
  one re-issues a request that every partition answers alike, and one captures
  the crossing registers every cycle while they are stable. Neither changes
  anything seen at a port.
- The bench cannot prove from the ports that a late unreachable notice really
  arrived after the reopening of its connection (case P2), and it does not
  check that pending walks are served lowest connection first.
- The interface gives no bound on how long an unreachable walk may take. The
  bench's walk-under-load case uses its own bound of 2,000 cycles (worst seen
  75).
- In RTL simulation started from random register values, 5 of 14 seeds stop on
  an assertion in the path monitor's FIFO that is evaluated before the reset
  has acted. Sign-off's simulations start from zeros or drop assertions, so
  this is not seen there.
- The fakeram macros have only a typical view, so every timing and power
  figure that involves them is an estimate.

Limits that misstate the requirements: the locked planned sizes (`cells` in
`signoff/*.limits.toml`) are 44,000 for the slice, 38,000 for the path monitor
and 18,000 for the top, twice the specification's estimates of 22,000, 19,000
and 9,000. The project keeps the specification's figures in `doc/plan.rst` and lists
the three limits as pending in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `sim/models/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | self-checking top-level testbench (ten runs) |
| `model/` | Python reference model, vector generator and the two Murphi models |
| `tests/` | pytest of the reference model, the floorplan check and the four-state reset check (`tests/xprop/`); `tests/cases/` holds the generated vectors and the floorplan check's own cases |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/`, `flow.mk` | Yosys and OpenROAD flow, per level |
| `scripts/` | own checks (floorplan and scan targets) |
| `signoff/` | sign-off configuration of each level; `*.limits.toml` are the specification's limits |
| `doc/` | plan, interface, design review, models |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off: a
level is signed off only when `signoff run signoff/LEVEL.toml` ends in SIGNOFF
PASS. It also needs OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`, Python 3 with pytest, and
rumur for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: pytest, then `signoff run --only lock,design,bench` on every level and `--only coverage,mutants` at the top, beside the flow through global placement of `pds_slice` with `scripts/check_floorplan.py` and `signoff run --early` on every level |
| `make test` | pytest of the reference model, the floorplan check and the four-state reset check |
| `make model` | the two Murphi models (outside CI) |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL` | one flow stage of a level, rerun only when its inputs' content changes |
| `make abstract-LEVEL` | LEF and Liberty (SS, FF) of a placed partition for the top |
