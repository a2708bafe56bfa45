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

Route, ECO and sign-off of the seventh run
------------------------------------------

The detailed route met the router (3 markers) and read -0.042 ns on the
flow's extraction, all on paths from ``scan_en``, which sign-off holds by case
analysis. The ECO's first pass (setup +0.005 ns, hold +0.006 ns after 149 hold
buffers, most of them at scan inputs of the hub's queues) routed its 354 nets
incrementally and stopped at 656 markers. Its pin-access retries (DRT-1231 at
two hub flops) had routed whole cells again inside the hub's gated clock
branches, and the router did not clear them in six passes::

   Metal Spacing       34    283      0     52  ...    (M1, M2, M3, M4)
   eco: 656 router violations

The last pass now routes every signal net again on its guides
(``eco_route_all`` in ``flow/pds_top/routing.tcl``). That took 11,231
markers to 5 in six passes, all M3 spacing to the rails on two hold-buffer
nets in the ACK port's mouth, with setup at +0.016 ns and hold at +0.006 ns on
the flow's extraction. A stage that routes the two nets again was tried on a
copy of the database. The router stopped on pins without access points three
times (DRT-1231 at hub flops that the change did not touch), and each retry
routed those cells' nets again and started a full pass, so after 35 minutes it
had not finished. It was stopped and is not part of the flow, and the five
markers stay open.

Whole sign-off of this database (flow of 9857f43), with the shift mode's slack
also read with the reset pin's constraint of 85e6c14:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - setup, ``func``, SS
     - -0.009 ns, 20 endpoints, ``ack_evt_data`` into ``u_ack_port``
     - the flow's extraction read +0.016 ns on the same paths
   * - setup, ``shift``, SS
     - -0.043 ns, ``core_rst_n`` to ``u_ent_port`` (passes with the reset pin's
       delay counted from the clock's edge, ``constraints/pds_top/shift.sdc``)
     - the pin's bound lost the tree's 500 ps to the mean-arrival reference
   * - hold, every mode and corner
     - met
     -
   * - slew
     - 0.475 ns at ``wire5411/A`` (limit 0.32), 9 pins
     - repeaters driving 115 um across ``u_slice0`` on M7 at BUFx6f
   * - port register skew
     - 63 ps (limit 58.8 ps), ``u_ack_port`` at 529 ps against a mean of 466 ps
     - the port stages hang on the padded register tree, balanced to the
       partitions' latency rather than to the mean
   * - routing
     - 5 M3 spacing markers in the ACK mouth
     - see above
   * - IR drop
     - met; with each partition's own drop added at its feed points, at most
       1.85% (``u_slice0``, VSS) against 3%
     -
   * - DRC (250 of 1,250 windows) and LVS
     - met
     -

Flat timing on sign-off's parasitics met hold in both modes at SS, TT and FF
and setup in ``shift``, and missed ``func`` setup at SS by 27.7 ps on 34
endpoints: ``u_slice2``'s retransmit valid, through the merge's round-robin
ready, into ``u_slice3``'s retransmit queue. The top's own timing on the views
read that path +26 ps on the flow's extraction. Flat clock: insertion 568 ps at
SS (limit 590), skew 110 ps at SS (limit 100), 98.9 ps at TT and 92.9 ps at FF.
