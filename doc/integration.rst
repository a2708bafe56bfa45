Pickerel-PDS integration notes
==============================

To the chip, Pickerel-PDS is one hard block, ``pds_top``, with a die of
494.10 x 247.05 um in ASAP7. It uses metal up to M7 and brings its supplies out
as M7 straps. Inside it are four hardened connection slices (``u_slice0`` to
``u_slice3``), the hardened path monitor (``u_pathmon``) and the top's own
logic: port registers, the event hub, the output merges and the AHB-Lite
registers. What the block does at its ports and registers is specified in
:doc:`interface`, and how it is built in :doc:`plan`.

Both revisions ship, and they have the same outline, pins and macro
placements. Where a figure below has not been measured on this revision, it
says so. Both revisions are signed off at every level (SIGNOFF PASS), and the
project's own checks (flat timing and clock, IR sum, scan shift, four-state
reset, layout figures) pass on both.

Views
-----

``make handoff`` writes the views of both revisions into
``build/handoff/first/`` and ``build/handoff/final/``, one folder a level. The
chip needs only ``pds_top``. The partitions' folders are there for flat timing
and for anyone who opens the hierarchy.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pds_top.gds``
     - layout, with the partitions' layouts merged in
   * - ``pds_top.lef``
     - abstract, with the occupied layers bloated
   * - ``pds_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one a corner, with the clock tree's latency in their arcs
   * - ``pds_top.v``
     - netlist of the routed block, with the partitions as cells
   * - ``pds_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics
   * - ``pds_top_func.sdc``, ``pds_top_shift.sdc``
     - constraints of the two modes
   * - ``SOURCES``
     - where each file came from, with a checksum

The parasitics are sign-off's extraction when the level's whole sign-off run
judged the same routed database, and otherwise the flow's own, which
``SOURCES`` says. The kit's extraction rules have one RC corner, so the three
files hold the same parasitics. The timing models are written in one session a
corner and from constraints without a driving cell, because
``write_timing_model`` would otherwise count the port driver into every arc.

Ports and their budgets
-----------------------

Every event and result port has a register next to its pin. The budgets below
are input and output delays, counted from the mean clock arrival at the
block's registers. The block times every input as driven by a
``BUFx4_ASAP7_75t_R`` and every output into 5 fF, with a minimum delay of 0 on
both sides. So for ``tx_evt_data`` the chip must deliver a bit at the pin no
later than 470 ps after the clock edge reaches the block's registers, and hold
it until that edge. The figures are the specification's and stand in
``constraints/pds_top/func.sdc``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget in ``func`` (max)
   * - Transmit events in
     - ``tx_evt_valid``, ``tx_evt_ready``, ``tx_evt_data[95:0]``
     - north
     - ``core_clk``
     - 470 ps
   * - Retransmit requests out
     - ``rtx_req_valid``, ``rtx_req_ready``, ``rtx_req_data[63:0]``
     - north
     - ``core_clk``
     - 470 ps
   * - Entropy values out
     - ``ent_valid``, ``ent_ready``, ``ent_data[15:0]``
     - north
     - ``core_clk``
     - 470 ps
   * - ACK/NACK events in
     - ``ack_evt_valid``, ``ack_evt_ready``, ``ack_evt_data[127:0]``
     - south
     - ``core_clk``
     - 640 ps
   * - Completions out
     - ``cpl_valid``, ``cpl_ready``, ``cpl_data[63:0]``
     - west
     - ``core_clk``
     - 530 ps
   * - AHB-Lite subordinate
     - ``ahb_*``, ``hresetn``
     - west
     - ``hclk``
     - 1,250 ps
   * - Core reset
     - ``core_rst_n``
     - south, at the south-west corner
     - asynchronous
     - none; at most 1,176 ps of wire inside the block to its synchronizer
   * - Scan and test
     - ``scan_en``, ``test_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - east
     - ``core_clk``, chain 23 ``hclk``
     - 100 ps on chains 0 to 22 and 1,250 ps on chain 23, since the chains
       are idle in ``func``; 5 ns in ``shift``

In ``shift`` every port gets half of the 10 ns period on each side. The ACK
port's larger budget reflects the receive parser's distance, and the AHB-Lite
budget is half of the 2.5 ns ``hclk`` period. ``scan_en`` and ``test_mode`` are
held at 0 in ``func`` and at 1 in ``shift``, and are not timed as data in
either mode.

Signal pins sit on M3 and M5 on the north and south edges and on M4 on the west
and east edges. The event and retransmit pins fill the mouths of the channel
between the slice columns, because a pin above or below a slice can leave the
edge only through the 1.1 um strip between the slice and the die edge. The
spans below are measured along each edge from its west or south end and follow
from the floorplan script. The LEF gives every pin's
exact place.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span (um)
   * - ``core_clk``
     - south
     - at 3.08
   * - ``core_rst_n``
     - south
     - at 5.08
   * - ``ent_*``
     - north
     - 65.6 to 108.5, above the path monitor
   * - ``tx_evt_*`` and ``rtx_req_*``
     - north
     - 247.0 to 258.1, above the channel between the slice columns
   * - ``ack_evt_*``
     - south
     - 247.0 to 258.1, below the same channel
   * - ``cpl_*``
     - west
     - 24.7 to 86.5
   * - ``hclk``, ``hresetn``, ``ahb_*``
     - west
     - 91.4 to 185.3
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - east
     - 98.8 to 148.2

Clocks
------

``core_clk`` runs at 850 MHz (1,176 ps) and ``hclk`` at 400 MHz (2,500 ps),
asynchronous to it. In functional use ``hclk`` must run at 120 MHz at least.
In ``shift`` both run at 100 MHz. The block is timed with 35 ps of setup and
8 ps of hold uncertainty and 5% on-chip variation, setup at SS (0.63 V, 100 C)
and hold at SS, TT and FF. The only crossings between the two clocks are inside
the block, through two-flop synchronizers, so the chip may clock them from
unrelated sources, and at 120 MHz or above any ratio of the two clocks works.

The lower limit on ``hclk`` comes from the core reset. The AHB side hands an
access to the core only when its synchronized copy of the core's state shows
idle, and that copy can be two ``hclk`` periods old. After a ``core_rst_n``
pulse that spans no ``core_clk`` edge, the core shows its reset state from the
third ``core_clk`` edge after the fall, and it turns away a request started on
the old idle state only if the request is raised within 15 ``core_clk`` cycles
(17.6 ns) of that edge. A request raised later is carried out once the reset
state ends, but the AHB side has seen the reset state by then and answers
ERROR. Longer pulses leave more time. Two periods at 120 MHz take 16.7 ns,
which leaves about 1 ns for the two synchronizers.

``core_clk`` enters at the south-west corner, where the NIC's clock generator
sits, and a trunk of buffers takes it to the hub between the four slices. The
specification allows at most 590 ps of insertion delay from the pin to any
register or macro clock pin, measured flat through the hierarchy, and at most
100 ps of skew among them. The chip should launch and capture the block's ports
with that insertion delay in mind: the timing models carry it as the clock
pin's ``min_clock_tree_path`` and ``max_clock_tree_path``.

.. list-table:: ``core_clk`` latency
   :header-rows: 1

   * - Figure
     - Value
     - Where it comes from
   * - Insertion delay and skew at SS, TT and FF, flat, first revision
     - 572.6, 441.6 and 366.4 ps; skew 92.7, 81.3 and 77.1 ps
     - ``make flat-clock`` on the top's sign-off parasitics, run
       ``routed-trim`` (``runs/routed_trim.rst``)
   * - Insertion delay and skew at SS, TT and FF, flat, final revision
     - 563.0, 434.4 and 361.6 ps; skew 99.0, 81.6 and 71.3 ps
     - ``make own-checks-final``, run ``final-routed-trim``
   * - The top's balance at SS, third route
     - target 480 ps; mean at the top's clock sinks 482 ps, latest 508 ps
     - the tree stage on placement parasitics, counting each partition by its
       views' internal latency (estimate, from abstracts); runs record "Top
       level: third route, on the slices at window 160"
   * - Internal clock arrival of a slice at SS, TT, FF
     - mean 274, 203 and 164 ps
     - the slice's whole sign-off run, from an ideal edge at its clock pin
   * - Internal clock arrival of the path monitor at SS, TT, FF
     - mean 146, 108 and 87 ps
     - the path monitor's whole sign-off run, as above
   * - Insertion delay at SS, TT and FF, flat, second route
     - 544, 417 and 346 ps; skew 143 ps at SS, over the limit
     - runs record "Top level: second route, ECO and first whole sign-off",
       with the window-128 slices of that time

``hclk`` has a small tree of its own near the west edge. The second route
measured 115 ps of insertion delay and 9 ps of skew flat at SS; the clean
rebuild's first revision measured 113.2 ps and 8.0 ps.

Resets
------

``core_rst_n`` asserts asynchronously and is released through a two-flop
synchronizer on ``core_clk``, so the chip may release it at any time. The port
registers drop ``tx_evt_ready``, ``ack_evt_ready`` and every output valid at
the first clock edge of a reset. The partitions see the reset two registered
stages later, and the port registers stay in reset until the partitions have
left it, so they never sample state that has not been reset. After release
each slice and the path monitor clear every word of their SRAMs, one a cycle,
and the event ports stay not ready and ``ent_valid`` low until all have
finished, about 270 cycles in all. Software can read the same condition in
bit 0 of ``STATUS``.

``hresetn`` belongs to the AHB-Lite fabric. It must be released synchronously
to ``hclk``, since it is timed as an ordinary input with the AHB-Lite budget,
and the subordinate then decodes a transfer in the first cycle after release.
Either reset can be applied alone, with the outcome given in :doc:`interface`
section "Resets".

With ``test_mode`` at 1 the reset synchronizer is bypassed and ``core_rst_n``
drives the core's reset directly, so that a tester controls it. In functional
use ``test_mode`` must stay at 0.

Power
-----

The supplies are ``VDD`` and ``VSS``. The block's supply pins are its M7
straps, which run the whole height of the die in pairs of one ``VDD`` and one
``VSS`` strap, 0.544 um wide and 0.128 um apart. The pairs repeat every
10.8 um from 2.0 um inside the core's west edge, and two more pairs stand over
the middle of each partition column. The LEF gives every strap's place. The
chip's grid must join every strap. Below M7 the top has M1 and M2 rails and
M5 and M6 straps, and each partition has its own grid with M6 straps as its
supply pins, which the top's M7 straps join.

The specification allows 3% of static drop per rail at the workload's power.
Because the drops of the levels add, it is shared as 2.0% inside each
partition and 1.0% in the top. Each level is fed where the level above joins
it: a partition where the top's M7 straps cross its M6 pins, and the top where
the chip's M8 straps cross its M7 straps. The block assumes the chip's M8
straps east-west every 10 um per rail (``VDD`` from 2 um and ``VSS`` from
7 um above the die's south edge, ``signoff/feeds/pds_top.toml``), and **the
chip must give it straps at least that dense**: fed every 20 um the top's drop
was 1.35% and every 40 um 2.93%, over its share (``runs/top_feed_points.rst``).
The chip's drop above the M8 straps is its own.

.. list-table:: Static drop, worst rail
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Where it comes from
   * - Slice
     - 2.0%
     - first revision 1.38% (as ``u_slice0`` and as the mirrored ``u_slice1``);
       final revision 0.72%
     - whole sign-off runs, fed where the top's straps cross its pins
   * - Path monitor
     - 2.0%
     - 0.73% (both revisions)
     - as above
   * - Top
     - 1.0%
     - first revision 0.969% (``VDD``), 0.960% (``VSS``); final revision
       0.970% and 0.962%, all at the path monitor
     - the tops' whole sign-off runs, fed at the M8 crossings
       (``runs/top_feed_points.rst``)
   * - Sum through the hierarchy
     - 3.0%
     - first revision 2.09% (VSS at ``u_slice2``), final revision 1.69% (VSS at
       ``u_pathmon``)
     - ``make ir-sum`` and the final revision's own checks

Power is taken at TT on the testbench's sustained workload, with 9 mW for each
256x128 macro and 5 mW for each 256x64 macro as the specification assumes. A
slice draws 47.2 mW and the path monitor 32.5 mW (estimates, since the macros'
share is assumed). The whole block draws 225.2 mW in the first revision and
226.4 mW in the final one, macros and partitions included (the tops' sign-off
runs ``routed-trim`` and ``final-routed-trim``; the final slice draws 47.5 mW).

Scan
----

The block has 24 scan chains of ``SDFHx1`` flops, stitched by location after
placement. Each chain's flops share one clock, and no chain ends on a
synchronizer's first stage. In ``shift`` both clocks run at 100 MHz with
``scan_en`` and ``test_mode`` at 1. The kit's scan flop has only an inverted
output, so each flop inverts the bit it passes on, and the pattern generator
must count the inversions along a chain.

.. list-table:: Chains of the first revision
   :header-rows: 1

   * - Chains
     - Registers of
     - Clock
     - Flops a chain
   * - 0 to 3
     - ``u_slice0``
     - ``core_clk``
     - 908
   * - 4 to 7, 8 to 11, 12 to 15
     - ``u_slice1``, ``u_slice2``, ``u_slice3``
     - ``core_clk``
     - 908
   * - 16 to 19
     - ``u_pathmon``
     - ``core_clk``
     - 316, 317, 317, 317
   * - 20 to 22
     - the top
     - ``core_clk``
     - 1,227, 1,228, 1,228
   * - 23
     - the top
     - ``hclk``
     - 102

The chains come from the routed databases, and the scan shift simulation
(``make scan-shift``, and ``make own-checks-final`` for the final revision)
passes a pattern through every chain of every level, the top's 24 included,
on both revisions. The final revision's chains are longer by the flops that the
drop adds: 1,089 or 1,090 flops a slice chain (chains 0 to 15), 320 or 321 a
path monitor chain (16 to 19); the top's own chains are as in the first
revision (22,504 scan flops in all, against 19,580).

SRAM views
----------

The block holds 20 macros: in each slice three ``fakeram_256x128``
(``u_ctx_ram``, ``u_bitmap_lo_ram``, ``u_bitmap_hi_ram``) and one
``fakeram_256x64`` (``u_tracker_ram``), and in the path monitor four
``fakeram_256x64`` (``u_fail_ram0`` to ``u_fail_ram3``). The fakeram has only a
typical timing view. It is loaded at every corner with a cell-delay derate of
10% each way, so every timing figure that passes through a macro is an
estimate, and so is every power figure that includes the assumed macro power.

The fakeram also has no layout. Its cells stay empty in the GDS and sign-off
treats them as black boxes, so the block's GDS is not complete until the chip
puts the real macros' layouts in their place. A real macro must have the
fakeram's footprint, its pins on M4 along one vertical edge at the same places,
and its supply stripes on M4 where the partitions' M5 straps reach them.
Otherwise the partitions have to be placed and routed again. The block must then
be timed again with the real macros' views at each corner.

The two revisions
-----------------

The first revision is what ``make`` builds from ``rtl/``. The final revision is
the RTL drop for trimmed-packet NACK handling, applied by ``make`` as
``eco/rtl.patch`` to a copy of ``rtl/`` and built in ``build/final/``. It adds
in each slice a 16-entry fast-retransmit queue, a NACK count per connection in
the spare context bits and a threshold register on the configuration bus, and
a report code that marks an entropy value suspect. That is about 8% more
logic. At the ports the final revision sends retransmit requests of kind 3
(fast retransmit) for trimmed NACKs (ACK/NACK kind 2), ahead of those from
timer expiries, where the first revision handles a trimmed NACK as a NACK.

The final revision keeps the first revision's outline, pins and macro
placements, copied by query from its routed database, and builds the same
supply straps on them, so one floorplan of the chip serves either. Sign-off's
``[frozen]`` tables in ``signoff/pds_top_final.toml`` and the partitions' final
configurations compare outline, pins and pin order with the first revision, and ``scripts/compare_macros.py`` (``make own-checks-final``)
compares every macro's origin and orientation, the partitions' included. Each
partition's final revision has its own utilization target (54% for a slice,
52% for the path monitor). The path monitor's final revision is signed off at
45.8% and the slice's at 53.6%. Figures above that name no revision describe
the first; :doc:`revisions` compares the two, the tops included.
