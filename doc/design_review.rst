Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: throughput under load, output-queue room,
reset and power-up states, completion order, reopening, the reset edges of the
AHB-Lite crossing, outlines, the clock trunk, window checks, the drop
measurement and register readback. A second review of the plan later added
five cases (P1 to P5), and the pipeline model added one (P6). Each row gives the failing case, its severity, the fix
now in the design, and the test or run that covers it. A covering run named
``bench:NAME`` is the top-level testbench run ``+test=NAME``. Rows whose
covering run has not been made yet say so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the timer sweep always busy, a fixed one-in-five maintenance slot held each slice to exactly 400 events per kcycle, and a burst to one slice blocked both ports and starved the others (1,592 per kcycle in all).
     - serious
     - Maintenance earns credit (one slot in five, at most eight), the sweep is paced below its share, idle slots go to maintenance, and the hub queues 4 events per slice and port.
     - bench:workload (1,641 per kcycle, lowest slice 408)
   * - R2
     - Output-queue room was checked without the ops in flight: two ACKs granted two cycles apart against the same 7 free completion entries overflowed the queue.
     - serious
     - Room for an op's worst case is reserved at grant and released at write-back.
     - bench:stall (outputs held closed under ACK, NACK and timer load; nothing lost)
   * - R3
     - The SRAMs were never cleared after reset. From all ones, the first transmit read a full tracker, the first ACK moved the base by 256 and every entropy value read as blacklisted.
     - serious
     - A clear sweep writes every address of every macro after reset, with the event ports not ready and ``ent_valid`` low until it ends.
     - bench:core_reset (event in the first ready cycle after a reset in mid-traffic). Gate simulation from all ones is not run yet.
   * - R4
     - A refused eighth work request completed ahead of the seven older ones, and a window refusal in the middle of a request gave it several error completions.
     - serious
     - A request is refused exactly once, the refusal is held in the tracker and its completion leaves in order.
     - bench:edges, bench:vec (refusal case)
   * - R5
     - Transmits of a request still queued when the walk closed the connection reopened it, so the request completed twice.
     - serious
     - Only a transmit with the open flag reopens a closed connection.
     - bench:unreachable (transmits in flight during a walk)
   * - R6
     - A write in the first cycle after ``hresetn`` was dropped with OKAY, and a short core reset during a held request let the core perform a write that the bus saw fail.
     - serious
     - ``hresetn`` is released synchronously and timed as an input. The core side accepts a request only after seeing it low since its reset, and the reset indication is held until the acknowledge falls.
     - bench:core_reset, bench:hclk_reset (an access in the first cycle after each reset)
   * - R7
     - Outlines corrected from the first synthesis would put the final revision at about 66% with scan flops and hold buffers, far over 54%.
     - serious
     - Outlines are sized for the final revision after scan and hold buffers, and scan flops are swapped in at the floorplan.
     - floorplan check (``scripts/check_floorplan.py``) at placement. The placement with the final drop's logic is not run yet.
   * - R8
     - Fast retransmits in the maintenance slot starved the timer sweep and reached their decision at cycle 9 to 18.
     - serious
     - A trimmed NACK's own op makes the decision, and the final drop's queue only orders requests at the output.
     - bench:retransmit (NACK latency 8 cycles, timers under a NACK storm). The final drop's run is not built yet.
   * - R9
     - The clock trunk with the platform's defaults took 614 to 736 ps of insertion, over the 590 ps limit.
     - serious
     - An LVT BUFx12f trunk placed by script on M7 and M6, the clock wire model set to those layers, and a 200 ps trunk budget.
     - The trunk is built as planned (``runs/top_clock_tree.rst``); the partitions' own trees took more than their share, so the top's register tree leaves the trunk early. ``scripts/flat_clock.py`` measures insertion and skew flat at every corner. On the top's second route (``runs/top_second_route.rst``) insertion is 544 ps at SS, under the limit, but skew across the hierarchy is 143 ps at SS and 108 ps at TT, over the 100 ps limit (89 ps at FF), so the finding is not closed.
   * - R10
     - Window checks made at ingress against a stale base refused a valid transmit, and a stale ACK compared unsigned marked the whole window.
     - minor
     - Checks are made in M1 against the forwarded base and next PSN, modulo 2^32.
     - bench:edges (stale ACK, transmit at the new window edge), bench:vec (back_to_back)
   * - R11
     - With every top strap taken as a feed, neither level measured the lateral drop along M6 and M7.
     - minor
     - Each level is fed where the level above joins it.
     - IR runs of each level: fed where the top's M7 straps cross their M6 pins (``signoff/feeds``), the slice measured 0.63% and the path monitor 0.73%. The top measured 2.35% (VDD, at the path monitor) against its 1.0% share, still fed over all of its M7 straps, and ``make ir-sum`` adds the levels to 2.99% (``runs/partition_feed_points.rst``).
   * - R12
     - Partition status could not be read back over the configuration bus.
     - minor
     - The configuration bus carries reads with returned data.
     - bench:registers (every partition's counters read over AHB)
   * - P1
     - A request partly sent when the walk runs had no tracker entry, and a request whose only transmit waited in a queue met the closed connection; neither completed.
     - serious
     - A request takes its tracker entry at its first packet, so the walk fails it. A first packet that meets a closed connection gets a completion with status 3.
     - bench:unreachable (4 of 10 packets sent; a first packet queued behind the walk)
   * - P2
     - A late notice for an earlier opening of a connection closed the connection after it had been reopened.
     - serious
     - The context keeps a 2-bit open count, reports and notices carry it and the walk ignores a notice whose count differs.
     - bench:unreachable (late notice). From the ports the bench cannot prove that the old notice arrived after the reopening (listed as a weakness in the README).
   * - P3
     - After an ``hresetn`` alone, the old acknowledge of a cut-short access completed the next access.
     - serious
     - The first access after ``hresetn`` waits with ``ahb_hreadyout`` low until the acknowledge, seen through a synchronizer that ``hresetn`` does not clear, is low. The crossing's address and data registers have no reset.
     - bench:hclk_reset (a one-cycle ``hresetn`` under a read at 16 clock phases, then a write)
   * - P4
     - The transmit engine was never told that the window had moved, so a request longer than the window could hang.
     - serious
     - A window update (retransmit kind 2) carries the new base whenever the base crosses a multiple of 32.
     - bench:edges (a 300-packet request sent only on window updates), bench:vec (sack_wrap)
   * - P5
     - A value queued in the clean-value FIFO and blacklisted afterwards was still handed out.
     - serious
     - A blacklisting removes matching FIFO entries. A value already presented stays until taken, bounded in the interface.
     - bench:entropy (16 trials with ``ent_ready`` low)
   * - P6
     - Found by the pipeline model: with an output queue sized for one op's worst case, an ACK in flight held the room at every slot where maintenance had credit, so a pending walk was never granted while the event FIFOs stayed full and timer checks were due.
     - serious
     - Each output queue holds two ops' worst case (completion and retransmit queues of 4 runs, report queue of 2).
     - pipeline model (``make model``, planted fault "completion queue of 3"), bench:unreachable (walk under load, 2,000-cycle bound of the bench's own)
