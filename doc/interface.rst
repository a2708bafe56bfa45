Pickerel-PDS interface
======================

Pickerel-PDS tracks 1,024 reliable-unordered connections. The transmit engine
reports every packet it sends, the receive parser passes on every ACK and NACK,
and the block answers with retransmit requests, window updates, completions and
clean entropy values. Software reaches configuration and status over AHB-Lite.
This document gives what is seen at the ports and registers, which is what the
testbench checks.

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
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``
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
     - 0 ACK, 1 NACK, 2 trimmed NACK (handled as a NACK in this revision), 3 reserved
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
     - 0 timer expiry, 1 NACK, 2 window update, 3 fast retransmit (final drop only)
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
the path monitor read it. ``ent_data[15:12]`` counts the values handed out and
wraps, so that successive values spread over the full 16-bit space.

Slice behaviour
---------------

Each slice serves its 256 connections through one pipeline. Every event or
maintenance operation (op) on a connection sees the results of every earlier op
on that connection. The outcomes below are those of ops in the order the slice
serves them.

Event rate
~~~~~~~~~~

A slice accepts one event every two cycles and, with its timer sweep running,
sustains at least 400 events per 1,000 cycles. When events are spread evenly
over the four slices, the block takes at least 1,600 per 1,000 cycles at its
two event ports (1,691 to 1,693 over 20 seeds of the testbench's workload, at
least 422 in every slice).

Each event port holds an event until its slice's queue in the hub has room, so
a burst to one slice also stalls the other slices' events behind it on that
port. With runs of up to four events to one slice and the slices taken in turn,
the block sustains 1,507 to 1,544 events per 1,000 cycles over the same 20
seeds (1,532 on seed 1), and the lowest slice 363 to 381.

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

A work request is outstanding from its first packet until its completion
leaves, refused ones included, and each takes one tracker entry. A refused
work request gets exactly one completion, with status 1, in its place in the
order. A request refused at its first packet takes no PSN, so the transmit
engine gives that PSN to its next packet, and the request completes as soon as
every older request has completed. A request refused part
way through completes once its packets already recorded are acknowledged.
Later packets of a refused request are dropped (rule 5) until the next
``first``.

The tracker has 8 entries per connection, so a request refused as the eighth
still gets its entry. A ``first`` that finds all 8 entries taken gets no
completion, because the transmit engine has then broken its limit twice.

ACK and NACK events
~~~~~~~~~~~~~~~~~~~

Reserved bits not zero or ``kind`` 3: dropped, counted in ``DROP_FORMAT``. On
a closed connection: dropped, counted in ``DROP_CLOSED``.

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

Path monitor behaviour
----------------------

Each of the 4,096 tracked values (index ``e[11:0]``) has a failure count, a
blacklist flag and an age. A NACK report adds one to the value's count (it stops
at 255). When the count reaches ``BLACKLIST_THRESHOLD`` the value is
blacklisted. The aging sweep steps through all values, one word of four values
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
until it is taken, so a value blacklisted by a NACK accepted at ``ack_evt`` in
cycle t is not presented after cycle t + 40.

Resets
------

A core reset (``core_rst_n`` low) clears all connection state, path monitor
state and configuration. ``tx_evt_ready`` and ``ack_evt_ready`` fall, and
every output valid falls, at the first ``core_clk`` rising edge with
``core_rst_n`` low. After release, each slice and the path monitor clear
all 256 words of each memory, one a cycle, and the event ports stay not ready
and ``ent_valid`` stays low until that has ended (about 270 cycles). All
connections are then closed. An AHB access to core registers that starts or is
in progress during a core reset ends with an ERROR response and has no effect.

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
     - cycles between aging steps (16 bits, 0 stops aging)
   * - path monitor
     - 0x410
     - ``BLACKLIST_AGE``
     - RW
     - 16
     - aging passes until a value is released (6 bits)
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
     - retransmit timeout in ticks (12 bits)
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
   * - Both event ports to one slice in one cycle
     - The slice alternates between its two ingress queues. The order is free.
   * - Reports from four slices to one path monitor bank
     - Merged round-robin, all applied. The order is free.
   * - Completions, or retransmit requests, of several slices at once
     - Merged round-robin. After a slice's result leaves, every other slice
       that has one waiting sends one before that slice sends again, so with
       all four slices waiting, a slice waits behind at most three transfers.
       While the output is not ready, the output stage holds up to three
       results already merged. They leave first, and the rule applies from
       the fourth transfer on. Results of one slice keep their order.
   * - An AHB access and a core reset
     - The access ends with ERROR and has no effect.
   * - An AHB access and an ``hclk`` reset
     - The access is abandoned. The next one waits until the core side is idle.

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
     - 0 NACK, 1 timeout, 2 suspect (final drop only), others reserved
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
