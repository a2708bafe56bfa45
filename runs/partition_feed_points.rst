Partitions fed where the top joins them
=======================================

Each partition's own IR run was fed over the whole length of its M6 supply
pins, so the lateral drop along M6 between the top's M7 straps was never
measured. ``make feed-points`` now reads the top's layout, takes the M6 to M7
via arrays that land on each partition's pins and writes their centres in the
partition's own coordinates to ``signoff/feeds``, one file per instance. The
slice and path monitor configurations include the file of ``u_slice0`` and
``u_pathmon``. The mirrored slices (``u_slice1`` and ``u_slice3``, MY and R180)
meet the straps at other points, so ``make ir-mirrored-slice`` runs the slice's
IR check again with ``-D feed=u_slice1``. A slice gets 200 points per rail (20
pins by 10 straps) and the path monitor 100.

The runs below used the databases of the last whole sign-off runs (slice and
path monitor at window 128, the top's second route), with the same workload
power (47.1 mW and 32.4 mW)::

    signoff run signoff/pds_slice.toml -j 4 --only ir --out build/signoff/ir-slice
    signoff run signoff/pds_slice.toml -j 4 --only ir -D feed=u_slice1 --out build/signoff/ir-slice-u_slice1
    signoff run signoff/pds_pathmon.toml -j 4 --only ir --out build/signoff/ir-pathmon

.. list-table::
   :header-rows: 1

   * - Partition
     - Fed
     - VDD
     - VSS
   * - slice
     - over its 20 M6 pins (whole run)
     - 0.409%
     - 0.415%
   * - slice
     - at the crossings of ``u_slice0`` and ``u_slice2``
     - 0.631%
     - 0.633%
   * - slice
     - at the crossings of ``u_slice1`` and ``u_slice3``
     - 0.610%
     - 0.582%
   * - path monitor
     - over its 10 M6 pins (whole run)
     - 0.421%
     - 0.486%
   * - path monitor
     - at the crossings
     - 0.637%
     - 0.726%

Both stay well inside the 2.0% share, with the worst at the macros' supply
pins as before (``u_tracker_ram`` 4.42 mV, ``u_fail_ram2`` 5.08 mV).

Sum of the levels
-----------------

``make ir-sum`` (``scripts/ir_sum.py``) adds the top's drop at each partition
instance, read from the solver's voltage file of the top's run, to that
instance's own drop. On the top's whole run, which is still fed over all 45 M7
straps, it passes with little to spare::

    u_pathmon  VDD  top  2.351 % (share 1)  pds_pathmon  0.637 % (share 2)  sum  2.989 % (at most 3)  pass
    u_slice1   VSS  top  1.823 % (share 1)  pds_slice  0.582 % (share 2)  sum  2.405 % (at most 3)  pass
    worst 2.989 % on VDD at u_pathmon
    IR SUM PASS

With the partitions' whole runs (fed over all pins) the worst sum is 2.772%.
Neither figure is the one that the budget means, because the top's part is not
yet measured from its own feed, as the next section shows.

Where the top's 2.35% comes from
--------------------------------

The solver joins a hardened block's supply pin to one load node, through a
1 mOhm link to the centre of each pin shape. The path monitor's whole 46.3 mA
therefore enters each of its 10 VDD pins at x = 54.83 um, the middle of the
block, 4.63 mA per pin. The top's M7 straps are sources over their whole
length, so they add nothing, and every millivolt is in the V6 arrays and in
the partition's own M6 pins. In the top's current file, 2.96 mA of each pin
comes down the V6 array at x = 57.75 um and runs 2.92 um along the 0.288 um
pin to its centre:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Resistance
     - Drop
   * - V6 array at 57.75 um (6 cuts of 8.2 Ohm)
     - 1.37 Ohm
     - 4.0 mV (0.58%)
   * - M6 pin from 57.75 to 54.83 um
     - 3.85 Ohm
     - 12.4 mV (1.77%)
   * - path monitor, VDD
     -
     - 16.46 mV (2.35%)

A resistor model of one pin with its ten V6 arrays gives 16.46 mV, 14.63 mV and
10.80 mV for the path monitor's VDD and VSS and the slice's VDD, where the
top's run gave 16.46, 14.64 and 10.79 mV. The figure depends on how far each
block's centre line lies from the nearest strap of each net (2.92 um for the
path monitor's VDD, 2.25 um for its VSS, 2.33 and 2.78 um for the slices) and
on the current per pin, not on the M7 pitch or width. With M7 at 5.4 um pitch
on the same origin the path monitor would still read 10.9 mV (1.56%).

The top's own cells reach 1.94% on VDD and 1.86% on VSS, in the central
channel's rows next to the slices (rails at y = 109.35 um and 131.22 um). Those
rails have no via stack up to M5 over the slices' width (one on VSS over
``u_slice1``), so they are fed along M1 and M2 from the west column and the
column channel. No other row of the top is over 0.47%.

What would bring the top under 1.0%
-----------------------------------

The estimates below come from the same resistor model, not from a run of the
top's flow.

- A strap group over each partition's centre line, in the partitions' grid of
  ``build_top_grid``: a VSS strap on the line and a VDD strap 0.672 um to each
  side, 0.544 um wide like the others, with the same six-cut V6 arrays onto
  every M6 pin they cross. The path monitor then reads 4.65 mV (0.66%) on VDD
  and 4.42 mV (0.63%) on VSS, the slices 3.33 mV (0.48%). A plain pair
  straddling the line gives 6.16 mV (0.88%) and 4.05 mV (0.58%).
- Via stacks from the rails to M5 in the channel rows next to the partitions,
  as in every other row, which would bring those rows to the 0.2% to 0.5% of
  their neighbours.

That is enough while the top is fed over all of its M7 straps. Fed from M8
straps as the plan intends, the centre straps would carry nearly all of a
block's current along M7: the path monitor's 46.3 mA over its 55 um height is
0.84 mA/um, which adds 9.0 mV between M8 straps 10.8 um apart (0.737 Ohm/um on
M7). The lasting fix is in the partitions' abstracts: supply pins written as
short M6 pieces at the crossings in ``signoff/feeds``, so that the solver draws
a block's current through all of its V6 arrays. Each array then carries about
0.46 mA (0.63 mV, 0.09%), the current along an M7 strap over the path monitor
is 0.086 mA/um, and M8 straps 21.6 um apart add 3.7 mV (0.53%), about 0.6% in
all. The same pieces would also stop the sum from counting the partition's
M6 twice, once in the top's figure and once in its own.

Not checked
-----------

The top's flow was not run, so none of the grid changes above has been built
or measured. The top's IR run is the whole run of the second route, fed over
all M7 straps. The slice's outline is about to grow to a core of about
108.3 um, after which the top must be built again and ``make feed-points``
run before the partitions' IR figures mean anything.
