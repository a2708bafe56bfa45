Clean sign-off build at one commit
==================================

Runs ``clean-signoff`` (first revision) and ``final-clean-signoff`` (final
revision), at commit b4ecd58. A fresh clone with an empty ``build/`` ran
``make signoff SIGNOFF_ARGS="--release --record"``, which builds both revisions
side by side (three steps at once) in the order of ``Makefile``. Placement and
tree ran on 4 threads, the slice's route and ECO on 8, the top's route, ECO and
fix on 12, as ``flow.mk`` pins them. Figures are at SS unless named otherwise.

What ran, and what did not
--------------------------

- Every flow stage of every level of the first revision, and of both final
  partitions, ran from the empty ``build/`` inside that one ``make signoff``.
- Its sign-off steps stopped at once with ``SIGNOFF ERROR: CI and releases
  compare figures with the record; write it in a run of your own``: signoff
  refuses ``--release`` and ``--record`` in one run, which the ``Makefile``'s
  comment had given as a valid setting (corrected in a45011d). With ``-k`` the
  flow steps went on; the steps that depend on a sign-off step (the feed
  points and the own checks) did not run.
- The whole sign-off runs were then made on that build, in the same clone and
  at the same commit, with the make targets that the sign-off steps call
  (``make signoff-routed-LEVEL`` and ``make signoff-routed-final-LEVEL``,
  ``SIGNOFF_ARGS=--record``), one at a time as each level was routed, and a
  ``--release`` run of each configuration after its ``--record`` run, into a
  folder of its own. The own checks ran with their make targets on the same
  build.
- - The build ran over two working sessions. The first ended with the first
  top in its ECO and the final top in its route; the build folder was kept,
  and in the second session ``make gds-pds_top`` and ``make
  final-gds-pds_top`` went on from it at the same commit. Every stage whose
  inputs' content was unchanged was kept, as ``flow.mk`` keeps stages by
  content hash; the stages that the session's end had stopped (the first
  top's ECO, the final top's route) ran again from their start.
- So this is one clean build from an empty ``build/`` at one commit, but not
  one uninterrupted ``make signoff``: the sign-off runs were started by hand
  on it, and it spans two sessions.

Stage figures are in ``runs/runs.csv`` (``scripts/run_rows.py``), sign-off's
in ``runs/signoff.csv``.

Partitions
----------

Every stage figure of the first revision's slice and path monitor and of the
final path monitor equals that of runs ``clean-rebuild`` and
``final-clean-rebuild`` (``runs/clean_rebuild.rst``) to the last digit, and
their ``--record`` runs wrote ``runs/signoff.csv`` back unchanged: the flow and
sign-off repeat at the pinned thread counts on a new machine.

The final slice repeats through its global route. Its ECO's first pass then
found no access point at one scan input (``u_pending.pending[146]``), routed
that cell's nets again and ended at 842 router markers, unchanged over its
last eleven iterations: shorts and spacing on M2 between the rails and the
gated clocks' root nets (``clknet_0_...entry_clk``), which carry the tree's
double-spacing rule. The ECO's second pass, a full route, ended at none. The
result differs a little from run ``final-clean-rebuild``: 25,037 cells against
25,036, 3,601.1 against 3,600.8 um2 of cells, setup +0.004 against +0.002 ns at
sign-off. The earlier build's first-pass marker count was not recorded, so
where the two builds part was not found; the ECO's retry on a pin without
access point is the only step of that stage whose course depends on what the
router met.

.. list-table:: whole sign-off runs of the partitions
   :header-rows: 1

   * - Configuration
     - ``--record`` run
     - ``--release`` run
   * - ``pds_slice``
     - SIGNOFF PASS (28 checks), setup +0.009 ns, hold +0.011 ns, IR 1.376%
     - SIGNOFF PASS (29 checks, ``record`` among them)
   * - ``pds_pathmon``
     - SIGNOFF PASS (28 checks), setup +0.084 ns, hold +0.003 ns, IR 0.726%
     - SIGNOFF PASS (29 checks, ``record`` among them)
   * - ``pds_slice_final``
     - SIGNOFF PASS (29 checks, ``frozen`` among them), setup +0.004 ns, hold
       +0.006 ns, IR 0.666%
     - SIGNOFF PASS (30 checks, ``record`` among them)
   * - ``pds_pathmon_final``
     - SIGNOFF PASS (29 checks, ``frozen`` among them), setup +0.037 ns, hold
       +0.013 ns, IR 0.726%
     - SIGNOFF PASS (30 checks, ``record`` among them)

Own checks that need only the routed partitions or the RTL, on this build:
four-state reset of both revisions (``make xprop``, ``make xprop-final``),
scan shift and layout figures of both first-revision partitions, and the
mirrored slices' own drop in both revisions (``make ir-mirrored-slice``,
``make ir-mirrored-slice-final``): PASS. The final
partitions' macros against the first revision's (``make
compare-macros-pds_slice``, ``make compare-macros-pds_pathmon``): PASS, 4
macros each.

The tops
--------

Both tops' flows ran to GDS in the second session (the first top's ECO, fix
stage and GDS; the final top's route, ECO and fix stage).

First revision's top:

- Every stage figure equals run ``clean-rebuild`` through the ECO and run
  ``routed-trim`` for the fix stage, to the last digit (``runs/runs.csv``:
  ECO setup +0.064 ns, one router marker, which the fix stage cleared; after
  the fix stage +0.050 ns, hold +0.005 ns, 18,162 cells).
- Whole sign-off run (``make signoff-routed-pds_top SIGNOFF_ARGS=--record``):
  SIGNOFF PASS, 29 checks; it wrote ``runs/signoff.csv``'s top rows back
  unchanged. Its ``--release`` run after it (``signoff run
  signoff/pds_top.toml --release``, a folder of its own): SIGNOFF PASS, 30
  checks, ``record`` among them (20 of 20 figures).
- ``make feed-points top-feed-points`` wrote ``signoff/feeds/`` back
  unchanged (``git status`` clean), so the levels' sign-off stands.
- Own checks: flat timing in ``func`` and ``shift`` at SS, TT and FF, flat
  clock (skew 92.71 ps at SS, 81.31 at TT, 77.11 at FF; insertion 572.64 ps
  at SS), the layout figures of all three levels, the mirrored slice's own
  drop, the IR sum (worst 2.085% on VSS at ``u_slice2``), scan shift of the
  top (24 chains) and four-state reset: PASS, each the same figure as the
  earlier builds.
- The first run of these checks (``make -k -j3 own-checks scan-shift
  xprop``) ended with ``own-checks`` not remade because of an error, whose
  message the kept log had cut. Each of its checks was then run again on
  its own and passed. The likely cause is an ordering fault in
  ``checks.mk``: ``own-checks`` listed ``ir-mirrored-slice`` and ``ir-sum``
  side by side, so with parallel jobs the IR sum could read the mirrored
  slice's run while that run was emptying its folder; ``make signoff`` calls
  the target as a sub-make that shares its job slots, so it was exposed
  there too. A later commit runs the IR sum after the mirrored slice's run.

The final revision's top was built on this build's final slice, so its
figures differ from run ``final-clean-rebuild``: after the ECO setup
+0.063 ns, hold +0.006 ns, 17,741 cells and no router marker (the earlier
build: 17,930 cells). Its fix stage, whose router again found a hub queue
register's scan input without an access point (twice, at
``u_ack_hub.g_slice[2].u_queue``), was still routing when this record was
written: its first route, after a third pin without access point (at
``u_ack_hub.g_slice[3].u_queue``), ended at 404 router markers (the earlier
build's fix stage ended at 165), mostly on the hub's gated clock nets and the rails, and its
second marker round had started; its sign-off, the final revision's own checks and the hand-off
views are not yet run on this build.
