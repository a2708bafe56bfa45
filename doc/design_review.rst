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
     - floorplan check (``scripts/check_floorplan.py``) at placement. The placement with the final drop's logic is not run yet. The routed first revision showed that the fix fell short (F2).
   * - R8
     - Fast retransmits in the maintenance slot starved the timer sweep and reached their decision at cycle 9 to 18.
     - serious
     - A trimmed NACK's own op makes the decision, and the final drop's queue only orders requests at the output.
     - bench:retransmit (NACK latency 8 cycles, timers under a NACK storm). For the final revision, the pipeline model's final variant grants a timer check within 8 slots under a trimmed-NACK storm (:doc:`models`), and the directed case ``final_fast_run`` checks the output rule that this needs. The final revision's bench keeps the storm in bench:retransmit, with the trimmed NACKs' requests of kind 3, and its hclk_reset run holds a timer run behind a full fast queue. The final drop's RTL is not built yet, so neither has run on it.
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
     - IR runs of each level: fed where the top's M7 straps cross their M6 pins (``signoff/feeds``), the slice measured 0.63% and the path monitor 0.73%. The top measured 2.35% (VDD, at the path monitor) against its 1.0% share, still fed over all of its M7 straps, and ``make ir-sum`` adds the levels to 2.99% (``runs/partition_feed_points.rst``). The top's own feed is not built yet (F4).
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

Faults of the first full pass
-----------------------------

Running every level through routing and sign-off for the first time exposed
six faults that the plan had not foreseen. They are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - At ``PSN_WINDOW`` 128, ``u_bitmap_hi_ram`` was held in the netlist by a keep attribute and never read, so a macro of every slice served no function.
     - serious
     - ``PSN_WINDOW`` is 160. ``u_bitmap_lo_ram`` holds offsets 0 to 127 and bits 31:0 of ``u_bitmap_hi_ram`` hold offsets 128 to 159, and the keep attributes are gone.
     - bench:window (SACK bits on both sides of offset 128, a full window of 160 with the 161st PSN refused, base advances that shift bits from the upper macro into the lower, window updates across the boundary). F6 shows that the upper macro still holds only zeros.
   * - F2
     - R7 did not hold. The routed first revision of the slice had 24,114 cells against 20,127 at synthesis, 3,348 of them hold buffers, which puts the final revision at about 57% in the 105.03 um core against 54%.
     - serious
     - The slice's core is 108.27 um (die 110.43 um). Hold buffers are cut at their cause. Scan chains are stitched after the clock tree and grouped by clock leaf, so a shift step needs a hold buffer only where a chain changes leaf, and gated branches and macros that land late are moved up the tree.
     - The slice at window 160 (runs record "The slice at window 160"): 48.7% routed, 52.6% estimated for the final revision, and 2,542 hold cells against 3,761 at window 128. The layout figures of the final drop are not yet run.
   * - F3
     - The top's sign-off on the partitions' timing views found -72 ps at SS on the path monitor's scan inputs and passed its report intake at +62 ps, where flat timing gave -193 ps and -72 ps. The views had been written without the extracted wires, so the slice's mean internal latency read 205 ps instead of 258 ps at SS. Port budgets of half the period did not match the top's measured wires, and the report path from a slice to the path monitor needs 1,263 ps at SS against the 1,176 ps period.
     - serious
     - The views are written from the extraction read back as SPEF. The top's scan ports keep a 100 ps budget in ``func``, where the chains are idle. A register stage with a two-entry skid buffer is being added on the report path at the merge's output in the top. Partition budgets come from the top's measured wires (``scripts/port_budgets.py``), and the proposed figures are not in the partitions' constraints yet.
     - Flat timing (``make flat-timing``) on the next full build, not yet run. On the first pass's databases with the new scan budget, flat setup at SS was -72 ps with 14 endpoints left, all at the report intake (``runs/views_against_flat.rst``).
   * - F4
     - The top's static drop was 2.35% on VDD at the path monitor against its 1.0% share. The solver brings a partition's current in at the centre of each M6 pin, so most of the drop lies along the path monitor's own M6 pins, and the top was fed over all of its M7 straps. R11 had not been built.
     - serious
     - Each partition is fed where the top's M7 straps cross its M6 pins, written from the top's layout by ``scripts/feed_points.py``, and ``scripts/ir_sum.py`` adds the levels at each instance against 3%. Straps over each partition's centre line in the top's grid are in progress.
     - ``make ir-sum`` and the top's whole sign-off, not yet run at the new outline. On the first pass's layouts the slice read 0.63% and the path monitor 0.73% at their feed points, and the sum reached 2.99% (``runs/partition_feed_points.rst``).
   * - F5
     - The workload's throughput depended on the seed. Seeds 16 and 17 gave 398 and 395 events per kcycle for the lowest slice, because the source took the slices in turn and their shares of a port drifted, so the figure measured the workload's shares and not the block's capacity.
     - minor
     - After each run of events the workload picks the slice that has been given the fewest, so every slice gets an even share. The bench fails if the source has no event for a slice at its turn.
     - ``make throughput-seeds`` (seeds 1 to 20): at least 1,691 per kcycle in all and 422 for the lowest slice (``runs/throughput_seeds.rst``).
   * - F6
     - Open. With the ACK format of the interface, the base always reaches the cumulative ACK, and the SACK field names only the 64 PSNs after it. No stored bitmap bit past offset 64 is ever set, so offsets 65 to 127 of ``u_bitmap_lo_ram`` and all of ``u_bitmap_hi_ram`` are written with zeros only, at any window. The macro is read and written but holds no live state, and the reason for a window of 160 in F1 does not hold.
     - serious
     - Not fixed. A SACK base offset in the ACK event (bits 127:124 are reserved) would let SACK bits land anywhere in the window, as the specification's 256-PSN bitmap implies. It changes the interface, the model, M1's alignment and the bench, and needs the customer's decision.
     - ``tests/test_ref.py`` (random ACK streams on the model never set a bit past offset 64); slice mutant 13 survives for the same reason.

Review of the revision
----------------------

The revision that followed the first full pass was reviewed in the same way,
by working concrete cases through the plan as revised. It found three serious
faults and two minor ones.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The top's die-area ceiling took the cluster's height with the 12 um column channel, but the slice rows are separated by the 24 um central channel. Two slices of 111.7 um then make the cluster 247.5 um high, and a 2:1 top of about 249.7 x 499.4 um (124,700 um2) was over the ceiling of 122,500 um2.
     - serious
     - The ceilings are derived together from the cluster, 12,500 um2 for a slice and 125,000 um2 for the top.
     - The die-area goals of the slice and the top in every whole sign-off run, not yet run at the new outlines.
   * - V2
     - At a window of 192 the final slice needed about 3,830 um2 of cells at 54%, about 2,000 hold buffers more than an outline at the ceiling holds, while the best tree trial had removed 1,436. The 64-PSN step had no basis in the RTL, whose alignment, find-first-zero and scanner take any width.
     - serious
     - ``PSN_WINDOW`` is 160 (21,302 cells at synthesis), the smallest window in the 32-PSN grain of the window updates that puts live state in both bitmap macros.
     - The slice's layout figures at its final revision (utilization at most 54%), not yet run, and bench:window (F1).
   * - V3
     - The path monitor's intake has two entries and its ready covers a one-cycle loop. With a register on both data and ready, the merge pushes one report in the cycle that the intake fills and another in the next, so one is lost. A slice's report queue fails the same way on a registered ``rpt_ready``.
     - serious
     - A register stage on a valid/ready path gets a skid buffer or intake entries for its round trip, so the report stage has a two-entry skid buffer. Notices have no ready and take plain registers.
     - bench:stall with the reports of all four slices stalled at one bank of the path monitor, being added and not yet run with the report stage.
   * - V4
     - The plan gave the window as 256 and the interface as 128. A transmit engine that kept 192 PSNs outstanding would have had its first packet at base + 192 refused, and the whole work request with it.
     - minor
     - Both documents state ``PSN_WINDOW``, which is 160.
     - bench:window (the 161st PSN refused with its request), being added.
   * - V5
     - The revision's timing note put the growth in M2 only. M1, the tightest stage, grows too, because its ``cumulative``, ``sack_on`` and forwarding-select fanouts reach 160 loads and the upper macro's outputs join its forwarding mux.
     - minor
     - M1 and M2 are timed on the window-160 synthesis before the slice is placed.
     - The slice's placed timing at window 160, not recorded yet.
