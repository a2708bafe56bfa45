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


![Top level of the first revision: path monitor in the west column, the four slices around the central channel, the event pins in the mouths of the column channel](runs/pds_top_route.png)

The first revision's top after its route, ECO and fix stage (run
`reset-pulse`, fix stage at c67617a), with the partitions drawn as their
abstracts. The top's own
cells sit in the west column and the central channel, and the event pins and
their port stages in the mouths of the channel between the slice columns.
Each partition's own picture is in `runs/`.

## Status

At this commit the partitions of both revisions are signed off, and both
tops give SIGNOFF OPEN: every check passes except `goals`, where the two
event-rate goals that `signoff/pending` lists stay open (Open). Both
revisions also miss their flat clock skew at SS on this build, 102.0 ps and
103.4 ps against 100 ps, an own check that sign-off does not make (Open).
Release 1.0 is not tagged (Open).

The latest build (runs `reset-pulse` and `final-reset-pulse`,
`runs/reset_pulse.rst`) carries the top's port reset of 74789ff. Its
partition RTL, constraints and flow equal c7d0091's, and both tops were laid
out again from synthesis. The first top's fix stage ran at c67617a, which
routes the clock trunk's too-short wide pieces at 96 nm, since sign-off's DRC
had failed on two of them in the layout of 486a6bd. The final top's fix stage
ran at 486a6bd; the step added since finds no such piece in it, but make will
run that stage again, since its script changed. The sign-off runs of this
build ran at 19154e3 with that fix stage in place:

- first revision: slice and path monitor SIGNOFF PASS (29 checks each, with
  the figures recorded at c7d0091), top SIGNOFF OPEN (28 passed,
  `--record`);
- final revision: slice SIGNOFF PASS (29 checks, `--record`), path monitor
  SIGNOFF PASS (30 checks, on the layout of run `final-random-spread`), top
  SIGNOFF OPEN (29 passed, `--record`).

The build before (runs `random-spread` and `final-random-spread`,
`runs/random_spread_signoff.rst`) ran at c7d0091 after the bench's workload
changed, and the first revision's slice and path monitor and the final path
monitor passed their `--record` runs there. The build before that (runs
`release-signoff` and `final-release-signoff`, `runs/release_signoff.rst`)
ran `make signoff SIGNOFF_ARGS=--record` at e167a6c from an empty `build/`,
on the workload that gave each slice exactly its share. All six
configurations' `--release` runs gave SIGNOFF PASS on that build, both tops
included. The final top's `--record` run lost its `routing` check to the
machine's memory, so the final revision's own checks did not run in it; the
first revision's own checks passed. The own-check figures of the final
revision in the table come from `clean-signoff-2`, whose stages that build
repeats.

Placement and tree ran on 4 threads, the slice's route and ECO on 8, the
top's route, ECO and fix on 12. Figures
that rest on the fakeram macros are estimates, since those have only a typical
view (10% derate). Sign-off's recorded figures are in `runs/signoff.csv`.

| Level | First revision | Final revision (trimmed-NACK drop) |
|---|---|---|
| `pds_slice` | SIGNOFF PASS (29 checks), 48.7%, 66090de build; `--release` PASS (29, e167a6c build) | SIGNOFF PASS (29 checks), 53.6%, 66090de build; `--release` PASS (30, e167a6c build) |
| `pds_pathmon` | SIGNOFF PASS (29 checks), 46.4%, 66090de build; `--release` PASS (29, e167a6c build) | SIGNOFF PASS (30 checks), 45.8%, 66090de build; `--release` PASS (30, e167a6c build) |
| `pds_top` | SIGNOFF OPEN (28 passed; open: the event-rate goals), 66090de build with the fix stage of c67617a; SIGNOFF PASS (29) and `--release` PASS (30) on the e167a6c build, before the port reset change | SIGNOFF OPEN (29 passed; open: the event-rate goals), 66090de build; `--release` PASS (31) on the e167a6c build, before the change |

## Targets and measured results

| Target | Limit | First revision | Final revision |
|---|---|---|---|
| Events accepted, both ports | at least 1,600 per kcycle | missed: 1,584 at seed 1, 1,570 to 1,605 over seeds 1 to 20 with each event's slice drawn at random (1,691 to 1,693 with exact shares) | missed: 1,586, and 1,556 to 1,613 (1,690 to 1,693 with exact shares) |
| Events of the lowest slice | at least 400 per kcycle | missed: 392, and 380 to 398 (422 or 423 with exact shares) | missed: 387, and 370 to 394 (422 or 423 with exact shares) |
| NACK to retransmit request | at most 9 cycles | 8 | 9 (NACK and trimmed NACK) |
| RTL coverage | at least 90% of lines and branches | slice 100% and 99.2%, path monitor 100% and 98.5%, top 99.6% and 98.7% | top 99.6% and 98.8%; slice and path monitor met (their sign-off runs) |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | slice 26 and 20, path monitor 29 and 19, top 29 and 19 | top 28 and 19; slice and path monitor met |
| Setup at SS, signed off | at least 0 | slice +0.009 ns, path monitor +0.084 ns, top +0.042 ns (66090de build) | slice +0.002 ns, path monitor +0.037 ns, top +0.055 ns (66090de build) |
| Hold, every corner, signed off | at least 0 | slice +0.011 ns, path monitor +0.003 ns, top +0.004 ns (66090de build) | slice +0.005 ns, path monitor +0.013 ns, top +0.006 ns (66090de build) |
| Port register skew at the top | at most 58.8 ps (5% of the period) | 44.3 ps at SS (66090de build) | 41.9 ps at SS (66090de build) |
| Flat setup and hold through the hierarchy | at least 0 | met in `func` and `shift` at SS, TT and FF (66090de build; worst +12.1 ps setup, +2.7 ps hold) | met likewise (66090de build; worst +4.9 ps setup, +4.5 ps hold) |
| Flat `core_clk` insertion, SS | at most 590 ps | 547.5 ps (66090de build) | 563.8 ps (66090de build) |
| Flat clock skew, every corner | at most 100 ps | missed at SS: 102.0 ps; 92.7 ps at TT, 88.4 ps at FF (66090de build) | missed at SS: 103.4 ps; 85.6 ps at TT, 75.7 ps at FF (66090de build) |
| Slew | at most 0.32 ns | met at every level | met at every level |
| DRC, LVS, router markers | clean | clean at every level | clean at every level (sign-off's checkers) |
| Static IR drop | 3% per rail in all (1% top, 2% partition) | worst sum 2.08% on VSS at `u_slice2` (`make ir-sum`, 66090de build); top 0.97% of its 1% share, fed at the chip's M8 straps every 10 um | worst sum 1.69% on VSS at `u_pathmon`; top 0.97% of its 1% share, fed likewise (66090de build) |
| Die area | slice 12,500, path monitor 5,950, top 125,000 um2 | 12,195, 5,919 and 122,067 um2 | same outlines (`frozen`) |
| Partition utilization, plan's definition | slice 54%, path monitor 52% | 48.7% and 46.4% | 53.6% and 45.8% |
| SLVT share of cells | at most 32% | slice 9.0%, path monitor 24.0%, top 12.7% | slice 10.7%, path monitor 17.6%, top 11.6% (flow's figures) |
| Scan shift through every chain | every chain shifts | slice 4 of 908, path monitor 4 of 316 and 317, top 24 chains | every chain shifts, partitions and the top's 24 chains (66090de build) |
| Four-state reset | no control output unknown | none unknown | none unknown (`make xprop-final`) |

## Closed and open

Closed at this commit (details in `runs/reset_pulse.rst`,
`runs/random_spread_signoff.rst`, `runs/release_signoff.rst`,
`runs/clean_signoff_2.rst`, `runs/routed_trim.rst`, `runs/clean_rebuild.rst`,
`doc/revisions.rst`):

- A `core_rst_n` pulse that spans no rising `core_clk` edge no longer opens
  the event ports or hands out an entropy value for a cycle (74789ff). The
  port registers now leave reset with the partitions. The core-reset run of
  the bench applies such a pulse and fails on the RTL before the change, and
  `tests/cases/bench_faults.json` keeps the old reset as a fault that it must
  catch. The `hclk` limit of 120 MHz stands, since the state it rests on
  takes the partitions' reset, which did not change.
- Both tops with the changed port reset give SIGNOFF OPEN: every check but
  the pending event-rate goals passes (`drc`, `lvs`, `routing`, `slack`,
  `clocks`, `ir`, `coverage` and `mutants` among them).
- The top's clock trunk no longer keeps wide pieces that the kit forbids:
  the trunk's rule draws M6 and M7 at 64 nm, twice the minimum, which the kit
  allows only on pieces of at least 641 nm (rules M6.W.3 and M7.W.3), and
  sign-off's DRC failed the first top of 486a6bd on two shorter ones. Since
  c67617a the fix stage routes a net with such a piece again at 96 nm and
  stops if one is left; the first top's third such piece lay in a window that
  the deck did not run on.
- The fix stage of the top no longer keeps a stopped route's markers: where
  its router stops on a pin without an access point, it runs again in a new
  session from the ECO's result (486a6bd). On the first top the same-session
  retry had left 245 markers; the new one ends with none.
- `doc/interface.rst`, "Resets", gives the OKAY bound of an access met by a
  core reset from the edge where the core takes the reset, which holds for a
  pulse shorter than an `hclk` period, and says that the event ports, not the
  AHB port, take nothing until the clearing has ended.
- The partitions of both revisions are signed off at 66090de. Both revisions were signed off at
  every level on a clean build from an empty `build/` (`clean-signoff-2`) and
  on the e167a6c build, whose `--release` runs all give SIGNOFF PASS, with
  the top RTL before 74789ff.
- The final top of the e167a6c build has no router marker. Its fix stage keeps the ECO's routing
  when it has nothing to fix (71fd526). Before that change, its router, run
  over the ECO's clean routing, made the markers that the earlier builds
  listed (165; 404 on the b4ecd58 build).
- Flat timing, the IR sum, scan shift, four-state reset and the layout
  figures pass on both revisions of the 66090de build, except the flat
  clock skew at SS (Open). The final revision's macros sit
  where the first revision's do (`make compare-macros-LEVEL`), and its
  outlines and pins are frozen.
- Hand-off views of both revisions (`make handoff`): GDS, LEF, Liberty at SS,
  TT and FF, netlist, SPEF by corner and SDC by mode of every level, into
  `build/handoff/`, built on the e167a6c build (`make handoff-first` and
  `make handoff-final`, 11 files a level).
- Each level is fed where the level above joins it (review finding R11): the
  top where the chip's assumed M8 straps cross its M7 pins
  (`make top-feed-points`, `runs/top_feed_points.rst`).

Open:

- Flat clock skew at SS is over 100 ps on both revisions of the 66090de
  build: 102.0 ps on the first (92.7 ps at TT, 88.4 ps at FF) and 103.4 ps on the final
  (85.6 ps at TT, 75.7 ps at FF). The latest sinks are in the slices (the
  first revision's tracker macros at 547.5 ps, the final slices' fast
  retransmit queue at 563.8 ps), the earliest in the top's transmit hub
  queues (445.4 and 460.4 ps). The fix stage's leaf trim pads the top's
  leaves within 90 ps of the top's own latest register only, which is
  earlier than the slices' latest (501.9 and 519.0 ps in its view). On
  earlier builds the same trim had brought the first revision from 105.2 ps
  to 92.7 ps (`runs/routed_trim.rst`) and left the final at 93.1 ps (run
  `final-clean-signoff-2`). The mend is to count the partitions' latest
  sinks (their clock pin's arrival plus the greatest internal latency in
  their views) in the trim's window, then run both tops' fix stage, sign-off
  and own checks again.
- The trunk's rule in `flow/pds_top/cts.tcl` still draws M6 and M7 at 64 nm;
  the fix stage mends the short pieces afterwards. Moving the rule to 96 nm
  sets both tops running again from their clock tree, so it waits for their
  next layout run.
- The final top's mutant 6 (`held_fast` in the final slice's arbiter)
  survives: it shows only when the fast retransmit queue is within three
  entries of full, and no bench run tells it apart (`doc/weaknesses.rst`).
  A run that fills that queue is not written.
- The block misses its event-rate targets when each event's slice is drawn
  at random with equal shares, as connection numbers spread real traffic:
  1,570 to 1,605 events per kcycle in all and 380 to 398 for the lowest
  slice over seeds 1 to 20 (final revision 1,556 to 1,613 and 370 to 394),
  against 1,600 and 400 (`make throughput-seeds`, `runs/throughput_seeds.rst`).
  A port waits at its head on one slice's full 4-entry hub queue while the
  other slices run dry. Given exact shares the block takes 1,691 to 1,693.
  `signoff/pending` lists the two goals of each top with their figures, so
  the tops' sign-off ends in SIGNOFF OPEN. Queues of 16 entries, simulated
  only, still leave a slice below 400 at three seeds, so the mend is a change
  to how the hub holds waiting events and a layout run of both tops.
- Release 1.0: there is no tag `v1.0` in this repository. While the
  event-rate goals are open, the tops' `--release` runs can't pass, since
  the release bars allow nothing open. The `make signoff` at e167a6c failed
  one step: the final top's `--record` run
  lost its `routing` check to the kernel's out-of-memory kill while four
  top-level sign-off runs checked side by side (the two `--release` runs had
  been started beside the two `--record` runs). So the final revision's own
  checks did not run in it. The release run needs a `make signoff` with
  nothing run beside the tops' sign-off. Measured on this build, the tops'
  sign-off runs ended 5 h 34 min after the start (slowed by the runs beside
  them), and the two revisions' own checks, about 30 and 45 minutes in run
  `clean-signoff-2`, run one after the other after that. That is longer than
  a working session leaves before its landing, so the release run needs the
  two own-check steps side by side or a session given to it alone.
- The slice's clock arrival (274 ps at SS) is over the plan's 240 ps share.
  The slice's measured ACK budget (730 ps) and its transmit inputs' hold
  figure are not applied, since the slice as routed misses them by 21 ps and
  by 3 to 4.5 ps.
- The top meets its 1% IR share only if the chip's M8 straps are at most
  10 um apart on each rail. Fed there it drops 0.97%; at 20 um it drops
  1.35% and at 40 um 2.93%, at the path monitor
  (`runs/top_feed_points.rst`). Its sign-off feeds it at 10 um, which
  `doc/integration.rst` states as a requirement on the chip. A stronger top
  grid over the path monitor would relax it.
- The upper bitmap macro holds only zeros under the interface's ACK format
  (design review F6). A SACK base offset would make the whole window live,
  which needs the customer's decision.
- The ECO's retry after a pin without an access point leaves the stopped
  call's markers (`doc/weaknesses.rst`). It costs the first ECO pass 30
  minutes in the final slice and more than an hour in the first top, and
  the second pass clears them. The fix stage retries in a new session since
  486a6bd; the ECO does not yet, since a change to it reruns every level.

Known weaknesses of the design, bench and flow are listed in
`doc/weaknesses.rst`. The locked limits agree with the requirements at this
revision.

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
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `fix-pds_top`, `gds-LEVEL` | one flow stage of a level, rerun only when its inputs' content or the thread count (`FLOW_THREADS`, 4) changes |
| `make abstract-LEVEL` | LEF and Liberty (SS, TT, FF) of a routed partition for the top, one corner a session |
| `make full-LEVEL` | the whole `signoff run` of a level into `build/signoff/full-LEVEL`; `SIGNOFF_ARGS=--record` renews its figures in `runs/signoff.csv` |
| `make scan-shift-LEVEL` | the scan shift simulation of a level's final netlist |
| `make flat-timing`, `make flat-clock`, `make layout-figures-LEVEL` | the own checks on the routed levels and sign-off's parasitics |
| `make throughput-seeds` | the bench's workload, each event's slice drawn at random, at seeds 1 to 20 against 1,600 events per kcycle in all and 400 per slice (outside CI; it fails on the open shortfall); `PROBE=1` adds each slice's lost slots |
| `make throughput-seeds-final` | the same on the final revision's bench and RTL, whose workload makes one ACK-port event in ten a trimmed NACK |
| `make signoff` | every level of both revisions from a clean checkout to GDS, its whole sign-off run, then the own checks; the two revisions side by side, `SIGNOFF_PARALLEL` steps at once (3), each step in the order its inputs allow (about five and a half hours on 15 cores to the tops' sign-off and some 75 minutes of own checks after it, run `release-signoff`; outside CI) |
| `scripts/run_rows.py BUILD LEVEL RUN COMMIT` | the rows of `runs/runs.csv` for one level of a build, from its stage figures and DRC reports |
| `make feed-points` | the partitions' feed points from the top's layout into `signoff/feeds/` |
| `make top-feed-points` | the top's feed points where the chip's assumed M8 straps (every 10 um a rail) cross its M7 pins, into `signoff/feeds/pds_top.toml` |
| `make ir-mirrored-slice`, `make ir-sum` | the mirrored slices' own drop, and the top's drop at each partition's feed points added to the partition's own, against 3% per rail |
| `make final-STAGE-LEVEL` | one flow stage of a level's final revision (`final-place-pds_slice`), on `eco/rtl.patch` applied to a copy of `rtl/` |
| `make full-final-LEVEL`, `make signoff-final` | the whole sign-off run of a level's final revision (`signoff/LEVEL_final.toml`), and every level of it followed by `make own-checks-final` |
| `make own-checks-final` | the own checks on the final revision, its four-state reset check (`make xprop-final`), and its macros against the first revision's (`scripts/compare_macros.py`) |
| `make handoff` | GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF by corner and SDC by mode of every level of both revisions, into `build/handoff/REVISION/LEVEL/` |
