Murphi models
=============

Two small Murphi models check the design's own protocol and pipeline. One covers
the delivery protocol for one connection as messages between the transmit engine,
the network, the peer, the slice and the path monitor. The other covers the slice
pipeline cycle by cycle: ARB, M1, M2 and WB, forwarding, the maintenance credit and
the output room reservation. Each model is cut to the smallest size at which its
requests still collide, and each checks ownership, data, order and deadlock.

``make model`` runs both with rumur, outside CI. It translates each model to C,
compiles it with ``gcc -O2 -mcx16`` and runs the verifier with four threads. A model
fails when the verifier reports an error, when it ends without its summary line, or
when it runs past 300 s. ``make -C model planted`` runs the planted faults below.
``THREADS``, ``TIME_LIMIT`` and ``BUILD`` can be set on the command line.

Delivery protocol model
-----------------------

``model/pds_protocol.m`` follows one connection through two openings. The transmit
engine starts work requests of one or two packets, keeps within the window and the
work-request limit, and reopens the connection after an unreachable or closed
completion. Packets travel through a network that reorders and loses them, and the
peer answers each one with a cumulative ACK and one SACK bit, or with a NACK for
its oldest hole. The slice serves each message as one op in the order it takes
them, with the context, bitmap and tracker rules of :doc:`interface`. The path
monitor turns a timeout report at the retry limit into an unreachable notice, and
may do the same for a NACK report (clean values running short).

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Carries
   * - transmit event
     - engine, slice
     - PSN, first, last, open
   * - packet
     - engine, peer (through the network)
     - PSN, open
   * - ACK
     - peer, slice (through the network)
     - cumulative PSN, SACK bit for the PSN after it
   * - NACK
     - peer, slice (through the network)
     - PSN of the hole
   * - retransmit request
     - slice, engine
     - PSN and kind (timer, NACK, window update)
   * - completion
     - slice, engine
     - first PSN of the work request (standing for its sequence number), status
   * - path report
     - slice, path monitor
     - kind, retry count, open count
   * - unreachable notice
     - path monitor, slice
     - open count

Every PSN is counted from the engine's next PSN, and the network and ACK bags are
kept sorted, so states that differ only by a PSN offset or by bag order are stored
once. Fields with no meaning in a state (a closed connection's base, the unused
entries of every queue) are undefined for the same reason.

A message that its receiver does not expect stops the run with an error. These are
the checks:

* The slice sees ``open`` without ``first``, ``open`` on an open connection, or a
  packet outside any work request.
* The engine gets a completion with no work request outstanding or out of order, a
  refusal although it kept its limits, a retransmit request for a PSN it did not
  send, or a window update outside its outstanding PSNs or from an earlier opening.
* A completion with status done leaves before the peer has received every packet
  of its work request.
* A notice from an earlier opening closes a reopened connection.
* The engine is beyond the window that the slice holds.
* The invariants: every acknowledged PSN was received in the current opening, the
  bitmap marks only received PSNs, and the base never passes next.

For deadlock, a ``drain`` rule runs the connection on from every state with no loss,
every message delivered and every output taken, in a fixed order of priority with
the timer last, and requires a quiet connection within 80 steps with the engine
free to send. The order it uses is one of the paths that the rules allow, so
passing shows that a quiet state is reachable from every state. Rumur's own
deadlock check runs in its ``stuck`` mode, since the completed run ends in a state
whose only rule changes nothing.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - PSN space, window, window update step
     - 16, 2, 2
     - 2^32, 256, 32
   * - work requests per opening, packets each
     - 2, 1 or 2 (4 PSNs in the first opening, 1 in the second)
     - 7 outstanding, any
   * - tracker entries
     - 3
     - 8
   * - openings
     - 2
     - open count of 2 bits
   * - retry limit, PSNs per timer retransmit
     - 2, 2
     - ``RETRY_LIMIT`` (7), 8
   * - transmit queue, network, ACK bag
     - 2, 2, 2
     -
   * - retransmit, completion, report and notice queues
     - 2, 3, 1, 1
     -

The model leaves out refusals, since the engine keeps its limits in every run (see
the findings), the open count wrapping after four openings, more than one
connection, entropy values and the path monitor's tables, the completion sequence
wrapping, and resets.

Slice pipeline model
--------------------

``model/pds_pipeline.m`` models the plan's single pipeline, section Slice pipeline
of :doc:`plan`. An op is granted in an even cycle (ARB), which reads all four
macros at the connection's address. M1 in the next cycle takes that data, or the
result held in the M2 register when the op there names the same connection. WB
writes all four macros in the odd cycle after M2 and pushes the op's outputs. The
model computes each cycle in turn and stores the state every second cycle, at the
start of an even one. Reads then happen only in ARB and writes only in WB, so each
macro sees at most one access a cycle by construction. New events, notices and
timer checks arrive between pairs of cycles. The arbiter works from registered
state, so it would see them in the same even cycle had they come in either cycle of
the pair.

The arbiter follows the plan. Maintenance ops (timer checks and unreachable walks)
earn one credit every fifth slot, up to the cap, and take a slot when they have work
and credit, or when no event wants it. Events alternate between the two ingress
FIFOs. An op is granted only when every output queue it can write has room for its
worst case, counting the room promised to the op in flight, and that room is
released at WB.

The tables are abstracted to a version number per connection for the context, the
bitmap (both macros) and the tracker. WB writes the version that its op saw plus
one. M1 gives its op the macro's version, or the M2 op's version plus one when it
forwards. At WB every earlier op on the connection has written back and no later
one has, so the op must have seen exactly the versions in the macros. This one check
covers data (each op sees the result of every earlier op on its connection),
ownership (no op writes over a result it did not see) and order (ops on a
connection write back in the order they were granted). Because the data is not
modeled, the op at WB pushes either nothing or its worst case to each queue.

The checks:

* At WB, the versions seen equal the macros' (``context read stale`` and the like).
* No push overflows a queue, the promised room and the queued outputs fit every
  queue, and only the op in flight holds room.
* Deadlock: with no new work and the outputs taken, every two cycles grant an op,
  or else write back the op in flight, or else empty the queues. Since waiting
  work, work in flight and queued outputs then fall in that order of weight, the
  slice always drains.
* Progress: with every other candidate kept busy and the outputs taken each cycle,
  an event at the head of its FIFO is granted within 9 slots, a timer check within
  16 and a walk within 11. Keeping the others busy is the worst case for the one
  that waits. The walk check adds no notices, since notices follow from the
  connection's own reports.
* Rumur's own deadlock check, in its default (stuttering) mode.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - connections
     - 2
     - 256
   * - ingress FIFO entries, per port
     - 1
     - 4
   * - worst case per op: completions (transmit, ACK, walk)
     - 1, 2, 2
     - 2, 8, 8
   * - worst case per op: retransmit requests (ACK, NACK, timer)
     - 1, 1, 2
     - 1, 1, 8
   * - worst case per op: reports (NACK, timer)
     - 1, 1
     - 1, 1
   * - completion, retransmit and report queues
     - 4, 4, 2
     - set in the RTL
   * - credit
     - one slot in five, cap 4
     - one slot in five, cap 8

The cap of eight did not fit the time limit. A run with the cap at eight and every
wait bound at 40 slots found no error (5,629,440 states, 422 s with two threads),
so it is kept out of ``make model``. The wait bounds above belong to the cap of
four and grow with the cap.

The model leaves out the op semantics, which the protocol model, the Python
reference model and the bench cover, and with them the window checks and timer
deadlines that M1 makes from forwarded data. It also leaves out the IN stage's
format checks, the clear sweep after reset, the sweep's pacing (a timer check may
be due at any time, which is harder than the design), and the hub. The final
revision's fast-retransmit queue is in its own variant, below. The environment
may take any number of outputs between two pairs of cycles, which only adds
behaviour.

Final revision variant
----------------------

``make model`` also builds ``pds_pipeline_final``, the pipeline model with its
constant ``FINAL`` set to true (the Makefile writes it to the build folder with
that one line changed). It adds the fast-retransmit queue of interface section
"Final revision" at its smallest size, with two connections, so that a trimmed
NACK can race a timer expiry and an ACK that moves the base on the same
connection or the other one.

A trimmed NACK is an event op in the ACK FIFO. It reserves one entry of the
fast queue and one report entry at grant, releases them at WB and pushes its
request, or nothing when its checks drop it. The slice's retransmit output
takes the fast queue's head first, unless ``FAST_RUN_MAX`` fast requests have
left in a row while the retransmit queue waited, in which case the retransmit
queue's head goes next. Every request in the retransmit queue waits, those of a
timer run whose first request has left included. Trimmed NACKs write the
context like every other op, so the version check covers the NACK count in the
context word.

This variant also has the retransmit scanner. A timer op that pushes its run
loads the scanner, which then holds the run until its last request has left the
retransmit queue, behind whatever was queued before it. A timer check is
granted only while the scanner is free and no timer op is in M2, as in the plan.
The model keeps the scanner as the number of requests up to the run's last one
(``run_end``), since only its end matters to the timer check.

The checks are those of the first variant, with the fast queue in the room
invariants, the overflow checks and the drain measure. The progress checks keep
the ACK FIFO busy with trimmed NACKs (the storm of design review R8), and the
timer check is also made with the transmit FIFO idle, which gives the trimmed
NACKs every event slot. In these checks the retransmit output passes one
request every two cycles, the slice's share when another slice contends for the
merge, which is the rate at which trimmed NACKs can keep the fast queue from
emptying. An event at the head of its FIFO is then granted within 5 slots and a
timer check within 13, the wait for the scanner's run included.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - fast-retransmit queue
     - 2
     - 16
   * - fast requests in a row while the retransmit queue waits
     - 2
     - 16
   * - worst case per op: fast requests, reports (trimmed NACK)
     - 1, 1
     - 1, 1

The variant leaves out walks and notices, which the final revision does not
change and the first variant checks. Its scanner holds at most the 2 requests
of the model's run, where the design's holds 8. It sends trimmed NACKs in place of NACKs,
since a NACK is served as in the first revision. It also leaves out the values
that ops compute (the NACK count, the threshold and the suspect decision, which
the reference model and the bench cover), the request that the slice presents
and the two in the top's output register, and the path monitor.

Results
-------

From one ``make model`` run (rumur 2025.02.02, gcc 12.4, four threads, 5 min 30 s in
all, on a machine shared with other runs):

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``pds_protocol``
     - 1,203,925
     - 11,282,741
     - 11 s
     - no error
   * - ``pds_pipeline``
     - 3,030,240
     - 36,176,272
     - 80 s
     - no error
   * - ``pds_pipeline_final``
     - 10,589,736
     - 113,598,273
     - 229 s
     - no error

Each model was also run with one line changed to a known fault (``make -C model
planted``). Every fault was caught within 25,000 states and a second.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Reported
   * - M1 never forwards from the M2 register
     - pipeline
     - ``context read stale``
   * - grant ignores the room promised to the op in flight
     - pipeline
     - invariant ``promised room within the queues``
   * - walks never granted
     - pipeline
     - ``slice does not drain``
   * - completion queue of 3 entries instead of 4
     - pipeline
     - ``unreachable walk starved``
   * - walk ignores the open count of the notice
     - protocol
     - ``late notice closed a reopened connection``
   * - no window updates
     - protocol
     - ``transmit engine stuck without window``
   * - the count of fast requests in a row never counts
     - pipeline, final
     - ``timer check starved``
   * - grant ignores the fast queue's room
     - pipeline, final
     - ``fast-retransmit queue overflow``
   * - a timer run held by the scanner never counts as waiting
     - pipeline, final
     - ``timer check starved``

Findings
--------

**Output queues must hold twice the largest worst case.** With a completion queue
of three entries and a worst case of two, the pipeline model found a walk that is
never granted. A notice arrives while both ingress FIFOs stay full (a transmit and
an ACK alternate) and a timer check is always due, with every completion taken
as soon as it is pushed. Whenever maintenance has credit, an ACK in flight holds
two of the three entries, so the walk has no room and the timer check takes the
slot and spends the credit. The pattern repeats, and the walk waited past every
bound tried, up to 60 slots. The rule that fixes it is that each output queue holds
the largest worst case of the ops that write it plus the largest worst case of the
one op that can be in flight beside them. The RTL meets it by storing the
completions of one op, and the retransmit requests of one timer expiry, as a single
run entry, in queues of 4 entries for completions and retransmits and 2 for
reports. The bench test for it sends a notice under sustained transmit and ACK
traffic with the sweep always due and ``cpl_ready`` high, and requires the walk's
completions within a bound.

**Maintenance waits behind walks.** A timer check waits up to 16 slots when two
walks are pending, because walks go first and each needs a credit. This is within
the plan, which only promises maintenance one slot in five.

**The protocol model needed a different deadlock check.** As first written it
checked a ``liveness`` property, which rumur proves in passes over all states after
the search, and it ran past 300 s (over 23 million states with the queue still
growing). The drain rule above replaced it, and the sizes were cut to those in the
table. With a window of 3 or 4, a PSN space of 8 let old PSNs alias new ones and
gave a false error. At the window of 2 it passes, but we keep 16, so that messages
up to 7 PSNs old can still be in flight.

**Refusals are not model-checked.** With the engine allowed one error, the drain
check stops. The engine model keeps the PSN that a refused first packet took, so
its window view never moves again. The interface has the engine reuse that PSN,
which it can only learn from the refused completion. Refusals are covered by the
directed bench runs instead.

**Fast requests must give way to the retransmit queue.** With the fast queue
always first, the final variant found a timer check that is never granted. Two
timer expiries fill the retransmit queue, and trimmed NACKs then arrive in every
slot while the output passes one request every two cycles. The fast queue never
empties, the retransmit queue never drains, and the next timer check never finds
room for its run. This is the starvation of design review R8 in another place,
so interface rule 3 (at most 16 fast requests in a row while the retransmit
queue waits) is part of the design, and the planted fault above removes it. The
directed case ``final_fast_run`` checks the rule at the ports: a held timer run
gets the output after 16 fast requests, while three more trimmed NACKs are
waiting.

**A timer run that has started still waits.** With the count of fast requests
in a row kept only while the retransmit queue holds requests beyond the
scanner's run, the final variant found the same starvation: the scanner holds
the run, the fast queue never empties, and the next timer check waits for the
scanner for ever. The interface's rule 3 therefore counts every request of a
run until it has left (design review D4), and the planted fault
``scanner_run_uncounted`` checks it.

**The final variant's bounds.** An event waits at most 5 slots and a timer
check at most 13 under the trimmed-NACK storm, the smallest bounds that pass (4
and 12 fail). The timer check's 13 include the wait for the scanner to send the
previous run, whose requests can each wait behind two fast ones. Before the
scanner was modeled they were 6 and 8. They are not comparable with the first
variant's 9 and 16, which include walks.

Decisions
---------

These rules were fixed while writing the models. They are what the models check.

* Credit is spent only when maintenance takes a slot that an event wanted. A slot
  that no event wants goes to maintenance free.
* Within maintenance, a walk goes before a timer check, and walks serve the lowest
  pending connection first.
* A notice for a connection already pending merges with it. A notice that arrives in
  the cycle a walk takes its pending bit sets the bit again.
* The two ingress FIFOs take turns after every event grant. When the FIFO whose
  turn it is has no room, the other one takes the slot and the turn stays.
* The room promised at grant is the op kind's worst case, and the whole of it is
  released at WB whatever the op pushed.
* M1 compares connections with the op in the M2 register only. The op before that
  has written back by the time the read is issued.
* A trimmed NACK reserves a fast-queue entry and a report entry, never a
  retransmit-queue entry, and is served in an event slot.
* The output counts fast requests sent in a row while the retransmit queue
  waits, and the count returns to 0 when that queue sends or empties. A timer
  run waits until its last request has left.
