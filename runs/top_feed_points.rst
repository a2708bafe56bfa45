The top fed where the chip's M8 straps cross it
================================================

Review finding R11 asks that each level be fed where the level above joins it.
The partitions have been fed where the top's M7 straps cross their M6 pins since
``runs/partition_feed_points.rst``; the top was still fed over the whole length
of each of its 52 M7 supply pins a rail, which reads 0.68% of drop on the
first revision's top (run ``routed-trim``). The plan assumes the chip's M8
straps above the top at a stated pitch. ``scripts/top_feed_points.py`` writes
the top's ``power.sources`` at the middle of each M7 pin shape, at the height
of each M8 strap of the same rail; the straps run east-west, each rail's every
PITCH um.

Probes: ``signoff run signoff/pds_top.toml --only ir`` on the first
revision's top of run ``routed-trim`` (commit 029bb72 plus the generator),
one pitch a run, each into a folder of its own. Drop at TT on the workload,
worst point:

.. list-table::
   :header-rows: 1

   * - M8 pitch a rail
     - Points a rail (VDD, VSS)
     - VDD
     - VSS
     - Worst at
   * - none: every M7 pin shape whole (before)
     - 52 pin shapes
     - 0.644%
     - 0.678%
     - ``u_pathmon`` (VDD), a clock buffer in the channel (VSS)
   * - 40 um (VDD from 10 um, VSS from 30 um)
     - 312, 312
     - 2.927% (20.5 mV)
     - 1.925%
     - ``u_pathmon`` (54.8, 217.1)
   * - 20 um (VDD from 5 um, VSS from 15 um)
     - 676, 624
     - 1.354% (9.5 mV)
     - 1.271%
     - ``u_pathmon`` (54.8, 217.1)
   * - 10 um (VDD from 2 um, VSS from 7 um)
     - 1,300, 1,248
     - 0.969% (6.8 mV)
     - 0.960%
     - ``u_pathmon`` (54.8, 217.1)

The worst point at each pitch lies over the path monitor, at the north end of
the west column, where the drop runs along the top's M7 straps from the
nearest M8 crossing. At 20 um and 40 um the top misses its 1.0% share. The
top's grid is not changed here, since that moves its floorplan and every later
stage of both revisions. The configurations ``signoff/pds_top.toml`` and
``signoff/pds_top_final.toml`` now take the top's points at 10 um
(``signoff/feeds/pds_top.toml``, from ``make top-feed-points``), so the top's
sign-off judges the drop from where the chip joins it, and
``doc/integration.rst`` states that the chip's M8 straps must be at most
10 um apart a rail. The margin there is 0.03 points of the share.

The pitch of 10 um was chosen after the probes at 20 and 40 um had failed:
it is the widest of the three probed pitches at which the top meets its
share, and so it is a requirement on the chip, not a measured property of a
chip grid. A top grid with more M7 over the path monitor, or M8 straps of its
own, would relax it.

Whole runs with the top fed at 10 um
------------------------------------

With the points in both tops' configurations, on the databases of runs
``routed-trim`` and ``final-routed-trim`` (unchanged):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Top's drop (VDD, VSS)
     - ``make ir-sum``, worst
   * - ``signoff run signoff/pds_top.toml --record``
     - SIGNOFF PASS, 29 checks; recorded figures unchanged
     - 0.969%, 0.960%
     - 2.085% on VSS at ``u_slice2`` (1.847% before, fed over whole pins)
   * - ``signoff run signoff/pds_top_final.toml --record``
     - SIGNOFF PASS, 30 checks; recorded figures unchanged
     - 0.970%, 0.962%
     - 1.687% on VSS at ``u_pathmon`` (1.339% before)
   * - ``signoff run signoff/pds_top.toml --release``
     - SIGNOFF PASS, 30 checks
     - as above
     -
   * - ``signoff run signoff/pds_top_final.toml --release``
     - SIGNOFF PASS, 31 checks
     - as above
     -
