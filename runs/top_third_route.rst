Top level: third route, on the slices at window 160
===================================================

The top was rebuilt from synthesis on the new partitions: slices of
110.43 um at window 160 and the rerouted path monitor, both signed off
(``runs/slice_window160.rst``). Flow of 888e0c2, 4 threads, route on 12.

What changed since the second route
-----------------------------------

- The outline follows the slice by query: core 491.94 x 244.89 um, die
  494.10 x 247.05 um (122,067 um2 against the 125,000 um2 ceiling). The trunk
  and branch buffers are placed from the clock port and the slices' clock pins,
  in the middle of the central channel (y = 123.5 um), where the second route
  had typed coordinates.
- The views carry the extracted wires. The slice's mean internal latency at SS
  reads 242 ps (219 to 282), where the old views said 205.
- The balance pads the top's branches to the middle of a partition's spread of
  latency rather than to its mean. Every branch landed within 4 ps of the
  target of 480 ps at SS. On placement parasitics the top's clock pins have a
  mean arrival of 482 ps and the latest 508 ps.
- Long-wire repeaters at BUFx6f (236 of them), and the ECO in two passes.
- A register stage with a two-entry skid buffer on the report path.
- Two more strap pairs on M7 over each partition column
  (``runs/top_power_grid_centre.rst``).

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ns)
     - Hold at FF (ns)
     - Cells
   * - placement
     - +0.012
     - +0.010
     - 13,008
   * - tree and repair
     - +0.001
     - +0.008
     - 16,559
   * - global route, after its repair
     - -0.262
     - +0.008
     - 16,727
   * - route, read back from its SPEF
     - -0.395
     - -0.007
     - 16,727

The detailed route left 8 router markers. The tree stage inserted 2,423 hold
buffers, most of them on the event inputs, whose minimum delay counts from the
mean arrival while their registers sit up to 50 ps after it.

The ACK event inputs
--------------------

The route's worst paths are the ACK event inputs into ``u_ack_port``, 22
endpoints, worst ``ack_evt_data[27]`` at -0.395 ns::

   640.00 1179.13 v input external delay
   530.28 1709.41 v ack_evt_data[27] (in)        94.8 fF, 159 ps slew
   163.31 1872.72 v hold5171/Y (BUFx12f_ASAP7_75t_SL)
   ...
          1605.49 ^ u_ack_port.out_data[27]$_DFF_P_/CLK

The pins are on the south edge below the column channel, and the port's
registers sit 80 um up that channel. The timing-driven placer had drawn the
input buffer (``input48``) to its load, 77 um from the pin, and hold repair
later put a buffer halfway, so the port's own driver (``BUFx4``, from the
specification's port limits) drove the whole wire: 530 ps. The capture clock
also reached ``u_ack_port`` 110 ps before the mean arrival that the budget
counts from. The ECO's setup repair could not buffer the port net, and it was
stopped during its first pass.

The placement now holds every port buffer at its pin through global placement
(``flow/pds_top/place.tcl``, 7d9a91a). The fourth run, from placement with that
change (``top-fourth-route`` in the run table), met setup at placement
(+0.017 ns against +0.012) but read -0.483 ns on the global route and
-0.315 ns after its repair, again at ``u_ack_port``. The buffers now sit at
the pins, and the port's 253 flops spread along the whole 111 um of the column
channel between the lower slices (y from 4 to 115 um), so the buffers drive up
to 85 um of wire::

   ack_evt_data[12]  pin at (239.3, 0.0)
   input32 (BUFx2)   at (248.5, 3.8)
   its loads         at (250.5, 77.0)

The port stage has to sit at its pins, as its own register stage, with the
hub's queues taking the wire up the channel on a full cycle. A fifth run tried
that with fences (``odb::dbRegion_create``, INCLUSIVE, 30 um deep in the column
channel at the south and north edges, holding ``u_ack_port`` and ``u_tx_port``
and the port buffers along those edges). Global placement read -0.163 ns at
SS, and detailed placement stopped with DPL-0036 on 12 cells of the ports'
input muxes, which carry no hierarchical name, so they had joined no group and
were left inside a fence that admits only its members. The change was taken
out again, and the next run needs the ports' whole fan-in in the groups (or a
soft guide region) and a look at the global route.

Not run
-------

The ECO, GDS and sign-off of this route were not run to the end, so no sign-off
figure of the top comes from it. Flat timing and flat clock need the top's
sign-off parasitics and were not run on it.
