The two revisions compared
==========================

The first revision is built by ``make`` from ``rtl/``. The final revision is
the trimmed-NACK drop, ``eco/rtl.patch`` applied to a copy of ``rtl/``, built
with the first revision's stage scripts in ``build/final/work`` and a
floorplan that copies the first revision's outline, rows, pins and macro
placements from its routed database (``flow/final/floorplan.tcl``). Its
partitions are placed and routed against the port budgets that sign-off
checks (plan, section Port budgets), which the first revision's partitions
predate.

What stays the same
-------------------

Sign-off's ``frozen`` check compares the final revision's routed database with
the first revision's: the outline, every pin's shape and position, and the pin
order. ``scripts/compare_macros.py`` compares every macro's master, origin and
orientation, since ``frozen`` can't hold the macros apart from the standard
cells that are placed again.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline, pins, pin order (``frozen``)
     - Macros (``make compare-macros-LEVEL``)
   * - ``pds_pathmon``
     - unchanged (run ``final-pathmon``)
     - 4 of 4 unchanged
   * - ``pds_slice``
     - unchanged (run ``final-slice-budgets``)
     - 4 of 4 unchanged (run ``final-slice-budgets``)
   * - ``pds_top``
     - unchanged (run ``final-routed-trim``, SIGNOFF PASS)
     - 5 of 5 unchanged (run ``final-routed-trim``)

What differs
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Path monitor, first
     - Path monitor, final
     - Slice, first
     - Slice, final
   * - cells at synthesis
     - 9,505
     - 9,548
     - 21,302
     - 22,845
   * - cells routed, after the ECO
     - 9,834
     - 9,715
     - 24,074
     - 25,037
   * - utilization, plan's definition
     - 46.4%
     - 45.8%
     - 48.7%
     - 53.6%
   * - setup at SS, flow's extraction after the ECO
     - +0.107 ns
     - +0.039 ns
     - +0.009 ns
     - +0.002 ns
   * - setup and hold, signed off (at this commit's budgets)
     - +0.084 ns, +0.003 ns
     - +0.037 ns, +0.013 ns
     - +0.009 ns, +0.011 ns
     - +0.002 ns, +0.005 ns
   * - power, top's workload at TT
     - 32.5 mW
     - 32.5 mW
     - 47.2 mW
     - 47.5 mW

The path monitor's final revision has fewer routed cells than its first
although it synthesizes 43 more: it was placed and repaired against the new
budgets, and its ECO added fewer hold cells. The path monitor's final revision is signed off (SIGNOFF PASS,
``signoff/pds_pathmon_final.toml``, recorded in ``runs/signoff.csv``). Its
power equals the first revision's within 0.02 mW, because the workload's
trimmed NACKs reach it only as reports.

The slice's final revision is signed off (SIGNOFF PASS,
``signoff/pds_slice_final.toml``) at 53.6% against 54%, with setup +0.002 ns
and hold +0.005 ns on the clean rebuild (+0.004 ns and +0.006 ns on run
``final-slice-budgets``), placed and routed against the port budgets
(``final.mk`` appends ``constraints/pds_slice/budgets.sdc`` to its
constraints) and with its ECO repairing slew as well as timing (run
``final-slice-budgets``). Its first build, against the even split and with no
slew repair in the ECO, had missed setup by 1 ps at ``rtx_req_ready`` and had
left 0.345 ns of slew at sixteen inputs of the fast queue's read logic (run
``final-slice``). Routed, the drop added 332 um2 of cell area to the slice
(3,269 to 3,601 um2, 10.2%), within the 357 um2 of room that the core leaves
at 54%.

The final revision's top was placed in the first revision's floorplan, its
tree built with the port branches of the first revision (ACK branch 489.9 ps,
transmit branch 487.7 ps against a target of 487.7 ps at SS), routed with no
overflow, and its ECO ended at setup +0.063 ns and hold +0.007 ns in the flow's
view with no router marker, 17,930 cells against the first revision's 18,063
(run ``final-clean-rebuild``). Its fix stage on the routed database
(``flow/fix.tcl`` at 6055577, run ``final-routed-trim``) buffered the one scan
link over 300 ps of slew, padded no leaf (the top's own registers lay 66.4 ps
apart) and inserted 8 hold buffers. Its whole sign-off run and its
``--release`` run give SIGNOFF PASS (``runs/routed_trim.rst``).

.. list-table:: The tops compared
   :header-rows: 1

   * - Figure
     - Top, first
     - Top, final
   * - cells at synthesis (sign-off)
     - 12,609
     - 12,642
   * - cells placed, after the fix stage
     - 18,162
     - 17,939
   * - cell area
     - 2,847.3 um2
     - 2,847.8 um2
   * - setup and hold, signed off
     - +0.026 ns, +0.006 ns
     - +0.062 ns, +0.006 ns
   * - port register skew at SS
     - 30.6 ps
     - 28.6 ps
   * - flat insertion and skew at SS
     - 572.6 ps, 92.7 ps
     - 563.0 ps, 99.0 ps
   * - flat worst setup and hold
     - +12.2 ps, +5.9 ps
     - +4.9 ps, +5.5 ps
   * - power, top's workload at TT (macros and partitions included)
     - 225.2 mW
     - 226.4 mW
   * - IR, the top's own drop of its 1% share
     - 0.68%
     - 0.64%

The final revision's flat skew at SS, 99.0 ps, is 1 ps under the limit. The
top's own registers lie within 66.4 ps; the spread runs from the transmit
hub's queue entries (464.0 ps) to registers of the final slices' new
fast-retransmit queue (``u_rtxq``, 563.0 ps), which the fix stage's leaf trim
does not see, since it reads only the top's own registers
(``doc/weaknesses.rst``). On the build of run ``final-reset-pulse``, laid out
again after the top's port reset changed, the same spread reached 103.4 ps
at SS, over the limit, from the top's own registers at 460.4 ps to the
final slices' queue at 563.8 ps (``runs/reset_pulse.rst``).

The figures above are those of the clean rebuild (runs ``clean-rebuild`` and
``final-clean-rebuild``), in which the final slice's ECO ended at +0.002 ns
(sign-off +0.002 ns setup, +0.005 ns hold) and every other partition figure
repeated its earlier build.

The run table is ``runs/runs.csv`` (runs ``final-pathmon``,
``final-slice``, ``final-slice-trial``, ``final-slice-budgets``, ``final-top``,
``final-clean-rebuild``, ``final-routed-trim``).
