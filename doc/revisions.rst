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
     - to be judged on its routed database
     - to be judged
   * - ``pds_top``
     - not built
     - not built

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
     - 24,437 after the tree
   * - utilization, plan's definition
     - 46.4%
     - 45.8%
     - 48.7%
     - 53.0% after the tree
   * - setup at SS, flow's extraction after the ECO
     - +0.107 ns
     - +0.039 ns
     - +0.009 ns
     - not routed yet
   * - setup and hold, signed off (at this commit's budgets)
     - +0.084 ns, +0.003 ns
     - +0.037 ns, +0.013 ns
     - +0.009 ns, +0.011 ns
     - not signed off yet
   * - power, top's workload at TT
     - 32.5 mW
     - 32.5 mW
     - 47.2 mW
     - not measured yet

The path monitor's final revision has fewer routed cells than its first
although it synthesizes 43 more: it was placed and repaired against the new
budgets, and its ECO added fewer hold cells. The path monitor's final revision is signed off (SIGNOFF PASS,
``signoff/pds_pathmon_final.toml``, recorded in ``runs/signoff.csv``). Its
power equals the first revision's within 0.02 mW, because the workload's
trimmed NACKs reach it only as reports. The run table is ``runs/runs.csv`` (runs ``final-pathmon``,
``final-slice``, ``final-slice-trial``).
