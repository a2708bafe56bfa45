Port reset after a core reset pulse between clock edges: 66090de and 486a6bd
=============================================================================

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
  285.5 ps, and the top's own registers from 417.6 to 503.8 ps at SS. Its
  GDS was streamed and its picture taken (``runs/pds_top_route.png``).
- Final top, from synthesis, on the first top's floorplan: the route ended
  with no marker, and both ECO passes too, the first at +0.060 ns and the
  second at +0.058 ns with 17,867 cells. Its fix stage was running when this
  record was written.
- ``pds_pathmon_final``, the layout of run ``final-random-spread``: SIGNOFF
  PASS, 29 checks, in a plain run at 66090de.

Not run
-------

The first top's ``--record`` sign-off was running when this record was
written, and the final top had no fixed layout yet. So neither top has a
sign-off at 66090de or later, and the own checks of both revisions (flat
timing and clocks, the IR sum, feed points, scan shift, four-state reset,
macro comparison) were not run on this build.
