Third clean build: make signoff at 06b64d5
==========================================

Runs ``clean-signoff-2`` (first revision) and ``final-clean-signoff-2`` (final
revision). A fresh clone on a new machine, with an empty ``build/``, ran
``make signoff SIGNOFF_ARGS=--record`` at commit 06b64d5, whose flow and
sign-off inputs are those of b4ecd58 (``runs/clean_signoff.rst``). Thread
counts were the pinned ones: placement and tree on 4 threads, the slice's
route and ECO on 8, the top's route, ECO and fix on 12. While the final top
was being built, the first top's tool runs and every first-revision sign-off
run were set to a lower scheduling priority (``nice`` 10), so that the final
revision's top, which the earlier clean build had not brought to sign-off,
got the cores first. Priority changes the order of work only, not its result:
every figure below equals the earlier build's to the last digit.

What ran, and what did not
--------------------------

- ``make signoff`` built every level of both revisions from the empty
  ``build/`` at 06b64d5: the first revision to GDS with its ``--record``
  sign-off runs, then its feed points and own checks; the final partitions to
  GDS with their ``--record`` runs; the final top up to its fix stage.
- The final top's fix stage was stopped there, and ``flow/fix.tcl`` was
  changed (commit 71fd526, below). In the same clone, fast-forwarded to
  71fd526, ``make final-gds-pds_top`` ran the fix stage again from the ECO's
  result that ``make`` keeps, then the GDS. ``make signoff-routed-final-pds_top
  SIGNOFF_ARGS=--record`` then ran the final top's whole sign-off, which is
  what ``make signoff``'s step would have run.
- The two commits differ only in ``flow/fix.tcl`` and the documents. The
  first top's fix stage ran with 06b64d5's ``flow/fix.tcl``. The change takes
  effect only when the stage touches no net and the ECO left no marker; the
  first top's fix stage routed 193 nets again, so it would go the same way at
  71fd526. That comes from reading the change; the first top's fix stage was
  not run again at 71fd526.
- So this is one clean build from an empty ``build/`` in one session, but not
  one uninterrupted ``make signoff`` at one commit.

Stage figures are in ``runs/runs.csv`` and sign-off's in ``runs/signoff.csv``.

Partitions and the first top
----------------------------

Every stage row of both revisions' slices and path monitors, and of the first
top from placement through its fix stage, equals run ``clean-signoff`` (at
b4ecd58) to the last digit. That includes the final slice's first ECO pass,
which again ended at 842 router markers after a pin without an access point
(``doc/weaknesses.rst`` gives the likely cause), and its second pass, which
ended at none. Each level's ``--record`` run gave SIGNOFF PASS (slice and
path monitor 28 checks, their final revisions 29 with ``frozen``, first top
29) and wrote ``runs/signoff.csv`` back unchanged. ``make feed-points
top-feed-points`` left ``signoff/feeds/`` unchanged.

The final top's fix stage
-------------------------

The final top's ECO repeated run ``final-clean-signoff`` to the last digit
(setup +0.063 ns, hold +0.006 ns, 17,741 cells, no router marker). Its fix
stage then found nothing to do. The ECO left no marker; read under the
functional constraints as sign-off applies them, no clock pin was over the
slew target, the top's own registers lay from 427.9 to 493.5 ps at SS (within
the 90 ps window, so no leaf was padded), no load was over 300 ps of slew,
and hold repair found no violation (RSZ-0033). So it touched no net. It still
ran the detailed router over the whole design. The router, run on the ECO's
clean routing with no net changed, counted 15 markers by 20% of its first
iteration and 106 by 80%. It then stopped because it found no access point
at ``u_ack_hub.g_slice[2].u_queue.g_entry[1].value[17]``'s scan input, a pin
that the ECO's route had reached. That is the same pin where the build at
b4ecd58 stopped first, and that build then went on through three such
retries to 404 markers and had not ended when its session did.

The change (71fd526): with no net touched and no marker left by the ECO, the
fix stage keeps the ECO's routing and does not run the router. Run again, the
stage and the GDS took about four minutes, and the stage wrote the ECO's design back with its fill
cells (fix row: setup +0.061 ns and hold +0.007 ns on the flow's extraction
under sign-off's constraints, 17,741 cells, no marker; worst signal slew
284.6 ps).

Sign-off of the final top
-------------------------

``make signoff-routed-final-pds_top SIGNOFF_ARGS=--record`` on this database:
SIGNOFF PASS, 30 checks, ``frozen`` among them (outline, pins and pin order
against the first top's routed database). Setup +0.062 ns at SS, hold
+0.007 ns, 2,810.1 um2 of cells, 226.3 mW, 264,137 um of wire; the routing
check and DRC find nothing. The run wrote these figures into
``runs/signoff.csv`` over those of run ``final-routed-trim`` (setup +0.062 ns,
hold +0.006 ns, 2,847.8 um2, 266,124 um). The whole run took 40 minutes,
with DRC the longest check at 2,408 s. An earlier run with
``--only`` and every check except the bench, the equivalence and the layout
decks, started at the same time in a folder of its own, passed its 19 checks.

So the final top has no router marker on this build. The 165 markers of the
earlier build's fix stage (run ``final-routed-trim``), which sign-off did not
find, came from that stage's route and not from the ECO.

Own checks
----------

First revision, in ``make signoff``: flat timing in ``func`` and ``shift`` at
SS, TT and FF, flat clock (skew 92.71 ps at SS, 81.31 at TT, 77.11 at FF;
insertion 572.64 ps at SS), the layout figures of all three levels, the
mirrored slices' own drop, the IR sum (worst 2.085% on VSS at ``u_slice2``),
scan shift of every level and four-state reset: PASS, each with the figures
of run ``clean-signoff``.

Final revision, ``make -k own-checks-final`` after the final top's sign-off:
the macros against the first revision's (4, 4 and 5 macros), four-state
reset, flat timing in ``func`` and ``shift`` at SS, TT and FF, the layout
figures of all three levels, the IR sum (worst 1.687% on VSS at
``u_pathmon``) and scan shift of both partitions: PASS. Flat clock: PASS,
skew 93.06 ps at SS, 76.65 at TT and 67.25 at FF, insertion 551.87 ps at SS.
The earlier build's final top read 99.0, 81.6 and 71.3 ps, with 563.0 ps of
insertion. The latest sink is now a final slice's fast-retransmit register
(``u_slice0/u_rtxq.scan_psn[30]``). The top's scan shift was still running
when this record was written.

``--release`` runs on this build, each in a folder of its own after the
``--record`` runs: ``pds_slice`` and ``pds_pathmon`` SIGNOFF PASS (29 checks,
``record`` among them), ``pds_slice_final`` and ``pds_pathmon_final`` SIGNOFF
PASS (30 checks). The two tops' ``--release`` runs and ``make handoff`` were
still running when this record was written.

.. image:: pds_top_final_route.png
   :alt: Final revision's top after its route, ECO and fix stage on this build

The final revision's top on this build (``make final-route-picture-pds_top``;
its recipe's copy into ``runs/`` fails in the final revision's working
folder, which has no ``runs/``, so the picture was copied by hand with the
same ``convert`` call).
