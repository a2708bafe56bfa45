Sign-off on the random-spread workload: c7d0091
================================================

Runs ``random-spread`` (first revision) and ``final-random-spread`` (final
revision). Commit c7d0091 changed the bench's workload, which now draws each
event's slice at random (``runs/throughput_seeds.rst``), and listed the two
event-rate goals of each top in ``signoff/pending``. The RTL, constraints and
flow are those of e167a6c. A fresh clone with an empty ``build/`` built the
partitions of both revisions from 19:20 UTC at the pinned thread counts, and
each level's sign-off ran with ``--record``, since the bench's figures moved.

Result
------

- ``pds_pathmon``, ``pds_slice`` and ``pds_pathmon_final``: every stage from
  placement to the ECO repeats run ``release-signoff`` and
  ``final-release-signoff`` to the last digit (``runs/runs.csv``, rows
  ``random-spread`` and ``final-random-spread`` compared field by field).
- ``--record`` runs, SIGNOFF PASS: ``pds_pathmon`` (28 checks),
  ``pds_slice`` (28) and ``pds_pathmon_final`` (29, ``frozen`` among them).
  Their benches are the top's bench with the partition as a level below, so
  the workload's figures move in ``runs/signoff.csv``::

     pds_slice,bench_events_per_kcycle              1692 -> 1584
     pds_slice,bench_slice_min_events_per_kcycle     423 ->  392
     pds_pathmon_final,bench_events_per_kcycle      1691 -> 1586
     pds_pathmon_final,bench_slice_min_events_per_kcycle  422 -> 387
     pds_slice,power_mw                          47.2334 -> 47.1551

  The partitions hold no goal on these figures. Coverage and mutants are as
  before: slice 100% of lines, 99.2% of branches, 26 of 30 and 20 of 20
  mutants; path monitor 100%, 98.5%, 29 and 19; final path monitor 100%,
  98.5%, 27 and 18.
- The top's bench at c7d0091 (``signoff run signoff/pds_top.toml --only
  bench,goals``): ``bench`` passes (16 of 16 runs), and ``goals`` fails on
  the two listed goals (1,584 against 1,600, 392 against 400) and on
  ``die_area_um2``, which needs the layout. CI's ``--only coverage,mutants``
  run at the top gives 99.6% of lines, 98.7% of branches and 29 of 30 and 19
  of 20 mutants, as before.

Not run
-------

The build cache of the earlier builds was gone at the start, so every level
had to be built again. The final slice was stopped in its detailed route at
21:10 to give the first revision's slice and top the machine, since neither
the final slice nor the final top could be routed and signed off before this
record was written. So ``pds_slice_final`` and ``pds_top_final`` have no
sign-off run at c7d0091, and neither has the first top, whose flow was still
running. Their last sign-off is that of e167a6c (``runs/release_signoff.rst``),
whose flow inputs equal c7d0091's. At c7d0091 their ``record`` check would
fail on the bench's moved figures until a ``--record`` run, and the tops'
``goals`` would be open on the two listed goals. The own checks were not run
again at c7d0091. They read only the layouts, and those of the levels built
here repeat e167a6c's.
