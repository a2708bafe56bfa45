Open supply and scan pins at placement
======================================

The first placements of the path monitor and the slice finished, but their
databases were not whole. A count of supply pins on the placed path monitor
found 1,498 of 20,392 without a net, and the slice's global placement 2,320 of
43,528. Every one belonged to a cell that placement had added: port buffers,
the buffers of timing-driven global placement, and repair cells. OpenROAD
creates them without applying the global connection rules.

Each placement stage now runs ``global_connect`` and ``check_supplies`` before
it saves its database: after global placement on the nets alone, and after
detailed placement with ``check_power_grid`` as well, since a cell reaches the
rails only once it is legal.

The next run failed in that very check, on the path monitor::

    [WARNING PSM-0039] Unconnected instance u_fifo.value\[113\]$_DFFE_PN_/SI at location (1.967um, 50.075um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The scan swap had tied every ``SI`` to VSS until the chains are stitched. Once
the flops stand on rows, the grid check takes each of those signal pins for a
supply pin that the grid doesn't reach. Leaving ``SI`` open instead failed
``check_constrained``::

    Error: place.tcl, 11 check_setup: Warning: There are 1270 unconstrained endpoints.

The swap now connects ``SI`` to the flop's own D net. The pin is then timed like
D, it loads the net about as the stitched chain will load ``QN``, and nothing is
left open. The floorplan check counts such a flop as not stitched.

.. list-table::
   :header-rows: 1

   * - Run
     - Path monitor
     - Slice
   * - first placement
     - 1,498 open supply pins
     - 2,320 open supply pins (global placement)
   * - ``SI`` on VSS
     - grid check fails (VSS)
     - not run
   * - ``SI`` open
     - 1,270 unconstrained endpoints
     - 3,530 unconstrained endpoints
   * - ``SI`` on the D net
     - passes, WNS +0.085 ns
     - passes, WNS +0.024 ns
