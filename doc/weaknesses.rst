Known weaknesses
================

Weaknesses of the design, its bench and its flow that are known and not
fixed, found by the project's own runs, probes and reasoning. The README lists
what is closed and open; this page keeps the longer notes.

- The block misses its event-rate targets when each event's slice is drawn at
  random (``doc/interface.rst``, "Event rate"). A port waits at its head on
  one slice's full 4-entry hub queue while other slices run dry. Deeper hub
  queues narrow the gap, but 16 entries still leave a slice below 400 at
  three seeds of 20 (``runs/throughput_seeds.rst``). The workload run prints
  the rates and the top's goals judge them, so the bench's own runs pass on
  the shortfall and only the goals fail.
- Mutants that survive: at the top, two in the configuration bus
  (``pds_top_cfg``) that change nothing seen at a port; in the slice's draw at
  window 160, mutants 4, 13, 21 and 22, none proved equivalent. Mutant 4 holds
  the ACK ingress ready low for one more cycle, which the interface does not
  time. The others need states that no input reaches. The base always reaches
  the cumulative ACK and SACK bits name at most 64 PSNs past it, so the stored
  bitmap never holds a mark beyond offset 64 (``tests/test_ref.py`` checks this
  on the model), and the upper bitmap macro (offsets 128 to 159) and offsets
  65 to 127 of the lower one are only ever written with zeros. A timer run's
  eight PSNs then all lie below offset 73, and the scanner never reads the
  bit that mutant 13 inverts (99). Mutant 21 swaps the op kind in the
  rewritten-entry term of the fourth tracker entry. On an ACK that matters
  only if the newest closed request's last PSN is not next - 1, and on a
  refused transmit only if older entries are already done, which the ACK
  that made them done would have completed. Mutant 22 changes which entries
  a transmit op may move past, and a transmit op never advances the base.
  The proof cannot rule these out because it takes the macros' read data as
  free inputs.
- The bench cannot prove from the ports that a late unreachable notice really
  arrived after the reopening of its connection (case P2), and it does not
  check that pending walks are served lowest connection first. The window,
  sequence-wrap and long-request cases run on slices 1 to 3, which the slice's
  draw does not see, and every run stops at its first error.
- The bench turns the RTL's assertions on only after eight cycles of core
  reset, since gate-level runs start with every register at one. Before that
  they would judge meaningless state.
- The bench tries a ``core_rst_n`` pulse that spans no rising ``core_clk``
  edge at one phase and width only (falling 100 ps after a falling edge, 300 ps
  long), with traffic off and no AHB access in flight. An access that meets
  such a pulse is untested.
- ``test_mode`` reaches no logic inside a partition (its clock gates open on
  ``scan_en``, and every reset there is synchronous), so the scan shift
  simulation holding it at 1 tests nothing there. The comment at the slice's
  port says otherwise.
- The scan shift simulation is zero-delay and shift-only: no capture cycle, no
  timing.
- A partition's views carry its clock latency from an ideal edge at its clock
  pin, so the top's balancing leaves out the slew of the branch that drives it.
  Only the flat scripts see the difference.
- The rebuild gave the path monitor 9,505 cells at synthesis, where the
  figure recorded before it was 9,356 with the same synthesis scripts. The
  cause was not traced, so a rebuild elsewhere may not repeat every figure
  exactly.
- The fakeram macros have only a typical view, so every timing and power
  figure that involves them is an estimate.
- The route and ECO stages record their figures in the session that extracted
  the wires, and the timer there may not see that extraction. The top's third
  route recorded exactly its global route's -0.262 ns, while the same
  extraction read back as SPEF gave -0.395 ns. The run table's ``route`` and
  ``final`` rows may therefore be on estimated wires; the top's third-route row
  was read back.
- The upper bitmap macro holds only zeros under the present ACK format (Open,
  above), so the bench's window cases at offsets past 64 check zeros there.
- The ECO times the top with the scan enable free, as every flow stage does, and
  on the clean rebuild read hold at +6 ps at FF where the functional constraints
  as sign-off applies them read -7 ps on the same database and extraction (a
  scan input between two hub queues). The fix stage repairs hold under the
  sign-off constraints after the ECO, so it catches what the ECO leaves, but the
  ECO's own hold repair does not see those paths.
- On the final revision's top the fix stage's router found no access point at
  one hub queue register's scan input in each of its four fix runs
  (``runs/clean_rebuild.rst``, ``runs/routed_trim.rst``); the ECO's route
  before it had routed that pin. Why the pin lost its access points (a new hold
  buffer beside it is the likely cause) was not traced. The stage then routes
  that cell's nets again; it does not move cells. In run
  ``final-routed-trim`` the router's own count was already 178 markers at the
  end of the first iteration of the fix stage's route, before the pin was met, and ended at 164 or 165 (metal spacing, mostly
  M2, between the hub's gated clock nets and the rails), where the ECO's route
  ended at none; sign-off's routing check and DRC find none of them. 98 of the
  165 name a gated clock's root net (``clknet_0_...gclk``), and those nets carry
  the tree's non-default rule (``CTS_NDR_*``, double spacing), so the likely
  cause is that rule's spacing, which the kit's rules don't ask for; this was
  read from the marker report and the database, not confirmed marker by
  marker. A script that measured each marker of that report against the
  database's shapes gave: 163 metal spacing markers and 2 shorts; 141 of the
  spacing markers on M2, with gaps of 18 or 27 nm between the two shapes, where
  the kit's M2 spacing is 18 nm and the tree's rule asks double, each with a
  clock net of that rule among its two nets; 13 on M1; 1 on M3 not measured.
  The two shorts, on M2 near (205.3, 134.0) um, name two signal nets each
  (``net5565`` with a slew buffer's net, and ``_03008_`` with ``net5544``), but
  the written DEF has no shape of ``net5565`` inside the marker's box (its M2
  ends at x 204.597 um and starts again at 205.569 um), so they were read as
  markers of an intermediate state of the route that the last iteration
  removed, not as shorts of the written layout. The script was not kept.
  On the third clean build (run ``final-clean-signoff-2``) the fix stage
  found nothing to fix and touched no net. Its router, run all the same on the
  ECO's clean routing, counted 106 markers by 80% of its first iteration, then
  stopped on the same scan input (``g_slice[2]``, ``g_entry[1]``,
  ``value[17]``). So the router, run again over routing that it did not
  change, makes these markers and loses that pin's access points. Since
  71fd526 the stage keeps the ECO's routing when it touches nothing and the
  ECO left no marker, and the final top then signed off with no router marker.
  A fix stage that does touch nets still runs the router over the whole
  design and can meet the same thing. The first top's fix stage, which routes
  193 nets again, ended with no marker in every build.
- The ECO's retry after a pin without an access point (DRT-1231) leaves
  markers that it never repairs. The error stops ``detailed_route`` partway
  through an iteration, and the ECO then destroys the named cell's wires and
  calls ``detailed_route`` again in the same session. In the final slice's
  first ECO pass (runs ``final-clean-signoff`` and ``final-clean-signoff-2``,
  the same to the last digit) the stopped call's iteration 0 counted 468
  violations at 30% and 842 at 60%, and stopped at 70%
  (``u_pending.pending[146]``'s scan input). The second call started at
  2,712, fell to 842 by its fourth iteration, and stayed at exactly 842 for
  its last 26 iterations: 342 shorts, 240 end-of-line keep-outs and 192 metal
  spacing markers, mostly on M2 and M3 between signal nets. Every ECO pass in
  that build that did not meet the error reached no markers in three or four
  iterations (the first slice's first pass from 675, the path monitors' from
  355 and 118). The ECO's second pass routes those nets again and ends with no
  markers, so the figures are unaffected, but the first pass's iterations are
  lost: about 30 minutes in the final slice, and more than an hour in the
  first top at 66090de (run ``reset-pulse``, 651 markers after two retries).
  The fix stage had the same retry until run ``reset-pulse``, where it left
  the first top with 245 markers, 210 of them on M2 between the hub queues'
  gated clock nets and the rails, that two more routes kept to the last one.
  The fix stage now stops at the error and runs again in a new session from
  the ECO's result, with the named cell's nets routed again (``flow/fix.tcl``,
  ``flow.mk``), and that run ended with no marker in its third session. The
  ECO keeps its same-session retry, since a change to ``flow/eco.tcl`` sets
  every level's stages running again.
- The top's trunk rule (``flow/pds_top/cts.tcl``) draws M6 and M7 at 64 nm,
  twice the minimum width. The kit allows that width only on a piece at least
  641 nm long (rules M6.W.3 and M7.W.3 of its DRC deck), and where the trunk
  steps between tracks the router leaves shorter ones. The first top of run
  ``reset-pulse`` had three after its ECO (160, 304 and 316 nm on M6, on
  ``clock_trunk_1_net`` and ``clock_trunk_2_net``), and sign-off's DRC, which
  runs on a fifth of the die's windows, found two of them. The final top had
  none. The fix stage now gives such a net a copy of its rule at 96 nm on those
  layers and routes it again (``flow/fix.tcl``), and stops if a short piece is
  left after its route. The tree's own rule stays at 64 nm, since a change to
  ``cts.tcl`` sets both tops running again from their clock tree. Earlier
  builds' DRC reports showed no such marker, and their trunks were not
  searched for short pieces.
- The final top's mutant 6 survives: bit 1 of the final slice's count of
  room promised in its fast retransmit queue (``held_fast`` in
  ``pds_slice_arb``) held at 1 where it is added up. The arbiter then sees two
  or three of the queue's 16 entries fewer free, which shows only when the
  queue is within three entries of full as an op that can write it waits, and
  no bench run tells it apart. A run that holds ``rtx_req_ready`` low through
  a burst of trimmed NACKs until the queue fills would be the test for it, and
  is not written yet.
- The fix stage's leaf trim reads the top's own registers without the derates
  that the flat clock check applies, so its spread reads about 6% under the flat
  figure, and it sees only the top's own registers, not the partitions'. Its
  90 ps window left the first revision's top at 92.7 ps of flat skew at SS
  (run ``routed-trim``). On the final revision the latest registers are the
  final slices' (their new fast-retransmit queue, 563.0 ps at SS) and the
  earliest the top's own, 99.0 ps apart, 1 ps under the limit (run
  ``final-routed-trim``); the rule would need the partitions' arrivals to pad
  against them.
- Four top-level sign-off runs side by side exceed the 47 GB machine. In run
  ``final-release-signoff`` the final top's ``--record`` run and the first
  top's, each with a ``--release`` run started beside it, checked at once;
  the kernel killed the final top's routing check's router (7.8 GB
  resident, ``openroad exited with -9``), and the ``--record`` run failed on
  ``routing`` although the ``--release`` run on the same database passed it.
  Nothing in ``make`` limits the memory of the steps it runs side by side;
  ``SIGNOFF_PARALLEL`` (3) counts steps, not sign-off runs started by hand
  beside them.
