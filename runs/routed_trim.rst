Routed leaf trim and slew buffers in the top's fix stage
========================================================

Runs ``routed-trim`` (first revision's top) and ``final-routed-trim`` (final
revision's top), at commit 6055577. Only the top's fix stage ran again
(``flow/fix.tcl``, settings in ``flow/pds_top/fix.tcl``), from the same copy of
each top's ECO result as in runs ``clean-rebuild`` and ``final-clean-rebuild``
(``runs/clean_rebuild.rst``); every earlier stage and both revisions'
partitions are those of the clean rebuild. The fix stage ran on 12 threads, as
``flow.mk`` pins it. Figures are at SS unless named otherwise.

What changed in the fix stage
-----------------------------

Two steps were added ahead of its hold repair, both judged on the ECO's
extraction, which for slew gave the same figure as sign-off's to the last
digit (0.3228 ns at the final top's worst pin):

- **Routed leaf trim.** The tree stage's leaf trim reads the top's own
  registers on the placement's estimate, which put them 60.6 ps apart on the
  clean rebuild while the routed tree gave 105.2 ps flat. The fix stage applies
  the same rule on the routed wires: a leaf of the top's own tree whose
  earliest register clocks more than 90 ps before the top's latest gets pad
  buffers (BUFx2, about 15 ps each) ahead of its driver, as many as bring it
  into the window without passing the latest. Trunk, branch and port buffers,
  clock gates and the partitions' clock pins are left alone, so the insertion
  delay, set by the latest register, does not move. This is the fourth attempt
  at the flat skew; the three earlier ones are in ``runs/clean_rebuild.rst``
  and ``runs/top_eighth_route.rst``. It differs from the second (pads after the
  route, whose full incremental route did not converge) in routing only the
  nets it touched, with the rest of the routing kept, as the fix stage already
  did for its hold buffers.
- **Slew buffers.** A signal net whose loads see more than 300 ps of slew
  (the limit is 320 ps at SS) gets a BUFx4f for those loads halfway between
  its driver and their centre.

First revision's top (run ``routed-trim``)
------------------------------------------

The fix stage's log (``build/pds_top/fix.log``):

- the top's own registers from 436.2 to 535.5 ps on the ECO's extraction (the
  stage's arrival leaves out the derates that the flat check applies, so its
  spread reads about 6% under the flat figure);
- nine leaves of the configuration block's registers, 4 to 10 registers each,
  from 436.2 to 445.8 ps, got one pad buffer each; the estimate then read
  444.6 to 535.5 ps;
- one net over 300 ps (304.3 ps at ``_19598_/C2``) got a buffer;
- one clock driver upsized for clock slew and the M6 marker at the path
  monitor's edge blocked, as in run ``clean-rebuild``;
- 89 hold buffers, 193 nets routed again, no router marker after the first
  route;
- after the route, read back from its own extraction: worst signal slew
  291.6 ps, the top's own registers from 447.8 to 535.8 ps;
- setup +0.050 ns, hold +0.005 ns in the flow's view, 18,162 cells.

Whole sign-off run (``signoff run signoff/pds_top.toml --record``):
**SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, faults and
record not applicable).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +0.026 ns at SS (+0.027 ns before), hold +0.006 ns at FF
   * - clocks
     - port register skew 30.6 ps at SS (42.1 ps before, at most 58.8); clock
       slew 56.4 ps (at most 60)
   * - electrical, routing, DRC, LVS
     - pass; no router marker
   * - ir
     - 0.678% of the top's 1% share, fed over its whole M7 pins (0.969% when
       fed at the chip's assumed M8 straps, ``runs/top_feed_points.rst``)

The own checks on this database and sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat clock (``make flat-clock``)
     - PASS at every corner: skew 92.71 ps at SS (105.24 ps before), 81.31 ps
       at TT, 77.11 ps at FF; insertion 572.64 ps at SS (at most 590), least
       479.93 ps
   * - Flat timing (``make flat-timing``), ``func`` and ``shift``
     - PASS, all six; worst setup +12.2 ps (``func`` at SS, inside
       ``u_slice0``), worst hold +5.9 ps (FF)
   * - IR sum (``make ir-sum``)
     - PASS, worst 1.847% on VSS at ``u_slice0`` (2.085% with the top fed at
       the M8 straps)
   * - Layout figures and scan shift, every level
     - PASS

A ``--release`` run of its own on the same database (``signoff run
signoff/pds_top.toml --release``): **SIGNOFF PASS**, 30 checks (``record``
among them, against the figures just recorded). The feed points
(``make feed-points``) are unchanged, and the first revision's hand-off views
were built again from this database (``make handoff-first``).

Final revision's top (run ``final-routed-trim``)
------------------------------------------------

The fix stage's log (``build/final/work/build/pds_top/fix.log``):

- the top's own registers from 433.0 to 499.4 ps on the ECO's extraction,
  within the window, so no leaf was padded;
- one net over 300 ps, the scan link that sign-off had failed (323.1 ps at
  ``u_tx_hub.g_slice[1].u_queue.g_entry[0].value[31]``, driven 106 um away by
  an SDFHx1), got a BUFx4f at its middle;
- 8 hold buffers, 18 nets routed again;
- the router found no access point at the scan input of
  ``u_ack_hub.g_slice[3].u_queue.g_entry[2].value[12]``, as in each earlier
  fix run of this top, routed that cell's nets again, and ended both routes at
  165 markers in its own count (178 at the end of its first iteration, before
  it met that pin): metal spacing, mostly M2, between the hub's gated clock
  nets and the rails. Sign-off's routing check and DRC find none of them
  (below). The cause of the disagreement was not traced;
- after the route, read back from its own extraction: worst signal slew
  266.0 ps, the top's own registers from 432.8 to 499.7 ps;
- setup +0.050 ns, hold +0.006 ns in the flow's view, 17,939 cells.

Whole sign-off run (``signoff run signoff/pds_top_final.toml --record``, after
the pending row of the slew miss was removed, which the first attempt of this
run reported as stale): **SIGNOFF PASS**, 30 checks passed (antenna, rebuilt,
faults and record not applicable).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +0.062 ns at SS, hold +0.006 ns at FF
   * - clocks
     - port register skew 28.6 ps at SS
   * - electrical
     - worst slew 0.262 ns at SS (``_15285_/B2``), against 0.32 ns
   * - routing, DRC, LVS
     - pass; sign-off counts no router marker and no DRC violation
   * - frozen
     - outline, pins and pin order of the first revision's top
   * - coverage, mutants
     - lines 99.6%, branches 99.0%; 28 of 30 mutants, 19 of 20 control
   * - ir
     - 0.645% of the top's 1% share, fed over its whole M7 pins (0.970% when
       fed at the chip's assumed M8 straps, ``runs/top_feed_points.rst``)

The own checks of the final revision (``make own-checks-final``) on this
database and sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Macros against the first revision (``make compare-macros-LEVEL``)
     - PASS at the slice (4), path monitor (4) and top (5)
   * - Flat clock
     - PASS at every corner: skew 99.03 ps at SS, 81.62 ps at TT, 71.33 ps at
       FF; insertion 563.00 ps at SS, least 463.97 ps (a transmit hub queue
       entry), greatest the final slices' fast-retransmit queue
   * - Flat timing, ``func`` and ``shift`` at SS, TT and FF
     - PASS, all six; worst setup +4.9 ps (``func`` at SS), worst hold +5.5 ps
       (FF)
   * - IR sum
     - PASS, worst 1.339% on VSS at ``u_pathmon`` (1.687% with the top fed
       at the M8 straps). In the ``own-checks-final``
       run it failed because it started before the top's sign-off run had
       written its report; it was run again with the same command once the
       report was there.
   * - Four-state reset (``make xprop-final``), scan shift and layout figures
       of every level
     - PASS

A ``--release`` run of its own on the same database (``signoff run
signoff/pds_top_final.toml --release``): **SIGNOFF PASS**, 31 checks
(``record`` among them, against the figures just recorded). With it every
configuration of both revisions has passed a ``--release`` run on the
databases that the README's figures come from.

The final revision's hand-off views were built from this database
(``make handoff-final``).
