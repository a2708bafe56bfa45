Placement of every level at 850 MHz
===================================

These runs placed the slice, the path monitor and then the top on the
partitions' abstracts, with ``make -j2 place-pds_top abstract-pds_slice
abstract-pds_pathmon FLOW_THREADS=4``. Each level went through global
placement, ``repair_design``, ``repair_timing`` for setup and for hold (10 ps
margin) and detailed placement, with SS and FF loaded together, 5% derates,
35 ps and 8 ps of uncertainty and ideal clocks. The slice was synthesized with
``PSN_WINDOW`` 128.

The slice comes from run ``placement-1940``. The RTL of commit 2edc17a has the
same slice sources, so its netlist and placement stand. The path monitor and
the top come from ``placement-2000`` on 2edc17a, after the path monitor's report
count was registered. The flow was the one of commit 235c483 with two make
rules added.

Every level meets the stage target of -0.059 ns at SS, with no global-route
overflow.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS SS (ns)
     - TNS SS (ns)
     - Hold FF (ns)
     - Overflow
     - Utilization
     - Cells
     - SLVT
   * - ``pds_slice``
     - +0.050
     - 0
     - +0.009
     - 0
     - 47.3%
     - 20,007
     - 11.0%
   * - ``pds_pathmon``
     - +0.136
     - 0
     - +0.008
     - 0
     - 43.9%
     - 9,243
     - 21.4%
   * - ``pds_top``
     - +0.003
     - 0
     - +0.016
     - 0
     - 4.0%
     - 12,925
     - 15.6%

The first attempt at ``placement-2000`` rebuilt the path monitor, its views and
the top's floorplan, and then stopped with the top's old placement in place.
The floorplan database doesn't hold the views' timing, so it came out
unchanged, and the placement stage's content hash did not list the views that
the stage reads. It lists them now, and the top was placed again.

Utilization is the floorplan check's: standard cells with taps over the core
less the macros. The top's figure counts the partitions as macros, so it only
shows how little of its own area the top uses.

In the slice, every one of the 20 worst endpoints is a path from
``u_ctx_ram`` through the M1 merge to ``u_m1.m2_bitmap``::

    u_ctx_ram.u_macro/rd_out[1] (fakeram_256x128)   239.80
    ...
    u_m1.m2_bitmap[66]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                                       49.7   slack (MET)

The path monitor's worst paths ran from the ``rpt_valid`` port into the 16-bit
report counter (+86 ps) until the count was taken from a registered copy of the
transfer. They now run from the ``ent_ready`` port into the entropy FIFO's count
(+136 ps). The top's worst paths in the flow are ``scan_en`` to the scan enable
of hub flops (+3 ps), which the flow times at half a period of input delay so
that the enable gets its buffer tree. With ``scan_en`` held at 0, as in ``func``,
the top's worst path is the reset synchronizer to ``ack_evt_ready`` against the
640 ps budget, at +122 ps.

The figures rest on the fakeram's typical-only model with its 10% derate, on
ideal clocks and on placement parasitics, so they are estimates. The scan
flops' ``SI`` still shares the D net until the chains are stitched, DRC is not
run before routing, and the top was placed on partition views from this run's
placed slice and path monitor.

Stage times come from the output files of ``placement-1940`` and the run before
it, on 4 threads. Repair includes the congestion global route and the reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - Path monitor
     - Top
   * - synthesis
     - 64 s
     - 22 s
     - 21 s
   * - floorplan
     - 34 s
     - 20 s
     - 167 s
   * - global placement
     - 103 s
     - 46 s
     - 186 s
   * - repair and detailed placement
     - 43 s
     - 21 s
     - 199 s
   * - abstracts (SS, FF, TT)
     - 41 s
     - 36 s
     -

In the run table, a commit written as ``2edc17a+wt`` means the run was made from
a working tree with uncommitted changes on top of that commit. Rows without
figures are runs that stopped, and their records say where. DRC is left empty
because nothing is routed at this stage.
