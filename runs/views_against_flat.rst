Partition views against flat timing
===================================

The top is signed off on the partitions' timing views (``flow/abstract.tcl``), and
flat timing (``scripts/flat_timing.py``) times the same layout through the whole
hierarchy. On the first full pass the two disagreed:

.. list-table::
   :header-rows: 1

   * - Path, corner
     - Top on views (ps)
     - Flat (ps)
   * - ``scan_in[16]`` to ``u_pathmon/g_bank[2].u_bank.wb_data[12]`` (SI), SS
     - -71.6
     - -192.9
   * - ``u_slice3/u_rptq.out_valid`` through the report merge to
       ``u_pathmon/intake_head[20]``, SS
     - +62.2
     - -71.8
   * - ``u_tx_hub.g_slice[0]`` queue to ``u_slice0/u_tx_fifo.g_entry[3].data[41]``, FF hold
     - +42.7
     - -3.0

So the top's sign-off did fail the scan inputs, but by 72 ps and not 193, and it
passed the report intake that flat timing fails. The slice alone passes the hold
endpoint by 12.9 ps (its worst hold is 6.4 ps elsewhere).

We traced each difference by timing the top again in its sign-off session (the
same database, SPEF and SDC, reproducing -71.6 and +62.2 exactly) with views
written in other ways, and by timing each partition alone. All figures are from
the databases of the first full pass.

How the views are written
-------------------------

``flow.mk`` writes each corner's view in an openroad session of its own, and
``abstract.tcl`` reads only that corner's Liberty and drops ``set_driving_cell``
from its copy of the SDC. Both are as they should be. The fault is the
parasitics: ``extract_parasitics`` fills OpenROAD's extraction database but does
not annotate the timer. In the view session of the path monitor,
``report_parasitic_annotation`` finds all 10,568 drivers unannotated, so every
view and every ``.latency`` file was written without any wire. Writing the
extraction out and reading it back (``write_spef``, ``read_spef``) gives views
identical to those written on sign-off's own SPEF.

.. list-table:: Views at SS, as written and with parasitics
   :header-rows: 1

   * - Figure
     - As written
     - With parasitics
   * - Slice mean internal latency (min, max), ps
     - 204.6 (121.4, 239.4)
     - 257.7 (206.8, 278.2)
   * - Path monitor mean internal latency (min, max), ps
     - 82.7 (78.6, 101.5)
     - 117.3 (108.5, 143.6)
   * - Slice ``core_clk`` to ``rpt_valid`` at 1.44 fF, ps
     - 344.5
     - 433.2
   * - Path monitor ``core_clk`` to ``rpt_ready`` at 1.44 fF, ps
     - 187.1
     - 239.4
   * - Path monitor setup at ``rpt_data[20]``, ps
     - 83.6
     - 72.4
   * - Path monitor ``core_clk`` pin capacitance, fF
     - 2.26
     - 9.44

At TT the slice's mean latency goes from 152.0 to 195.5 ps and at FF from 122.3
to 160.5 ps (path monitor 61.6 to 91.4 and 49.7 to 76.8).

Three further traits of ``write_timing_model`` matter here:

- Setup and hold at an input are scalars, taken at the slew the view session
  gives the pin (none, with no driving cell). The top delivers 254 ps at
  ``u_pathmon/rpt_data[20]`` and 345 ps at ``u_pathmon/scan_in[0]`` at SS, and
  these slews would raise the setup there by 51 and 63 ps.
- The clock pin is ideal in the view session, so the internal latency misses the
  slew that the top's branch delivers (91 ps at the path monitor at SS).
- Derates are left out: the views came out identical with and without
  ``set_timing_derate``. Flat timing derates the partitions' internal data late
  and their internal clock early, which the top on views never does.

Cause of each difference
------------------------

.. list-table:: ``scan_in[16]`` to the path monitor, setup at SS
   :header-rows: 1

   * - Step
     - Slack (ps)
     - Change (ps)
   * - Top on the views as written
     - -71.6
     -
   * - Views written with parasitics
     - -68.8
     - +2.8
   * - Path monitor view set up at the pins' slews (345 ps data, 91 ps clock)
     - -117.5
     - -48.7
   * - Port budget counted from the mean of all registers (497.9 ps) instead of the
       top's own (437.2 ps)
     - -178.2
     - -60.7
   * - Derates inside the path monitor, and the rest
     - -192.9
     - -14.7

For this path the missing parasitics nearly cancel, since the path monitor's
internal clock latency and its internal data path both grow. The largest part is
the reference of the top's port budget. The signoff helper's mean arrival leaves
hardened blocks out, so on views the top's ``scan_in`` budget of 588 ps counts
from its own registers, while flat timing counts it from the mean over every
register, which the slices hold 83 ps later. Either way the chain into the path
monitor cannot close at 1176 ps: 588 ps outside, then 446 ps of wire from the
east edge, leave the path monitor nothing.

.. list-table:: Report intake from ``u_slice3``, setup at SS
   :header-rows: 1

   * - Step
     - Slack (ps)
     - Change (ps)
   * - Top on the views as written
     - +62.2
     -
   * - Views written with parasitics
     - -24.2
     - -86.4
   * - Path monitor view set up at the pin's slew (254 ps data, 91 ps clock)
     - -61.3
     - -37.1
   * - Derates inside both partitions, and the rest
     - -71.8
     - -10.5

Here the parasitics dominate. The slice's ``core_clk`` to ``rpt_valid`` arc at
13.5 fF grows from 387 to 482 ps, the path monitor's clock pin arrives 15 ps later
and its setup at the pin falls by 11 ps, so the path loses 86 ps.

For the hold miss at FF, views with parasitics take the top's figure from +42.7 to
+6.6 ps, and the derates inside the slice (late capture clock, early data) and the
clock pin's wire take it to -3.0 ps. The slice alone passes because its budget
says that event data arrives no earlier than the slice's mean clock arrival
(``-min 0``). In the top the hub's queue registers clock 104 ps ahead of the
slice's registers at FF, and the path is a clock-to-output and one OAI22, so the
data reaches the slice pins up to 45 ps before that mean.

Clock skew
----------

``make flat-clock`` gives 143 ps of skew at SS. By group of sinks:

.. list-table:: ``core_clk`` latency at SS (ps)
   :header-rows: 1

   * - Sinks
     - Count
     - Mean
     - Least
     - Greatest
   * - Top's own registers
     - 3,612
     - 436.8
     - 400.8 (``u_tx_hub``)
     - 461.8
   * - Path monitor
     - 1,271
     - 434.7
     - 424.9
     - 462.0
   * - Each slice
     - 3,539
     - 518 to 521
     - 461.6
     - 543.9 (``u_pending``)

The earliest sinks are the hub's transmit queues (``u_tx_hub``, mean 419.6 ps) and
the retransmit port (427.3 ps), and the latest are the slices' pending-notice
registers. ``flow/pds_top/cts.tcl`` balances each branch with the views' mean
latency, which was 53 ps short for the slices, so the top and the path monitor
sit about 83 ps ahead of the slices. The slices' own spread is 80 ps, so a tree
balanced on true latencies would bring the skew to about that.

Proposed fix
------------

Views. ``flow/abstract.tcl`` should write the extraction out and read it back
before ``write_timing_model`` and the latency measurement. It should also give
``core_clk`` the slew that the top delivers at the partition's pin, and every data
input a stated slew (we suggest 80 ps), which the top's repair must then hold at
the partitions' input pins. Today these pins reach 250 to 450 ps, behind BUFx2
repeaters driving 25 to 30 fF. The tree balance then follows the new ``.latency``
files unchanged. The derates that the views leave out (about 5% of the internal
clock and data delay, 10 to 15 ps on these paths) stay with flat timing and the
budgets' margin.

Budgets. ``scripts/port_budgets.py`` times the top on the partitions' views at
SS, TT and FF and measures, at each partition pin, the latest and earliest data
arrival (inputs) or the required time from the top's capturing register
(outputs) against that instance's mean register arrival (clock pin arrival plus
the view's mean latency). It prints the worst over instances, ports and corners
for each interface, and budgets with 15 ps of margin, rounded to 10 ps.
From the first pass's top, with views rewritten with parasitics and the top's
``func`` budget of the scan ports cut to 100 ps::

    python3 scripts/port_budgets.py --views FOLDER_OF_REWRITTEN_VIEWS

.. list-table:: Measured port delays (ps, worst over corners) and proposed budgets
   :header-rows: 1

   * - Partition
     - Interface
     - Direction
     - Max
     - Min
     - Proposed max, min
   * - path monitor
     - ``rpt``
     - input
     - 972
     - 129
     - 588, 0 (shared)
   * - path monitor
     - ``rpt_ready``
     - output
     - 435
     - 126
     - 588, 0 (shared)
   * - path monitor
     - ``unreach``
     - output
     - 366
     - 86
     - 588, 0 (shared)
   * - path monitor
     - ``ent``
     - output
     - 82
     - -19
     - 100, -40
   * - path monitor
     - ``ent_ready``
     - input
     - 663
     - 42
     - 680, 0
   * - path monitor
     - ``cfg``
     - input, output
     - 249, 513
     - 35, 193
     - 270, 530
   * - path monitor
     - ``rst_n``
     - input
     - 493
     - 194
     - 510
   * - path monitor
     - ``scan_in``, ``scan_out``
     - input, output
     - 594, 475
     - 158, 192
     - 610, 500
   * - slice
     - ``tx_evt``
     - input, output
     - 549, 424
     - -45, 71
     - 570 (-70), 440
   * - slice
     - ``ack_evt``
     - input, output
     - 640, 409
     - -22, 79
     - 660 (-40), 430
   * - slice
     - ``rtx_req``
     - output, input
     - 791, 633
     - 105, 20
     - 810, 650
   * - slice
     - ``cpl``
     - output, input
     - 786, 609
     - 81, 9
     - 810, 630 (-10)
   * - slice
     - ``rpt``
     - output, input
     - 926, 685
     - 85, 33
     - 588, 588 (shared)
   * - slice
     - ``unreach``
     - input
     - 403
     - 85
     - 588 (shared)
   * - slice
     - ``cfg``
     - input, output
     - 329, 489
     - -14, 139
     - 350 (-30), 510
   * - slice
     - ``rst_n``
     - input
     - 341
     - 74
     - 360
   * - slice
     - ``scan_in``, ``scan_out``
     - input, output
     - 321, 424
     - 13, 123
     - 340 (-10), 440

The proposed budgets are in ``constraints/pds_*/func.sdc`` and the
``[[timing.port]]`` entries of ``signoff/pds_*.toml``; ``signoff run --early`` on
both partitions' netlists passes their ``sdc``, ``constrained`` and
``exceptions`` checks with them. The negative minimums make each slice repair
hold for data that the hub sends before the slice's mean clock, which is the FF
miss above. Interfaces between the slices and the path monitor keep the even
split, because each side's figure here is measured against the other side's
actual delay and the two overlap. Every figure moves when the tree is balanced on
true latencies (the hub's and path monitor's registers about 80 ps later at SS),
so the script is to be run again then.

Report and notice paths
-----------------------

The report path at SS, flat and in ps, is 224 in the slice (its mean clock to
its pin), 645 in the top (merge arbitration, the data mux and the wire to the
west column), 238 in the path monitor (pin to intake register with setup), 35 of
uncertainty and 121 of clock offset, since the path monitor clocks ahead of the
slice. That is 1,263 against 1,176. A tree balanced on true latencies removes
most of the offset and leaves about +34 ps, and a stronger repeater into the path
monitor (254 ps of slew today) about 30 ps more. That is too little to carry the
final RTL drop and the views' remaining optimism, so we propose a register stage
at the report merge's output, placed at the path monitor's east edge. The ready
then needs a two-entry skid buffer there, because the path monitor's intake has
only two entries and a registered ready alone would let the merge push into a
full buffer. The stage splits the path into about 940 ps (slice to the merge
register) and 340 ps (merge register to the intake). Notices use 366 ps out of
the path monitor and 403 ps into the slices, within the even split, so they need
no register.

What was run and what was not
-----------------------------

Run: the top's sign-off session on the original views and on views rewritten
with parasitics (SS, TT, FF), the view experiments above on the path monitor at
SS, the slice alone at FF, ``scripts/port_budgets.py`` at SS, TT and FF, and
``signoff run --early`` on all three levels with the proposed budgets (``sdc``,
``constrained`` and ``exceptions`` pass). Flat timing at SS in ``func`` with the
top's new scan budget::

    setup      -71.82      -452.49       14

so the scan inputs pass and the 14 misses left are all report intake registers
(before: -192.92 ps, 20 endpoints). Flat timing at TT and FF was not run again. Not run:
the partitions' flows and whole sign-off on the new budgets, and any top flow
with rewritten views or a rebalanced tree, so the budgets and the report path's
margin after those changes are estimates.
