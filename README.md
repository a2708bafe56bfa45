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


![Top level on its seventh route: path monitor in the west column, the four slices around the central channel, the event pins in the mouths of the column channel](runs/pds_top_route.png)

The top level after its seventh route and ECO (run `top-seventh-route`),
with the partitions drawn as their abstracts. The top's own cells sit in the
west column and the central channel, and the event pins and their port stages
in the mouths of the channel between the slice columns. Each partition's own
picture is in `runs/`.

## Targets and measured results

Both partitions were built with `make` on 4 threads (route and ECO of the slice
on 8), the slice from synthesis with the flow of 59c3b11 and the path monitor
from its placement, and their whole sign-off runs at this commit use the
port budgets that the top's routed wires leave. The top was built from its
floorplan with the flow of 438205e to 9857f43 (route and ECO on 12 threads)
and its whole sign-off ran on that database (`runs/top_port_stages.rst`).
Figures that rest on the fakeram macros are estimates, since those have only a
typical view (10% derate). The run table is `runs/runs.csv` and sign-off's
recorded figures are in `runs/signoff.csv`.

| Target | Limit | Measured, first revision | Run |
|---|---|---|---|
| Events accepted, both ports | at least 1,600 per kcycle | 1,692 (1,691 to 1,693 over seeds 1 to 20) | bench `+test=workload`, seed 1, in every whole run; `make throughput-seeds` |
| Events of the lowest slice | at least 400 per kcycle | 423 (422 to 423 over seeds 1 to 20) | same |
| NACK to retransmit request | at most 9 cycles | 8 | bench `+test=retransmit` |
| RTL coverage, all runs | at least 90% of lines and branches | slice 100% and 99.2%, path monitor 100% and 98.5%, top 99.6% and 98.7% | signoff coverage |
| Mutants caught, own draw (all, control) | 26 of 30, 14 of 20 | slice 26 of 30, 20 of 20; path monitor 29 of 30, 19 of 20; top 29 of 30, 19 of 20 | signoff mutants |
| Control outputs after reset, four-state | none unknown | none unknown (Icarus, from all-X registers) | `scripts/xprop.py` in pytest |
| Setup at SS, signed off | at least 0 | slice +0.009 ns, path monitor +0.084 ns; top -0.009 ns on the ACK event inputs (20 endpoints) | whole sign-off runs |
| Hold at FF, SS and TT, signed off | at least 0 | slice +0.011 ns, path monitor +0.003 ns, top met | same |
| Flat setup and hold through the hierarchy | at least 0 | hold met in both modes at SS, TT and FF; setup met in `shift` and missed in `func` at SS by 27.7 ps (a slice's retransmit valid through the merge's ready into another slice) | `make flat-timing` |
| `core_clk` insertion delay, flat, SS | at most 590 ps | 568 ps | `make flat-clock` |
| Clock skew, flat, every corner | at most 100 ps | 110 ps at SS (missed), 98.9 ps at TT, 92.9 ps at FF | `make flat-clock` |
| Port register skew at the top | at most 5% of the period (58.8 ps) | 63 ps at the ACK port stage (missed) | whole sign-off run |
| Clock arrival inside a partition, SS | 240 ps (plan's share of 590 ps) | slice 274 ps (missed), path monitor 145 ps | whole sign-off runs |
| Clock skew inside a partition | 100 ps | slice 42 ps, path monitor 46 ps | same |
| Static IR drop | 3% in all, shared as 1% at the top and 2% inside a partition | worst sum 1.85% (top 0.47% at `u_slice0`'s feed points, slice 1.38%); path monitor 1.34% in all | `make ir-sum` |
| DRC and LVS | clean | slice and path monitor clean; top DRC and LVS met, 5 M3 spacing markers from the router (missed) | same |
| Slew | at most 0.32 ns | slice and path monitor met; top 0.475 ns at a repeater that drives across `u_slice0` (missed) | same |
| Die area | slice 12,500 um2, path monitor 5,950 um2, top 125,000 um2 | 12,195, 5,919 and 122,067 um2 | same |
| Partition utilization, plan's definition | slice 54%, path monitor 52% | first revision 48.7% and 46.4%; final revision 53.3% and 45.8% | `make layout-figures-LEVEL`, sign-off goals |
| SLVT share of cells | at most 32% | slice 9.0%, path monitor 24.0%, top 11.1% | same |
| Plain channels | at most 12 um | none over 12 um | same |
| Scan shift through every chain | every chain shifts | slice 4 chains of 908, path monitor 4 of 316 and 317, top 24 chains through the partitions | `make scan-shift-LEVEL` |
| Slice cells | planned 21,800 at window 160 | 21,302 at synthesis, 24,074 routed, 2,542 of them hold cells | same; `runs/slice_window160.rst` |
| Path monitor cells | planned 9,600 | 9,505 at synthesis, 9,834 routed | same |
| Top cells of its own | planned 12,200 | 12,609 at synthesis, 18,500 routed | same |

## Status

Each level's outline is that of `doc/plan.rst`, section Floorplan, and holds
both revisions:

| Level | Core (um) | Die (um) | Utilization, first revision (routed) | Final revision |
|---|---|---|---|---|
| `pds_slice` | 108.27 x 108.27 | 110.43 x 110.43 | 48.7% | 53.3% routed; setup -1 ps and slew open (run `final-slice`) |
| `pds_pathmon` | 105.30 x 52.92 | 107.46 x 55.08 | 46.4% | 45.8%, SIGNOFF PASS (run `final-pathmon`) |
| `pds_top` | 491.94 x 244.89 | 494.10 x 247.05 | 4.6% (no target) | not built |

Closed at this commit:

- Slice and path monitor: SIGNOFF PASS in their final outlines, now with the
  port budgets measured on the top's route (`constraints/LEVEL/budgets.sdc`,
  plan section Port budgets).
- Top, seventh route: the port stages' flops are held at their pins, and the
  event pins fill the mouths of the column channel on M3 and M5, where a third
  of them had stood under a slice (`runs/top_port_stages.rst`). Setup went from
  -0.465 ns to -0.076 ns at global route. On the whole sign-off run, hold, DRC,
  LVS, IR drop and every check but those under Open pass.
- IR sum: every partition's drop at its feed points plus the top's is at most
  1.85% per rail, and the top's own share is met.
- Flat insertion delay (568 ps at SS) and flat hold at every corner; skew met
  at TT and FF.
- Scan shift through all 24 chains of the top with the partitions' netlists.
- The final RTL drop: specification (sections "Final revision" of the
  interface and the plan), reference model, the pipeline model's final variant,
  a design review of the drop (D1 to D6) with its fixes, the RTL as
  `eco/rtl.patch` and the bench as `eco/bench.patch`, written apart from each
  other. The final revision's bench passes on its RTL: 16 of 16 items, 1,691
  events per kcycle, 422 for the lowest slice, NACK and trimmed-NACK decision
  latency 9 cycles (`signoff run signoff/pds_top_final.toml --only
  lock,design,bench`), and every seed from 1 to 20 gives at least 1,690 in all
  and 422 per slice with trimmed NACKs mixed in (`make throughput-seeds-final`,
  `runs/throughput_seeds.rst`).
- Hand-off views of the first revision (`make handoff-first`): GDS, LEF,
  Liberty at SS, TT and FF, netlist, sign-off's SPEF and SDC by mode of every
  level, each file's source in `SOURCES`. The top's views are of its seventh
  route, which is not signed off.
- The path monitor's final revision: SIGNOFF PASS in the first revision's
  outline, pins and macros (`frozen` and `scripts/compare_macros.py` find no
  change), 45.8% utilized, setup +0.037 ns and hold +0.013 ns, placed and
  routed against the measured port budgets (`doc/revisions.rst`).
- The final revision's flow: `make final-STAGE-LEVEL` builds each level in
  `build/final/work` with the first revision's scripts and a floorplan copied
  from the first revision's routed database, with sign-off configurations
  `signoff/LEVEL_final.toml` ([frozen] outline, pins and pin order) and
  `scripts/compare_macros.py` for the macro placements.

Open:

- The top is not signed off (signoff/pending). Setup misses by 9 ps at SS on
  the ACK event inputs, where the flow's extraction read +16 ps. A repeater
  that drives 115 um across `u_slice0` reaches 0.475 ns of slew. The port
  stages hang on the register tree that is padded to the partitions' latency,
  so the ACK port's registers clock 63 ps after the mean arrival (limit
  58.8 ps). The ECO's first pass left 656 router markers, and its last pass
  now routes every net again, which left 5 M3 markers in the ACK mouth.
- Flat timing misses `func` setup at SS by 27.7 ps: a slice's retransmit valid
  reaches the other slices' ready through the merge's round-robin arbitration
  within one cycle. Flat clock skew is 110 ps at SS. Both need the top's tree
  and the merge's ready, which take a new top run from the tree (the merge's
  ready from a register takes an RTL change of the top).
- The slice's measured ACK event budget (730 ps, -20 ps at FF) and its
  transmit events' hold figure are not in its sign-off yet, because the slice
  as routed misses them by 21 ps of setup and 3 to 4.5 ps of hold.
- The slice's clock arrival (274 ps at SS) is over the plan's 240 ps share.
- The top's own drop is measured with it fed over all of its M7 straps, not at
  the chip's assumed M8 straps that the plan names, so its 0.47% share at the
  partitions' feed points leaves out the lateral drop along M7.
- The upper bitmap macro holds only zeros (design review F6). With the ACK
  format of the interface, the base always reaches the cumulative ACK and the
  SACK field names only the 64 PSNs after it, so no stored bit past offset 64
  is ever set, at any window. A SACK base offset in the ACK event would make
  the whole window live; it changes the interface and needs the customer's
  decision.
- The final revision's slice is routed and through its ECO at 53.3% in the
  frozen outline, with no router marker, outline, pins and macros unchanged
  and DRC, LVS and IR met, but it is not signed off: setup misses by 1 ps at
  SS (it was built against the even split, before the final flow took the
  port budgets) and 16 inputs of the fast queue's read logic see 0.345 ns of
  slew (the slice's ECO repairs no slew). The final top, the final revision's
  hand-off views and release 1.0 are still to run. D1 of the drop's review:
  the drop synthesized at 349.8 um2 against its 333 um2 allowance, and the
  routed slice sits at 53.3% against 54%. The comparison of the revisions so
  far is `doc/revisions.rst`.

Known weaknesses of the design, bench and flow are listed in
`doc/weaknesses.rst`.

The locked limits agree with the requirements at this revision. The die-area
ceilings (slice 12,500 um2, path monitor 5,950 um2, top 125,000 um2) are met
by the outlines above. The locked `cells` figures are ceilings on synthesis,
twice the specification's estimates, and no check fails under them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `sim/models/` | simulation models of the SRAM macros and the clock-gate cells |
| `tb/` | self-checking top-level testbench (twelve runs) and the scan shift bench (`tb/scan/`) |
| `eco/` | the final revision's RTL and bench as patches to `rtl/` and `tb/` (`rtl.patch`, `bench.patch`) |
| `model/` | Python reference model, vector generator and the two Murphi models |
| `tests/` | pytest of the reference model and of every own check, each with a bad input; `tests/cases/` holds the generated vectors and the checks' own cases |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/`, `flow.mk`, `final.mk` | Yosys and OpenROAD flow: shared procedures in `flow/lib/`, stage scripts, per level its setup, floorplan, placement, clock and routing settings, and the final revision's floorplan in `flow/final/` |
| `scripts/` | own checks: floorplan and scan targets, four-state reset, scan shift, flat timing and clocks, layout figures, macro placements against the first revision; the hand-off and the final revision's design descriptions |
| `signoff/` | sign-off configuration of each level; `*.limits.toml` are the specification's limits, `pending` the open items |
| `doc/` | plan, interface, design review, models, integration notes, the revisions compared |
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
| `make model` | the two Murphi models and the pipeline model's final variant (outside CI) |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `gds-LEVEL` | one flow stage of a level, rerun only when its inputs' content or the thread count (`FLOW_THREADS`, 4) changes |
| `make abstract-LEVEL` | LEF and Liberty (SS, TT, FF) of a routed partition for the top, one corner a session |
| `make full-LEVEL` | the whole `signoff run` of a level into `build/signoff/full-LEVEL`; `SIGNOFF_ARGS=--record` renews its figures in `runs/signoff.csv` |
| `make scan-shift-LEVEL` | the scan shift simulation of a level's final netlist |
| `make flat-timing`, `make flat-clock`, `make layout-figures-LEVEL` | the own checks on the routed levels and sign-off's parasitics |
| `make throughput-seeds` | the bench's workload at seeds 1 to 20 against 1,600 events per kcycle in all and 400 per slice (outside CI); `PROBE=1` adds each slice's lost slots |
| `make throughput-seeds-final` | the same on the final revision's bench and RTL, whose workload makes one ACK-port event in ten a trimmed NACK |
| `make signoff` | every level from a clean checkout to GDS, its whole sign-off run, then the own checks (hours, outside CI) |
| `make feed-points` | the partitions' feed points from the top's layout into `signoff/feeds/` |
| `make ir-mirrored-slice`, `make ir-sum` | the mirrored slices' own drop, and the top's drop at each partition's feed points added to the partition's own, against 3% per rail |
| `make final-STAGE-LEVEL` | one flow stage of a level's final revision (`final-place-pds_slice`), on `eco/rtl.patch` applied to a copy of `rtl/` |
| `make full-final-LEVEL`, `make signoff-final` | the whole sign-off run of a level's final revision (`signoff/LEVEL_final.toml`), and every level of it followed by `make own-checks-final` |
| `make own-checks-final` | the own checks on the final revision, and its macros against the first revision's (`scripts/compare_macros.py`) |
| `make handoff` | GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF by corner and SDC by mode of every level of both revisions, into `build/handoff/REVISION/LEVEL/` |
