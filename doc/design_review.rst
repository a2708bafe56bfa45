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
     - bench:retransmit (NACK latency 8 cycles, timers under a NACK storm). For the final revision, the pipeline model's final variant grants a timer check within 8 slots under a trimmed-NACK storm (:doc:`models`), and the directed case ``final_fast_run`` checks the output rule that this needs. The final revision's bench keeps the storm in bench:retransmit, with the trimmed NACKs' requests of kind 3, and its hclk_reset run holds a timer run behind a full fast queue. Both pass on the final drop's RTL (sign-off run ``final-bench`` of the final configuration: NACK and trimmed-NACK latency 9 cycles).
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
     - IR runs of each level: fed where the top's M7 straps cross their M6 pins (``signoff/feeds``), the slice measured 0.63% and the path monitor 0.73%. The top measured 2.35% (VDD, at the path monitor) against its 1.0% share, still fed over all of its M7 straps, and ``make ir-sum`` adds the levels to 2.99% (``runs/partition_feed_points.rst``). On the top's seventh route, with the partitions fed at their points and the top still fed over all of its M7 straps, not yet at assumed M8 strap points, the sum is at most 1.85% per rail (``make ir-sum``, ``runs/top_port_stages.rst``). Since ``runs/top_feed_points.rst`` the top is fed where the chip's assumed M8 straps, every 10 um per rail, cross its M7 pins: 0.97% at worst on both revisions' tops, over its share at 20 um (1.35%) and 40 um (2.93%), so the 10 um pitch is a requirement on the chip (``doc/integration.rst``).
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
     - Each partition is fed where the top's M7 straps cross its M6 pins, written from the top's layout by ``scripts/feed_points.py``, and ``scripts/ir_sum.py`` adds the levels at each instance against 3%. The top's grid has strap pairs over each partition column (``runs/top_power_grid_centre.rst``).
     - ``make ir-sum`` and the top's whole sign-off on the seventh route: at most 1.85% per rail, the top's own share met (``runs/top_port_stages.rst``). The top itself is still fed over all of its M7 straps. On the first pass's layouts the sum had reached 2.99% (``runs/partition_feed_points.rst``).
   * - F5
     - Open. The workload's throughput depended on the seed. Seeds 16 and 17 gave 398 and 395 events per kcycle for the lowest slice, because the source took the slices in turn and their shares of a port drifted. A port waits at its head on one slice's full hub queue, so a slice whose share falls behind runs dry.
     - serious
     - Not fixed in the design. The workload draws each event's slice at random, as connections spread real traffic, and the bench fails if the source has no event for a slice at its turn. Given exact shares the block takes at least 1,691 per kcycle and 422 in every slice.
     - ``make throughput-seeds`` and ``make throughput-seeds-final`` (seeds 1 to 20): 1,570 to 1,605 in all and 380 to 398 for the lowest slice, 1,556 to 1,613 and 370 to 394 in the final revision, below 1,600 and 400 (``runs/throughput_seeds.rst``).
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

Review of the final RTL drop
----------------------------

The plan of the final RTL drop, given in the sections "Final revision" of the
plan and the interface, was reviewed in the same way against the specification.
Cases were worked through the fast-retransmit queue, the NACK count, the
suspect marking, the decision latency, the event rate, the resets and the area
in the frozen outlines. The outline arithmetic of section Floorplan, the rate of
423 events per slice and kcycle (500 slots less 77 timer checks), the NACK
count's saturation and threshold rules and the new register addresses
recompute as stated. The review found three serious faults and three minor
ones. Cell areas are those of the kit's Liberty files (RVT, SS). The fixes are
now in the final revision's specification and reference model. The model's
tests, the bank bench and the pipeline model have run, and the final
revision's bench passes on its RTL (sign-off run ``final-bench``: 16 of 16
bench items). D1 is settled by the routed final slice at 53.3%.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The final slice was sized as the routed first revision plus 8% (3,583 um2, 52.6% in the 108.27 um core), because the drop's 1,500 cells are 7% of the cells. Most of them are flops, which are much larger than the slice's average cell. The 640 queue flops (SDFHx1, 0.3645 um2) take 233 um2, which is already 7.0% of the 3,318 um2. With 16 ICGx1, the 600-cell read multiplexer (NAND2 to AO222 cells) and the 250 cells of control with their 40 or so flops, the drop adds 287 to 375 um2 (8.7 to 11.3%). The final slice then sits at 53.0 to 54.3% before its share of hold and tree cells, and at 53.5 to 55.0% if that share is the 13% that routing added to the first revision. The 1.4 points of room in section Floorplan are not there, and the estimate of 22,800 cells is also above the 22,000 of the Levels table.
     - serious
     - The plan counts the drop in cell area with every flop as its scan flop (section Floorplan): 343 to 363 um2 at synthesis and 367 to 398 um2 with its tree, hold and repair cells, against 357 um2 of room at 54%, so the final slice is estimated at 54.1 to 54.6%. The queue's entries hold only ``conn[7:0]`` and the PSN (40 bits, since the PSN can't be rebuilt at the output), written by their clock gates and read through one-hot pointers. The drop's synthesis must stay within 333 um2, and the rest must come out of the first revision's 2,542 hold cells. The drop synthesized at 349.8 um2 with scan flops counted, 17 um2 over its allowance, and the Levels table now gives about 22,900 cells, but the routed final slice measured 53.3%, so the outline holds it.
     - The drop's synthesis: 22,849 cells, 349.8 um2 with scan flops counted. The final slice in the frozen core (run ``final-slice``): 49.7% placed, 53.0% after the tree and 53.3% routed after its ECO, against 54% (sign-off's goal met). An earlier trial of the drop before the D1 fix routed at 53.5% with no router marker (run ``final-slice-trial``).
   * - D2
     - Suspect values are never handed out but still count as clean for ``MIN_CLEAN``. With the reset values (``MIN_CLEAN`` 64, ``AGING_INTERVAL`` 64) and ``NACK_THRESHOLD`` at 1, let 4,032 values be blacklisted and a counted NACK arrive for each of the other 64. All 64 turn suspect and no value is handed out until aging reaches their words (up to 65,536 cycles, and for good with aging stopped). ``CLEAN_COUNT`` stays at 64, so no NACK report makes a notice. The paths have run out, but no peer is declared unreachable as the specification requires.
     - serious
     - A value is clean only with both flags clear. ``CLEAN_COUNT`` counts those values and the ``MIN_CLEAN`` rule compares with it. The bank's drop output counts a value out when an update makes it not clean, and an aging step counts back those it makes clean.
     - ``tests/test_ref.py``: the case above on the model (the second of the 64 suspect reports makes a notice, and so does every NACK report after them), and random reports, aging steps and hand-outs with the count equal to a recount. ``final_clean_count.vec`` shows it at the ports with ``MIN_CLEAN`` at 4,096. The vector, and the bench's ``blacklist`` and ``entropy`` runs with the clean count recounted, pass on the final RTL (``final-bench``).
   * - D3
     - A bank update reads its word and writes it at least two cycles later, since forwarding between back-to-back updates needs that gap. The clean-value generator can read the same word in the free cycle between. It gets the flags from before the update, the update's drop output compares only the values already queued, and the value is pushed after the drop. A value marked suspect by a NACK at cycle t can then wait in the FIFO with ``ent_ready`` low and be presented long after t + 40, although the interface says a suspect value is not handed out. The plan gives the generator's read no forwarding. The first revision's blacklisting has the same gap.
     - serious
     - The plan states that every read of a bank, the generator's included, takes the word from the op in M2 when both name the same word, and that the generator's values of a word are in the FIFO before an update that reads the word after them writes back. The first revision's bank already forwards to every read, so the first revision does not have the gap and its RTL needs no change. The final revision adds an assertion that no value enters the FIFO with either flag set.
     - ``tests/test_pathmon_forwarding.py`` on the first revision's ``pds_pathmon_bank``: generator reads one slot before and one and two slots after a report to the same word, and the bank without forwarding is caught. The final revision's assertion (``a_clean_push`` in ``pds_pathmon``) held in every final bench run (``final-bench``).
   * - D4
     - Rule 3 of the fast queue bounds the wait "while the retransmit queue holds a request", and the plan's 5-bit count runs "while the retransmit queue waits". A timer run that has sent its first request is held by the scanner. Let a run of eight start while trimmed NACKs waiting in the ACK ingress queue keep the fast queue full, with ``rtx_req_ready`` high one cycle in ten. Read as written, the count never starts, the other seven requests never leave, and the slice's timer checks, which wait for the scanner, stop for as long as the storm lasts. The pipeline model leaves out that wait, so the bound of 8 slots in R8 does not cover this case.
     - minor
     - Rule 3 counts every request of the retransmit queue until it leaves, a part-sent timer run included, so each request of a run leaves within 16 fast ones of the one before it. The plan's count runs while the retransmit queue holds an entry, and a run's entry stays at its head until the scanner has sent its last request.
     - The pipeline model's final variant, now with the timer check's wait for the scanner: a timer check is granted within 13 slots under the storm (``make model``, 10,589,736 states in 229 s), and a planted fault that stops the count while the scanner holds a run is caught as a starved timer check. ``tests/test_ref.py`` (a run whose first request has left, ahead of 200 fast requests) and ``final_fast_run.vec`` (a run with three requests sent before the storm), and the bench's ``retransmit`` run with a part-sent timer run under a trimmed-NACK storm; both pass on the final RTL (``final-bench``).
   * - D5
     - The interface allows an event to be served 64 cycles after its transfer while its slice keeps up, but says that a value marked suspect (or blacklisted) by a NACK accepted at cycle t is not presented after t + 40. A NACK served at t + 50, which that rule allows, sends its report to the path monitor about four cycles later, and until the update the value can still be loaded into ``ent_data`` (at t + 45, for example). The bound can't be met under load.
     - minor
     - The interface counts the bound from the cycle the slice serves the NACK: 16 cycles with no other reports on their way to the path monitor, 64 in any case, and 20 from the transfer with the slice and the path monitor idle. It holds for blacklistings in both revisions and for suspect marks. The plan derives 14 and 55 cycles from the report path and its queue depths.
     - bench:entropy and bench:blacklist with the bounds of the final bench's size package (``MARK_CYCLES_IDLE``, ``MARK_CYCLES``), counted from the NACK's retransmit request at the port; they pass on the final RTL (``final-bench``). The 14 and 55 cycles are derived, not measured. The first revision's bench still checks 40 cycles from the transfer in its light-load entropy run.
   * - D6
     - The next aging step at a value's word clears its suspect flag, whenever the flag was set. A value marked just before the sweep reaches its word is clean again at that step, so with ``AGING_INTERVAL`` at 64 it can be handed out about 64 cycles after the NACK that marked it, while one marked just after the step stays out for 65,536 cycles. How long a value is withheld depends on where the sweep happens to be, not on the NACKs.
     - minor
     - None to the design. The interface gives the range: the flag lasts from a few cycles, when the sweep's step at the value's word follows right after the mark, up to one aging pass (1,024 times ``AGING_INTERVAL`` cycles), and for as long as aging is stopped. A lifetime of at least one pass would need the first visit kept in the age field, which was not taken.
     - ``tests/test_ref.py`` (marked just before the step at its word, the value is clean after that step, and marked just after, it stays suspect for 1,023 more steps). bench:entropy with reports just before and just after the sweep passes the value's word, not written yet.
