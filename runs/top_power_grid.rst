Top power grid over the partitions
==================================

The first top floorplan stopped in its supply check::

    [WARNING PSM-0039] Unconnected instance u_slice0/VDD at location (189.675um, 185.565um).
    [WARNING PSM-0038] Unconnected shape on net VDD at (89.880um, 186.201um) - (90.424um, 235.089um), layer: M7.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The grid gave each partition a macro grid with M7 straps of its own and an
M6 to M7 connection. A count of the vias inside ``u_slice0`` found 400, so the
straps did reach the partition's M6 supply pins. They reached nothing else,
though. The core grid's M7 straps stopped at the partition halo, and the
macro grid's straps, laid out from the partition's own pin outline, neither
lined up with them nor crossed the halo. Each partition with its straps was an
island, fed only through a grid inside the partition that the abstract doesn't
show.

The core grid's M7 straps now run across the whole die, over the partitions
(whose abstracts block M1 to M6 only), and the partition grid has no straps. It
only connects M7 to M6, so pdngen drops vias from the core straps onto the
partition pins. This is what the plan describes: M7 straps over the whole die,
joined to the partitions' M6 pins. Tried in a scratch session on the same
floorplan, VDD and VSS were then whole with the same 400 vias over
``u_slice0`` and 200 over ``u_pathmon``, and the rebuilt top floorplan passed
``check_supplies``.

.. list-table::
   :header-rows: 1

   * - Top grid
     - Vias on ``u_slice0``
     - VDD and VSS
   * - M7 straps in a grid per partition
     - 400
     - islands over every partition
   * - core M7 over the die, vias only per partition
     - 400
     - whole

The drop along these straps has not been analysed yet.
