Port reset after a core reset pulse between clock edges: 66090de to c67617a
===========================================================================

Runs ``reset-pulse`` (first revision) and ``final-reset-pulse`` (final
revision).

Cause and fix
-------------

After a ``core_rst_n`` pulse that spans no rising ``core_clk`` edge, the
reset synchronizer's output is low only up to the second edge after the fall.
The port registers took that output as their reset, while the partitions and
the sweep flags behind ``ports_ready`` take it two registered stages later. So
at the third edge the port registers left reset and loaded ``ports_ready``
from sweep flags that had not been cleared yet, and the entropy port loaded
the path monitor's value from before its reset. For one cycle both event ports
were ready and ``ent_valid`` was high while the partitions were in reset. A
transmit event was taken and served once the clear sweep had ended, and the
entropy value handed out carried the old count.

Since 74789ff the port registers are held in reset while the synchronizer's
output, the stage after it or the partitions' reset is low
(``rtl/pds_top_reset.sv``), so they leave reset with the partitions. Only
the top changes; the partitions' RTL and every constraint and flow file are
as at c7d0091. The hclk limit in ``doc/integration.rst`` ("Clocks") rests on
the core's state register and the sweep flags, which take the partitions'
reset and are unchanged, so it stands.

The core-reset run of the bench (0baabb8) now applies a pulse that falls
100 ps after a falling ``core_clk`` edge and lasts 300 ps, with an ``open``
transmit event and an ACK held at the ports and ``ent_ready`` high. It treats
the fall as a core reset at the next rising edge, and every run checks that
the first entropy value after a core reset has count 0. On 74789ff's parent
the run fails in both revisions::

   ERROR cycle 4356: event port ready 4 cycles after core reset release, before a clear sweep could end

and, with more errors allowed, ``ent_valid before the clear sweep ended`` and
``ent_data 941a is the first value after a core reset: the upper digit must
be 0`` (final revision: cycle 4520, ``ent_data 2818``). On 74789ff both
revisions pass, the event ports opening 264 cycles after the pulse.
``tests/cases/bench_faults.json`` keeps the old port reset as a fault that
the core-reset run must catch (``port_registers_leave_reset_before_partitions``).

Layout
------

The clone at 74789ff took the partitions' stages of the build cache of run
``random-spread``, whose hashes matched. The final slice, stopped in that
run, was routed again from its tree. Both tops were built from synthesis.
Thread counts were the pinned ones: placement and tree on 4 threads, the
slice's route and ECO on 8, the top's route, ECO and fix on 12. The first top's
route ran at a lower scheduling priority (``nice`` 5) beside the final slice's
route, and the sign-off runs of the partitions at ``nice`` 10 and 15;
priority changes the order of work, not its result.

Result
------

- ``pds_slice`` and ``pds_pathmon``, the layouts of run ``random-spread``:
  SIGNOFF PASS, 29 checks each, ``record`` among them. The bench's figures
  are those recorded at c7d0091 (1,584 events per kcycle and 392 for the
  lowest slice, 8 cycles from NACK to retransmit request), and the slice's
  coverage and mutants are as before (100% of lines, 99.2% of branches, 26
  of 30 and 20 of 20).
- ``pds_slice_final``: its route repeats run ``final-release-signoff`` to
  the last digit, but its first ECO pass does not: 755 router markers after
  it against 842, and 3,594.7 against 3,595.0 um2. Both passes run on 8
  threads from the same routed database, and the cause was not found. The
  second pass ends with no marker, +0.002 ns of setup and 25,036 cells
  (against +0.004 ns and 25,037). Its ``--record`` run gives SIGNOFF PASS
  (29 checks, ``frozen`` among them), setup +0.002 ns and hold +0.0055 ns at
  sign-off, 100% of lines, 99.3% of branches, 27 of 30 and 19 of 20 mutants.
  The workload's figures move in ``runs/signoff.csv`` as the other levels'
  did at c7d0091::

     pds_slice_final,bench_events_per_kcycle            1691 -> 1586
     pds_slice_final,bench_slice_min_events_per_kcycle   422 ->  387
     pds_slice_final,setup_slack_ns                 0.004094 -> 0.001958
- First top, from synthesis: the stages up to the route are close to run
  ``release-signoff`` (the netlist differs by the port reset's gates)::

     stage       this run                     release-signoff
     place       +0.010 ns, 13,291 cells      +0.002 ns, 13,295 cells
     cts         +0.063 ns, 17,566 cells      +0.041 ns, 17,703 cells
     grt_repair  -0.011 ns, TNS -0.164 ns     -0.042 ns, TNS -29.384 ns
     route       4 router markers             0 router markers
     eco1        +0.048 ns, 651 markers       +0.041 ns, 0 markers

  The first ECO pass met the pin without an access point twice
  (``[ERROR DRT-1231] Pin u_rpt_stage.skid_data\[9\]$_DFF_P_/SI does not
  have access point``), and each retry left the stopped call's markers, the
  weakness listed in ``doc/weaknesses.rst``. The second pass, which routes
  every signal net again (``eco: every signal net routed again (18813)``),
  ran in a session of its own from the first pass's database
  (``build/pds_top/eco1.odb``, written before the earlier run was
  stopped), with the command that make gives for it. It ended with no marker, +0.065 ns of
  setup and 18,244 cells.
- First top, fix stage. It found 4 hold endpoints under its margin and routed
  8 nets again. Its router stopped twice on a pin without an access point,
  each time on a hub queue register's scan enable::

     [ERROR DRT-1231] Pin u_tx_hub.g_slice\[0\].u_queue.g_entry\[3\].value\[9\]$_DFF_P_/SE does not have access point
     [ERROR DRT-1231] Pin u_ack_hub.g_slice\[2\].u_queue.g_entry\[2\].value\[50\]$_DFF_P_/SE does not have access point

  With the retry in the same session (flow of 66090de, row
  ``reset-pulse-same-session-retry``), the route ended with 245 markers, 244
  metal spacing and one short, 210 on M2 and 35 on M1, nearly all between the
  hub queues' gated clock nets and the rails or their neighbours. The
  stage's second round destroyed the named nets' wires and routed again, and
  the count stayed at 245 through every iteration of both rounds. The ECO
  before it had left none, so the likely source is the stopped calls.
  Since 486a6bd the stage stops at the error and make runs it again in a new
  session from the ECO's result, with the named cells' nets routed again.
  The third session met no error and ended with no marker: +0.062 ns of
  setup, hold +0.003 ns on the flow's view, 18,248 cells, signal slew at most
  285.5 ps, and the top's own registers from 417.6 to 503.8 ps at SS.
- Final top, from synthesis, on the first top's floorplan: the route ended
  with no marker, and both ECO passes too, the first at +0.060 ns and the
  second at +0.058 ns with 17,867 cells. Its fix stage (flow of 486a6bd)
  gave three early leaves of the transmit hub's slice 0 queue one pad buffer
  each, routed 32 nets again, met no pin without an access point, and went
  from 181 markers through 173 and 175 to 2 and then none by its fifth
  iteration: +0.055 ns, hold +0.006 ns, 17,883 cells, the top's own registers
  from 429.3 to 519.0 ps at SS.
- ``pds_pathmon_final``, the layout of run ``final-random-spread``: SIGNOFF
  PASS, 30 checks with ``record``, at 19154e3. An earlier run of it had
  stopped unfinished, and the final top's first sign-off attempt failed its
  ``ir`` check for want of that run's report.
- Final top, sign-off at 19154e3 with ``--record``: SIGNOFF OPEN, 29 checks
  passed and ``goals`` open on the two event-rate goals that
  ``signoff/pending`` lists. Setup +0.055 ns, hold +0.0065 ns, 225.99 mW,
  99.6% of lines and 98.8% of branches, 28 of 30 and 19 of 20 mutants.

Short wide pieces on the first top's trunk
------------------------------------------

The first top's ``--record`` sign-off at 19154e3 (layout of 486a6bd) passed
27 checks and failed ``drc``::

   FAIL  drc          3 of 4 items passed, 3845 s
        fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer
        multiple of its minimum width' at (217.00, 124.37) in pds_top,
        (216.69, 124.37) in pds_top, (214.44, 124.50) in pds_top and 1 more

The four edges are the ends of two M6 pieces of ``clock_trunk_2_net``, 304
and 316 nm long, where the trunk steps between tracks in the column channel.
The trunk's rule (``flow/pds_top/cts.tcl``) draws M6 and M7 at 64 nm, twice
the minimum, which the kit allows only on a piece of at least 641 nm. The
ECO's result held a third such piece, 160 nm on ``clock_trunk_1_net`` at the
west edge, in a window that the deck did not run on. The final top held none.

Since c67617a the fix stage looks for such pieces on every net of a wide
rule, gives the net a copy of its rule at 96 nm on M6 and M7, three times the
minimum, routes it again with the rest, and stops if a piece is left. On the
first top it found the three pieces and moved ``clock_trunk_1_net`` and
``clock_trunk_2_net`` to the new rule::

   fix: clock_trunk_1_net, rule clock_trunk, M6 piece 64 nm wide and 160 nm long at (3.916, 123.568)
   fix: clock_trunk_2_net, rule clock_trunk, M6 piece 64 nm wide and 304 nm long at (214.444, 124.464)
   fix: clock_trunk_2_net, rule clock_trunk, M6 piece 64 nm wide and 316 nm long at (216.688, 124.336)
   fix: rule clock_trunk_odd, widths M6 0.096 M7 0.096, spacings M5 0.048 M6 0.064 M7 0.064

Its router stopped on the same two scan enables as at 486a6bd, and the third
session ended with no marker (360, 172, 165, 44, 4, 4, 0 over its
iterations) and no short piece. The wider trunk moved the top's own registers
about 2 ps earlier, and the stage's hold, repaired before the route on the
ECO's wires, reads -0.001 ns at FF in the flow's view on the input
``tx_evt_data[47]`` against its port budget::

   stage           setup      hold (flow)   own registers at SS   markers
   fix, 486a6bd    +0.062 ns  +0.003 ns     417.6 to 503.8 ps     0
   fix, c67617a    +0.070 ns  -0.001 ns     415.4 to 501.9 ps     0

Sign-off times hold on its own extraction, and there it stays positive. Its
``--record`` run on the layout of c67617a gives SIGNOFF OPEN, 28 checks passed and ``goals`` open on the
two event-rate goals, with ``drc`` passing on the same 250 windows::

   check            486a6bd layout                c67617a layout
   slack            setup +0.035, hold +0.0044    setup +0.042, hold +0.0042 ns
   drc              fail, 4 M6.W.3 edges          pass
   clocks           pass                          pass, port skew 44.3 ps at SS
   ir               pass                          0.969% VDD, 0.960% VSS of 1%

The rest matches the earlier run: 99.6% of lines and 98.7% of branches, 29
of 30 and 19 of 20 mutants, 225.02 mW. The layout picture
(``runs/pds_top_route.png``) is of this layout.

The trunk's own rule stays at 64 nm, since a change to ``cts.tcl`` sets both
tops running again from their clock tree. The final top's layout is that of
486a6bd's fix stage. The new step, run by hand on its ECO's result, finds no
short piece, so the stage at c67617a does the same work on it, but make will
run it again since its script changed.

Own checks
----------

Both revisions' own checks ran on this build, the first revision's on the
first top of c67617a (``make -k own-checks scan-shift xprop``, then
``make ir-sum``), the final revision's on the final top of 486a6bd
(``make -k own-checks-final``). Every one passed except flat clock skew at
SS, which fails on both::

   figure                          first revision      final revision
   flat setup, worst               +12.1 ps            +4.9 ps
   flat hold, worst                +2.7 ps             +4.5 ps
   flat insertion at SS            547.5 ps            563.8 ps
   flat skew at SS                 102.0 ps (MISS)     103.4 ps (MISS)
   flat skew at TT, FF             92.7, 88.4 ps       85.6, 75.7 ps
   IR sum, worst                   2.08% VSS u_slice2  1.69% VSS u_pathmon
   scan shift, four-state reset    pass                pass
   layout figures                  pass                pass
   macros against first revision   -                   5 of 5 unchanged

The partitions' and the top's feed points, written again from the first
top's layout (``make feed-points top-feed-points``), came out unchanged.

The latest sinks are in the slices (the first revision's tracker macros at
547.5 ps, the final slices' fast retransmit queue at 563.8 ps) and the
earliest in the top's transmit hub queues (445.4 and 460.4 ps)::

   MISS core_clk skew 102.04 ps is over 100 ps
   core_clk latest 547.45 ps at u_slice2/u_tracker_ram.u_macro/clk
   core_clk earliest 445.41 ps at u_tx_hub.g_slice[2].u_queue.g_entry[0].value[32]$_DFF_P_/CLK

The fix stage's leaf trim pads leaves of the top's own tree that lie more
than 90 ps before the top's own latest register, 501.9 ps and 519.0 ps in
its view. The slices' latest lie later than that, so the window that the trim
keeps is not the window that the flat check measures. On earlier builds
the trim had left the first revision at 92.7 ps (run ``routed-trim``). Counting the partitions'
latest sinks in the window (their clock pin's arrival plus the greatest
internal latency that their views record) is the mend; it changes the fix
stage of both tops, which then need their sign-off and own checks again.

Not run
-------

- The partition-aware leaf trim above, and with it a top whose flat skew
  meets 100 ps at SS on this build.
- The final top's fix stage at c67617a. Its layout is that of 486a6bd's
  stage; the new step, run by hand on its ECO's result, finds no short wide
  piece. Make will run the stage again, since its script changed, and the
  final top's sign-off would then be run again on the result.
- ``--release`` runs of the tops, which can't pass while the event-rate
  goals are open, and ``make throughput-seeds`` at 74789ff (seed 1 gives
  1,584 and 1,586 events per kcycle in sign-off, as at c7d0091).
- The trunk's rule at 96 nm in ``cts.tcl`` itself, which would run both tops
  again from their clock tree.
- ``make handoff`` on this build; the hand-off views in the README are those
  of the e167a6c build.
