Release build: make signoff at e167a6c
======================================

Runs ``release-signoff`` (first revision) and ``final-release-signoff``
(final revision). A fresh clone of e167a6c with an empty ``build/`` ran
``make signoff SIGNOFF_ARGS=--record`` from 04:54:39 UTC, with no change to
any file during the run. Thread counts were the pinned ones: placement and
tree on 4 threads, the slice's route and ECO on 8, the top's route, ECO and
fix on 12. Until the final top's GDS was written, the first top's tool runs
and the first revision's sign-off runs had a lower scheduling priority
(``nice`` 10), as in run ``clean-signoff-2``; priority changes the order of
work, not its result.

Beside ``make signoff``, each configuration's ``--release`` run was started in
a folder of its own (``signoff run signoff/LEVEL.toml -j 4 --release --out
.../release-LEVEL``, ``nice`` 10): the partitions' after their ``--record``
runs had ended, the two tops' at the same time as their ``--record`` runs, to
save the better part of an hour.

Result
------

- Every stage of every level of both revisions, from placement through the
  ECO and, at the tops, the fix stage, repeats runs ``clean-signoff-2`` and
  ``final-clean-signoff-2`` to the last digit (``runs/runs.csv``, 38 rows a
  build compared field by field). The final top's fix stage kept the ECO's
  routing (no net touched, no marker), as ``flow/fix.tcl`` has done since
  71fd526.
- ``--record`` runs, SIGNOFF PASS: ``pds_slice`` and ``pds_pathmon`` (28
  checks), ``pds_slice_final`` and ``pds_pathmon_final`` (29, ``frozen``
  among them), first ``pds_top`` (29). Each wrote ``runs/signoff.csv`` back
  unchanged.
- ``--release`` runs, SIGNOFF PASS, every configuration on this build:
  ``pds_slice`` and ``pds_pathmon`` (29 checks, ``record`` among them),
  ``pds_slice_final`` and ``pds_pathmon_final`` (30), first ``pds_top`` (30)
  and ``pds_top_final`` (31 checks, ``frozen``, ``routing`` and ``record``
  among them; DRC 3,833 s).
- The final top's ``--record`` run: **SIGNOFF FAIL**, 29 checks passed and
  ``routing`` in error: ``openroad exited with -9``. The kernel's log has
  ``Out of memory: Killed process ... (openroad.bin)`` with 7.8 GB resident.
  At that moment the two tops' ``--record`` runs and their two ``--release``
  runs were checking side by side on the 47 GB machine. This is the machine
  running out of memory, not a finding on the design: the ``--release``
  run on the same database passed its ``routing`` check (6 of 6 items), and
  the final top's other 29 checks of the ``--record`` run passed with the
  figures already in ``runs/signoff.csv`` (the file was left unchanged).
  Since that step failed, ``make`` did not start the final revision's own
  checks (``so-own-final``), and ``make signoff`` ends in error.
- ``make handoff-first`` and ``make handoff-final`` (run beside, once the
  tops' sign-off runs had ended): every level of both revisions, 11 files
  each, into ``build/handoff/``. The final top's SPEF there comes from the
  failed ``--record`` run's extraction, whose ``parasitics`` check passed.
- The first revision's own checks (``so-own-first``: flat timing in
  ``func`` and ``shift`` at SS, TT and FF, flat clock at the three corners,
  layout figures, the IR sum, scan shift of every level and four-state
  reset) passed; the IR sum's worst is 2.085% on VSS at ``u_slice2``, as in
  run ``clean-signoff-2``. ``make signoff`` ended at 10:44:55 UTC with the
  final top's step as its one error.

Time: the tops' sign-off runs started at 09:20 (4 h 25 min after the start)
and ended at 10:28 and 10:29, slowed by the four runs side by side (the final
top's DRC took 3,833 s against 2,408 s alone in run ``final-clean-signoff-2``).

What this leaves for release 1.0
--------------------------------

This is not yet the release run, because one step of ``make signoff`` failed
and the final revision's own checks did not run in it. Two ways remain:

- in this build folder, the final top's ``--record`` run alone
  (``make signoff-routed-final-pds_top SIGNOFF_ARGS=--record``, about 40
  minutes), then ``make own-checks-final`` (about 45 minutes); or
- ``make signoff SIGNOFF_ARGS=--record`` again from an empty ``build/``, with
  no sign-off run beside the tops' ``--record`` runs. Its length, about six
  and a half hours to the end of the final own checks, is longer than a
  working session leaves before its landing; ``make`` runs
  ``so-own-final`` only after ``so-own-first`` and after the first top's
  sign-off, so the two revisions' own checks run one after the other.
