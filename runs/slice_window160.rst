The slice at window 160
=======================

The slice went from synthesis to GDS at ``PSN_WINDOW`` 160 in its new
108.27 um core, with the flow of 005bb23 (4 threads, route and ECO on 8). The
path monitor was routed again with the same flow changes, on its unchanged
placement. The runs are named ``window-160`` in the run table.

Synthesis and placed timing
---------------------------

Synthesis gave 21,302 cells against 20,127 at window 128, about 37 cells for
each PSN, and 3,632 flops. M1's fanouts and the upper macro's read data into
the forwarding mux add load, but the stage kept its margin. Placed on ideal
clocks with scan flops, clock gates, 5% derates and 35 ps of uncertainty, the
worst path at SS is still M1, from ``u_ctx_ram`` to ``u_m1.m2_bitmap[91]``,
with 81 ps of slack (7% of the period), so no RTL restructuring was needed.

Hold buffers
------------

The routed slice at window 128 carried 3,761 cells that hold repair had
inserted. Two causes were found by following each hold chain to the pin it
protects:

- 1,409 chains ended on a scan input. The chains were stitched by location
  before the tree was built, so neighbours in a chain sat on different clock
  leaves, often behind different gates.
- The tree builder takes a clock gate as one sink and pads the other branches
  to the deepest gated branch. The write-back gate's 426 registers landed 40 ps
  after the M1 gate's at SS and ``u_bitmap_hi_ram`` sat behind two delay
  buffers, 386 ps against a mean of 299 ps.

The chains are now stitched after the tree, grouped by clock leaf
(``stitch_scan_chains ... by_leaf``), and ``balance_clock_branches`` moves the
clock pin of a late gate or macro up past the buffer that drives it, where the
branch then lands nearer the block's mean. On the same placement, stopped after
the tree's repair:

.. list-table::
   :header-rows: 1

   * - Flow
     - Hold cells
     - Chains ending on a scan input
     - Arrival at SS, least to greatest (ps)
   * - stitched before the tree (old flow)
     - 2,995
     - 1,086
     - 253.5 to 328.0
   * - stitched after the tree, by leaf
     - 2,185
     - 134
     - 268.9 to 386.4
   * - the same, late branches moved up
     - 2,318
     - 131
     - 271.5 to 352.0

Grouping by leaf removed 810 hold cells, and moving the branches cost 133 of
them back, since the write-back registers now launch earlier into the macros'
write data, whose 50 ps hold binds. Note that the old flow's tree, built with
the chains already stitched, happened to spread less. The routed slice at
window 160 holds 2,542 hold cells, against 3,761 at window 128, in a design
that grew by 1,175 cells.

Route and ECO
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ns)
     - Hold at FF (ns)
     - Cells
     - Router violations
   * - placement
     - +0.081
     - +0.010
     - 21,162
     -
   * - tree and repair
     - +0.004
     - +0.005
     - 23,850
     -
   * - route, extracted
     - -0.029
     - -0.018
     - 23,850
     - 0
   * - ECO, first pass
     - +0.009
     - +0.012
     - 24,054
     - 0
   * - ECO, second pass, on the first pass's SPEF
     - +0.009 (read before it)
     - +0.001 (read before it)
     - 24,074
     - 0

The worst path after routing is M1 again: the context macro's clock reaches it
at 390 ps at SS through four delay buffers and a leaf buffer that drives
114 fF, so the macro launches late.

The ECO's own figures after each pass are read in the session that extracted
them, which times the hold paths about 11 ps better than the same extraction
read back from its SPEF (+0.012 against +0.001 ns at FF). The second pass reads
the first pass's SPEF and repaired what that showed.

Two ECO problems came up. Setup repair of the scan enable's path into the
clock gates took its first net and stopped with RSZ-0074 rebuilding it from the
global route. The scan enable holds one value in every sign-off mode, so the
ECO now leaves paths from it untimed. The first pass's incremental global route
then stopped with GRT-0116 after legalization had moved a cell 19 um, so the
global route now goes on through small congestion and counts it. The rerun
passed without any.

Outline
-------

The plan's section Floorplan now takes the final revision as the routed first
revision plus 8%. The slice routed at 48.7% (3,318 um2 with taps), which puts
the final revision at 52.6% in the 108.27 um core. The path monitor routed at
46.4% and its final revision comes to 50.1%.

Not checked here
----------------

- The slice's whole sign-off run is in the run table; its flat timing through
  the hierarchy waits for the top.
- The leaf grouping's effect on the scan shift simulation was not run
  separately; ``make scan-shift-pds_slice`` covers it.
