Top grid: centre straps over the partitions and vias in the channel rows
=========================================================================

The top's IR run read 2.35% on VDD and 2.09% on VSS, both at the path monitor,
against the top's share of 1.0%. The record "Partitions fed where the top joins
them" traced it to the solver's model of a hardened block: the whole partition
current enters each M6 supply pin at the pin's midpoint, so it runs from the
nearest M7 strap along the 0.288 um pin (2.92 um for the path monitor's VDD).
The top's own cells reached 1.96% and 1.86% in the two central-channel rows next
to the slices.

Channel rows
------------

The outermost rail on each side of the central channel (VDD at y = 109.35 um,
VSS at y = 131.22 um) had via stacks to M5 only in the west column and the
column channel. pdngen cuts the core M5 straps at the partitions' grid halo,
which was the rows' halo of 1.0 um, less the M5 spacing. Below the upper slices
that cut fell 5 nm into the VSS rail, and the thin via was ripped up again::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (168.7800 um, 131.2140 um) for VSS

Above the lower slices the cut fell 7 nm above the VDD rail, so no via was
tried at all. The straps were then trimmed back to their last via, so neither
rail had any stack over the slices' width and both were fed along M1 and M2. The
grid's halo above and below a partition is now half the rows' halo. The M5
straps reach both rails, all 89 stacks of a full row are made on each, the
floorplan log has no PDN-0195 left (15 before), and the trimmed straps still end
at the rail's via.

Centre straps
-------------

``build_top_grid`` adds two more VSS and VDD pairs on M7 over each partition
column, with the regular straps' width and spacing (0.544 um and 0.128 um) and
the same V6 arrays (``-cut_pitch {0.34 0.08}``). The group is centred on the
midpoint of the partition's M6 supply pins, read from the instance, so a strap
of each net lies 0.336 um from it and the other strap of that net 1.008 um away
on the far side. The straps run over the whole die height like the others, so
they are pins of the top and also feed the channels they cross. Stacked slices
share a group.

pdngen drops, without a message, a strap of one ``add_pdn_stripe`` that comes
within about 0.15 um of another net's strap from a different command (it kept
a gap of 0.16 um and dropped 0.144 um in a scratch session, while the deck
allows 0.072 um). A group that would come closer than twice the regular spacing
(0.256 um) to a regular pair therefore moves aside to exactly that gap, and the
procedure stops with an error if any centre strap is missing after pdngen.
Moving the path monitor by 1.6, 2.366, 3.0 and 4.0 um in a scratch session
exercised both directions of that move, with every strap made.

.. list-table:: Centre straps in the current floorplan
   :header-rows: 1

   * - Partitions
     - Pin midpoint (um)
     - VSS, VDD, VSS, VDD centres (um)
   * - ``u_pathmon``
     - 54.834
     - 53.826, 54.498, 55.170, 55.842
   * - ``u_slice0``, ``u_slice2``
     - 189.675
     - 188.667, 189.339, 190.011, 190.683
   * - ``u_slice1``, ``u_slice3``
     - 308.925
     - 307.917, 308.589, 309.261, 309.933

Every group is at least 0.69 um clear of the nearest regular pair, so none had
to move. The smallest M7 gap on the die is still the pairs' own 0.128 um, and
the smallest V6 cut spacing is 48 nm, inside an array, as in the regular ones.

Evaluation
----------

The top was not rebuilt. We read the last top's ``final.odb`` (the database of
the top's whole sign-off run), removed the special wires and M7 pin shapes of
VDD and VSS, ran ``build_top_grid 1.0`` and wrote the result to
``build/pds_top/grid.odb``. Rebuilt in the same way, the old procedure gives
the old grid (the same count of shapes and vias on every layer), so the
routed wires don't change what pdngen makes. The sign-off configuration was a
copy of ``signoff/pds_top.toml`` with ``[files]`` on that database and the
partitions' power set to their own runs' figures (47.08 mW and 32.44 mW)::

    signoff run build/ir-top-before.toml -j 2 --only ir --out build/signoff/ir-top-before
    signoff run build/ir-top.toml -j 3 --only ir --out build/signoff/ir-top
    signoff run build/ir-top.toml -j 3 --only grid --out build/signoff/grid-top

The first, on the unchanged database, repeats the whole run's figures. The
second reads::

    PASS  ir           2 of 2 items passed, 408 s
            note: static, with ideal supplies: VDD over its 51 pin shapes on M7; VSS over its 51 pin shapes on M7

.. list-table:: Top drop at 224.2 mW, fed over all M7 straps
   :header-rows: 1

   * - Where
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - ``u_pathmon``
     - 16.46 mV (2.351%)
     - 4.50 mV (0.643%)
     - 14.64 mV (2.091%)
     - 4.28 mV (0.612%)
   * - worst slice
     - 11.68 mV (1.67%)
     - 3.16 mV (0.45%)
     - 12.76 mV (1.82%)
     - 3.28 mV (0.47%)
   * - top's own cells
     - 13.71 mV (1.96%), y = 109.35 um
     - 3.29 mV (0.47%)
     - 13.03 mV (1.86%), y = 131.22 um
     - 3.07 mV (0.44%)
   * - central-channel rows
     - 1.96%
     - 0.20%
     - 1.86%
     - 0.16%

The worst point is still the path monitor's pin midpoint, now under 1.0% on
both rails. The top's own cells peak in the column channel between the lower
slices (x = 253.7 um, y = 99.5 um). The grid check passes (7 of 7 items). With
the partitions' whole runs, ``scripts/ir_sum.py`` on the new top run gives a
worst sum of 1.097% on VSS at ``u_pathmon``.

Not checked
-----------

The top's flow was run only through its floorplan with the new procedure
(``check_supplies`` passes, no PDN-0195). Placement, routing, the routing and
DRC checks and LVS were not run, and the rebuilt grid in ``grid.odb`` lies under
the old signal routing, so that database is good for the IR and grid checks
only. No signal wire on M7 lies under a centre strap there. The VSS M6 strap at
y = 131.05 um now runs across the channel 0.95 um below the upper slices, one
more strap for the router to pass in the pin rows.

The run is still fed over every M7 strap. Fed from M8 instead, the centre
straps would carry most of a partition's current along M7, as the earlier record
estimated. ``signoff/feeds`` must be written again once the top is rebuilt,
because the centre straps add crossings on every partition's pins. The larger
slice and die were not built. The procedure reads every position from the
database, and only the move of a group beside a regular pair depends on where
the centre lines fall.
