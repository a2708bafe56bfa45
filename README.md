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


![Routed top level: path monitor in the west column, the four slices around the central channel](runs/pds_top_route.png)

The top level after its timing ECO (run `top-second-route`). The partitions
are drawn as their abstracts. The top's own cells
sit in the west column and the central channel, and the scan and test pins on
the east edge. Each partition's own picture is in `runs/`.

## Targets and measured results

Every level was rebuilt from a clean checkout with `make`, the partitions at
b67cfb6 (4 threads). The top was then built again from its placement at
b889f1c, with the ECO script of 2d85022 (4 threads, its route and ECO on 12);
the partitions' stages are the same at these commits. Every figure below
comes from those builds and their whole sign-off runs unless the row says
otherwise. Figures
that rest on the fakeram macros are estimates, since those have only a typical
view (10% derate). The run table is `runs/runs.csv` and sign-off's recorded
figures are in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Events accepted, both ports | at least 1,600 per kcycle | 1,692 (1,691 to 1,693 over seeds 1 to 20) | bench `+test=workload`, seed 1, in `signoff --only bench` at the workload's change; `make throughput-seeds` |
| Events of the lowest slice | at least 400 per kcycle | 423 (422 to 423 over seeds 1 to 20) | same |
| NACK to retransmit request | at most 9 cycles | 8 | bench `+test=retransmit` |
| RTL coverage, all runs | at least 90% of lines and branches | top 99.6% and 98.7%, slice 100% and 99.2% (runs at 48cbbf3, window 160); path monitor 100% and 98.5% (window 128) | signoff coverage |
| Mutants caught, own draw (all, control) | 26 of 30, 14 of 20 | top 29 of 30, 19 of 20, slice 26 of 30, 20 of 20 (runs at 48cbbf3, window 160); path monitor 29 of 30, 19 of 20 (window 128) | signoff mutants |
| Control outputs after reset, four-state | none unknown | none unknown (Icarus, from all-X registers) | `scripts/xprop.py` in pytest |
| Setup at SS, signed off | at least 0 | top -0.072 ns (missed: `scan_in[16]` to the path monitor, 3 endpoints); slice +0.0015 ns; path monitor +0.124 ns | whole sign-off runs |
| Hold at FF (and at SS, TT), signed off | at least 0 | top +0.0050 ns at FF, +0.0045 ns at TT, -0.0015 ns at SS (missed: `tx_evt_data[43]`, 1 endpoint); slice +0.0064 ns; path monitor +0.0058 ns | same |
| Flat setup and hold through the hierarchy | at least 0 | missed: `func` setup -193 ps at SS and -28 ps at TT, inside the path monitor; hold -3 ps at FF inside `u_slice0`; `shift` setup met | `make flat-timing` |
| `core_clk` insertion delay, flat, SS | at most 590 ps | 544 ps | `make flat-clock` |
| Clock skew, flat, every corner | at most 100 ps | missed: 143 ps at SS, 108 ps at TT; 89 ps at FF | `make flat-clock` |
| Clock arrival inside a partition, SS | 240 ps (plan's share of 590 ps) | slice 285 ps (missed), path monitor 142 ps | whole sign-off runs |
| Clock skew inside a partition | 100 ps | slice 68 ps, path monitor 35 ps | same |
| Static IR drop | 3% in all, shared as 1% at the top and 2% inside a partition | top 2.35% (missed, at the path monitor, fed over all M7 straps); fed where the top's straps cross their pins, slice 0.63% (mirrored 0.61%) and path monitor 0.73%; sum of the levels 2.99% at the path monitor | whole sign-off runs; `--only ir` at the feed points and `make ir-sum` (`runs/partition_feed_points.rst`) |
| DRC and LVS | clean | clean at every level; the top's routing check finds one M6 spacing at the path monitor's edge | same |
| Slew | at most 0.32 ns | top: 0.375 ns at two repeaters (missed); partitions met | same |
| Partition utilization, plan's definition | slice 54%, path monitor 52% | 53.4% and 47.4% | `make layout-figures-LEVEL` |
| SLVT share of cells | at most 32% | top 12.7%; slice 9.1%; path monitor 23.1% | same |
| Plain channels | at most 12 um | none over 12 um in either partition; at the top the east end beyond the slices is 117.5 um wide and holds one logic cell, so it is not counted as plain | same |
| Scan shift through every chain | every chain shifts | 4 chains of 883 and 884 (slice), 4 of 316 and 317 (path monitor), all 24 of the top with both partitions' netlists | `make scan-shift-LEVEL` |
| Power, top's workload | none set | top 224 mW (221 mW in the partitions, as the views give it); slice 47.1 mW; path monitor 32.4 mW | whole sign-off runs |
| Slice cells (first revision) | planned 20,400 | 20,127 at synthesis, 24,114 routed | same |
| Path monitor cells | planned 17,600, corrected to 9,600 | 9,505 at synthesis, 10,225 routed | same |
| Top cells of its own | planned 8,300, corrected to 12,200 | 12,363 at synthesis, 16,732 routed | same |

## Status

The RTL is frozen: it has not changed since 6a81d62, and the layout runs
called for no RTL change (the clock gates' strength, the one change they asked
of the design, is set in the flow). Each level's outline is that of
`doc/plan.rst`, section Floorplan:

| Level | Core (um) | Die (um) | Utilization, first revision (routed) | Estimated final revision |
|---|---|---|---|---|
| `pds_slice` | 105.03 x 105.03 | 107.19 x 107.19 | 53.4% | about 57% (over the 54% target) |
| `pds_pathmon` | 105.30 x 52.92 | 107.46 x 55.08 | 47.4% | about 51% |
| `pds_top` | 478.98 x 238.41 | 481.14 x 240.57 | 4.6%, routed (no target) | about 5% |

The final estimates add 8% of the synthesized logic and the same share of the
tree, repair and hold cells to the routed first revision. At about 57%, the
slice's final drop does not fit its outline at the 54% target. A core of about
107 x 107 um (die 109.2 um) would hold it, or the slice's hold and tie cells
(most of the gap between its 20,127 synthesized and 24,114 routed cells) would
have to shrink.

Closed at this commit:

- Specification, plan, design review and models (`doc/`, `model/`), and the
  RTL of every level at full size, frozen.
- Top-level testbench: twelve runs, about 6 s together, passing at every level.
  The partitions' own draws catch 26 (slice) and 29 (path monitor) of 30, and
  `tests/test_bench_faults.py` plants 19 faults that the bench's checks must
  catch.
- Both partitions routed and signed off: SIGNOFF PASS for `pds_slice` and
  `pds_pathmon` on the rebuilt layouts.
- The top through placement, scan stitching (three `core_clk` chains of
  1,203 and 1,204 flops and one `hclk` chain of 102), its clock tree, route,
  timing ECO and GDS, and its whole sign-off run in both modes
  (`runs/top_second_route.rst`): 25 checks pass, DRC and LVS among them, and
  routing, ir, slack and electrical fail, each miss listed in
  `signoff/pending`. The scan shift simulation of the top's final netlist
  passes on all 24 chains, and the flat timing and flat clock scripts have run
  on the whole hierarchy.
- Own checks: scan shift simulation through every chain
  (`scripts/scan_shift.py`), flat timing and flat clock insertion and skew
  through the hierarchy (`scripts/flat_timing.py`, `scripts/flat_clock.py`),
  utilization, SLVT share and plain channels (`scripts/layout_figures.py`),
  the workload's throughput at 20 seeds (`scripts/throughput_seeds.py`),
  and the sum of the levels' static drop (`scripts/ir_sum.py`), each seen to
  fail on bad inputs in `tests/`. The partitions' feed points are written
  from the top's layout by `scripts/feed_points.py` (`make feed-points`).
- `make signoff` and `make handoff`.
- CI with coverage and mutants at the top.

Open:

- The top is not signed off. Sign-off misses: setup -0.072 ns at SS on the
  path monitor's scan inputs from the east edge, hold -0.0015 ns at SS at one
  transmit event input, slew 0.375 ns at two long-wire repeaters, one M6
  spacing at the path monitor's edge, and IR drop of 2.35% against the top's
  1.0% share. The flat scripts miss too: setup -193 ps at SS inside the path
  monitor (its scan inputs, and report intake from the slices), hold -3 ps at
  FF inside a slice, and clock skew of 143 ps at SS and 108 ps at TT across
  the hierarchy (limit 100). `runs/top_second_route.rst` gives each cause
  found so far and the next run's fixes.
- The slice's clock arrival (285 ps) is over the plan's 240 ps share, because
  two clock gates drive registers spread over the whole slice
  (`runs/partition_clock_trees.rst`). The top's trunk and branches take the
  rest of the 590 ps.
- Review finding R11 is only partly met. The partitions are fed where the
  top's M7 straps cross their M6 pins (`signoff/feeds`), but the top is still
  fed over all of its M7 straps, and its 2.35% is drop in the V6 arrays and
  along the path monitor's own M6 pins to their centres, where the solver
  loads a hardened block (`runs/partition_feed_points.rst`).
- The final RTL drop is not built, and the slice's outline has to grow for it
  (above).

Known weaknesses:

- The workload gives every slice the same share of events at both ports. With
  the slices taken in turn instead, a slice's share drifts, and a port that
  waits at its head on one slice's full hub queue starves the others. The
  lowest slice then takes 395 to 408 per kcycle over 20 seeds, and with runs
  of up to 4 events to one connection 363 to 381 (1,507 to 1,544 in all, 1,532
  at seed 1). With even shares, runs of up to 4 still give 1,688 to 1,692 in
  all (`runs/throughput_seeds.rst`).
- Mutants that survive: at the top, two in the configuration bus
  (`pds_top_cfg`) that change nothing seen at a port; in the slice's draw at
  window 160, mutants 4, 13, 21 and 22, none proved equivalent. Mutant 4 holds
  the ACK ingress ready low for one more cycle, which the interface does not
  time. The others need states that no input reaches. The base always reaches
  the cumulative ACK and SACK bits name at most 64 PSNs past it, so the stored
  bitmap never holds a mark beyond offset 64 (`tests/test_ref.py` checks this
  on the model), and the upper bitmap macro (offsets 128 to 159) and offsets
  65 to 127 of the lower one are only ever written with zeros. A timer run's
  eight PSNs then all lie below offset 73, and the scanner never reads the
  bit that mutant 13 inverts (99). Mutant 21 swaps the op kind in the
  rewritten-entry term of the fourth tracker entry. On an ACK that matters
  only if the newest closed request's last PSN is not next - 1, and on a
  refused transmit only if older entries are already done, which the ACK
  that made them done would have completed. Mutant 22 changes which entries
  a transmit op may move past, and a transmit op never advances the base.
  The proof cannot rule these out because it takes the macros' read data as
  free inputs.
- The bench cannot prove from the ports that a late unreachable notice really
  arrived after the reopening of its connection (case P2), and it does not
  check that pending walks are served lowest connection first. The window,
  sequence-wrap and long-request cases run on slices 1 to 3, which the slice's
  draw does not see, and every run stops at its first error.
- The interface gives no bound on how long an unreachable walk may take. The
  bench's walk-under-load case uses its own bound of 2,000 cycles (worst seen
  77).
- The bench turns the RTL's assertions on only after eight cycles of core
  reset, since gate-level runs start with every register at one. Before that
  they would judge meaningless state.
- `test_mode` reaches no logic inside a partition (its clock gates open on
  `scan_en`, and every reset there is synchronous), so the scan shift
  simulation holding it at 1 tests nothing there. The comment at the slice's
  port says otherwise and stays, as the RTL is frozen.
- The scan shift simulation is zero-delay and shift-only: no capture cycle, no
  timing.
- A partition's views carry its clock latency from an ideal edge at its clock
  pin, so the top's balancing leaves out the slew of the branch that drives it.
  Only the flat scripts see the difference.
- The rebuild gave the path monitor 9,505 cells at synthesis, where the
  figure recorded before it was 9,356 with the same synthesis scripts. The
  cause was not traced, so a rebuild elsewhere may not repeat every figure
  exactly.
- The fakeram macros have only a typical view, so every timing and power
  figure that involves them is an estimate.

Limits that misstate the requirements: the locked planned sizes (`cells` in
`signoff/*.limits.toml`) are 44,000 for the slice, 38,000 for the path monitor
and 18,000 for the top, twice the specification's estimates of 22,000, 19,000
and 9,000. The project keeps the specification's figures in `doc/plan.rst` and
lists the three limits as pending in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `sim/models/` | simulation models of the SRAM macros and the clock-gate cells |
| `tb/` | self-checking top-level testbench (twelve runs) and the scan shift bench (`tb/scan/`) |
| `model/` | Python reference model, vector generator and the two Murphi models |
| `tests/` | pytest of the reference model and of every own check, each with a bad input; `tests/cases/` holds the generated vectors and the checks' own cases |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/`, `flow.mk` | Yosys and OpenROAD flow: shared procedures in `flow/lib/`, stage scripts, and per level its setup, floorplan, placement, clock and routing settings |
| `scripts/` | own checks: floorplan and scan targets, four-state reset, scan shift, flat timing and clocks, layout figures |
| `signoff/` | sign-off configuration of each level; `*.limits.toml` are the specification's limits, `pending` the open items |
| `doc/` | plan, interface, design review, models |
| `runs/` | run table, sign-off figures, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off: a
level is signed off only when `signoff run signoff/LEVEL.toml` ends in SIGNOFF
PASS. It also needs OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
Python 3 with pytest, and rumur for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: pytest, then `signoff run --only lock,design,bench` on every level and `--only coverage,mutants` at the top, beside the flow through global placement of `pds_slice` with `scripts/check_floorplan.py` and `signoff run --early` on every level |
| `make test` | pytest of the reference model and of the own checks |
| `make model` | the two Murphi models (outside CI) |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `gds-LEVEL` | one flow stage of a level, rerun only when its inputs' content or the thread count (`FLOW_THREADS`, 4) changes |
| `make abstract-LEVEL` | LEF and Liberty (SS, TT, FF) of a routed partition for the top, one corner a session |
| `make full-LEVEL` | the whole `signoff run` of a level into `build/signoff/full-LEVEL`; `SIGNOFF_ARGS=--record` renews its figures in `runs/signoff.csv` |
| `make scan-shift-LEVEL` | the scan shift simulation of a level's final netlist |
| `make flat-timing`, `make flat-clock`, `make layout-figures-LEVEL` | the own checks on the routed levels and sign-off's parasitics |
| `make throughput-seeds` | the bench's workload at seeds 1 to 20 against 1,600 events per kcycle in all and 400 per slice (outside CI); `PROBE=1` adds each slice's lost slots |
| `make signoff` | every level from a clean checkout to GDS, its whole sign-off run, then the own checks (hours, outside CI) |
| `make handoff` | GDS, netlist, SDC and parasitics of every level, and the partitions' LEF and Liberty, into `build/handoff/` |
