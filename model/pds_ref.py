# Pickerel-PDS reference model, at the level of ops as a slice serves them

from dataclasses import dataclass, field

# sizes
PSN_MASK = 0xFFFFFFFF
PSN_WINDOW = 160
SACK_BITS = 64
TRACKER_ENTRIES = 8
MAX_WORK_REQUESTS = 7
SEQ_MASK = 0xFFF
EPOCH_MASK = 0x3
RETRY_MAX = 15
TICK_MASK = 0xFFF
COUNTER_MASK = 0xFFFF
CONNECTIONS_PER_SLICE = 256
SLICES = 4
ENTROPY_VALUES = 4096
FAILURE_COUNT_MAX = 255
AGING_WORDS = 1024
WINDOW_UPDATE_STEP = 32

# A value blacklisted or marked suspect by a NACK is not newly presented at
# ent_data more than this many cycles after its slice serves the NACK: with no
# other reports on their way to the path monitor, and in any case
MARK_CYCLES_IDLE = 16
MARK_CYCLES = 64

# final revision
NACK_COUNT_MAX = 15
FAST_ENTRIES = 16
FAST_RUN_MAX = 16
RTX_ENTRIES = 4
# requests past the slice's queues while rtx_req_ready is low: the one the
# slice presents and two in the top's output register
PASSED_REQUESTS = 3

# transmit event fields
TX_CONN_LO = 0
TX_PSN_LO = 10
TX_FIRST = 42
TX_LAST = 43
TX_OPEN = 44
TX_PEER_LO = 45
TX_RESERVED_LO = 57

# ACK/NACK event fields
ACK_CONN_LO = 0
ACK_KIND_LO = 10
ACK_PSN_LO = 12
ACK_ENTROPY_LO = 44
ACK_SACK_LO = 60
ACK_RESERVED_LO = 124

ACK_KIND_ACK = 0
ACK_KIND_NACK = 1
ACK_KIND_TRIMMED = 2
ACK_KIND_RESERVED = 3

# retransmit request fields
RTX_CONN_LO = 0
RTX_PSN_LO = 10
RTX_KIND_LO = 42

RTX_KIND_TIMEOUT = 0
RTX_KIND_NACK = 1
RTX_KIND_WINDOW = 2
RTX_KIND_FAST = 3

# completion fields
CPL_CONN_LO = 0
CPL_SEQ_LO = 10
CPL_STATUS_LO = 22
CPL_PEER_LO = 24

CPL_OK = 0
CPL_REFUSED = 1
CPL_UNREACHABLE = 2
CPL_CLOSED = 3

# path report fields, as seen at the path monitor
RPT_CONN_LO = 0
RPT_KIND_LO = 10
RPT_ENTROPY_LO = 13
RPT_RETRY_LO = 29
RPT_EPOCH_LO = 33

RPT_KIND_NACK = 0
RPT_KIND_TIMEOUT = 1
RPT_KIND_SUSPECT = 2

# register map
BLOCK_TOP = 0
BLOCK_PATHMON = 1
BLOCK_SLICE0 = 2

REG_ID = 0x000
REG_SCRATCH = 0x004
REG_STATUS = 0x008
REG_BLACKLIST_THRESHOLD = 0x000
REG_MIN_CLEAN = 0x004
REG_RETRY_LIMIT = 0x008
REG_AGING_INTERVAL = 0x00C
REG_BLACKLIST_AGE = 0x010
REG_CLEAN_COUNT = 0x040
REG_NOTICE_COUNT = 0x044
REG_REPORT_COUNT = 0x048
REG_SWEEP_INTERVAL = 0x000
REG_RTO = 0x004
REG_EVT_COUNT = 0x040
REG_DROP_FORMAT = 0x044
REG_DROP_CLOSED = 0x048
REG_DROP_REFUSED = 0x04C
REG_DROP_ACK = 0x050
REG_LOST_WR = 0x054
REG_CPL_COUNT = 0x058
REG_RTX_COUNT = 0x05C
REG_NACK_THRESHOLD = 0x008
REG_SUSPECT_COUNT = 0x060

ID_VALUE = 0x50445331
ID_VALUE_FINAL = 0x50445332

SLICE_COUNTERS = {
    REG_EVT_COUNT: "EVT_COUNT",
    REG_DROP_FORMAT: "DROP_FORMAT",
    REG_DROP_CLOSED: "DROP_CLOSED",
    REG_DROP_REFUSED: "DROP_REFUSED",
    REG_DROP_ACK: "DROP_ACK",
    REG_LOST_WR: "LOST_WR",
    REG_CPL_COUNT: "CPL_COUNT",
    REG_RTX_COUNT: "RTX_COUNT",
}

# name: (offset, width, reset)
PATHMON_SETTINGS = {
    "BLACKLIST_THRESHOLD": (REG_BLACKLIST_THRESHOLD, 8, 8),
    "MIN_CLEAN": (REG_MIN_CLEAN, 13, 64),
    "RETRY_LIMIT": (REG_RETRY_LIMIT, 4, 7),
    "AGING_INTERVAL": (REG_AGING_INTERVAL, 16, 64),
    "BLACKLIST_AGE": (REG_BLACKLIST_AGE, 6, 16),
}
SLICE_SETTINGS = {
    "SWEEP_INTERVAL": (REG_SWEEP_INTERVAL, 16, 13),
    "RTO": (REG_RTO, 12, 2),
}

FINAL_SLICE_COUNTERS = {**SLICE_COUNTERS, REG_SUSPECT_COUNT: "SUSPECT_COUNT"}
FINAL_SLICE_SETTINGS = {**SLICE_SETTINGS, "NACK_THRESHOLD": (REG_NACK_THRESHOLD, 4, 0)}


def slice_base_address(index):
    return 0x800 + 0x400 * index


def psn_add(psn, amount):
    return (psn + amount) & PSN_MASK


def psn_offset(psn, base):
    return (psn - base) & PSN_MASK


def psn_before(a, b):
    difference = (b - a) & PSN_MASK
    return difference != 0 and difference < 0x80000000


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# payload packing

def encode_tx(conn, psn, first=False, last=False, open_flag=False, peer=0, reserved=0):
    return (
        (conn & 0x3FF) << TX_CONN_LO
        | (psn & PSN_MASK) << TX_PSN_LO
        | int(first) << TX_FIRST
        | int(last) << TX_LAST
        | int(open_flag) << TX_OPEN
        | (peer & 0xFFF) << TX_PEER_LO
        | (reserved & ((1 << 39) - 1)) << TX_RESERVED_LO
    )


def encode_ack(conn, kind, psn, entropy=0, sack=0, reserved=0):
    return (
        (conn & 0x3FF) << ACK_CONN_LO
        | (kind & 0x3) << ACK_KIND_LO
        | (psn & PSN_MASK) << ACK_PSN_LO
        | (entropy & 0xFFFF) << ACK_ENTROPY_LO
        | (sack & ((1 << SACK_BITS) - 1)) << ACK_SACK_LO
        | (reserved & 0xF) << ACK_RESERVED_LO
    )


def encode_rtx(conn, psn, kind):
    return (conn & 0x3FF) << RTX_CONN_LO | (psn & PSN_MASK) << RTX_PSN_LO | (kind & 0x3) << RTX_KIND_LO


def encode_cpl(conn, seq, status, peer):
    return (
        (conn & 0x3FF) << CPL_CONN_LO
        | (seq & SEQ_MASK) << CPL_SEQ_LO
        | (status & 0x3) << CPL_STATUS_LO
        | (peer & 0xFFF) << CPL_PEER_LO
    )


def encode_report(conn, kind, entropy=0, retry=0, epoch=0):
    return (
        (conn & 0x3FF) << RPT_CONN_LO
        | (kind & 0x7) << RPT_KIND_LO
        | (entropy & 0xFFFF) << RPT_ENTROPY_LO
        | (retry & 0xF) << RPT_RETRY_LO
        | (epoch & EPOCH_MASK) << RPT_EPOCH_LO
    )


@dataclass
class TxEvent:
    conn: int
    psn: int
    first: bool
    last: bool
    open_flag: bool
    peer: int
    reserved: int

    @classmethod
    def decode(cls, data):
        return cls(
            conn=bits(data, TX_CONN_LO, 10),
            psn=bits(data, TX_PSN_LO, 32),
            first=bool(bits(data, TX_FIRST, 1)),
            last=bool(bits(data, TX_LAST, 1)),
            open_flag=bool(bits(data, TX_OPEN, 1)),
            peer=bits(data, TX_PEER_LO, 12),
            reserved=data >> TX_RESERVED_LO,
        )


@dataclass
class AckEvent:
    conn: int
    kind: int
    psn: int
    entropy: int
    sack: int
    reserved: int

    @classmethod
    def decode(cls, data):
        return cls(
            conn=bits(data, ACK_CONN_LO, 10),
            kind=bits(data, ACK_KIND_LO, 2),
            psn=bits(data, ACK_PSN_LO, 32),
            entropy=bits(data, ACK_ENTROPY_LO, 16),
            sack=bits(data, ACK_SACK_LO, SACK_BITS),
            reserved=data >> ACK_RESERVED_LO,
        )


@dataclass
class Completion:
    conn: int
    seq: int
    status: int
    peer: int

    def encode(self):
        return encode_cpl(self.conn, self.seq, self.status, self.peer)


@dataclass
class Retransmit:
    conn: int
    psn: int
    kind: int

    def encode(self):
        return encode_rtx(self.conn, self.psn, self.kind)


@dataclass
class Report:
    conn: int
    kind: int
    entropy: int = 0
    retry: int = 0
    epoch: int = 0

    def encode(self):
        return encode_report(self.conn, self.kind, self.entropy, self.retry, self.epoch)


@dataclass
class OpResult:
    completions: list = field(default_factory=list)
    retransmits: list = field(default_factory=list)
    reports: list = field(default_factory=list)
    drop: str = ""
    waiting: bool = False


# slice state

@dataclass
class WorkRequest:
    last: int = 0
    ended: bool = False
    refused: bool = False
    has_packets: bool = False


@dataclass
class Connection:
    is_open: bool = False
    base: int = 0
    next: int = 0
    received: int = 0
    retry: int = 0
    deadline: int = 0
    peer: int = 0
    seq: int = 0
    epoch: int = 0
    tracker: list = field(default_factory=list)
    in_progress: bool = False
    latest_refused: bool = False
    nack_count: int = 0

    def outstanding(self):
        return psn_offset(self.next, self.base)

    def is_received(self, psn):
        return bool(self.received >> psn_offset(psn, self.base) & 1)


class Slice:
    def __init__(self, index, final=False):
        self.index = index
        self.final = final
        self.setting_table = FINAL_SLICE_SETTINGS if final else SLICE_SETTINGS
        self.counter_table = FINAL_SLICE_COUNTERS if final else SLICE_COUNTERS
        self.reset()

    def reset(self):
        self.connections = [Connection() for _ in range(CONNECTIONS_PER_SLICE)]
        self.settings = {name: reset for name, (_, _, reset) in self.setting_table.items()}
        self.counters = {name: 0 for name in self.counter_table.values()}
        self.pending = {}
        self.tick = 0
        self.sweep_position = 0

    def conn_number(self, entry):
        return self.index << 8 | entry

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK

    def restart_timer(self, connection):
        connection.deadline = (self.tick + self.settings["RTO"]) & TICK_MASK

    def complete(self, result, entry, status):
        connection = self.connections[entry]
        result.completions.append(Completion(self.conn_number(entry), connection.seq, status, connection.peer))
        connection.seq = (connection.seq + 1) & SEQ_MASK
        self.count("CPL_COUNT")

    def retransmit(self, result, entry, psn, kind):
        result.retransmits.append(Retransmit(self.conn_number(entry), psn, kind))
        if kind != RTX_KIND_WINDOW:
            self.count("RTX_COUNT")

    def drop(self, result, counter):
        result.drop = counter
        self.count(counter)

    def retire(self, result, entry):
        connection = self.connections[entry]
        while connection.tracker:
            head = connection.tracker[0]
            if not head.ended:
                break
            if head.has_packets and not psn_before(head.last, connection.base):
                break
            connection.tracker.pop(0)
            self.complete(result, entry, CPL_REFUSED if head.refused else CPL_OK)

    # transmit event
    def transmit(self, data):
        event = TxEvent.decode(data)
        entry = event.conn & 0xFF
        connection = self.connections[entry]
        result = OpResult()
        # Every event counts as served, dropped or not.
        self.count("EVT_COUNT")

        if event.reserved or (event.open_flag and not event.first):
            self.drop(result, "DROP_FORMAT")
            return result

        if event.open_flag and not connection.is_open:
            epoch = (connection.epoch + 1) & EPOCH_MASK
            self.connections[entry] = connection = Connection(
                is_open=True, base=event.psn, next=event.psn, peer=event.peer, epoch=epoch
            )
            self.restart_timer(connection)
        elif event.open_flag:
            self.drop(result, "DROP_FORMAT")
            return result

        if not connection.is_open:
            self.drop(result, "DROP_CLOSED")
            # A closed completion carries the peer and sequence held in the
            # context and advances the sequence like any other completion.
            if event.first:
                self.complete(result, entry, CPL_CLOSED)
            return result

        if not event.first and connection.latest_refused:
            self.drop(result, "DROP_REFUSED")
            return result

        if not event.first and not connection.in_progress:
            self.drop(result, "DROP_FORMAT")
            return result

        # A first packet that finds every tracker entry taken is lost before the
        # other refusal checks, since it could not hold its refusal anywhere.
        if event.first and len(connection.tracker) >= TRACKER_ENTRIES:
            connection.latest_refused = True
            connection.in_progress = False
            self.drop(result, "LOST_WR")
            return result

        # Outstanding work requests are the tracker entries, refused ones included.
        outside_window = psn_offset(event.psn, connection.base) >= PSN_WINDOW
        refuse = (
            event.psn != connection.next
            or outside_window
            or (event.first and len(connection.tracker) >= MAX_WORK_REQUESTS)
            or (event.first and connection.in_progress)
        )
        if refuse:
            self.refuse(result, entry, event)
            self.drop(result, "DROP_REFUSED")
            self.retire(result, entry)
            return result

        if connection.outstanding() == 0:
            self.restart_timer(connection)
        connection.next = psn_add(event.psn, 1)
        if event.first:
            connection.tracker.append(WorkRequest())
            connection.latest_refused = False
        current = connection.tracker[-1]
        current.last = event.psn
        current.has_packets = True
        current.ended = event.last
        connection.in_progress = not event.last
        return result

    def refuse(self, result, entry, event):
        connection = self.connections[entry]
        if event.first:
            # A first packet while the latest request still waits for its last
            # packet ends that request at its last recorded PSN, so it still
            # completes once acknowledged.
            if connection.in_progress:
                connection.tracker[-1].ended = True
            connection.tracker.append(WorkRequest(ended=True, refused=True))
        else:
            current = connection.tracker[-1]
            current.ended = True
            current.refused = True
        connection.in_progress = False
        connection.latest_refused = True

    # ACK and NACK events
    def acknowledge(self, data):
        event = AckEvent.decode(data)
        entry = event.conn & 0xFF
        connection = self.connections[entry]
        result = OpResult()
        self.count("EVT_COUNT")

        if event.reserved or event.kind == ACK_KIND_RESERVED:
            self.drop(result, "DROP_FORMAT")
            return result
        if not connection.is_open:
            self.drop(result, "DROP_CLOSED")
            return result
        if event.kind == ACK_KIND_ACK:
            self.cumulative_ack(result, entry, event)
        else:
            self.nack(result, entry, event)
        return result

    def cumulative_ack(self, result, entry, event):
        connection = self.connections[entry]
        base = connection.base
        outstanding = connection.outstanding()
        cumulative = event.psn

        if psn_before(connection.next, cumulative):
            self.drop(result, "DROP_ACK")
            return

        received = connection.received
        if not psn_before(cumulative, base):
            received |= (1 << psn_offset(cumulative, base)) - 1
        for bit in range(SACK_BITS):
            if event.sack >> bit & 1:
                offset = psn_offset(psn_add(cumulative, 1 + bit), base)
                if offset < outstanding:
                    received |= 1 << offset

        advance = 0
        while advance < outstanding and received >> advance & 1:
            advance += 1
        connection.received = received >> advance
        if advance == 0:
            return

        new_base = psn_add(base, advance)
        connection.base = new_base
        connection.retry = 0
        connection.nack_count = 0
        self.restart_timer(connection)
        # Reaching a multiple of 32 counts as crossing it. Otherwise a base that
        # stops on a multiple would leave up to 63 freed PSNs unreported.
        if (new_base // WINDOW_UPDATE_STEP) != (base // WINDOW_UPDATE_STEP):
            self.retransmit(result, entry, new_base, RTX_KIND_WINDOW)
        self.retire(result, entry)

    def nack(self, result, entry, event):
        connection = self.connections[entry]
        in_window = psn_offset(event.psn, connection.base) < connection.outstanding()
        if not in_window or connection.is_received(event.psn):
            self.drop(result, "DROP_ACK")
            return
        trimmed = self.final and event.kind == ACK_KIND_TRIMMED
        self.retransmit(result, entry, event.psn, RTX_KIND_FAST if trimmed else RTX_KIND_NACK)
        report_kind = RPT_KIND_NACK
        if self.final:
            count = min(connection.nack_count + 1, NACK_COUNT_MAX)
            threshold = self.settings["NACK_THRESHOLD"]
            if threshold and count >= threshold:
                report_kind = RPT_KIND_SUSPECT
                count = 0
                self.count("SUSPECT_COUNT")
            connection.nack_count = count
        result.reports.append(
            Report(self.conn_number(entry), report_kind, entropy=event.entropy, epoch=connection.epoch)
        )

    # timers
    # Ticks and deadlines are 12 bits like RTO and compare modulo 4096.
    def deadline_reached(self, connection):
        return ((self.tick - connection.deadline) & TICK_MASK) < (TICK_MASK + 1) // 2

    def timer_check(self, entry):
        connection = self.connections[entry]
        result = OpResult()
        if not connection.is_open or connection.outstanding() == 0:
            return result
        if not self.deadline_reached(connection):
            return result

        sent = 0
        for offset in range(connection.outstanding()):
            if sent == 8:
                break
            if not connection.received >> offset & 1:
                self.retransmit(result, entry, psn_add(connection.base, offset), RTX_KIND_TIMEOUT)
                sent += 1
        connection.retry = min(connection.retry + 1, RETRY_MAX)
        result.reports.append(
            Report(self.conn_number(entry), RPT_KIND_TIMEOUT, retry=connection.retry, epoch=connection.epoch)
        )
        self.restart_timer(connection)
        return result

    def sweep_step(self):
        if self.settings["SWEEP_INTERVAL"] == 0:
            return OpResult()
        result = self.timer_check(self.sweep_position)
        self.sweep_position += 1
        if self.sweep_position == CONNECTIONS_PER_SLICE:
            self.sweep_position = 0
            self.tick = (self.tick + 1) & TICK_MASK
        return result

    def advance_ticks(self, ticks):
        self.tick = (self.tick + ticks) & TICK_MASK

    # unreachable walk
    def notice(self, entry, epoch):
        # A second notice before the walk replaces the first one's open count.
        self.pending[entry] = epoch

    def walk(self):
        result = OpResult()
        if not self.pending:
            return result
        entry = min(self.pending)
        epoch = self.pending.pop(entry)
        connection = self.connections[entry]
        if not connection.is_open or connection.epoch != epoch:
            return result
        for request in connection.tracker:
            self.complete(result, entry, CPL_REFUSED if request.refused else CPL_UNREACHABLE)
        connection.tracker = []
        connection.in_progress = False
        connection.latest_refused = False
        connection.received = 0
        connection.is_open = False
        return result


# path monitor

@dataclass
class EntropyState:
    count: int = 0
    blacklisted: bool = False
    age: int = 0
    suspect: bool = False


class PathMonitor:
    def __init__(self, final=False):
        self.final = final
        self.reset()

    def reset(self):
        self.values = [EntropyState() for _ in range(ENTROPY_VALUES)]
        self.settings = {name: reset for name, (_, _, reset) in PATHMON_SETTINGS.items()}
        self.clean_count = ENTROPY_VALUES
        self.notice_count = 0
        self.report_count = 0
        self.aging_position = 0
        self.handout_position = 0
        self.handout_count = 0

    # A value is clean while it may be handed out. In the final revision a suspect
    # value is not clean, so CLEAN_COUNT and the MIN_CLEAN rule leave it out.
    def clean(self, value):
        return not value.blacklisted and not value.suspect

    def report(self, report):
        """Apply one path report and return the notices it makes, as (conn, epoch)."""
        self.report_count = (self.report_count + 1) & COUNTER_MASK
        notify = False
        suspect = self.final and report.kind == RPT_KIND_SUSPECT
        if report.kind == RPT_KIND_NACK or suspect:
            # The clean count is taken before this report's own update.
            notify = self.clean_count < self.settings["MIN_CLEAN"]
            value = self.values[report.entropy & 0xFFF]
            was_clean = self.clean(value)
            value.count = min(value.count + 1, FAILURE_COUNT_MAX)
            if suspect:
                value.suspect = True
            if not value.blacklisted and value.count >= self.settings["BLACKLIST_THRESHOLD"]:
                value.blacklisted = True
                value.age = 0
            if was_clean and not self.clean(value):
                self.clean_count -= 1
        elif report.kind == RPT_KIND_TIMEOUT:
            notify = report.retry >= self.settings["RETRY_LIMIT"]
        if not notify:
            return []
        self.notice_count = (self.notice_count + 1) & COUNTER_MASK
        return [(report.conn, report.epoch)]

    def aging_step(self):
        word = self.aging_position
        bank = word & 3
        address = word >> 2
        for part in range(4):
            value = self.values[part << 10 | address << 2 | bank]
            was_clean = self.clean(value)
            value.count >>= 1
            value.suspect = False
            if value.blacklisted:
                value.age = (value.age + 1) & 0x3F
                if value.age >= self.settings["BLACKLIST_AGE"]:
                    value.blacklisted = False
                    value.count = 0
                    value.age = 0
            if not was_clean and self.clean(value):
                self.clean_count += 1
        self.aging_position = (word + 1) % AGING_WORDS

    def aging_pass(self):
        for _ in range(AGING_WORDS):
            self.aging_step()

    def next_entropy(self):
        """Next clean value for ent_data, or None when every value is blacklisted."""
        for _ in range(ENTROPY_VALUES):
            index = self.handout_position
            self.handout_position = (index + 1) % ENTROPY_VALUES
            if self.clean(self.values[index]):
                data = (self.handout_count & 0xF) << 12 | index
                self.handout_count = (self.handout_count + 1) & 0xF
                return data
        return None


# retransmit output of the final revision

class OrderError(Exception):
    """A scenario whose output order the port rules leave to timing."""


class RetransmitOutput:
    """A slice's fast-retransmit and retransmit queues, in the order their requests leave."""

    def __init__(self):
        self.fast = []
        # one entry per op: a timer run, a NACK request or a window update
        self.entries = []
        self.fast_run = 0

    def push(self, retransmits):
        other = [item for item in retransmits if item.kind != RTX_KIND_FAST]
        self.fast += [item for item in retransmits if item.kind == RTX_KIND_FAST]
        if other:
            self.entries.append(other)

    def pending(self):
        return bool(self.fast or self.entries)

    def pull(self):
        if self.fast and (not self.entries or self.fast_run < FAST_RUN_MAX):
            self.fast_run = self.fast_run + 1 if self.entries else 0
            return self.fast.pop(0)
        self.fast_run = 0
        head = self.entries[0]
        item = head.pop(0)
        if not head:
            self.entries.pop(0)
        return item


# top level

class AhbResult:
    OKAY = "OKAY"
    ERROR = "ERROR"


class Block:
    """Pickerel-PDS as seen at its ports and registers."""

    def __init__(self, final=False):
        self.final = final
        self.slices = [Slice(index, final) for index in range(SLICES)]
        self.pathmon = PathMonitor(final)
        self.in_core_reset = False
        self.rtx_held = False
        self.reset()

    def reset(self):
        for slice_ in self.slices:
            slice_.reset()
        self.pathmon.reset()
        self.scratch = 0
        self.completions = []
        self.retransmits = []
        self.outputs = [RetransmitOutput() for _ in range(SLICES)]
        self.passed = 0
        self.held_slices = set()
        self.waiting = []

    def begin_core_reset(self):
        self.in_core_reset = True
        self.reset()

    def end_core_reset(self):
        self.in_core_reset = False

    def owner(self, conn):
        return self.slices[conn >> 8 & 3]

    def collect(self, result, slice_index):
        self.completions.extend(item.encode() for item in result.completions)
        if self.final:
            if self.rtx_held and result.retransmits:
                self.held_slices.add(slice_index)
                if len(self.held_slices) > 1:
                    raise OrderError("two slices make requests while rtx_req_ready is low, so the merge orders them")
            self.outputs[slice_index].push(result.retransmits)
            self.drain()
        else:
            self.retransmits.extend(item.encode() for item in result.retransmits)
        for report in result.reports:
            for conn, epoch in self.pathmon.report(report):
                self.owner(conn).notice(conn & 0xFF, epoch)
        return result

    def drain(self):
        for output in self.outputs:
            while output.pending() and (not self.rtx_held or self.passed < PASSED_REQUESTS):
                self.retransmits.append(output.pull().encode())
                if self.rtx_held:
                    self.passed += 1

    # rtx_req_ready held low or let go, in the final revision
    def hold_retransmits(self, held):
        assert self.final
        if held:
            self.rtx_held = True
            self.passed = 0
            self.held_slices = set()
            return OpResult()
        # Events wait only behind a full fast queue, which then sends for 16
        # cycles, while the slice serves the waiting trimmed NACKs one every two
        # cycles. Their requests therefore join the fast queue before it runs
        # dry, as long as no more than an ingress FIFO's worth wait.
        waiting, self.waiting = self.waiting, []
        if len(waiting) > 4 or any(bits(data, ACK_KIND_LO, 2) != ACK_KIND_TRIMMED for data in waiting):
            raise OrderError("more waits than a full fast queue covers, so timing decides the order")
        merged = OpResult()
        for data in waiting:
            result = self.collect(self.owner(data & 0x3FF).acknowledge(data), data >> 8 & 3)
            merged.completions += result.completions
            merged.retransmits += result.retransmits
        self.rtx_held = False
        self.drain()
        return merged

    # An ACK-port event is granted only with room for its worst case: a trimmed
    # NACK in the fast queue, any other in the retransmit queue. Events behind
    # a waiting one wait in order.
    def must_wait(self, data):
        if not (self.final and self.rtx_held):
            return False
        if self.waiting:
            return True
        output = self.outputs[data >> 8 & 3]
        if bits(data, ACK_KIND_LO, 2) == ACK_KIND_TRIMMED:
            return len(output.fast) >= FAST_ENTRIES
        return len(output.entries) >= RTX_ENTRIES

    # ports
    def send_tx(self, data):
        return self.collect(self.owner(data & 0x3FF).transmit(data), data >> 8 & 3)

    def send_ack(self, data):
        if self.must_wait(data):
            self.waiting.append(data)
            return OpResult(waiting=True)
        return self.collect(self.owner(data & 0x3FF).acknowledge(data), data >> 8 & 3)

    def timer_check(self, conn):
        return self.collect(self.owner(conn).timer_check(conn & 0xFF), conn >> 8 & 3)

    def sweep_step(self, slice_index):
        return self.collect(self.slices[slice_index].sweep_step(), slice_index)

    def pending_walks(self):
        return any(slice_.pending for slice_ in self.slices)

    def serve_walks(self):
        merged = OpResult()
        for slice_ in self.slices:
            while slice_.pending:
                result = self.collect(slice_.walk(), slice_.index)
                merged.completions += result.completions
        return merged

    # registers
    # Address bits above 12 are not decoded.
    def decode_address(self, address):
        return address >> 10 & 7, address & 0x3FC

    def ahb_read(self, address, size=2):
        if self.in_core_reset or size != 2 or address & 3:
            return AhbResult.ERROR, 0
        block, offset = self.decode_address(address)
        if block >= 6:
            return AhbResult.ERROR, 0
        return AhbResult.OKAY, self.read_register(block, offset)

    def ahb_write(self, address, data, size=2):
        if self.in_core_reset or size != 2 or address & 3:
            return AhbResult.ERROR
        block, offset = self.decode_address(address)
        if block >= 6:
            return AhbResult.ERROR
        self.write_register(block, offset, data & 0xFFFFFFFF)
        return AhbResult.OKAY

    def read_register(self, block, offset):
        if block == BLOCK_TOP:
            identity = ID_VALUE_FINAL if self.final else ID_VALUE
            return {REG_ID: identity, REG_SCRATCH: self.scratch, REG_STATUS: 1}.get(offset, 0)
        if block == BLOCK_PATHMON:
            pathmon = self.pathmon
            for name, (register, _, _) in PATHMON_SETTINGS.items():
                if offset == register:
                    return pathmon.settings[name]
            return {
                REG_CLEAN_COUNT: pathmon.clean_count,
                REG_NOTICE_COUNT: pathmon.notice_count,
                REG_REPORT_COUNT: pathmon.report_count,
            }.get(offset, 0)
        slice_ = self.slices[block - BLOCK_SLICE0]
        for name, (register, _, _) in slice_.setting_table.items():
            if offset == register:
                return slice_.settings[name]
        if offset in slice_.counter_table:
            return slice_.counters[slice_.counter_table[offset]]
        return 0

    def write_register(self, block, offset, data):
        # A setting keeps only its own field, so a wider write reads back masked.
        if block == BLOCK_TOP:
            if offset == REG_SCRATCH:
                self.scratch = data
            return
        if block == BLOCK_PATHMON:
            settings, table = self.pathmon.settings, PATHMON_SETTINGS
        else:
            slice_ = self.slices[block - BLOCK_SLICE0]
            settings, table = slice_.settings, slice_.setting_table
        for name, (register, width, _) in table.items():
            if offset == register:
                settings[name] = data & ((1 << width) - 1)
