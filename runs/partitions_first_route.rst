First route of the partitions
=============================

This pass took the placed slice and path monitor through scan stitching, the
clock tree, timing repair, routing and fill to a GDS, and then through a whole
sign-off run. The placed databases are those of ``placement-1940`` (slice) and
``placement-2000`` (path monitor). The runs are named ``first-route`` in the run
table and were made on 4 threads from commit e9b5338 with the new stage scripts
uncommitted. Each stage was started by hand with the command that ``flow.mk``
now gives it (``DESIGN=LEVEL SDC=... THREADS=4 openroad ... flow/cts.tcl``, then
``flow/route.tcl``), and the GDS with the KLayout command of the ``gds-LEVEL``
rule.

Scan chains
-----------

``stitch_scan_chains`` cuts the scan flops into four horizontal bands of equal
count and walks each band in strips of four rows, left to right and back. Every
``SI`` leaves the D net that the floorplan put it on, and each port gets a
``BUFx2``. ``SDFHx1`` has only ``QN``, so every stage inverts the shifted bit,
and the pattern generator has to count the inversions along a chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chain lengths
     - Mean step
   * - ``pds_slice``
     - 3,535
     - 883, 884, 884, 884
     - 1.3 to 4.6 um
   * - ``pds_pathmon``
     - 1,267
     - 316, 317, 317, 317
     - 2.0 to 4.1 um

Both partitions have exactly one clock (``core_clk``) and no synchronizer, so no
chain mixes clocks or ends on a first stage. ``scripts/check_floorplan.py
--stitched`` traces each chain from ``scan_in[k]`` to ``scan_out[k]`` and now
also fails a chain whose lengths differ by more than one flop from the others,
one that ends on another chain's port, and one whose mean step from flop to flop
is over 5 um. It failed on the placed path monitor (``no scan chain is
stitched``) and on a copy of the stitched facts with one chain lengthened, one
chain's steps set to 40 um and one chain sent to the wrong port (four misses),
and passed on the stitched and routed databases.

Clock tree
----------

The tree is built from ``core_clk`` with ``BUFx12f`` at the root, ``BUFx4`` to
``BUFx12f`` below it, sink clustering, and clock wires estimated on M5. The SDC
is then read again with ``::clock_tree_built`` set, so the port delays count
from the tree's mean arrival, and setup is repaired at SS and hold at FF with
a 10 ps margin. Latency is measured at the registers' and macros' clock pins
(``report_clock_latency`` for each corner, placement parasitics, 5% derates).

.. list-table::
   :header-rows: 1

   * - Level
     - Latency SS (ps)
     - Skew SS (ps)
     - Latency FF (ps)
     - Skew FF (ps)
     - Clock buffers
     - Hold buffers
   * - ``pds_slice``
     - 258 to 402
     - 143
     - 149 to 233
     - 83
     - 502
     - 3,348
   * - ``pds_pathmon``
     - 133 to 192
     - 59
     - 78 to 113
     - 35
     - 164
     - 476

The path monitor's tree was built by an earlier state of ``flow/cts.tcl`` that
hung the macros unconditionally and reported latency over both corners at once.
Its figures per corner above were read on its ``cts.odb`` in a separate session
with the same parasitics and derates.

The path monitor meets the plan's 240 ps inside a partition. The slice misses
it by 160 ps and its skew is over the 100 ps that the plan allows flat. Most of
its registers sit behind the 25 clock gates, each of which gets a tree of its
own below a tree to the gates, so a register sees six or seven stages. The
write-back gate's branch (``u_m2.u_wb_gate``) lands about 70 ps after the M1
gate's branch that feeds it at FF, and the wide ``m2`` to ``wb`` copy then needs
hold buffers on most of its bits. The slice's many hold buffers come from that
and from the scan steps.

In the path monitor the macros' clock pins are taken off the clock before the
tree and joined to the leaf net whose driver is nearest (4 to 6 um away) after
it, as ``MACRO_CLOCKS_pds_pathmon := hang`` in ``flow.mk`` selects. The macros
then arrive 192 ps at SS, at the late end of the registers. The same in the
slice put the macros on leaves 50 to 70 um away, clocked them at 418 ps, and
hold repair stopped with ``RSZ-0060`` (max buffer count) at -42 ps on
``u_bitmap_lo_ram`` inputs. The slice keeps the tree builder's own macro branch,
which lands its macros within the registers' range.

A trial on the slice without sink clustering (CTS only, then repair, not routed)
lowered the registers to 233 to 291 ps at SS, but brought the macros 40 ps ahead
of them. It needed 1,912 hold buffers instead of 3,348:

.. list-table::
   :header-rows: 1

   * - Slice tree
     - Registers SS (ps)
     - Macros SS (ps)
     - Hold buffers
     - WNS SS after repair
   * - sink clustering (routed)
     - 277 to 368
     - 304 to 334
     - 3,348
     - +0.013
   * - no sink clustering (trial)
     - 233 to 291
     - 206 to 231
     - 1,912
     - +0.008

The register and macro figures were read on each tree as built, before repair,
in a session with only the SS views loaded, so they differ from the table above.

Routing
-------

Global routing on M2 to M6 (clock on M4 to M6) had no overflow on either level.
ASAP7's technology LEF has no antenna rules, so ``repair_antennas`` and
``check_antennas`` found nothing, and sign-off marks antenna as N/A.

The path monitor's detailed route ended with three ``Rect Only`` markers on M4
at its ``core_clk`` pin, and sign-off's DRC reported the same spot as
``M4.AUX.3`` (M4 may not bend). ``pin_at`` draws the clock pin two wire widths
square, so the wire that meets it on its track forms a bend. The pin was redrawn
one width across on its track and the net routed again on the final database
(``flow/eco_clock_pin.tcl``), which left no router marker. ``flow/route.tcl``
now trims the pin before global routing. That step has not run yet, and the
slice was routed without it.

The first detailed route of the path monitor was lost to a fill error
(``DPL-0050 No fillers found for RVTN``): rows take the implant of their cells,
so fill is needed in each Vt. The script now fills with all three and saves the
database after global and after detailed routing.

Sign-off
--------

The path monitor was signed off twice: once on the routed database and once
after the clock-pin repair. The second run (``signoff run
signoff/pds_pathmon.toml -j 4 --out build/signoff/full-pds_pathmon``) ended::

    SIGNOFF FAIL pds_pathmon (not signed off): 25 passed; failed: mutants, structure, record

Its row in the run table is named ``first-route-eco``.

Routing and DRC, which had failed on the clock pin in the first run, passed.
Timing passed in both modes at every corner, with setup +15 ps at SS and hold
+1.4 ps at FF in ``func``, clock latency 141 ps and skew 33 ps as sign-off
counts them, 0.49% of static drop and 32.4 mW. The hold slack is thin for a
block whose hold the top will read about 5 ps worse flat.

The slice was signed off on the routed database without the clock-pin repair
(``--out build/signoff/full-pds_slice``)::

    SIGNOFF FAIL pds_slice (not signed off): 20 passed; failed: mutants, gatesim, rtl, structure, routing, drc, electrical, record

Timing passed in both modes at every corner, but with no margin: setup +0.2 ps
at SS and hold +0.1 ps at FF in ``func``. Sign-off counts 304 ps of clock
latency and 86 ps of skew, 0.42% of static drop and 47.1 mW. At global routing
the flow had read -18 ps (TNS -57 ps) and hold -4 ps, and no repair ran after
it.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ns)
     - Hold FF (ns)
     - Router markers
     - DRC items
     - Cells
     - Utilization
   * - ``pds_slice``
     - +0.000
     - +0.000
     - 3
     - 3
     - 23,911
     - 53.2%
   * - ``pds_pathmon`` (after repair)
     - +0.015
     - +0.001
     - 0
     - 0
     - 9,891
     - 46.3%

Utilization is the floorplan check's, which passed on both final databases
with ``--stitched``.

.. list-table::
   :header-rows: 1

   * - Failing check
     - Level
     - Cause
   * - ``routing``, ``drc``
     - slice
     - The clock pin's bend on M5 (``Rect_Only`` three times, ``M5.AUX.3``
       twice, ``M5.W.3`` once, all at 53.58, 0.0). The repair that cleared it
       in the path monitor has not been signed off here.
   * - ``electrical``
     - slice
     - ``u_m2.wb_bitmap[0]`` has its D on the tie-low net that also feeds the
       macros' unused write-data bits, so one TIELO drives it with a slew of
       2.73 ns. ``scan_out_buffer_3/A`` sees 0.355 ns at SS (limit 0.32), since
       no ``repair_design`` ran after stitching.
   * - ``structure``
     - both
     - Constant outputs (``cfg_rdata[31:16]`` and more) and unread inputs
       (``cfg_wdata[31:16]`` and more) that need ``[[allow]]`` entries with
       reasons, or RTL changes.
   * - ``rtl``
     - slice
     - ``u_bitmap_hi_ram.u_macro`` is only in the final netlist. The RTL
       writes the upper bitmap as zero and never reads it at a window of 128.
   * - ``gatesim``
     - slice
     - From the all-ones start, ``pds_pathmon_fifo.sv:127`` asserts in the
       bench's path monitor, on the synthesized and on the final netlist alike.
   * - ``mutants``
     - both
     - 22 of 30 mutants caught in the path monitor (73%) and 17 of 30 in the
       slice (57%), against at least 85%.
   * - ``record``
     - both
     - ``runs/signoff.csv`` has no row for the level yet.

Not done in this pass
---------------------

The slice's clock-pin repair was run twice on scratch copies of its final
database, once as in the path monitor and once with the fill taken out first.
Both times the router's first pass over the whole slice left 132 spacing markers
on M1 and M2 (32 and 100), away from the clock pin, and both runs were stopped at
the timebox, so the slice's final database keeps the bent pin. A fresh route
with the trimmed pin is the next step. The top was not started. ``flow/route.tcl`` ends with an extraction and a timing
report, but its figures equal the global-route estimate, so the final rows of
the run table take sign-off's extracted slack. The slice's route stopped on its
very last lines, which write the marker count, because the script had been
edited while the run was reading it. The count (3) was taken from the router's
report by hand.
