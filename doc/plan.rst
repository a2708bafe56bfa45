Pickerel-PDS implementation plan
================================

Pickerel-PDS is the packet-delivery failure handler of an 800G NIC. It tracks
1,024 reliable-unordered connections whose packets are sprayed over many paths
by entropy value. For every connection it records the packets that the transmit
engine sends, merges the cumulative ACKs and SACK bitmaps that the receive
parser passes on, asks for retransmission when a timer expires or a NACK
arrives, and completes work requests in order. A path monitor counts failures
per entropy value, blacklists bad paths, hands out clean values for new packets,
and declares a peer unreachable when its retries or its clean paths run out. The
owning slice then walks the connection's work requests and fails each one.

The block is built in ASAP7 at 850 MHz (1.176 ns) as four hardened slices
(``pds_slice``), one hardened path monitor (``pds_pathmon``) and a top level
(``pds_top``) that holds the port registers, the event hub, the output merges
and the AHB-Lite registers. The ports and registers are specified in
:doc:`interface`. This document explains how the design meets them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Macros
     - Planned cells (first revision / final drop)
   * - ``pds_slice``
     - ``u_slice0`` to ``u_slice3``
     - ``u_ctx_ram``, ``u_bitmap_lo_ram``, ``u_bitmap_hi_ram`` (256x128),
       ``u_tracker_ram`` (256x64)
     - 20,400 / 22,900 (corrected, see Size of the final revision)
   * - ``pds_pathmon``
     - ``u_pathmon``
     - ``u_fail_ram0`` to ``u_fail_ram3`` (256x64)
     - 9,600 / 9,700 (corrected, see Sizing)
   * - ``pds_top``
     - the block
     - none of its own
     - 12,200 / 12,200 (corrected, see Sizing)

A slice owns the connections whose ``conn[9:8]`` equals its number and uses
``conn[7:0]`` as the address of all four of its macros, so one read fetches
everything known about a connection. The macros sit behind the wrappers
``pds_sram_256x128`` and ``pds_sram_256x64``, each holding one macro as
``u_macro``. Clock gates are ``pds_clock_gate`` (an ICGx1 whose test enable is
``scan_en``), and synchronizers are ``pds_sync`` and ``pds_reset_sync``.

Data flow
---------

A transmit event enters at the north edge, is registered at the port, and the
hub in the central channel queues it for its slice (4 entries per slice and
port, so one busy slice never blocks the others). The slice records the packet
in its outstanding bitmap and tracker. An ACK enters at the south edge and
takes the same route. The slice merges it into the bitmap, moves the base and
completes every work request that the base has passed. Completions,
retransmit requests and path reports leave each slice through small queues,
and round-robin merges in the hub insert the slice number. Completions leave on
the west edge and retransmit requests on the north edge. Path reports are
merged the same way and registered again at the path monitor's east edge on
their way into it, and its notices come back to the owning slice. Clean entropy
values leave the path monitor on the north edge.

Slice pipeline
--------------

A slice serves one operation (op) every two cycles through a single pipeline
that reads and writes all four macros at the connection's address. Reads are
issued on even cycles and writes on odd cycles, so each single-port macro sees
at most one access a cycle. Events, timer checks, retransmit selection and
unreachable walks all go through this pipeline, so nothing reads a bitmap
behind its back.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle of op i
     - Work
   * - IN
     - before
     - ingress FIFOs (4 entries for each event port) and format checks
   * - ARB
     - 0
     - choose one op and issue the read of all four macros
   * - M1
     - 1
     - macro data, or op i-1's result when it names the same connection;
       window checks modulo 2^32; SACK alignment and merge; marking below the
       cumulative ACK; context and tracker updates
   * - M2
     - 2
     - find-first-zero, base advance, bitmap shift, selection of completions
       and retransmits
   * - WB
     - 3
     - write all four macros and push outputs into their queues

Op i+1 reads in cycle 2, before op i writes in cycle 3, so it would miss op i's
result. M1 therefore takes the result from the M2 register whenever the two ops
name the same connection. Op i+2 reads after op i's write, so this one
forwarding source covers every case. The bitmap recurrence runs through M1 and
M2 and closes in exactly two cycles, which is why a slice takes an op every
other cycle and no faster.

Maintenance ops (timer checks and unreachable walks) earn one credit every five
slots, up to eight. The arbiter gives a slot to maintenance when it has work and
credit, and every other slot to events, alternating between the two ingress
FIFOs. Maintenance may also take any slot that no event wants. The timer sweep
is paced by ``SWEEP_INTERVAL`` (13 cycles by default, 3,328 cycles or 3.9 us
for 256 connections), below its share, so events keep about 6% of headroom over
two in five.

The output queues hold runs rather than single results: all the completions of
one op (up to 8) form one entry of the completion queue, and the retransmit
requests of one timer expiry (up to 8) one entry of the retransmit queue. The
queues hold 4, 4 and 2 entries for completions, retransmit requests and path
reports. The arbiter grants an op only when every queue it can write has a free
entry, counting the entries already promised to ops issued and not yet written
back. The whole promise is released at WB, whatever the op pushed. An op
therefore never stalls once issued, and the pipeline needs no stall logic past
ARB. Each queue holds at least two ops' worst case, because with less the
pipeline model found a walk that is never granted (section Model findings).

Credit is spent only when maintenance takes a slot that an event wanted. Among
maintenance ops a walk goes before a timer check. The two ingress FIFOs take
turns after every event grant, and when the FIFO whose turn it is has nothing to
send or no room, the other one takes the slot and the turn stays. A timer check
also waits while the retransmit scanner still holds the run of an earlier
expiry, or while the op in M2 is an expiry about to push one, because the
scanner holds one run at a time. Checks that find nothing expired still go back
to back.

Hazards
~~~~~~~

* Back-to-back ops to one connection: covered by the forwarding above.
* A transmit and an ACK for the same connection in the two ingress FIFOs: the
  arbiter serves them in either order. An ACK covering a PSN whose transmit is
  still queued is dropped as beyond next, which the receive parser can't cause
  because the peer never saw the packet.
* A timer check and an event on one connection: both are ops, so forwarding
  orders them.
* A notice for a connection that has been closed and reopened: the notice
  carries the open count of the report that caused it, and the walk discards it
  when the counts differ.
* Output back-pressure: reservation at grant, so queues never overflow.

Unreachable walk
~~~~~~~~~~~~~~~~

Notices arrive at most one a cycle and are always accepted into a 256-bit
pending vector with a 2-bit open count per connection. A walk op serves the
lowest pending connection, completes each of its work requests with status
unreachable and closes it. A closed connection drops every event until a
transmit with the open flag arrives. Each first packet that meets a closed
connection gets a completion with status closed, so no work request is left
waiting.

Model findings
~~~~~~~~~~~~~~

Two Murphi models (:doc:`models`) were written before the slice RTL settled. The
protocol model follows one connection through two openings with loss,
reordering, NACKs, timeouts, notices and completions, and found no
counterexample at its sizes. The pipeline model steps ARB to WB with
forwarding, credit and room reservation. It found that an output queue sized
for one op's worst case lets a walk starve: while both ingress FIFOs stay full
and a timer check is always due, an ACK in flight holds the room at every slot
where maintenance has credit, so the timer check takes the slot each time. The
rule above (two ops' worst case per queue) is the fix, and the testbench's
unreachable run has a walk under that load. Writing the models also fixed the
arbitration rules given above and two rules of the walk: walks serve the lowest
pending connection first, and a notice that arrives in the cycle its walk takes
the pending bit sets the bit again.

The models leave out the values that ops compute (window checks, deadlines,
bitmap contents) and refusals by a transmit engine that breaks its limits. The
first revision's variant also leaves out the timer check's wait for the
retransmit scanner. The final revision's variant models it, because a storm of
trimmed NACKs can hold a run in the scanner (design review D4). The transmit
engine learns of a refusal only from the refused completion, in order, so how
it takes back the PSN of a refused first packet is left to the engine. :doc:`models` gives their sizes,
run times and planted faults.

Memories
~~~~~~~~

Every macro of a slice is addressed by ``conn[7:0]``. The context word holds
the connection's state, the tracker word its work requests as window offsets,
and the two bitmap words the received flags of the window.

.. list-table:: Context word (``u_ctx_ram``, 256x128)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - PSN base
   * - 40:32
     - outstanding count (next PSN minus base)
   * - 44:41
     - retry count
   * - 56:45
     - timer deadline, in 12-bit ticks
   * - 68:57
     - peer
   * - 80:69
     - completion sequence
   * - 81
     - open
   * - 83:82
     - open count (epoch)
   * - 86:84
     - tracker head (oldest entry)
   * - 90:87
     - work requests held, 0 to 8
   * - 98:91
     - refused flag of each tracker entry
   * - 99
     - latest work request still sending
   * - 100
     - latest work request refused
   * - 104:101
     - NACK count in the final revision, written as zero in the first
   * - 127:105
     - spare, written as zero

The tracker word (``u_tracker_ram``, 256x64) holds eight 8-bit entries, one for
each work request from its first packet on, in a ring that starts at the head.
An entry holds the low 8 bits of the request's last PSN offset from the base,
so it is outstanding while that offset is below the outstanding count. An entry
is taken at the request's first packet and gets its final offset when the last
packet is recorded. While the latest request is still sending (context bit 99)
its entry is left out of the completion check, but a walk completes it like any
other. This is what lets a walk fail a request that was only partly sent (case
P1 of the design review).

The bitmap is split over two macros, bit ``i`` for base + ``i``.
``u_bitmap_lo_ram`` holds base to base + 127 and bits 31:0 of
``u_bitmap_hi_ram`` hold base + 128 to base + 159. The upper macro's bits 127:32
are written as zero and never read. A base advance shifts flags from the upper
macro into the lower one in the same write-back, since M2 works on the whole
160-bit word.

All macros are cleared to zero by the sweep after reset, which is a closed
connection with an empty tracker.

Path monitor
------------

The path monitor keeps a 16-bit record for each of the 4,096 entropy indexes
``e[11:0]``: the failure count in bits 7:0, the blacklist flag in bit 8, the
suspect flag in bit 9 (used only in the final revision) and the age in bits
15:10. Bank ``e[1:0]`` (``u_fail_ram0`` to ``u_fail_ram3``, 256x64) holds the
records at word ``e[9:2]``, four to a word by ``e[11:10]``. Each bank runs a
read-modify-write pipeline like a slice's. An op (a report's update, an aging
step or a generator read) is issued in a read slot, every other cycle, passes
M1 and M2 and writes back in the cycle between two slots. The next op's read
comes one cycle before that write, so M1 takes the word from the op in M2
whenever both name the same word. This forwarding serves every read, the
generator's included, so a generator read never misses an update that read its
word before it. An update that reads the word after the generator finds the
generator's values already queued when it writes back, and removes them (see
below). ``tests/test_pathmon_forwarding.py`` runs a bank with generator reads
one slot before and one and two slots after a report to the same word, and
again with the forwarding taken out, which it catches.

Reports from the four slices are merged in the top and reach the path monitor
through a register stage, one a cycle (section Port budgets). A NACK report
updates the record of its entropy value. A timeout report checks its retry
count against ``RETRY_LIMIT``. A report that finds the peer unreachable sends a
notice with the connection and the open count that the report carried. Notices
are never refused, so report intake depends on nothing downstream.

The bound in interface section "Path monitor behaviour" counts from the cycle
the slice serves the NACK, because that is where the path monitor's part
starts. The NACK's op writes back 3 cycles after it is granted and pushes its
report, which is in the slice's output register a cycle later and in the
stage another cycle later, so the intake takes it 5 cycles after the grant.
The intake passes it to its bank's queue in the next cycle, the bank issues it
in the next slot or the one after, 2 cycles later when an aging step has the
slot, and the update writes back 3 cycles after that. That is 5 to 8 cycles
after the intake took the report. A value that was loaded into the path
monitor's output register before the write-back can still pass to the top's
output register in that cycle, so it is newly presented at most 14 cycles after
the grant, against the 16 of the interface. With the slice idle, the NACK is
granted within 4 cycles of its transfer at ``ack_evt`` (a cycle each in the
hub and the slice's ingress, and one or two to reach a read slot), which gives
the 20 cycles of the interface.

Under load the report waits behind others. When the NACK is granted, the
slice's report queue has promised room to it, so at most one report is ahead of
it in the queue or in flight and one more in the output register. The merge
lets at most three reports of other slices pass before each of the slice's own,
so at most 11 reports go through it ahead of this one, and at most 6 more wait
in the stage, the intake and the bank's queue. With all of them for the same
bank, the bank issues 18 reports, one a slot, and aging steps take at most one
slot in four of any bank, so they need at most 24 slots (48 cycles). Counting
the 3 cycles before the first of them reaches the bank and the 4 cycles from the
last issue to the top's output register, the value is newly presented at most
55 cycles after the grant, against the 64 of the interface.

The clean-value generator reads a word in every cycle that reports and aging
leave free and pushes the clean values of that word into a 16-entry FIFO. The
FIFO compares each queued value with every blacklisting as it happens and drops
matches, so a value that turned bad while it waited is never handed out (case
P5). The generator's values of a word enter the FIFO from M2, two cycles before
an update that reads the same word in the next slot can write back, so the
drop always finds them there. A value already in the top's output register
stays there until it is taken, and interface section "Path monitor behaviour"
gives the bound on it.
The aging sweep steps through the words at ``AGING_INTERVAL``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Use
   * - ``core_clk``
     - 850 MHz (1,176 ps)
     - 100 MHz
     - everything but the AHB-Lite interface
   * - ``hclk``
     - 400 MHz (2,500 ps), asynchronous
     - 100 MHz
     - AHB-Lite subordinate and its side of the crossing

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV and 35 ps of
uncertainty, hold at SS and FF with 8 ps. The fakeram macros have only a
typical view, so their arcs carry a 10% derate and every figure that depends on
them is an estimate.

``core_clk`` enters at the south-west corner, far from the slices. A trunk of
four LVT BUFx12f buffers, placed by script about 120 um apart, runs up the west
edge to the foot of the central channel and along it to the hub between the
four slice clock pins, routed on M5 to M7 with a rule of double width and
spacing. At the hub one buffer feeds two branch buffers, each placed between a
pair of slice clock pins. Two more buffers at the hub feed the port stages, one
for each mouth of the column channel (the ACK port's stage in the south mouth,
the transmit and retransmit stages in the north), each with a tree of its own
along the channel. The tree of the top's other registers and the path monitor
leaves the trunk at its third buffer, since built from the hub its gated
registers came 60 ps after the slices' registers. Each slice branch, each port
branch and each branch of that tree is then delayed by BUFx2 steps of about
15 ps until the mean arrival of its registers, a partition's counted with the
middle of its least and greatest internal latency, meets that of the latest
branch.

The port stages have their own branches because their registers must clock
within 5% of the period (58.8 ps) of the top's mean register arrival, against
which the port budgets count. On the register tree they stood over 100 um
from its other sinks, and on the top's seventh route the ACK port's registers
clocked 63 ps after the mean at SS. The same lateness had made the flow add up
to 350 ps of hold buffers on each ACK input, whose minimum delay of 0 counts
from the mean, and that cost the setup that sign-off missed by 9 ps there.

The budget at SS was 200 ps for the trunk, 60 ps from the hub to a partition
clock pin and 240 ps inside a partition, 500 ps in all against the limit of
590 ps. The partitions' own trees came in at a mean of 285 ps for the slice and
141 ps for the path monitor (sign-off, SS), because two clock gates of the slice
drive registers spread over the whole block (runs record "Partition clock
trees"), so the top's share is what is left of 590 ps after the slice's latest
register. Skew over every ``core_clk`` register and macro clock pin, measured
flat through the hierarchy, must stay within 100 ps. ``hclk`` has its own small
tree near the west edge, held to the same figures.

The only crossings are the AHB-Lite request and acknowledge of the four-phase
handshake, each through a two-stage ``pds_sync``. Address, direction and write
data are held stable by the request, and read data by the acknowledge.

Resets
------

``core_rst_n`` asserts asynchronously and releases through ``pds_reset_sync``.
It then reaches the partitions through two registered stages as the synchronous
``rst_n``. Everything else uses synchronous resets, because the kit's scan flop
has none. A core reset alone clears every connection, the path monitor tables
and all configuration. The event ports drop ready and every output valid falls.
After release each slice and the path monitor write zero to all 256 words of
every macro, one a cycle, and the event ports become ready only when all
partitions have finished. The gate-level simulation starts memories at all ones,
which this sweep clears.

``hresetn`` is released synchronously to ``hclk`` by the fabric and is timed as
an input, so the subordinate decodes a transfer in the first cycle after it. A
reset of ``hclk`` alone returns the AHB-Lite interface to idle and leaves all
configuration and traffic untouched. If it cut an access short, the core side
may still hold its acknowledge, so the first new access waits with
``ahb_hreadyout`` low until the acknowledge, seen through a synchronizer that
``hresetn`` does not clear, has fallen. A core reset during an access ends it
with ERROR. The core side accepts a new request only after it has seen the
request low since its reset, and the reset indication to the ``hclk`` side is
held until the acknowledge is low, so a late acknowledge can't complete another
access.

Sizing
------

The PSN window is the one parameter that moves the slice's size. We
synthesized the slice at three windows and set ``PSN_WINDOW`` to the one whose
count comes nearest the first revision's planned 20,400 cells. The counts are
from the first synthesis (runs record "First synthesis and the PSN window").

.. list-table::
   :header-rows: 1

   * - Level
     - ``PSN_WINDOW``
     - Cells
     - Against the plan
   * - ``pds_slice``
     - 256
     - 25,365
     - +24%
   * - ``pds_slice``
     - 192
     - 23,027
     - +13%
   * - ``pds_slice``
     - 160
     - 21,302
     - +4.4%
   * - ``pds_slice``
     - 128
     - 20,564
     - +0.8%
   * - ``pds_pathmon``
     -
     - 9,567
     - -46%
   * - ``pds_top``
     -
     - 12,205
     - +47%

The slice grows by about 38 cells for each PSN of window, almost all of it in
the bitmap registers of M2 and write-back. Window updates move in steps of 32
PSNs, so the window is a multiple of 32. At 128 the upper bitmap macro would hold
no live state, and a macro that serves no function has no place in the block.
``PSN_WINDOW`` is therefore 160, the smallest window in that grain that uses
both bitmap macros, and the transmit engine may keep 160 PSNs outstanding per
connection. The 160 row above is the synthesis of this revision, in the flow of
the routed runs; the other rows are from the first synthesis.

The path monitor and the top are off their estimates by more than the window
could ever explain, so we correct their planned sizes rather than pad or cut
function. The path monitor needs far less logic than planned: it holds 1,270
flops in four short bank pipelines and a 16-entry FIFO. The top is larger
because the hub holds a 4-entry queue per slice for each event port, 32 entries
of 94 or 126 bits, which is about 3,500 of its 3,714 flops. The corrected first
revision sizes are 9,600 cells for the path monitor and 12,200 for the top.
Section "Size of the final revision" gives the drop's additions, and the
outlines below are derived from cell area.

Floorplan
---------

Utilization is the area of standard cells, taps included and fill and decap
excluded, over the core area less the macros. We size each partition's core so
that the final revision sits at the target (54% for a slice, 52% for the path
monitor), and the outline, pins and macro placements then stay fixed for both
revisions.

The first sizing, from the synthesized logic plus fixed allowances for scan,
macro hold buffers and taps, put the slice at 105.03 um. The routed first
revision came out 13% above its synthesis (24,114 cells against 20,127 at
window 128, 3,348 of them hold buffers), and its final revision would have sat
at about 57%. The cores below were then set for the final revision, and they
are now frozen together with the pins and macro placements, so the final
revision has to fit what the first leaves.

We count the final revision in cell area, not in cells. Most of the drop's
cells are flops, which sit in the layout as SDFHx1 scan flops of 0.3645 um2,
while the routed slice's cells average 0.136 um2. A count of cells therefore
understates the drop by more than half. The final revision is the routed first
revision plus the drop's cells at synthesis, with every flop at its scan flop's
area, plus the tree, hold and repair cells that the drop brings. The first
revision's cells grew by 9.7% from the floorplan to the routed ECO (2,980 to
3,269 um2), 131 um2 of it in the clock tree. We take 7% for the drop, which is
its new clock sinks' share of the tree and the hold cells of 16 more clock
leaves, and 9.7% as the upper end.

.. list-table::
   :header-rows: 1

   * - Area (um2)
     - Slice
     - Path monitor
   * - core
     - 108.27 x 108.27 um (401 rows)
     - 105.30 x 52.92 um (196 rows, 2:1)
   * - die, with a 1.08 um margin
     - 110.43 x 110.43 um (12,195 um2, ceiling 12,500)
     - 107.46 x 55.08 um (5,919 um2, ceiling 5,950)
   * - macros
     - 4,916
     - 2,809
   * - free area (core less macros)
     - 6,806
     - 2,764
   * - cells at the target (54% and 52%)
     - 3,675
     - 1,437
   * - first revision, routed, taps included
     - 3,318 (48.7%)
     - 1,282 (46.4%)
   * - room for the drop
     - 357
     - 155
   * - drop at synthesis, scan flops counted (estimate)
     - 343 to 363
     - about 17
   * - drop with its tree, hold and repair cells (x 1.07 to x 1.097)
     - 367 to 398
     - about 19
   * - final revision in that core (estimate)
     - 54.1 to 54.6%
     - 47.1%

The first revision's figures are those of the routed runs at window 160 (runs
record "The slice at window 160"), and the drop's are counted in section "Size
of the final revision". The path monitor holds its final revision with room.
The slice does not: the estimate is 10 to 41 um2 over its 357 um2 of room, and
the core can't grow. The rule for the slice is therefore:

* The drop is built to the structure of section "Slice changes" (40-bit queue
  entries written by their clock gates, one-hot pointers and an AND-OR read),
  which is what the estimate assumes.
* Its synthesized cells, scan flops counted, must stay within 333 um2 (357 um2
  less 7%), plus whatever the first revision's routed area loses before the
  final slice is placed.
* The rest must come out of the first revision's 2,542 hold cells (about 150 to
  185 um2), cut at their cause as in the runs record above. A quarter of them
  covers the upper end of the estimate.
* The outline is taken as holding the final slice only when the floorplan check
  on its placement in the frozen core reads at most 54%.

The drop as built synthesizes at 349.8 um2 with its flops counted as scan
flops, 17 um2 over the allowance, and the queue takes nearly all of it. In the
frozen core the final slice measured 49.7% placed and 53.0% after its tree
(run ``final-slice``), against 53.5% for an earlier form of the queue, which
routed with no router marker. Whether the routed ECO stays within 54% is
decided by that run's route and ECO.

In its own frame the slice has every signal pin on the south edge and its macros in a row against
the north edge: ``u_bitmap_lo_ram`` (MY) and ``u_bitmap_hi_ram`` (R0) face each
other across the merge logic, the two middle macros stand back to back, and
``u_ctx_ram`` (MY) and ``u_tracker_ram`` (R0) face each other across the
context and tracker logic. The path monitor has its four macros against its
south edge as two facing pairs, its report and notice pins on the east edge and
its entropy pins on the north edge.

The top's core height is two slice dies plus the 24 um central channel,
rounded up to whole rows: 244.89 um (907 rows). The die is then 247.05 um high
and, as a 2:1 rectangle, 494.10 um wide (122,067 um2 against the ceiling of
125,000). A 135 um column on the west edge holds the path monitor
at its north end (R0), the AHB-Lite block and the completion stage, and the
reset synchronizer at the south-west corner. The slice cluster starts
135 um into the core with a 12 um channel between its columns. The upper slices
are R0 and MY and the lower ones MX and R180, so every slice's pin edge faces
the central channel and the hub. The east end (about 124 um) holds only the
test pins, so its rows are cut back to the cluster except for a band at the
height of those pins (runs record "Top placement: the east end and
test_mode").

Power grid
----------

Partitions route signals and supplies on M1 to M6. Their grid has M1 and M2
rails, M5 straps over the macros down to the macros' M4 supply stripes and over
the logic, and M6 straps that are the partition's supply pins. The top adds M7
straps over the whole die, joined to the partitions' M6 pins, and these are its
supply pins.

The static drop limit of 3% per rail is shared as 2.0% inside each partition
and 1.0% in the top, because the drops add. Each level is measured from the
points where the level above joins it: a partition from its M6 straps under the
top's M7 straps, the top from its M7 straps under the chip's M8 straps. The
chip's M8 straps are assumed to run east-west every 10 um per rail, ``VDD`` from
2 um and ``VSS`` from 7 um above the die's south edge
(``scripts/top_feed_points.py``, ``make top-feed-points``); the chip must give
the block straps at least that dense, since the top's drop at 20 um was 1.35%
and at 40 um 2.93% against its 1.0% share (``runs/top_feed_points.rst``). Power
is taken at TT on the workload with 9 mW per 256x128 and 5 mW per 256x64
macro.

Port budgets
------------

Top-level budgets are the specification's, counted from the mean clock arrival
at the registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input and output delay (max)
   * - ``ack_evt_*``
     - south
     - 640 ps
   * - ``tx_evt_*``, ``rtx_req_*``, ``ent_*``
     - north
     - 470 ps
   * - ``cpl_*``
     - west
     - 530 ps
   * - ``ahb_*``, ``hresetn``
     - west
     - 1,250 ps on ``hclk``

Every partition port is registered at the partition edge, and so is its
partner in the hub. A path between them is one register's clock-to-output
(about 60 ps at SS), the wire across the channel (at most about 150 um, about
60 ps with a repeater), and the input setup of the far register. We give each
partition port half the period on each side: an input and output delay of
588 ps, with a minimum of 0. The partition then has about 500 ps from its pin to
its first register after buffering, and the top has the same from its register
to the partition pin.

Reports are the exception, because they run from the slices through the report
merge to the path monitor in the west column. Flat timing gave that path
1,263 ps at SS against the 1,176 ps period (runs record "Partition views against
flat timing"). The top therefore registers the merged report in a two-entry
stage (``pds_top_skid``, instance ``u_rpt_stage``) that is to be placed at the
path monitor's east edge. The slice's output, the merge's arbitration and the
wire across the top then fall before the stage (about 940 ps), and the short
wire into the intake after it (about 340 ps). We register the merge's output
rather than the four slices' reports ahead of it, because that takes one stage
instead of four, the merge's ready then comes from the stage as well, and the
merge stays the module that the retransmit and completion paths use.

The stage's ready toward the merge comes from a flip-flop, so the path monitor's
``rpt_ready`` no longer crosses the top either. That ready reaches the merge a
cycle late, and the path monitor's intake holds only two reports, so a stage of
one register would take a report from the merge in the cycle after the intake
filled and have nowhere to keep it. The second entry holds that report, and the
stage still passes one report a cycle.

The top's routed wires then give each partition port its measured budget.
``scripts/port_budgets.py`` times the routed top with the partitions' views
and takes, for each port group, the worst delay from the top's register to the
partition pin (an input) or from the pin to the top's register (an output),
counted from the partition's mean register arrival, plus 15 ps, rounded up to
10 ps. The maximum comes from SS and the minimum from FF. On the top's seventh
route these were, where they are tighter than the even split (the rest stay at
588 ps and 0):

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - Budget (ps)
     - In sign-off
   * - slice
     - ``tx_evt_valid``, ``tx_evt_data``
     - input 670, minimum -20
     - 670 (the minimum not yet, 3 ps short of hold)
   * - slice
     - ``ack_evt_valid``, ``ack_evt_data``
     - input 730, minimum -20
     - not yet (21 ps short of setup, 4.5 ps of hold)
   * - slice
     - ``rtx_req_valid``, ``rtx_req_data``
     - output 890, minimum -10
     - yes
   * - slice
     - ``cpl_valid``, ``cpl_data``
     - output 810
     - yes
   * - slice
     - ``rpt_valid``, ``rpt_data``
     - output 680
     - yes
   * - path monitor
     - ``ent_ready``
     - input 680
     - yes
   * - path monitor
     - ``ent_valid``, ``ent_data``
     - minimum -10
     - yes
   * - path monitor
     - ``cfg_rvalid``, ``cfg_rdata``
     - output 600
     - yes
   * - path monitor
     - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - minimum -10
     - yes
   * - path monitor
     - ``scan_in``, ``scan_out``
     - input 810, output 690
     - yes

Sign-off reads them from ``constraints/LEVEL/budgets.sdc`` after the
functional constraints, and the partition configurations hold the same
figures. The partitions were placed and routed against the even split, so two
of the slice's budgets wait for its next run, and until then flat timing
judges those paths whole. The ready inputs of the three merged outputs
(``rtx_req_ready``, ``cpl_ready``, ``rpt_ready``) keep the even split: their
worst paths begin at another slice's valid output and cross the merge's
arbitration, so the measured 620 to 730 ps counts that slice's own output time
a second time.

The partitions' views carry neither the derates of the partitions' own clock
trees nor the slew that the top delivers at their inputs, so timing on the
views reads the paths between partitions too well. On the seventh route, flat
timing read a slice's retransmit valid through the merge's arbitration into
another slice's ready at -27.7 ps at SS where the views read +26 ps, and
sign-off read the ACK inputs 25 ps worse than the flow's own extraction. Every
timing repair of the top therefore keeps 60 ps of setup margin
(``flow/pds_top/routing.tcl``).

Scan
----

Full scan uses SDFHx1 flops, swapped in at the floorplan so that placement sees
their width, and stitched by location after placement. The kit's scan flop has
only QN and no asynchronous reset, so chains invert and logic uses synchronous
resets. Chains never mix ``core_clk`` and ``hclk`` and never end on a
synchronizer's first stage. Each partition has 4 chains and the top has 3
``core_clk`` chains and 1 ``hclk`` chain, 24 in all. In ``shift`` both clocks run
at 100 MHz with ``scan_en`` and ``test_mode`` held at 1. In test mode the reset
synchronizer passes ``core_rst_n`` straight through, so the reset is
controllable from the pin.

Final revision
--------------

The final revision adds the trimmed-NACK handling of interface section "Final
revision" without new pins, macros or partitions. Its registers take addresses
that the first revision leaves unlisted, and its state takes context bits and a
record bit that the first revision writes as zero. Outlines, pins and macro
placements stay those of the first revision, and section Floorplan gives how
much of the drop they hold.

Slice changes
~~~~~~~~~~~~~

The fast-retransmit queue is a second queue in ``pds_slice_rtxq`` of 16
entries of 40 bits, each entry behind its own clock gate. An entry holds
``conn[7:0]`` and the PSN and nothing else. The kind is always 3 and the slice
number is added by the merge, but the PSN can't be rebuilt at the output,
because a request may stay queued while its connection's base moves any
distance. The gates load the entries straight from WB's request, so the
entries need no enable multiplexer, and one-hot write and read pointers make
the read one AND-OR per bit, which joins the output register's own choice of
source. No other register keeps a copy of a queued request. Section Floorplan
counts the queue in this form, and it takes most of the slice's room.

A trimmed NACK's op pushes its request at WB, where a NACK's op pushes into the
retransmit queue, and a request goes straight into the output register when
both queues are empty, so a trimmed NACK keeps the latency of a NACK. The
output register loads from the fast queue's head whenever it holds a request,
unless a 5-bit count of fast requests sent in a row while the retransmit queue
holds an entry has reached 16. A timer run's entry stays at the head of the
retransmit queue until the scanner has sent its last request, so a run whose
first requests have left still counts, and every request of the run leaves
within 16 fast ones of the one before it (design review D4). Without that count
the final variant of the pipeline model found the timer sweep starved behind a
storm of trimmed NACKs, and with the count stopped while a run is part sent it
found the same (:doc:`models`, section Findings). A timer run that gives way
keeps its scanner state and goes on where it stopped.

The arbiter treats the fast queue as a fourth output resource. A trimmed NACK
at the head of the ACK FIFO reserves one fast entry and one report entry,
where a NACK reserves a retransmit entry and a report entry, and the promise is
released at WB like the others. Sixteen entries are far more than two ops'
worst case of one request each, so the sizing rule of section Model findings
holds. Trimmed NACKs never use the maintenance credit, which keeps timer checks
and walks at their share (design review R8).

The NACK count takes context bits 104:101. M1 works out the new count of a
NACK op that passes its range check, compares it with ``NACK_THRESHOLD`` and
passes the suspect decision on to WB, which sets the report's kind. M2 clears
the count together with the retry count when the base moves, and an open builds
its context with the count at 0. The count sits in the context word, so the
forwarding between back-to-back ops covers it with no new path.
``pds_slice_regs`` gains ``NACK_THRESHOLD`` at word 0x02 and ``SUSPECT_COUNT``
at word 0x18.

Path monitor changes
~~~~~~~~~~~~~~~~~~~~

The report intake treats kind 2 as a NACK for the bank queues and the notice
rule, and each bank queue entry carries a suspect bit. The report update writes
the suspect flag (record bit 9) as it was or set, where the first revision
writes it as zero, and the aging step writes it as zero as it already does.

A value is clean when both flags are clear. The generator takes only clean
values, from the word that M1 gave it, forwarded as in the first revision, so a
generator read in the slot after an update's read sees the update's flags. An
update that turns a clean value into one that is not raises the bank's drop
output, which removes the value from the clean-value FIFO and the output
register as a blacklisting does. The same output counts the value out of
``CLEAN_COUNT``. An aging step reports how many fields of its word it turns
clean (0 to 4), a released value or a suspect flag cleared on a value that is
not blacklisted, where the first revision reports its releases, and these are
counted back in. ``CLEAN_COUNT`` is thus the count that the ``MIN_CLEAN`` rule
compares with, and suspect values never keep that rule satisfied (design review
D2). A report that marks a value already blacklisted, or blacklists one already
suspect, changes neither the count nor the drop output.

An assertion in ``pds_pathmon`` checks every push into the FIFO: no value
pushed has either flag set in its word as its bank last wrote it or is writing
it back in that cycle. It runs in every testbench run of the final revision.

Top changes
~~~~~~~~~~~

The top changes only its ``ID`` constant to 0x50445332. The report and
retransmit payloads keep their widths, since their kind fields already hold the
new codes.

Size of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - First revision, synthesized
     - Added (estimate)
     - Final revision (estimate)
   * - ``pds_slice``
     - 21,302
     - about 1,570
     - about 22,900 (+7%)
   * - ``pds_pathmon``
     - 9,567
     - about 150
     - about 9,720 (+2%)
   * - ``pds_top``
     - 12,205
     - none
     - 12,205

The slice's addition is mostly the fast queue. Counted part by part from the
kit's Liberty areas, with every flop as its SDFHx1 scan flop, it comes to:

.. list-table::
   :header-rows: 1

   * - Part of the slice's drop
     - Cells
     - Area (um2)
   * - queue entries, 16 x 40 flops
     - 640
     - 233
   * - entry clock gates (ICGx1)
     - 16
     - 4
   * - one-hot pointers, fill count and run count
     - 42
     - 15
   * - read multiplexer and pointer logic, 40 bits of 16 ways
     - about 650
     - 60 to 80
   * - output choice, fast-queue room and run limit
     - about 100
     - about 10
   * - NACK count, threshold compare and suspect decision
     - about 60
     - about 8
   * - ``NACK_THRESHOLD`` and ``SUSPECT_COUNT`` with its incrementer
     - about 60
     - about 12
   * - total
     - about 1,570
     - 343 to 363

The multiplexer is taken as 1.5 to 2 um2 per bit for its 16 terms, their OR
tree and the select buffers. These figures are not from synthesis. The path
monitor's addition is a suspect bit in each bank queue entry, the second flag
in the update, the generator and the aging step, and the clean count's inputs,
about 17 um2. The block as a whole grows by about 6,400 cells, or 6%.
Section Floorplan sets these areas against the frozen outlines.
