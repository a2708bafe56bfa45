Workload throughput at 20 seeds
===============================

The bench's sustained workload (``+test=workload``) counts the events accepted
at both event ports over a window of 10,000 core cycles and prints them per
1,000 cycles, in all and for the lowest slice. The targets are 1,600 and 400.
At seed 1 it printed 1,641 and 408, but seeds 16 and 17 gave 398 and 395 for
the lowest slice, so the figure depended on the seed.

Cause
-----

We bound counters into the slices and the hub for the measured window
(``scripts/throughput_probe.sv``, ``make throughput-seeds PROBE=1``). At seed
17, slice 3 used its 5,000 slots as follows::

    PROBE u_slice3  slots 5000  events 3967  maintenance 700 + 70 in free slots  idle 263
                    no event: 217 with hub queues and ingress FIFOs empty, 116 with one on its way,
                              0 held back by output room

The arbiter gave maintenance 770 slots, the timer sweep's pace of one check
every 13 cycles, and never held an event back for output room. Every lost slot
was a slot with no event in the slice. Its hub queues were empty because both
ports were busy with other slices. Of the cycles in which its ACK queue was
empty, the ACK port's head waited on another slice's full queue in 1,010 and
moved events to other slices in 1,312. The source never ran out of events.

The source took the slices in turn, with runs of 1 or 2 events to one
connection, so each slice's share of a port drifted by chance. A port holds
its head until the transfer (the interface requires valid and payload to
stay), so it runs at the pace of the slice with the largest share, and the
others get their share of that pace. Over the run, slice 3 at seed 17 was
given 2,442 transmit events against 2,503 for slice 1, and in the window it
took 3,957 events against 4,128. The figure measured the slice's share of the
traffic, not its capacity.

Change
------

After each run of events the workload now chooses the slice that has been
given the fewest events at both ports together. The mix is unchanged: runs of
up to 2 events to one connection, 3% loss with NACKs, SACKs behind holes, the
timer sweep at its default interval and every output always ready. The bench
also fails if the source has no event for a slice at its turn during the
window. ``+balanced=0`` restores the old order and ``+burst=N`` sets the
longest run. CI still runs seed 1 through sign-off.

Result
------

``make throughput-seeds`` (``scripts/throughput_seeds.py``, seeds 1 to 20)
printed the table below and passed. With the counters bound in, every slice of
every seed was granted exactly 4,230 events and 770 maintenance ops in its
5,000 slots, and no slot passed without an event. A single port's queue still
ran empty at times (transmit 202 to 951 cycles, ACK 522 to 1,597 cycles of
10,000, for one slice) while the slice's other queue held events.

.. list-table:: Events per 1,000 cycles
   :header-rows: 1

   * - Seed
     - All
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
   * - 1
     - 1,692
     - 423
     - 423
     - 423
     - 423
   * - 2
     - 1,692
     - 423
     - 423
     - 423
     - 423
   * - 3
     - 1,692
     - 423
     - 423
     - 423
     - 422
   * - 4
     - 1,693
     - 423
     - 423
     - 423
     - 423
   * - 5
     - 1,691
     - 422
     - 423
     - 423
     - 422
   * - 6
     - 1,691
     - 423
     - 423
     - 423
     - 422
   * - 7
     - 1,693
     - 423
     - 423
     - 423
     - 423
   * - 8
     - 1,692
     - 423
     - 423
     - 423
     - 423
   * - 9
     - 1,691
     - 422
     - 422
     - 422
     - 422
   * - 10
     - 1,691
     - 423
     - 423
     - 422
     - 423
   * - 11
     - 1,692
     - 423
     - 423
     - 423
     - 423
   * - 12
     - 1,691
     - 422
     - 422
     - 422
     - 422
   * - 13
     - 1,691
     - 422
     - 422
     - 423
     - 423
   * - 14
     - 1,691
     - 423
     - 422
     - 422
     - 422
   * - 15
     - 1,692
     - 423
     - 423
     - 423
     - 423
   * - 16
     - 1,691
     - 423
     - 422
     - 423
     - 422
   * - 17
     - 1,693
     - 423
     - 423
     - 423
     - 423
   * - 18
     - 1,691
     - 422
     - 422
     - 423
     - 422
   * - 19
     - 1,691
     - 422
     - 422
     - 422
     - 423
   * - 20
     - 1,692
     - 423
     - 422
     - 423
     - 423
   * - min
     - 1,691
     - 422
     - 422
     - 422
     - 422
   * - median
     - 1,691.5
     - 423
     - 423
     - 423
     - 423
   * - max
     - 1,693
     - 423
     - 423
     - 423
     - 423

The lowest slice of any seed took 422 events per 1,000 cycles, against 400,
which is the 6% headroom that the slowed timer sweep leaves (500 slots less
77 timer checks per 1,000 cycles).

The script fails as it should on the old order (``--plusarg +balanced=0``,
two misses, seeds 16 and 17) and on a bar that no seed meets
(``--min-slice 424``, 80 misses). ``tests/test_throughput_seeds.py`` runs it
on a stand-in bench with a slice at 399, a total below the bar and a run
without figures.

Runs of events to one slice
---------------------------

The earlier figure of 1,532 in all came from the same workload with runs of up
to 4 events to one connection, the slices taken in turn, at seed 1. The same
bench repeats it with ``+balanced=0 +burst=4``.

.. list-table:: Seed 1, and the range over seeds 1 to 20
   :header-rows: 1

   * - Order
     - Longest run
     - All, seed 1
     - Lowest slice, seed 1
     - All, 20 seeds
     - Lowest slice, 20 seeds
   * - in turn
     - 2
     - 1,641
     - 408
     - 1,623 to 1,649
     - 395 to 408
   * - in turn
     - 4
     - 1,532
     - 376
     - 1,507 to 1,544
     - 363 to 381
   * - fewest given
     - 2
     - 1,692
     - 423
     - 1,691 to 1,693
     - 422 to 423
   * - fewest given
     - 4
     - 1,689
     - 422
     - 1,688 to 1,692
     - 421 to 423

Taken in turn with runs of up to 4, slice 0 at seed 1 lost 582 slots, 464 with
nothing in its hub queues or ingress FIFOs and 118 with an event on its way,
and none to output room. The ACK port waited at its head for 3,959 cycles of
the window. With the shares kept even, runs of up to 4 still lose 0 to 13
slots per slice and seed in the same way, and every seed meets both targets.
So the block sustains its rate under runs to one slice as long as each slice
gets its share over a few runs. A source whose shares drift loses that rate
at the hub, where a port waits at its head on one full queue. Output room held
back 5 slots over the 160 slice runs with runs of up to 4, and none with runs
of up to 2.

Final revision
--------------

The final revision's bench makes one ACK-port event in ten a trimmed NACK for
an outstanding PSN. On the final RTL (``eco/rtl.patch`` and
``eco/bench.patch`` of a649ddf), ``make throughput-seeds-final`` gave every seed
from 1 to 20 between 1,690 and 1,693 events per kcycle in all and 422 or 423
for the lowest slice, the same as the first revision::

   seed  total  slice0  slice1  slice2  slice3  lowest  bench
      1   1691     422     422     422     422     422   PASS
   ...
      min    1690     422     422     422     422     422
   THROUGHPUT PASS 20 seeds, at least 1600 in all and 400 per slice

Not run
-------

The ``edges`` and ``vec`` runs of the bench fail on this branch at
``PSN_WINDOW`` 160, with or without this change: the bench model's window was
set to 160 to match the RTL, and the vectors and the long-request case still
assume 128. Coverage and mutants were not run again on the changed workload.
The 20-seed script and its counters run outside CI.

Random spread
-------------

The workload above gave each slice exactly its share, which real traffic does
not do: connections spread events over the slices, so each event's slice is in
effect drawn at random. The workload now draws every event's slice at random
with equal shares, independently at each port (``+spread=random``, the
default). A run of events to one connection goes on only while the draw
repeats its slice. ``+spread=balanced`` and ``+spread=turn`` give the two
earlier orders. The rates are no longer checked by the workload run itself but
by the top's goals, so that the shortfall below leaves every run passing for
the mutants, gate-level and coverage checks.

``make throughput-seeds`` and ``make throughput-seeds-final`` at c7d0091
(seeds 1 to 20, events per 1,000 cycles)::

   first revision   total 1,570 to 1,605 (median 1,587.5)   lowest slice 380 to 398
   final revision   total 1,556 to 1,613 (median 1,582.5)   lowest slice 370 to 394
   THROUGHPUT FAIL 76 misses over 20 seeds        (first)
   THROUGHPUT FAIL 74 misses over 20 seeds        (final)

Seed 15 of the first revision reaches 1,605 in all and seed 16 of the final
revision 1,613, but no seed of either revision has every slice at 400. The
same benches with ``--plusarg +spread=balanced`` pass at every seed, 1,691 to
1,693 in all and 422 for the lowest slice (final revision 1,690 to 1,693 and
422), as before.

With the counters bound in (``--probe``, seeds 1 to 4), every lost slot is a
slot with no event in the slice, none is held back for output room, and the
source always had an event ready::

   seed 1  lost slots (starved, arriving, blocked) per slice: 220/66/0 250/89/0 269/76/0 293/88/0
   PROBE u_tx_probe  slice 3 dry_cycles head_waiting 679 head_serving_other 1202 source_idle 0
   PROBE u_ack_probe slice 3 dry_cycles head_waiting 872 head_serving_other 1289 source_idle 0

So a slice starves while a port's head waits on another slice's full 4-entry
hub queue, or while the port serves other slices. This is the hub's
head-of-line blocking, and the goals ``bench_events_per_kcycle`` and
``bench_slice_min_events_per_kcycle`` of both tops are listed in
``signoff/pending`` with these figures.

Deeper queues alone do not mend it. Two trials on a copy of the RTL with the
hub queue made deeper, simulated only and not in the tree, gave:

.. list-table:: First revision, random spread, seeds 1 to 20
   :header-rows: 1

   * - Hub queue per slice and port
     - All
     - Lowest slice
     - Seeds with a slice below 400
   * - 4 entries (the design)
     - 1,570 to 1,605
     - 380 to 398
     - 20
   * - 8 entries
     - 1,601 to 1,644
     - 388 to 405
     - 10
   * - 16 entries
     - 1,629 to 1,658
     - 393 to 410
     - 3

Sixteen entries a queue would add about 8.6 kbit of flip-flops to the top (12
more entries of 56 and 123 bits for each slice) and still miss the slice target
at three seeds. A mend needs another way for the hub to hold events that wait
on a full queue, and a layout run of both tops. Neither was made.
