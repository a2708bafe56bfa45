Top level: eighth route, from the tree
======================================

The seventh route (``runs/top_port_stages.rst``) left the top with four misses
in its whole sign-off run and two in flat timing. Each was traced to a cause on
that database, and the fixes went into one run from the tree (the placement is
the seventh route's): flow of 9e6ad59, tree on 4 threads, route and ECO on 12.
Figures are at SS unless named otherwise.

Causes on the seventh route
---------------------------

- **Port register skew, 63 ps against 58.8 ps, and ACK setup, -9 ps.** The port
  stages' flops stand in the mouths of the column channel, over 100 um from
  the rest of the top's registers, on the same register tree. That tree's mean
  met the balancing target, but its far sinks, the port stages, clocked late:
  flat, the ACK port's registers ran from 535 to 568 ps against 457 to 539 ps
  for every other register of the top. An ACK input's minimum delay of 0 counts
  from the mean arrival, so the hold repair put up to eight BUFx2 (350 ps) on
  each ACK input, and those buffers took the setup that sign-off missed::

     0.6400    1.1396 ^ input external delay
     0.0193    1.1589 ^ ack_evt_data[34] (in)
     0.0543    1.2132 ^ hold9738/Y (BUFx2_ASAP7_75t_R)
     ...       (eight hold buffers)
     0.0359    1.5040 ^ hold5846/Y (BUFx2_ASAP7_75t_R)
     -0.009    slack (VIOLATED)

- **Flat setup, -27.7 ps in ``func``.** A slice's retransmit valid crosses the
  merge's round-robin arbitration into another slice's retransmit queue within
  the cycle. The top's timing on the views read that path at +26 ps: the views
  carry neither the derates of the slices' own trees (the launch register
  clocks at 507.6 ps late, the capture register at 441.2 ps early, with 22.4 ps
  of common path credited) nor the slew that the top delivers. The top's
  repair therefore never worked on it: the arbitration's select drove 39 loads
  (83 ps) and an AND3x1 drove the wire to the slice (96 ps).
- **Flat skew, 110 ps.** The same late port stages (568 ps) against the
  configuration registers (457 ps).
- **Slew, 0.475 ns,** at the end of repeater chains between the west column and
  the column channel (next section).
- **Five M3 markers** in the ACK mouth, left by the ECO's full route.

Fixes in this run
-----------------

- Each mouth's port stages get a clock branch of their own from the hub, with
  their own tree along the column channel, padded like every other branch
  (``flow/pds_top/cts.tcl``). At the tree, the ACK branch's mean came to
  489.9 ps and the transmit branch's to 487.6 ps against a target of 484.5 ps.
- Every timing repair of the top keeps 60 ps of setup margin
  (``setup_margin_ps`` in ``flow/pds_top/routing.tcl``), the larger of the two
  gaps measured above between the flow's view of a path and the flat or
  sign-off view of it. Its global route counts the scan enable, which is left
  free in the flow and held by case analysis in sign-off, so the global
  route's recorded figures (-0.058 ns, -0.042 ns after repair) are scan-enable
  paths; the first ECO pass, which times the scan enable as sign-off does,
  read +0.045 ns on the route's extraction.
- Long-wire repeaters are BUFx12f instead of BUFx6f.

Whole sign-off of the ECO's result (before the detour repeaters)
----------------------------------------------------------------

Setup, port skew and routing now pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh route
     - Eighth route
   * - Setup, ``func``, SS
     - -0.009 ns
     - +0.045 ns
   * - Hold, worst corner
     - met
     - +0.007 ns (FF)
   * - Port register skew
     - 63 ps (limit 58.8)
     - 36.7 ps
   * - Clock skew at the top (sign-off's figure)
     - not recorded
     - 93.5 ps
   * - Router markers
     - 5
     - 0
   * - Slew
     - 0.475 ns
     - 0.539 ns (7 pins over 0.32 ns)
   * - DRC
     - met
     - 2 markers of M6.W.3

Two new misses:

- **Slew, 0.539 ns, at ``wire5399/A``** (the path monitor's ``scan_in[0]``),
  ``wire5401/A`` (0.521 ns), and five more pins. The stronger repeaters did not
  help, because the wire is not where repair thinks it is. ASAP7's M7 runs
  north to south and a partition takes M1 to M6, so no wire crosses a
  partition from west to east. A net between a repeater in the column channel
  at (247.6, 184.1) and one in the west column at (133.5, 210.1) is 140 um long
  as a line, under the 150 um repeater spacing, but the router takes it down
  the column channel, along the central channel and up the west column on M2
  to M4, about 260 um behind one repeater. Six such nets reached the slew
  limit: the path monitor's four scan inputs from the east ports and two
  report bits.
- **DRC M6.W.3** (vertical M6 width an even multiple of the minimum) at
  (252.56, 116.11) and (252.76, 116.11): the hub's trunk net carries the
  clock rule of double width on M6, and its new loads, the port branch
  buffers 8 um south and north of it, are reached by short vertical M6 jogs
  at that width.

The ECO's last pass, again
--------------------------

Both fixes went into the ECO's last pass only (``flow/eco.tcl``), so that its
first pass, and with it ``eco1.odb``, stays as built, and the last pass was run
again on that first pass (flow of fe5bc89):

- Each two-pin net whose pins lie on either side of a partition that spans both
  their rows gets a repeater at each end of its run along the channel, at its
  pins' x and the channel's middle (``insert_detour_repeaters``). It found 30
  such nets, between the west column and the column channel round ``u_slice0``
  and between the two mouths round ``u_slice1``, and one with more than one load,
  which it leaves alone::

     detour: net5400 from wire5400 to wire5399/A round a partition, repeaters at x 248.28 and 133.59, y 123.52
     detour: 30 nets given repeaters, 1 blocked nets with more than one load left alone

  Setup repair in that pass keeps every buffer, since it times the new nets on a
  straight line across the partition and would take the repeaters out; holding
  them by ``dont_touch`` instead stopped the slew repair with RSZ-3006 on the
  first try.
- The hub's trunk net is routed without its rule of double width, so the port
  branch buffers are reached at the plain width.
- The full route of that pass may run 10 iterations instead of 6: it had
  stopped at the sixth with 2 markers (an M3 spacing to VDD in the north mouth
  and an M2 short in the central channel), and now reached 0 at the seventh.

The pass ends at +0.064 ns and +0.006 ns on the flow's extraction, with 18,005
cells and no router marker.

Whole sign-off of the last pass's result
----------------------------------------

``signoff run signoff/pds_top.toml --record`` on that database (recorded in
``runs/signoff.csv``): 28 of 29 checks pass, among them setup (+0.059 ns at
SS), hold (+0.006 ns at FF), clocks (port register skew 41.8 ps), DRC (the
M6.W.3 markers are gone), LVS, routing (no marker), IR and the bench. It fails
``electrical`` alone: 22 pins over the 0.32 ns slew limit, the worst 0.342 ns
at SS (0.365 ns at FF) at scan-enable pins of ``u_ack_hub``'s slice 1 queue,
on a net that one BUFx12f drives to 50 registers over 44 um, and 0.330 ns at
a placement buffer that a port-stage register drives 97 um up the column
channel. The flow's own extraction read both under the 0.288 ns that its
repair aims at (10% below the limit), so no pass repaired them.

The own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, ``func`` and ``shift`` at SS, TT and FF
     - PASS, all six (the -27.7 ps path of the seventh route passes)
   * - Flat clock, SS
     - FAIL: skew 106.3 ps (insertion 575.1 ps), from ``u_cfg`` registers at
       468.9 ps to ``u_ack_hub`` slice 1 queue pointers at 575.1 ps, both on
       the top's own tree; the latter hang on a clock repeater that drives
       46 fF toward their leaf
   * - Flat clock, TT and FF
     - PASS
   * - IR sum
     - PASS, worst 1.85% on VSS at ``u_slice0``
   * - Layout figures, scan shift of every level
     - PASS

A third ECO pass
----------------

Two attempts at a third pass, each from the last pass's database, with the
route limited to the nets it touched:

- Pads ahead of the leaves of the top's own tree whose registers clock more
  than 85 ps before its latest (12 leaves), with hold and setup repair after
  them. The incremental route of the 170 nets it touched stopped on a pin
  without an access point (DRT-1231), and the second try ended its six
  iterations with 205 markers in the hub. Dropped.
- Slew repair alone at a 25% margin (45 nets, 62 buffers, 107 nets to route
  again): its incremental route began with 1,099 markers, was down to
  210 after two iterations, then stopped on a pin without an access point
  (DRT-1231) and started again; it was stopped there. Dropped.

Neither third pass is in the flow: ``make`` builds the two-pass database that
was signed off above. The slew at the hub's scan-enable net wants a repair
that sees sign-off's wire figures, before the last pass's full route rather
than after it.
