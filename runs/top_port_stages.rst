Top level: event port stages and pins in the channel mouths
==========================================================

The third and fourth routes of the top missed setup on the ACK event inputs
(``runs/top_third_route.rst``). Three more runs from placement found the cause
in two steps: the port stages' flops were far from their pins, and then the
pins themselves were not where the wires could leave them. Flow of the commits
named in the run table, placement and tree on 4 threads, route on 12.

Port stages at their pins (fifth run)
-------------------------------------

Placement now holds the flops of ``u_ack_port`` and ``u_tx_port`` in an array in
the mouth of the column channel that their pins face, nearest rows first, as it
holds the port buffers (``flow/pds_top/place.tcl``). The muxes and the reserved
bits' OR follow them freely::

   port stage: 253 flops of u_ack_port in 5 columns from x 247.51 to 257.57, 27.5 um deep

Placement met setup (+0.005 ns), but the global route still read -0.465 ns at
SS, again on the ACK inputs, with the wire ahead of the first buffer taking most
of it::

   640.00 1168.09 ^ input external delay
   457.63 1625.72 ^ ack_evt_data[38] (in)       74.6 fF, 203 ps slew
   196.63 1822.34 ^ hold6702/Y (BUFx2_ASAP7_75t_R)

The pin stood at x = 243.07 um and its first load 19 um away, yet its net carried
75 fF, several hundred microns of wire. The pins spanned x = 237.6 to 256.2 um
while the channel runs from 246.5 to 258.6: a third of them lay below the slice,
whose blockage covers M1 to M6, and the only way into the channel was the
1.1 um strip between the slice and the die edge, which the neighbouring pins'
wires already filled. The global route went round.

Pins in the mouth (sixth and seventh runs)
------------------------------------------

The floorplan now puts the ACK pins, and the transmit pins at the north edge,
between the partitions' edges less 0.5 um, by query, on M3 and M5
(``flow/pds_top/floorplan.tcl``). A pin group keeps to one layer, which holds
only 77 pins in the 11 um, so these buses are held to the span without an
order. The sixth run left the retransmit pins over the slice on M3, and their
ready input then took the same way round (73 fF, 551 ps at SS, -0.523 ns). The
seventh run puts the retransmit pins in the north mouth too, two M5 tracks
apart to fit 164 pins, and holds the retransmit output stage with the transmit
stage, because its ready input fans out to every one of its 209 registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement (ns)
     - Global route (ns)
     - After its repair (ns)
   * - fourth
     - port buffers at their pins
     - +0.017
     - -0.483
     - -0.315
   * - fifth
     - port stages' flops at their pins
     - +0.005
     - -0.465
     - not run
   * - sixth
     - ACK and transmit pins in the mouths
     - +0.002
     - -0.523
     - not run
   * - seventh
     - retransmit pins and stage in the north mouth
     - +0.002
     - -0.076
     - -0.042

WNS at SS, from the run table. The fifth and sixth runs were stopped after the
global route, so neither was routed in detail.
