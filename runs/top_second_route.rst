Top level: second route, ECO and first whole sign-off
=====================================================

The first route of the top (``top_first_route.rst``) and a partial sign-off
run on it left five kinds of fault. Each had a cause in the flow, and all
fixes went into one run from the placed database (``place.odb`` unchanged),
at commit b889f1c, with the ECO script of 2d85022.

Causes and fixes
----------------

- ``test_mode`` crossed the die unbuffered, at 0.79 ns of slew on the reset
  bypass gates. The flow holds it at 0 by case analysis, as the functional
  SDC does, and ``repair_design`` does not look at a constant net. The top
  now frees it for the repair after scan stitching, with a false path from
  the pin so that it is not timed, and reads the SDC again after the tree.
- ``scan_in[16]`` reached the path monitor through one unbuffered net of
  about 400 um, at 1.08 ns of slew and 360 ps of wire delay (setup
  -0.035 ns). The partitions' timing views give their pins no slew limit, so
  repair never saw it. The top now gives every pin the kit's 320 ps limit and
  buffers any net longer than 150 um (``max_wire_length_um`` in
  ``flow/pds_top/routing.tcl``). That repair found 105 long wires and 103 slew
  violations and inserted 267 buffers in 118 nets.
- One register (``u_tx_hub.g_slice[3].u_queue.write_ptr[0]``) sat on an upper
  level of the tree among 15 buffers and saw 129 ps of clock slew at TT
  (limit 60). The tree builder had left two registers on such levels. Both
  now move to the nearest buffer on the same net after the tree is built
  (2.5 um and 29.3 um away).
- 36 Rect Only markers on M5 stood at the trunk's via stacks, where the
  trunk's non-default rule drew M5 twice as wide as the vias' landing. The rule
  now gives M5 only double spacing. Three more sat on the core reset's square
  pin, which is now trimmed to one wire width like the clock pin.
- Hold: 37 endpoints missed at FF by up to 14 ps and two at TT by 2.5 ps
  (the path monitor's entropy bits, which pass at FF). Hold is now also
  repaired on the global route, and the ECO repairs at SS, TT and FF with a
  4 ps margin in place of 12, which had asked for 599 endpoints and 1,198
  rerouted nets.

Run
---

The run went from ``place.odb`` through the tree, the route and the ECO to
GDS, with the route and ECO on 12 threads. Figures are the flow's own, on
placement estimates up to the tree, on the global route at ``grt`` and
``grt_repair``, and on the route stage's extraction at ``eco_before``:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
     - Router markers
   * - cts (first route)
     - +0.002
     - 0
     - +0.009
     - 16,285
     -
   * - cts
     - +0.004
     - 0
     - +0.009
     - 16,511
     -
   * - grt
     - -0.185
     - -40.95
     - -0.011
     - 16,511
     -
   * - grt_repair
     - -0.307
     - -11.60
     - +0.005
     - 16,694
     -
   * - route, extracted (first route)
     - -0.024
     - -0.024
     - -0.014
     - 16,277
     - 58
   * - route, extracted
     - -0.023
     - -1.42
     - -0.005
     - 16,694
     - 10
   * - eco
     - -0.014
     - -0.014
     - +0.004
     - 16,732
     - 179

The route left 10 markers where the first left 58: none on the trunk or the
reset pin, and one of the twelve at the path monitor's east edge (an M6
spacing between ``cfg_wdata[7]`` and the partition). Global routing again
read setup far worse than the extraction did, so the repair there chased
paths that were not failing.

The ECO buffered 20 nets for slew and length, resized 19 cells, cloned one
and added 12 hold buffers, and routed 92 nets again. In its third pass the
router stopped with::

    [ERROR DRT-1231] Pin u_ack_hub.g_slice\[3\].u_queue.g_entry\[2\].value\[89\]$_DFF_P_/SE does not have access point

The ECO script now reads the pin from the router's output (``utl::teeStringBegin``;
the error itself carries only its number), destroys the wires of that cell's
nets and routes again. The second route passed, but it stalled at 179
markers: 164 are Metal Spacing on M1 and M2 in the central channel, between
the gated clock nets of the hub's queues (``clknet_0_*.u_gate.gclk``, which
carry the tree's double-spacing rule) and the supply rails, and 4 are shorts
that the first route already had. Sign-off's routing check found only the one
M6 spacing at the path monitor's edge and no short, and its DRC deck found
no violation in the GDS (below).

Sign-off
--------

The whole ``signoff run`` of the top, in ``func`` and ``shift``, on the GDS of
this run (``build/signoff/full-pds_top``, figures in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, parasitics, corners, placement,
       crossings, grid, equiv, bench, rtl, macros, coverage, power,
       constrained, clocks, exceptions, sdc, gatesim, lvs, mutants, drc,
       levels, goals
     - pass (25 checks). DRC: 0 violations. LVS clean. Clock slew 25.6 ps at
       TT, port skew 22 ps, mean arrival 407 ps at SS.
   * - slack
     - fail. Setup -0.072 ns in ``func`` at SS, ``scan_in[16]`` to
       ``u_pathmon/scan_in[0]`` (3 endpoints, all scan inputs of the path
       monitor). Hold -0.0015 ns at SS in both modes, ``tx_evt_data[43]`` to
       ``u_tx_port.skid_data[43]`` (1 endpoint). Hold at TT +0.0045 ns and at
       FF +0.0050 ns.
   * - electrical
     - fail. Slew 0.375 ns and 0.360 ns (limit 0.32) at the inputs of two
       repeaters that the long-wire repair added (``wire4958``, ``wire4941``).
   * - routing
     - fail. One M6 spacing between ``cfg_wdata[7]`` and the path monitor's
       outline at (108.58, 214.22) um.
   * - ir
     - fail. 2.35% on VDD and 2.09% on VSS (limit 1.0%), at the path monitor.
       The top is fed over all of its M7 straps, as sign-off does by default.

SIGNOFF FAIL: routing, ir, slack, electrical. Every miss is listed in
``signoff/pending``.

On the scan input path the long-wire repair chose BUFx2 repeaters, each
driving 25 to 30 fF of wire toward the path monitor (0.17 to 0.20 ns of
slew between them). The ECO's own timing read -0.014 ns there, since its
new nets had no parasitics until extraction (``EST-0027``).

Own checks on the same databases
--------------------------------

- Scan shift simulation of the top's final netlist with both partitions'
  (``make scan-shift-pds_top``): PASS, 24 chains, 719 s.
- Layout figures of the top (``make layout-figures-pds_top``): PASS, SLVT
  12.7% of 16,732 cells. The east end beyond the slices (117.5 um) holds one
  logic cell.
- Flat clock (``make flat-clock``): insertion of ``core_clk`` 544 ps at SS,
  417 ps at TT and 346 ps at FF (limit 590). Skew 143 ps at SS and 108 ps at
  TT, over the 100 ps limit, and 89 ps at FF. The earliest sinks are the hub's
  queue registers (401 ps at SS), the latest the slices' registers (544 ps).
  ``hclk``: 115 ps, skew 9 ps.
- Flat timing (``make flat-timing``): ``func`` setup -193 ps at SS (20
  endpoints) and -28 ps at TT (3), every one inside the path monitor: the scan
  inputs' first registers, and intake registers whose inputs come from the
  slices' reports through the top. At the top, sign-off with the path
  monitor's view found only the scan inputs, at -72 ps; the difference is not
  traced yet. Hold misses by 3 ps at FF inside ``u_slice0``
  (7 endpoints), in both modes, where the slice alone passes by 6.4 ps.
  ``shift`` setup passes at every corner.

Next
----

- Scan inputs of the path monitor: repeaters sized for the wire, or the
  path monitor's chains ending at its own edge nearer the scan ports, and an
  ECO that times its new nets on estimated wires instead of none
  (``EST-0027``).
- Hold at SS at one event input: the ECO repaired hold at SS, TT and FF with a
  4 ps margin and read this path as met, so the margin or the ECO's
  extraction has to come closer to sign-off's.
- The hub's gated clock nets: the skew across the hierarchy comes from the
  hub's registers arriving 143 ps ahead of the slices' latest at SS. The
  top's balance uses the views' mean internal latency, so the latest slice
  registers are not seen.
- IR: the path monitor sits at the die's north-west corner under M7 straps
  that run the whole die height, and the top's share of 1.0% needs a denser
  M7 grid or more M6 to M7 vias over it. The plan's feed from M8 straps at a
  stated pitch is not built yet (finding R11).
