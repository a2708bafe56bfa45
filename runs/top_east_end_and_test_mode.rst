Top placement: the east end and test_mode
=========================================

The top's die is a 2:1 rectangle whose height is set by the two slice rows, so
about 118 um at its east end lie beyond the slice cluster. Only the test pins
sit there. Three placements of the top failed before one finished, and the one
that finished missed setup by 0.44 ns on a path that no mode has.

The first run placed the east end under a single hard placement blockage.
Global placement kept logic out of it, but the timing-driven repair buffered
the test nets at their midpoints, inside the blockage, and legalization found
no site within its reach::

    [INFO DPL-0035]  place4768
    [ERROR DPL-0036] Detailed placement failed.

``place4768`` was a ``BUFx6f`` at (418.7, 131.8) um, on a net from the east
edge. The second run left a band open at the height of the test pins, between
two blockages. Legalization then passed, but ``check_placement`` rejected the
tap cells that tapcell had put under the blockages::

    [WARNING DPL-0004] Placed in rows check failed (2122).
    [ERROR DPL-0033] detailed placement checks failed.

Tapcell does not cut rows at placement blockages. The floorplan now cuts the
rows themselves back to the cluster everywhere but in the band of the test
pins, before the taps go in. The core then has 2,788,510 sites instead of
4,169,446, and the taps fall from 3,991 to 2,579.

That run placed, with a worst slack of -0.439 ns at SS::

    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: ack_evt_ready (output port clocked by core_clk)
      588.0  588.0 v input external delay
    ...
     1017.2   data arrival time
     -516.2   slack (VIOLATED)

The flow had freed both test pins from their case analysis and given them half
a period of input delay, so that the scan enable gets its tree and shift paths
their hold repair. ``test_mode`` only selects the bypass of the reset
synchronizer, and freed it was timed through the reset logic to the event
ports with the ACK/NACK budget of 640 ps on the far side. In ``func`` it is held
at 0 and in ``shift`` at 1, so the path exists in neither. The flow now frees
``scan_en`` alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - one blockage over the east end
     - DPL-0036, one buffer in the blockage
   * - two blockages around the test band
     - DPL-0033, 2,122 taps under the blockages
   * - rows cut back, ``test_mode`` free
     - placed, WNS -0.439 ns (``test_mode`` to ``ack_evt_ready``)
   * - rows cut back, ``test_mode`` held
     - see the run table

The path from the reset synchronizer to ``ack_evt_ready`` itself remains, and
is timed in ``func`` from the synchronizer's second stage.
