Pickerel-PDS interface
======================

Pickerel-PDS tracks 1,024 reliable-unordered connections. The transmit engine
reports every packet it sends, the receive parser passes on every ACK and NACK,
and the block answers with retransmit requests, window updates, completions and
clean entropy values. Software reaches configuration and status over AHB-Lite.
This document gives what is seen at the ports and registers, which is what the
testbench checks.

Two revisions ship. The sections up to "Where requests meet" give the first
revision, and section "Final revision" gives what the final revision changes
and adds. Everything else holds for both.

All event and result ports use valid/ready handshakes on ``core_clk``. A
transfer happens in a cycle where both valid and ready are high. Once valid is
high, the payload holds and valid stays high until the transfer. Ready may
depend on nothing but internal state, so a source may wait for ready before
raising valid.

Connections, PSNs and sizes
---------------------------

A connection number is 10 bits. Bits 9:8 select the slice that owns it and bits
7:0 its entry in that slice. PSNs are 32 bits and compare modulo 2^32: ``a`` is
before ``b`` when ``b - a``, taken as a signed 32-bit number, is positive.

Each open connection has a base (the oldest PSN not yet acknowledged) and a next
PSN (one past the newest packet recorded). The outstanding PSNs are base to
next - 1, at most ``PSN_WINDOW`` of them. ``PSN_WINDOW`` is 160 in this revision.
A SACK bitmap covers 64 PSNs, so an ACK near the end of a full window can carry
bits for PSNs that have not been sent yet. Those bits are ignored, and a PSN
sent later is outstanding like any other.

Work requests
~~~~~~~~~~~~~

The transmit engine sends a work request as one or more packets with
consecutive PSNs, marking the first and the last. Per connection it must keep at
most ``PSN_WINDOW`` PSNs and 7 work requests outstanding. Every work
request that the block accepts gets exactly one completion. Completions of one
connection leave in the order the work requests started, numbered by a 12-bit
sequence that starts at 0 when the connection opens and wraps.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, asserts asynchronously, active low
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 400 MHz (at least 120 MHz), asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - AHB-Lite reset, active low, released synchronously to ``hclk``
   * - ``tx_evt_valid``, ``tx_evt_ready``, ``tx_evt_data``
     - in
     - 96
     - transmit events
   * - ``ack_evt_valid``, ``ack_evt_ready``, ``ack_evt_data``
     - in
     - 128
     - ACK and NACK events
   * - ``rtx_req_valid``, ``rtx_req_ready``, ``rtx_req_data``
     - out
     - 64
     - retransmit requests and window updates
   * - ``ent_valid``, ``ent_ready``, ``ent_data``
     - out
     - 16
     - clean entropy values
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out
     - 64
     - completions
   * - ``ahb_*``
     - in/out
     - 32
     - AHB-Lite subordinate
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in/out
     - 24
     - scan chains

Transmit event
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``conn``
     - connection
   * - 41:10
     - ``psn``
     - the packet's PSN
   * - 42
     - ``first``
     - first packet of a work request
   * - 43
     - ``last``
     - last packet of a work request (a one-packet request sets both)
   * - 44
     - ``open``
     - opens the connection; needs ``first``
   * - 56:45
     - ``peer``
     - peer number, recorded when ``open`` is set
   * - 95:57
     - reserved
     - must be 0

ACK/NACK event
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``conn``
     - connection
   * - 11:10
     - ``kind``
     - 0 ACK, 1 NACK, 2 trimmed NACK (handled as a NACK in the first revision), 3 reserved
   * - 43:12
     - ``psn``
     - ACK: the cumulative ACK, the first PSN not received. NACK: the PSN reported lost
   * - 59:44
     - ``entropy``
     - NACK: the entropy value echoed from the lost packet
   * - 123:60
     - ``sack``
     - ACK: bit i set means PSN ``psn + 1 + i`` was received
   * - 127:124
     - reserved
     - must be 0

Retransmit request
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``conn``
     - connection
   * - 41:10
     - ``psn``
     - the PSN to send again, or for a window update the new base
   * - 43:42
     - ``kind``
     - 0 timer expiry, 1 NACK, 2 window update, 3 fast retransmit (final revision only)
   * - 63:44
     - zero
     -

Completion
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``conn``
     - connection
   * - 21:10
     - ``seq``
     - completion sequence of the connection
   * - 23:22
     - ``status``
     - 0 done, 1 refused, 2 peer unreachable, 3 connection closed
   * - 35:24
     - ``peer``
     - the connection's peer
   * - 63:36
     - zero
     -

Entropy value
~~~~~~~~~~~~~

``ent_data[11:0]`` is the index of a value whose blacklist flag was clear when
the path monitor read it. ``ent_data[15:12]`` is 0 for the first value after a
core reset and adds one for each value handed out, wrapping after 15, so that
successive values spread over the full 16-bit space.

Slice behaviour
---------------

Each slice serves its 256 connections through one pipeline. Every event or
maintenance operation (op) on a connection sees the results of every earlier op
on that connection. The outcomes below are those of ops in the order the slice
serves them.

No bound is given for the time from an op to its completion at ``cpl`` or its
request at ``rtx_req``. While the output is ready, a result waits only behind
the results that its slice has already queued and the merge's round robin
(section "Where requests meet").

Event rate
~~~~~~~~~~

A slice accepts one event every two cycles. With its timer sweep running at the
default interval it takes 422 or 423 events per 1,000 cycles while its hub
queues hold events, above its target of 400.

The block's rate is measured with both event ports valid in every cycle, every
output ready, and each event's slice drawn at random with equal shares,
independently at each port. On this spread the block takes 1,570 to 1,605
events per 1,000 cycles over seeds 1 to 20 of the testbench's workload, and the
lowest slice 380 to 398. That is below the targets of 1,600 in all and 400 in
every slice. Each event port holds its head event until that slice's queue in
the hub has room, and the hub queues 4 events per slice and port. While a port
waits on one slice's full queue, the queues of other slices can run dry, and
those slices lose slots.

The shortfall comes from the spread, not from the slices. When each slice is
given exactly its share at both ports, the block takes 1,691 to 1,693 per 1,000
cycles over the same seeds and at least 422 in every slice. Runs of events to
one slice cost more. With runs of up to four events to one slice and the
slices taken in turn, the block takes 1,507 to 1,544 (1,532 on seed 1), and
the lowest slice 363 to 381.

Transmit events
~~~~~~~~~~~~~~~

Checks are made in this order. The first that applies decides.

1. Reserved bits not zero, or ``open`` without ``first``: dropped, counted in
   ``DROP_FORMAT``.
2. ``open`` set on a closed connection: the connection opens with base =
   ``psn``, next = ``psn``, an empty bitmap and tracker, retry count 0, the
   completion sequence at 0, the peer recorded, the timer armed and its open
   count (2 bits) incremented. The event then goes on as the first packet of a
   work request.
3. ``open`` set on an open connection: dropped, counted in ``DROP_FORMAT``.
4. Connection closed: dropped and counted in ``DROP_CLOSED``. If ``first`` is
   set, a completion with status 3 (closed) leaves for that work request. It
   carries the sequence and peer held for the connection (0 and 0 for one
   never opened since reset) and advances the sequence.
5. Packet of a refused work request (not ``first``, while the latest work
   request is refused): dropped, counted in ``DROP_REFUSED``.
6. Not ``first`` while no work request is in progress: dropped, counted in
   ``DROP_FORMAT``.
7. ``first`` while all 8 tracker entries are taken: dropped, counted in
   ``LOST_WR`` (below). Its later packets fall under rule 5.
8. ``psn`` differs from next, or ``psn`` is at or beyond base +
   ``PSN_WINDOW``, or ``first`` while 7 work requests are outstanding, or
   ``first`` while the latest work request has not sent its last packet: the
   work request is refused (below), and the packet is counted in
   ``DROP_REFUSED``. In the last case the unfinished request ends at its last
   recorded PSN and completes normally.
9. Otherwise the packet is recorded: next = ``psn + 1``. If nothing was
   outstanding before it, the timer restarts. With ``first`` a work request
   starts. With ``last`` it ends at this PSN.

A work request is outstanding from its first packet until the op that
completes it (its completion may still wait for ``cpl_ready``), refused ones
included, and each takes one tracker entry. A refused work request gets
exactly one completion, with status 1, in its place in the order. A request
refused at its first packet takes no PSN, so the transmit engine gives that PSN
to its next packet, and the request completes as soon as every older request
has completed. A request refused part way through completes once its packets
already recorded are acknowledged.
Later packets of a refused request are dropped (rule 5) until the next
``first``.

The tracker has 8 entries per connection, so a request refused as the eighth
still gets its entry. A ``first`` that finds all 8 entries taken gets no
completion, because the transmit engine has then broken its limit twice.

ACK and NACK events
~~~~~~~~~~~~~~~~~~~

Reserved bits not zero or ``kind`` 3: dropped, counted in ``DROP_FORMAT``. On
a closed connection: dropped, counted in ``DROP_CLOSED``. The format check
comes first.

An ACK with cumulative PSN ``c`` is checked against the base ``b`` and next
``n`` that the slice holds when it serves it:

* ``c`` after ``n``: the ACK acknowledges a PSN never recorded. It is dropped
  and counted in ``DROP_ACK``.
* ``c`` before ``b`` (a stale ACK): no cumulative advance, but its SACK bits
  that fall between ``b`` and ``n - 1`` are applied.
* Otherwise PSNs ``b`` to ``c - 1`` are marked received, and so are the SACK
  bits that fall before ``n``.

The base then moves to the first PSN not marked received, or to ``n`` if all
are. Every work request whose last PSN is now before the base completes with
status 0 (or 1 if refused), in order. When the base moves, the retry count
returns to 0 and the timer restarts. When the base moves from ``b`` to ``b'``
and some multiple of 32 lies in ``b + 1`` to ``b'``, one window update (retransmit kind 2) carries the new base, so the transmit
engine never waits for window room that has been freed for more than 31 PSNs.

A NACK for a PSN from ``b`` to ``n - 1`` not yet marked received makes one
retransmit request of kind 1 for that PSN, and a path report with the echoed
entropy value. Any other NACK is dropped and counted in ``DROP_ACK``. A NACK
leaves the retry count and the timer alone. The SACK field of a NACK and the
entropy field of an ACK are ignored. The
NACK-to-retransmit latency, from the NACK's transfer at ``ack_evt`` to
``rtx_req_valid`` with that request, is at most 9 cycles while the slice and
the retransmit path are otherwise idle.

Timers
~~~~~~

A timer sweep visits each of the slice's connections in turn, one check every
``SWEEP_INTERVAL`` cycles, and a pass over 256 connections is one timer tick.
A slice serves one op every two cycles, so an interval of 1 acts as 2, and a
pass then takes 512 cycles when nothing else needs the slice. A check also
waits while the slice is still sending the retransmit run of an earlier
expiry, which stretches that pass.
Ticks and deadlines are 12 bits and compare modulo 4096. No ticks pass while
the sweep is stopped.
A check on an open connection with PSNs outstanding and its deadline reached
retransmits up to 8 PSNs that are not marked received, oldest first (kind 0),
increments the retry count (it stops at 15), sends a path report with the new
retry count and restarts the timer at ``RTO`` ticks from now.

Unreachable peers
~~~~~~~~~~~~~~~~~

The path monitor sends each unreachable notice to the owning slice with the
connection's open count from the report that caused it. The slice records it
in a pending bit per connection, and a walk op serves the lowest pending
connection. A second notice for a connection before its walk replaces the
stored open count. If the connection is open and its open count matches, every work
request that it holds completes, in order, with status 2 (or 1 where refused),
and the connection closes. Otherwise the notice is discarded, so that a late
notice can't close a connection that has been opened again.

No bound is given for the time from a notice to its walk. A walk needs room
in the completion queue, which transmit events and ACKs also fill, and while
events are waiting it takes a slot only with maintenance credit, which the
timer checks also spend. Pending walks are also served lowest connection first.
How long a walk waits therefore depends on the load of events and notices.

Path monitor behaviour
----------------------

Each of the 4,096 tracked values (index ``e[11:0]``) has a failure count, a
blacklist flag and an age. A NACK report adds one to the value's count (it stops
at 255). A NACK report that leaves the count at or above
``BLACKLIST_THRESHOLD`` blacklists the value, so 0 and 1 blacklist at the first
report, and a threshold written below a value's count takes effect at its next
report. The aging sweep steps through all values, one word of four values
every ``AGING_INTERVAL`` cycles. It halves each count, and increments the age
of a blacklisted value, releasing it with a count of 0 when the age reaches
``BLACKLIST_AGE``.

A timeout report whose retry count is at least ``RETRY_LIMIT``, or a NACK report
that arrives while fewer than ``MIN_CLEAN`` values are clean, makes an
unreachable notice for its connection. ``MIN_CLEAN`` is compared with the
clean count before the report's own blacklisting.

Clean values are read from the failure tables in cycles that reports and
aging leave free and queued for ``ent_data``. A value blacklisted while queued
is removed from the queue. A value already presented on ``ent_data`` stays
until it is taken.

A value blacklisted by a NACK is not newly presented on ``ent_data`` more than
16 cycles after its slice serves the NACK while no other path reports are on
their way to the path monitor, and not more than 64 cycles after it in any case.
The bound counts from the cycle the slice serves the NACK because an event may
wait up to 64 cycles to be served (section "Where requests meet"). With the
slice and the path monitor otherwise idle, a NACK is served within 4 cycles of
its transfer at ``ack_evt``, so the value is not newly presented more than 20
cycles after that transfer.

Resets
------

A core reset (``core_rst_n`` low) clears all connection state, path monitor
state and configuration. ``tx_evt_ready`` and ``ack_evt_ready`` fall, and
every output valid falls, at the first ``core_clk`` rising edge with
``core_rst_n`` low. After release, each slice and the path monitor clear
all 256 words of each memory, one a cycle, and the event ports stay not ready
and ``ent_valid`` stays low until that has ended (about 270 cycles). All
connections are then closed. A pulse that spans no ``core_clk`` rising edge is
a core reset with the same outcome, and no event port takes a transfer, and
``ent_valid`` stays low, from its fall until the clearing has ended. An AHB
access to core registers that starts or is in progress during a core reset
ends with an ERROR response and has no effect.
An access that the core finishes before its logic takes the reset, at the
third rising ``core_clk`` edge after the fall, may still end with OKAY, at most
3 ``hclk`` cycles after that edge, because the core's state reaches the AHB
side through a two-flop synchronizer. The reset then clears what the access
wrote.

A reset of ``hclk`` alone (``hresetn`` low) returns the AHB-Lite interface to
idle and leaves configuration and traffic untouched. An access may start in
the first cycle after ``hresetn`` rises. If an earlier access was cut short by
the reset, the new one waits with ``ahb_hreadyout`` low until the core side has
finished the old one, so an old acknowledge can't complete it.

Registers
---------

AHB-Lite accesses must be 32-bit (``ahb_hsize`` 2) and word aligned. Others end
with an ERROR response and no effect. ``ahb_hburst``, ``ahb_hprot`` and
``ahb_hmastlock`` are ignored. Every access crosses to the core domain, with
``ahb_hreadyout`` low until it completes. Address bits 12:10 select a block,
bits 9:2 the register. Block 6 and 7 answer ERROR. Unlisted registers read 0
and ignore writes, and so do read-only registers. A write keeps only the
register's field width. Address bits above 12 are not decoded. Counters are
16 bits, wrap, and clear on core reset. ``EVT_COUNT`` counts every event the
slice serves, dropped ones included.

.. list-table::
   :header-rows: 1

   * - Block
     - Address
     - Register
     - Access
     - Reset
     - Meaning
   * - top (0)
     - 0x000
     - ``ID``
     - RO
     - 0x50445331
     - block identity
   * - top
     - 0x004
     - ``SCRATCH``
     - RW
     - 0
     - scratch register
   * - top
     - 0x008
     - ``STATUS``
     - RO
     -
     - bit 0: event ports ready (core reset and clear sweeps ended)
   * - path monitor (1)
     - 0x400
     - ``BLACKLIST_THRESHOLD``
     - RW
     - 8
     - failure count that blacklists a value (8 bits)
   * - path monitor
     - 0x404
     - ``MIN_CLEAN``
     - RW
     - 64
     - clean values below which a NACK makes a notice (13 bits)
   * - path monitor
     - 0x408
     - ``RETRY_LIMIT``
     - RW
     - 7
     - timeout retry count that makes a notice (4 bits)
   * - path monitor
     - 0x40C
     - ``AGING_INTERVAL``
     - RW
     - 64
     - cycles between aging steps (16 bits, 0 stops aging, 1 acts as 2)
   * - path monitor
     - 0x410
     - ``BLACKLIST_AGE``
     - RW
     - 16
     - aging passes until a value is released (6 bits, 0 acts as 1)
   * - path monitor
     - 0x440
     - ``CLEAN_COUNT``
     - RO
     - 4096
     - values not blacklisted
   * - path monitor
     - 0x444
     - ``NOTICE_COUNT``
     - RO
     - 0
     - unreachable notices sent
   * - path monitor
     - 0x448
     - ``REPORT_COUNT``
     - RO
     - 0
     - path reports received
   * - slice n (2 + n)
     - 0x800 + 0x400 n
     - ``SWEEP_INTERVAL``
     - RW
     - 13
     - cycles between timer checks (16 bits, 0 stops the sweep)
   * - slice n
     - + 0x004
     - ``RTO``
     - RW
     - 2
     - retransmit timeout in ticks (12 bits). Values above 2,048 are
       forbidden, because a deadline more than 2,048 ticks ahead counts as
       reached.
   * - slice n
     - + 0x040
     - ``EVT_COUNT``
     - RO
     - 0
     - events served
   * - slice n
     - + 0x044
     - ``DROP_FORMAT``
     - RO
     - 0
     - see above
   * - slice n
     - + 0x048
     - ``DROP_CLOSED``
     - RO
     - 0
     - see above
   * - slice n
     - + 0x04C
     - ``DROP_REFUSED``
     - RO
     - 0
     - see above
   * - slice n
     - + 0x050
     - ``DROP_ACK``
     - RO
     - 0
     - see above
   * - slice n
     - + 0x054
     - ``LOST_WR``
     - RO
     - 0
     - see above
   * - slice n
     - + 0x058
     - ``CPL_COUNT``
     - RO
     - 0
     - completions sent
   * - slice n
     - + 0x05C
     - ``RTX_COUNT``
     - RO
     - 0
     - retransmit requests sent (window updates not counted)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Back-to-back events to one connection
     - Served in port order, one every two cycles, each seeing the result of
       the one before.
   * - A transmit and an ACK for one connection in the slice together
     - The order between the two ports is free. An ACK that covers a PSN whose
       transmit has not been served yet is dropped (``DROP_ACK``). Any event is
       served within 64 cycles of its transfer while its slice keeps up with
       two events in five cycles.
   * - A timer check and an event on one connection
     - The order is free. Each sees the other's result.
   * - An unreachable walk and an event on one connection
     - The order is free. Each sees the other's result.
   * - Both event ports to one slice in one cycle
     - The slice alternates between its two ingress queues. The order is free.
   * - Reports from four slices to one path monitor bank
     - Merged round-robin, all applied. The order is free.
   * - A blacklisting NACK report and the clean-value generator on one value
     - The value is not newly presented later than the bound of section "Path
       monitor behaviour", whether the generator read it before the report or
       reads it while the report is being applied. A value already presented
       stays until it is taken.
   * - Completions, or retransmit requests, of several slices at once
     - Merged round-robin. After a slice's result leaves, every other slice
       that has one waiting sends one before that slice sends again, so with
       all four slices waiting, a slice waits behind at most three transfers.
       While the output is not ready, the output stage holds up to three
       results already merged, and they leave first. The held results took
       their slices' turns when they were merged, so the round robin goes on
       from the slice after the last of them. Results of one slice keep their
       order.
   * - An AHB access and a core reset
     - The access ends with ERROR and has no effect, unless the core finished
       it before its logic took the reset (section "Resets").
   * - An AHB access and an ``hclk`` reset
     - The access is abandoned. The next one waits until the core side is idle.

Final revision
--------------

The final revision handles trimmed NACKs, which a switch sends when it has cut
a packet down to its header instead of dropping it. Their retransmits leave
through a fast-retransmit queue of 16 entries in each slice, ahead of timer
expiries. Each connection also counts its NACKs, and when the count reaches a
threshold the entropy value of the NACK that reached it is marked suspect, so
the path monitor stops handing it out for a while. Every rule of the sections
above holds in the final revision unless this section changes it.

.. list-table::
   :header-rows: 1

   * - Field
     - Code
     - Meaning in the final revision
   * - ``ack_evt_data`` ``kind``
     - 2
     - trimmed NACK
   * - ``rtx_req_data`` ``kind``
     - 3
     - fast retransmit, the request made by a trimmed NACK
   * - path report ``kind``
     - 2
     - suspect, a NACK report that also marks its entropy value suspect

Trimmed NACKs
~~~~~~~~~~~~~

A trimmed NACK is checked exactly like a NACK. On a closed connection it is
dropped and counted in ``DROP_CLOSED``. For a PSN outside base to next - 1, or
one already marked received, it is dropped and counted in ``DROP_ACK``.
Otherwise it makes one retransmit request of kind 3 for its PSN and one path
report with its echoed entropy value, and it leaves the retry count and the
timer alone. Its SACK field is ignored. A NACK (kind 1) behaves as in the first
revision, apart from the NACK count below.

The retransmit decision is made by the trimmed NACK's own op, against the base,
next PSN and bitmap that the op sees, as for any NACK. The fast-retransmit
queue only orders the requests that these ops have made. A queued request is
never checked again and never removed, so it leaves even when an ACK has since
acknowledged its PSN or a walk has closed its connection. The transmit engine
must accept such a request, as it already does for the timer runs and NACK
requests of the first revision.

Fast-retransmit queue
~~~~~~~~~~~~~~~~~~~~~

Each slice holds its kind 3 requests in a fast-retransmit queue of 16 entries.
Timer runs, NACK requests and window updates stay in the slice's retransmit
queue as in the first revision. The slice's output chooses between the two
queues by these rules:

1. Requests of one queue leave in the order their ops were served.
2. While the fast queue holds a request, its head leaves next. A timer run
   gives way between two of its requests.
3. A request of the retransmit queue waits from the op that made it until it
   leaves. Every request of a timer run counts, including those still to leave
   after the run's first requests have gone. While a request waits, at most 16
   fast requests leave in a row, and the retransmit queue's next request then
   leaves before the next fast one. A request therefore never waits behind more
   than 16 fast ones, and the requests of a run leave at least one in every 17.
4. A request that has left the queues is never overtaken. While
   ``rtx_req_ready`` stays low, the slice presents one request and the top's
   output register holds two more. With one slice active, the three oldest
   requests therefore leave first and rules 2 and 3 apply from the fourth.

Across slices the round-robin merge of section "Where requests meet" applies
unchanged.

For example, let a timer expiry make a run of eight requests while
``rtx_req_ready`` is low, and let a trimmed NACK of the same slice be served
after it. When ready rises, the first three requests of the run leave, then
the fast request, then the other five.

A trimmed NACK is served only when the fast queue has room for its request,
counting the room promised to ops in flight, and the report queue has room for
its report. It needs no room in the retransmit queue, and an ACK or a NACK
needs none in the fast queue. A trimmed NACK that finds the fast queue
full waits at the head of the slice's ACK ingress queue, and the ACK-port
events behind it wait with it, while transmit events go on. Once the hub's
queue for that slice is full too, the ACK port holds its next event for that
slice and stalls as section "Event rate" describes. No request is lost and
nothing is counted. A slice serves at most one event every two cycles and
its output passes one request a cycle, so the queue fills only while
``rtx_req_ready`` is low or other slices hold the merge.

Each trimmed NACK that passes its checks makes its own request. A second
trimmed NACK for a PSN already queued adds a second request, and both leave.

NACK count and suspect values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every connection keeps a 4-bit NACK count in its context. It counts every
NACK and every trimmed NACK that makes a retransmit request. Dropped ones do
not count. The count stops at 15, and it returns to 0 when the connection
opens, when an ACK moves the base, and when it reaches the threshold.

The threshold is the slice's ``NACK_THRESHOLD`` register. When it is not 0 and
a counted NACK brings the count to ``NACK_THRESHOLD`` or above, that NACK's
path report goes out with kind 2 (suspect) instead of kind 0 and the count
returns to 0. The suspect report carries the echoed entropy value and the open
count like a NACK report, with a retry field of 0, and ``SUSPECT_COUNT`` counts
it. With ``NACK_THRESHOLD`` at 0 no report is suspect and the count still
counts, up to 15. A threshold written below the present count makes the next
counted NACK suspect.

For example, with ``NACK_THRESHOLD`` at 3, NACKs for PSNs 10 and 11 take the
count to 2. An ACK that moves the base returns it to 0. NACKs for 12, 13 and
14 then take it to 1, 2 and 3, so the NACK for 14 sends a suspect report and
the count returns to 0.

The path monitor applies a suspect report exactly as it applies a NACK report
(the failure count, the blacklist and the ``MIN_CLEAN`` notice rule), and in
the same update it sets the value's suspect flag. A suspect value is not
handed out. A value marked while it waits to be handed out is removed like a
blacklisted one, and the bound of section "Path monitor behaviour" holds for a
suspect report as for a blacklisting. NACK reports leave the flag as it is. A
blacklisted value that is released leaves with its flag clear.

The aging step that next visits the value's word clears the flag, wherever the
sweep is when the value is marked. A value therefore stays suspect for only a
few cycles when the sweep's step at its word follows right after the mark, and
for up to one aging pass (1,024 times ``AGING_INTERVAL`` cycles, 2,048 at an
interval of 1) when the sweep has just passed it. It stays suspect for as
long as aging is stopped. For example, with ``AGING_INTERVAL`` at 64, a value
marked in the cycle before the sweep's step at its word can be handed out again
as soon as the generator next reads that word, while one marked in the cycle
after is withheld for about 65,536 cycles.

In the final revision a value is clean when it is neither blacklisted nor
suspect. ``CLEAN_COUNT`` counts those values, and the ``MIN_CLEAN`` rule
compares with that count, so suspect values never keep the rule satisfied
once every other value is blacklisted. A report that marks a value that is
already blacklisted, or blacklists one that is already suspect, leaves the
count as it is. For example, with ``MIN_CLEAN`` at 4,096 a first suspect
report makes no notice, since 4,096 values were clean before it. It leaves
4,095 clean, so the next NACK report of any kind makes a notice.

Registers of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision adds two registers to each slice and changes ``ID``.
``RTX_COUNT`` counts fast retransmit requests too, and ``CLEAN_COUNT`` counts
the values that are neither blacklisted nor suspect.

.. list-table::
   :header-rows: 1

   * - Block
     - Address
     - Register
     - Access
     - Reset
     - Meaning
   * - top (0)
     - 0x000
     - ``ID``
     - RO
     - 0x50445332
     - block identity of the final revision
   * - slice n (2 + n)
     - + 0x008
     - ``NACK_THRESHOLD``
     - RW
     - 0
     - NACK count that marks a value suspect (4 bits, 0 marks none)
   * - slice n
     - + 0x060
     - ``SUSPECT_COUNT``
     - RO
     - 0
     - suspect reports sent

Latency and rate
~~~~~~~~~~~~~~~~

A trimmed NACK is an event and takes an event slot, never a maintenance slot,
so the timer sweep and the walks keep their share. Its decision is made in its
own op, like that of any ACK, and is seen by every later op within 9 cycles of
its transfer at ``ack_evt`` without contention. With the slice and the
retransmit path otherwise idle, its request reaches ``rtx_req_valid`` within 9
cycles of that transfer, as a NACK's does.

With one ACK-port event in ten a trimmed NACK for an outstanding PSN and
``rtx_req_ready`` high, the block takes 1,556 to 1,613 events per 1,000 cycles
on the random spread of section "Event rate" over seeds 1 to 20, and the lowest
slice 370 to 394, below the targets as in the first revision. With exact
shares it takes 1,690 to 1,693 and at least 422 in every slice.

Under trimmed NACKs at 0.1 per cycle, timer expiries go on retransmitting,
because a request of the retransmit queue waits behind at most 16 fast ones. The rest of a run of eight that has started to
leave is therefore sent within 119 more transfers of the slice's output (7
times 17), and the timer checks that wait for it (section "Timers") go on
after that.

Resets in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset empties the fast-retransmit queue, and its requests are lost with
the rest of the connection state. The clear sweep returns every NACK count and
every suspect flag to 0, and ``NACK_THRESHOLD`` and ``SUSPECT_COUNT`` return to
0. A reset of ``hclk`` alone leaves the queue, the counts, the flags and both
registers untouched. An AHB access in the first cycle after either reset ends
behaves as in section "Resets", the new registers included. A trimmed NACK in
the first cycle that ``ack_evt_ready`` is high after a core reset meets a
closed connection and is counted in ``DROP_CLOSED``.

Where requests meet in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A trimmed NACK while timer runs, NACK requests or window updates wait
     - The fast request leaves first (rules 2 and 4 above), and a waiting
       request of the retransmit queue waits behind at most 16 fast ones.
   * - A trimmed NACK and a timer check on one connection
     - The order is free. Each sees the other's result. A PSN can be asked
       for by both.
   * - A trimmed NACK and a NACK for one PSN
     - Both make a request, of kind 3 and kind 1. Both are counted.
   * - A second trimmed NACK for a PSN already queued
     - A second request, and both leave. Both are counted.
   * - A trimmed NACK and the fast queue full
     - The trimmed NACK waits at the head of its ingress queue until the queue
       has room. Nothing is lost or counted.
   * - An ACK that moves the base past a queued PSN
     - The queued request still leaves. The ACK returns the NACK count to 0.
   * - A trimmed NACK and a walk of its connection
     - The order is free. Served before the walk, it makes its request, which
       leaves even though the walk then closes the connection. Served after
       it, it is dropped and counted in ``DROP_CLOSED``.
   * - A trimmed NACK on a closed connection
     - Dropped and counted in ``DROP_CLOSED``, with no request, no report and
       no change to the count.
   * - A write of ``NACK_THRESHOLD`` and a NACK in the same slice
     - The order is free. The NACK is compared with the old or the new value.
   * - A suspect report and an aging step on one value
     - Applied in the order the path monitor takes them. A report after the
       step leaves the value suspect until the next pass.
   * - A suspect report and the clean-value generator on one value
     - As for a NACK report in section "Where requests meet", with both flags.

Partition interfaces
--------------------

Inside the block, each slice sees the top's payloads with ``conn[9:8]``
removed, so every field above ``conn`` sits two bits lower (``tx_evt_data``
94 bits, ``ack_evt_data`` 126, ``rtx_req_data`` 62, ``cpl_data`` 62). The hub
removes the slice number on the way in and the merges insert it on the way out. The
hub also folds each event's reserved bits into the lowest reserved bit (the OR
of all of them, bit 55 of the slice's transmit event and bit 122 of its ACK
event) and passes zeros above it, because the slice only needs to know whether
any is set.

Path reports (``rpt_valid``, ``rpt_ready``, ``rpt_data``) run from each slice
(33 bits) through the report merge and a two-entry register stage to the path
monitor (35 bits). A report reaches the path monitor one cycle after the merge
takes it, and the stage passes one a cycle:

.. list-table::
   :header-rows: 1

   * - Bits at the path monitor
     - Field
     - Meaning
   * - 9:0
     - ``conn``
     - connection (7:0 at the slice, the merge adds 9:8)
   * - 12:10
     - ``kind``
     - 0 NACK, 1 timeout, 2 suspect (final revision only), others reserved
   * - 28:13
     - ``entropy``
     - NACK: the echoed entropy value
   * - 32:29
     - ``retry``
     - timeout: the new retry count
   * - 34:33
     - ``epoch``
     - the connection's open count

Unreachable notices (``unreach_valid``, ``unreach_conn``, ``unreach_epoch``)
are valid-only. The path monitor sends at most one a cycle, the notice router
passes it to the owning slice (``unreach_conn`` 10 bits at the path monitor,
8 at a slice), and a slice always accepts it.

The configuration bus is in the core domain. The top raises ``cfg_valid`` for
one cycle at one partition, with ``cfg_write``, ``cfg_addr`` (the register's
word address, AHB address bits 9:2) and ``cfg_wdata``. The partition answers
every request with one ``cfg_rvalid`` pulse within 4 cycles, carrying
``cfg_rdata`` for a read (0 for a write). The top has one request outstanding at
a time.
