# Reference model against outcomes worked out by hand from the interface specification

import pathlib
import random
import re

import pytest

import gen_cases
from pds_ref import (
    AGING_WORDS,
    AhbResult,
    Block,
    MARK_CYCLES,
    MARK_CYCLES_IDLE,
    OrderError,
    PSN_WINDOW,
    Report,
    RetransmitOutput,
    Retransmit,
    RPT_KIND_NACK,
    RPT_KIND_SUSPECT,
    RPT_KIND_TIMEOUT,
    encode_ack,
    encode_cpl,
    encode_rtx,
    encode_tx,
    psn_before,
)

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"

OK, REFUSED, UNREACHABLE, CLOSED = 0, 1, 2, 3
TIMER, NACK, WINDOW, FAST = 0, 1, 2, 3
TRIMMED = 2


@pytest.fixture
def block():
    return Block()


def tx(block, conn, psn, first=False, last=False, open_flag=False, peer=0, reserved=0):
    return block.send_tx(encode_tx(conn, psn, first, last, open_flag, peer, reserved))


def ack(block, conn, psn, sack=0, reserved=0):
    return block.send_ack(encode_ack(conn, 0, psn, sack=sack, reserved=reserved))


def nack(block, conn, psn, entropy=0, kind=1):
    return block.send_ack(encode_ack(conn, kind, psn, entropy=entropy))


def request(block, conn, first_psn, packets, open_flag=False, peer=0, last=True):
    for index in range(packets):
        tx(block, conn, first_psn + index, index == 0, last and index == packets - 1, open_flag and index == 0, peer)


def completions(result):
    return [(item.conn, item.seq, item.status, item.peer) for item in result.completions]


def retransmits(result):
    return [(item.conn, item.psn, item.kind) for item in result.retransmits]


def counters(block, slice_index=0):
    return {name: value for name, value in block.slices[slice_index].counters.items() if value}


def connection(block, conn):
    return block.slices[conn >> 8].connections[conn & 0xFF]


# layouts and PSN arithmetic

def test_psn_compare_is_modulo_2_32():
    assert psn_before(0xFFFFFFFF, 0x00000000)
    assert not psn_before(0x00000000, 0xFFFFFFFF)
    assert not psn_before(5, 5)
    assert psn_before(0, 0x7FFFFFFF)
    assert not psn_before(0, 0x80000000)


def test_field_layouts():
    assert encode_cpl(0x155, 3, UNREACHABLE, 0x0AB) == 0xAB800D55
    assert encode_rtx(0x1A7, 0x20, WINDOW) == 0x800000081A7
    assert encode_tx(0x3FF, 0, first=True, last=True, open_flag=True, peer=0xFFF) == (0xFFF << 45) | (7 << 42) | 0x3FF
    assert encode_tx(0, 0xFFFFFFFF) == 0xFFFFFFFF << 10
    assert encode_ack(0x001, 2, 0x1, entropy=0xFFFF, sack=1) == (1 << 60) | (0xFFFF << 44) | (1 << 12) | (2 << 10) | 1


# transmit rules

def test_open_records_the_first_packet(block):
    result = tx(block, 0x0A1, 100, first=True, open_flag=True, peer=7)
    state = connection(block, 0x0A1)
    assert (state.is_open, state.base, state.next, state.epoch, state.seq, state.peer) == (True, 100, 101, 1, 0, 7)
    assert not result.completions and not result.retransmits


def test_back_to_back_events_see_each_other(block):
    request(block, 0x005, 100, 4, open_flag=True, peer=0x123)
    assert completions(ack(block, 0x005, 102)) == []
    assert completions(ack(block, 0x005, 104)) == [(0x005, 0, OK, 0x123)]
    assert counters(block) == {"EVT_COUNT": 6, "CPL_COUNT": 1}


def test_ack_before_its_transmit_is_dropped(block):
    tx(block, 0x007, 10, first=True, open_flag=True, peer=1)
    assert ack(block, 0x007, 12).drop == "DROP_ACK"
    tx(block, 0x007, 11, last=True)
    assert completions(ack(block, 0x007, 12)) == [(0x007, 0, OK, 1)]


def test_ack_at_next_plus_one_is_dropped_and_changes_nothing(block):
    request(block, 0x010, 0, 5, open_flag=True)
    assert ack(block, 0x010, 6).drop == "DROP_ACK"
    assert (connection(block, 0x010).base, connection(block, 0x010).received) == (0, 0)


def test_stale_ack_applies_sack_inside_the_window(block):
    request(block, 0x011, 20, 10, open_flag=True)
    # PSN 15 + 1 + 5 = 21 and 15 + 1 + 19 = 35 (past next, ignored)
    ack(block, 0x011, 15, sack=(1 << 5) | (1 << 19))
    state = connection(block, 0x011)
    assert (state.base, state.received) == (20, 0b10)
    # bit 4 of a stale ACK at 15 is PSN 20, so the base jumps over 21 to 22
    result = ack(block, 0x011, 15, sack=1 << 4)
    assert state.base == 22 and state.received == 0
    assert completions(result) == []


def test_sack_past_next_is_ignored(block):
    request(block, 0x012, 0, 3, open_flag=True)
    ack(block, 0x012, 3, sack=(1 << 64) - 1)
    state = connection(block, 0x012)
    assert (state.base, state.next, state.received) == (3, 3, 0)


@pytest.mark.parametrize(
    "start, target, update",
    [(0, 31, None), (31, 32, 32), (32, 63, None), (63, 100, 100)],
)
def test_window_update_on_reaching_a_multiple_of_32(block, start, target, update):
    request(block, 0x013, 0, 120, open_flag=True)
    if start:
        ack(block, 0x013, start)
    expected = [] if update is None else [(0x013, update, WINDOW)]
    assert retransmits(ack(block, 0x013, target)) == expected


def test_window_update_across_the_wrap(block):
    request(block, 0x014, 0xFFFFFFF0, 20, open_flag=True)
    result = ack(block, 0x014, 0x00000002)
    assert retransmits(result) == [(0x014, 0x00000002, WINDOW)]
    assert completions(result) == []
    assert completions(ack(block, 0x014, 0x00000004)) == [(0x014, 0, OK, 0)]


def test_eighth_request_refused_ninth_lost(block):
    conn = 0x205
    tx(block, conn, 50, first=True, last=True, open_flag=True, peer=0x301)
    for psn in range(51, 57):
        tx(block, conn, psn, first=True, last=True)
    assert tx(block, conn, 57, first=True).drop == "DROP_REFUSED"
    assert tx(block, conn, 58, last=True).drop == "DROP_REFUSED"
    assert tx(block, conn, 57, first=True).drop == "LOST_WR"
    assert tx(block, conn, 58, last=True).drop == "DROP_REFUSED"
    result = ack(block, conn, 57)
    assert completions(result) == [(conn, seq, OK, 0x301) for seq in range(7)] + [(conn, 7, REFUSED, 0x301)]
    assert counters(block, 2)["LOST_WR"] == 1
    assert counters(block, 2)["DROP_REFUSED"] == 3


def test_refused_first_with_nothing_outstanding_completes_at_once(block):
    tx(block, 0x020, 0, first=True, last=True, open_flag=True)
    ack(block, 0x020, 1)
    result = tx(block, 0x020, 9, first=True)
    assert completions(result) == [(0x020, 1, REFUSED, 0)]
    assert tx(block, 0x020, 10, last=True).drop == "DROP_REFUSED"


def test_window_matches_the_interface_specification():
    text = (REPOSITORY / "doc" / "interface.rst").read_text()
    stated = re.findall(r"``PSN_WINDOW`` is (\d+)", text)
    assert stated == [str(PSN_WINDOW)]


def test_request_running_past_the_window(block):
    conn = 0x021
    request(block, conn, 0, PSN_WINDOW - 6, open_flag=True)
    request(block, conn, PSN_WINDOW - 6, 10)
    assert counters(block)["DROP_REFUSED"] == 4
    assert connection(block, conn).next == PSN_WINDOW
    assert completions(ack(block, conn, PSN_WINDOW // 2)) == []
    assert completions(ack(block, conn, PSN_WINDOW)) == [(conn, 0, OK, 0), (conn, 1, REFUSED, 0)]
    assert tx(block, conn, PSN_WINDOW, first=True, last=True).drop == ""


def test_transmit_at_the_edge_after_a_base_advance(block):
    conn = 0x022
    request(block, conn, 1000, PSN_WINDOW, open_flag=True, last=False)
    assert tx(block, conn, 1000 + PSN_WINDOW, last=True).drop == "DROP_REFUSED"


def test_transmit_at_the_edge_accepted_once_the_base_moves(block):
    conn = 0x022
    request(block, conn, 1000, PSN_WINDOW, open_flag=True, last=False)
    ack(block, conn, 1001)
    assert tx(block, conn, 1000 + PSN_WINDOW, last=True).drop == ""
    assert completions(ack(block, conn, 1001 + PSN_WINDOW)) == [(conn, 0, OK, 0)]


def test_full_window_refuses_a_first_packet_at_its_edge(block):
    conn = 0x027
    start = 0xFFFFFFF0
    request(block, conn, start, PSN_WINDOW, open_flag=True, peer=0x0EE)
    edge = (start + PSN_WINDOW) & 0xFFFFFFFF
    assert tx(block, conn, edge, first=True).drop == "DROP_REFUSED"
    assert tx(block, conn, edge + 1, last=True).drop == "DROP_REFUSED"
    result = ack(block, conn, edge)
    assert completions(result) == [(conn, 0, OK, 0x0EE), (conn, 1, REFUSED, 0x0EE)]
    assert connection(block, conn).next == edge


def test_sack_past_the_end_of_a_full_window_is_ignored(block):
    conn = 0x028
    request(block, conn, 0, PSN_WINDOW, open_flag=True)
    near_end = PSN_WINDOW - 16
    # bit 0 clear leaves PSNs near_end and near_end + 1 outstanding
    ack(block, conn, near_end, sack=((1 << 64) - 1) & ~1)
    state = connection(block, conn)
    assert (state.base, state.received) == (near_end, ((1 << 14) - 1) << 2)
    request(block, conn, PSN_WINDOW, 32)
    assert retransmits(nack(block, conn, PSN_WINDOW + 1)) == [(conn, PSN_WINDOW + 1, NACK)]
    result = ack(block, conn, near_end + 2)
    assert (state.base, state.received) == (PSN_WINDOW, 0)
    assert retransmits(result) == [(conn, PSN_WINDOW, WINDOW)]


def test_stale_sack_before_the_base_of_a_full_window_is_ignored(block):
    conn = 0x029
    request(block, conn, 0x100, PSN_WINDOW, open_flag=True)
    ack(block, conn, 0x150)
    request(block, conn, 0x100 + PSN_WINDOW, 0x50)
    state = connection(block, conn)
    assert state.outstanding() == PSN_WINDOW
    # bits 0 to 46 are PSNs 0x121 to 0x14F, before the base
    ack(block, conn, 0x120, sack=(1 << 64) - 1)
    assert (state.base, state.received) == (0x161, 0)


def test_sack_bits_across_offset_128(block):
    conn = 0x02A
    request(block, conn, 0, 32, open_flag=True)
    for first in range(32, PSN_WINDOW, 32):
        request(block, conn, first, 32)
    # bit i of an ACK at 96 names offset 97 + i, so bits 30 to 32 are offsets 127 to 129
    sack = ((1 << 64) - 1) & ~(0b111 << 30)
    result = ack(block, conn, 96, sack=sack)
    state = connection(block, conn)
    assert state.base == 96
    assert state.received == ((1 << 64) - 2) & ~(0b111 << 31)
    assert retransmits(result) == [(conn, 96, WINDOW)]
    assert retransmits(nack(block, conn, 128)) == [(conn, 128, NACK)]
    assert nack(block, conn, 126).drop == "DROP_ACK"
    assert nack(block, conn, 130).drop == "DROP_ACK"


def test_psn_161_refuses_its_request_after_160_are_recorded(block):
    conn = 0x02B
    request(block, conn, 0, 32, open_flag=True, peer=0x02B)
    for first in range(32, 128, 32):
        request(block, conn, first, 32)
    request(block, conn, 128, 40)
    assert connection(block, conn).next == PSN_WINDOW
    assert counters(block)["DROP_REFUSED"] == 8
    assert tx(block, conn, PSN_WINDOW, first=True, last=True).drop == "DROP_REFUSED"
    result = ack(block, conn, PSN_WINDOW)
    assert completions(result) == [(conn, seq, OK, 0x02B) for seq in range(4)] + [(conn, 4, REFUSED, 0x02B),
                                                                                   (conn, 5, REFUSED, 0x02B)]


def test_advance_of_130_brings_sack_bits_down_from_the_upper_offsets(block):
    conn = 0x02C
    request(block, conn, 0, PSN_WINDOW, open_flag=True)
    # an ACK at 130 names offsets 131 to 159 with bits 0 to 28, and 134 stays missing
    sack = ((1 << 29) - 1) & ~(1 << 3)
    result = ack(block, conn, 130, sack=sack)
    state = connection(block, conn)
    assert (state.base, state.received) == (130, ((1 << 29) - 1) << 1 & ~(1 << 4))
    assert retransmits(result) == [(conn, 130, WINDOW)]
    assert retransmits(nack(block, conn, 134)) == [(conn, 134, NACK)]
    assert completions(ack(block, conn, 134)) == []
    assert state.base == 134


def test_stored_bitmap_reaches_no_further_than_the_sack_field():
    # The base always reaches the cumulative ACK, and SACK bits name at most 64
    # PSNs past it, so no op can leave a mark beyond offset 64.
    generator = random.Random(160)
    block = Block()
    conn = 0x02D
    request(block, conn, 0, 1, open_flag=True)
    state = connection(block, conn)
    deepest = 0
    for _ in range(3000):
        room = PSN_WINDOW - state.outstanding()
        if room and generator.random() < 0.5:
            request(block, conn, state.next, generator.randint(1, min(room, 40)))
        else:
            cumulative = (state.base + generator.randint(-70, state.outstanding() + 2)) & 0xFFFFFFFF
            ack(block, conn, cumulative, sack=generator.getrandbits(64))
        while len(state.tracker) >= 7:
            ack(block, conn, state.next)
        assert state.received < 1 << 65
        deepest = max(deepest, state.received.bit_length() - 1)
    assert deepest == 64


def test_psn_gap_refuses_the_request_part_way(block):
    conn = 0x023
    tx(block, conn, 0, first=True, open_flag=True)
    assert tx(block, conn, 2).drop == "DROP_REFUSED"
    assert tx(block, conn, 3, last=True).drop == "DROP_REFUSED"
    assert completions(ack(block, conn, 1)) == [(conn, 0, REFUSED, 0)]


def test_first_while_the_latest_request_is_unfinished(block):
    # model decision: the unfinished request ends at its last recorded PSN
    conn = 0x024
    tx(block, conn, 0, first=True, open_flag=True)
    assert tx(block, conn, 1, first=True).drop == "DROP_REFUSED"
    assert completions(ack(block, conn, 1)) == [(conn, 0, OK, 0), (conn, 1, REFUSED, 0)]


def test_format_drops(block):
    conn = 0x025
    assert tx(block, conn, 0, first=True, reserved=1).drop == "DROP_FORMAT"
    assert tx(block, conn, 0, open_flag=True).drop == "DROP_FORMAT"
    tx(block, conn, 0, first=True, last=True, open_flag=True)
    assert tx(block, conn, 1, first=True, open_flag=True).drop == "DROP_FORMAT"
    assert tx(block, conn, 1).drop == "DROP_FORMAT"
    assert ack(block, conn, 1, reserved=8).drop == "DROP_FORMAT"
    assert nack(block, conn, 0, kind=3).drop == "DROP_FORMAT"
    assert counters(block) == {"EVT_COUNT": 7, "DROP_FORMAT": 6}


def test_closed_connection(block):
    conn = 0x026
    assert completions(tx(block, conn, 5, first=True)) == [(conn, 0, CLOSED, 0)]
    assert completions(tx(block, conn, 6, last=True)) == []
    assert completions(tx(block, conn, 7, first=True, last=True)) == [(conn, 1, CLOSED, 0)]
    assert ack(block, conn, 7).drop == "DROP_CLOSED"
    assert counters(block) == {"EVT_COUNT": 4, "DROP_CLOSED": 4, "CPL_COUNT": 2}


# NACKs

def test_nack_in_window_retransmits_and_reports(block):
    request(block, 0x3C0, 0x100, 8, open_flag=True)
    result = nack(block, 0x3C0, 0x102, entropy=0xA5A5)
    assert retransmits(result) == [(0x3C0, 0x102, NACK)]
    assert [(report.kind, report.entropy, report.epoch) for report in result.reports] == [(RPT_KIND_NACK, 0xA5A5, 1)]
    assert block.pathmon.values[0x5A5].count == 1
    assert block.pathmon.report_count == 1


def test_trimmed_nack_is_a_nack(block):
    request(block, 0x3C1, 0, 4, open_flag=True)
    assert retransmits(nack(block, 0x3C1, 3, kind=2)) == [(0x3C1, 3, NACK)]


@pytest.mark.parametrize("psn", [0x0FF, 0x104, 0x108, 0x80000100])
def test_nack_outside_the_window_or_received_is_dropped(block, psn):
    request(block, 0x3C2, 0x100, 8, open_flag=True)
    ack(block, 0x3C2, 0x100, sack=1 << 3)
    result = nack(block, 0x3C2, psn)
    assert result.drop == "DROP_ACK" and not result.retransmits and not result.reports


# timers

def test_timer_waits_for_its_deadline(block):
    request(block, 0x030, 0, 2, open_flag=True)
    slice_ = block.slices[0]
    slice_.advance_ticks(1)
    assert retransmits(block.timer_check(0x030)) == []
    slice_.advance_ticks(1)
    assert retransmits(block.timer_check(0x030)) == [(0x030, 0, TIMER), (0x030, 1, TIMER)]


def test_timer_sends_the_oldest_eight_unreceived(block):
    request(block, 0x031, 0, 12, open_flag=True)
    ack(block, 0x031, 0, sack=(1 << 0) | (1 << 3))
    block.slices[0].advance_ticks(2)
    result = block.timer_check(0x031)
    assert [psn for _, psn, _ in retransmits(result)] == [0, 2, 3, 5, 6, 7, 8, 9]
    assert [(report.kind, report.retry) for report in result.reports] == [(RPT_KIND_TIMEOUT, 1)]
    assert connection(block, 0x031).deadline == 4
    assert counters(block)["RTX_COUNT"] == 8


def test_retry_stops_at_15_and_clears_when_the_base_moves(block):
    block.pathmon.settings["RETRY_LIMIT"] = 15
    request(block, 0x032, 0, 2, open_flag=True)
    for _ in range(20):
        block.slices[0].advance_ticks(2)
        block.timer_check(0x032)
    assert connection(block, 0x032).retry == 15
    ack(block, 0x032, 1)
    assert connection(block, 0x032).retry == 0


def test_timer_check_and_ack_in_either_order(block):
    request(block, 0x033, 0, 4, open_flag=True)
    block.slices[0].advance_ticks(2)
    other = Block()
    request(other, 0x033, 0, 4, open_flag=True)
    other.slices[0].advance_ticks(2)

    assert completions(ack(block, 0x033, 4)) == [(0x033, 0, OK, 0)]
    assert retransmits(block.timer_check(0x033)) == []

    assert len(retransmits(other.timer_check(0x033))) == 4
    assert completions(ack(other, 0x033, 4)) == [(0x033, 0, OK, 0)]
    assert connection(other, 0x033).retry == 0


# unreachable peers

def test_timeout_at_the_retry_limit_walks_the_tracker(block):
    block.ahb_write(0x408, 1)
    conn = 0x2AA
    request(block, conn, 0, 2, open_flag=True, peer=0x0CD)
    tx(block, conn, 9, first=True)
    tx(block, conn, 2, first=True)
    block.slices[2].advance_ticks(2)
    block.timer_check(conn)
    assert block.pending_walks()
    result = block.serve_walks()
    assert completions(result) == [(conn, 0, UNREACHABLE, 0x0CD), (conn, 1, REFUSED, 0x0CD), (conn, 2, UNREACHABLE, 0x0CD)]
    assert not connection(block, conn).is_open
    assert block.pathmon.notice_count == 1
    assert completions(tx(block, conn, 3, first=True)) == [(conn, 3, CLOSED, 0x0CD)]


def test_nack_below_min_clean_makes_a_notice(block):
    block.ahb_write(0x404, 4097)
    request(block, 0x155, 7000, 3, open_flag=True, peer=0x0AB)
    nack(block, 0x155, 7001, entropy=0x777)
    assert completions(block.serve_walks()) == [(0x155, 0, UNREACHABLE, 0x0AB)]


def test_min_clean_compares_the_count_before_the_report(block):
    block.ahb_write(0x400, 1)
    block.ahb_write(0x404, 4095)
    notices = [block.pathmon.report(Report(0x001, RPT_KIND_NACK, entropy=value)) for value in range(3)]
    assert notices == [[], [], [(0x001, 0)]]
    assert block.pathmon.clean_count == 4093


def test_late_notice_after_reopen_is_discarded(block):
    conn = 0x042
    request(block, conn, 0, 2, open_flag=True)
    slice_ = block.slices[0]
    slice_.notice(conn, 1)
    assert completions(slice_.walk()) == [(conn, 0, UNREACHABLE, 0)]
    tx(block, conn, 50, first=True, last=True, open_flag=True)
    slice_.notice(conn, 1)
    assert completions(slice_.walk()) == []
    assert connection(block, conn).is_open and connection(block, conn).seq == 0
    slice_.notice(conn, 2)
    assert completions(slice_.walk()) == [(conn, 0, UNREACHABLE, 0)]


def test_open_count_wraps_after_four_opens(block):
    conn = 0x043
    epochs = []
    for _ in range(5):
        tx(block, conn, 0, first=True, last=True, open_flag=True)
        epochs.append(connection(block, conn).epoch)
        block.slices[0].notice(conn, epochs[-1])
        block.slices[0].walk()
    assert epochs == [1, 2, 3, 0, 1]


def test_walk_serves_the_lowest_pending_connection_first(block):
    for conn in (0x2F0, 0x210):
        tx(block, conn, 0, first=True, last=True, open_flag=True)
        block.slices[2].notice(conn & 0xFF, 1)
    assert [item.conn for item in block.serve_walks().completions] == [0x210, 0x2F0]


# path monitor

def test_blacklist_and_aging(block):
    pathmon = block.pathmon
    pathmon.settings["BLACKLIST_THRESHOLD"] = 2
    pathmon.settings["BLACKLIST_AGE"] = 2
    for value in (5, 5, 6):
        pathmon.report(Report(0x001, RPT_KIND_NACK, entropy=value))
    assert pathmon.values[5].blacklisted and pathmon.clean_count == 4095
    pathmon.aging_pass()
    assert (pathmon.values[5].blacklisted, pathmon.values[5].count, pathmon.values[6].count) == (True, 1, 0)
    pathmon.aging_pass()
    assert (pathmon.values[5].blacklisted, pathmon.values[5].count) == (False, 0)
    assert pathmon.clean_count == 4096


def test_reports_from_four_slices_to_one_value(block):
    for index in range(4):
        conn = index << 8 | 0x10
        request(block, conn, 0, 2, open_flag=True)
        nack(block, conn, 0, entropy=0x1234)
    assert block.pathmon.values[0x234].count == 4
    assert block.pathmon.report_count == 4


def test_failure_count_saturates(block):
    for _ in range(300):
        block.pathmon.report(Report(0x001, RPT_KIND_NACK, entropy=0x0FF))
    assert block.pathmon.values[0x0FF].count == 255
    assert block.pathmon.clean_count == 4095


def test_entropy_values_skip_blacklisted(block):
    block.pathmon.settings["BLACKLIST_THRESHOLD"] = 1
    block.pathmon.report(Report(0x001, RPT_KIND_NACK, entropy=0))
    assert block.pathmon.next_entropy() == 0x0001
    assert block.pathmon.next_entropy() == 0x1002


# registers

def test_register_defaults(block):
    reads = {address: block.ahb_read(address) for address in (0x000, 0x004, 0x008, 0x400, 0x404, 0x408, 0x40C, 0x410, 0x440, 0x444, 0x448)}
    assert {address: data for address, (_, data) in reads.items()} == {
        0x000: 0x50445331, 0x004: 0, 0x008: 1,
        0x400: 8, 0x404: 64, 0x408: 7, 0x40C: 64, 0x410: 16,
        0x440: 4096, 0x444: 0, 0x448: 0,
    }
    for base in (0x800, 0xC00, 0x1000, 0x1400):
        assert block.ahb_read(base) == (AhbResult.OKAY, 13)
        assert block.ahb_read(base + 4) == (AhbResult.OKAY, 2)
        assert all(block.ahb_read(base + offset) == (AhbResult.OKAY, 0) for offset in range(0x40, 0x60, 4))


def test_register_errors_have_no_effect(block):
    assert block.ahb_write(0x1800, 1) == AhbResult.ERROR
    assert block.ahb_read(0x1FFC)[0] == AhbResult.ERROR
    assert block.ahb_write(0x006, 5) == AhbResult.ERROR
    assert block.ahb_write(0x004, 5, size=1) == AhbResult.ERROR
    assert block.ahb_read(0x004, size=0)[0] == AhbResult.ERROR
    assert block.ahb_read(0x004) == (AhbResult.OKAY, 0)


def test_unlisted_and_read_only_registers(block):
    for address in (0x00C, 0x414, 0x860):
        assert block.ahb_write(address, 0xFFFFFFFF) == AhbResult.OKAY
        assert block.ahb_read(address) == (AhbResult.OKAY, 0)
    block.ahb_write(0x000, 0)
    block.ahb_write(0x440, 0)
    assert block.ahb_read(0x000)[1] == 0x50445331
    assert block.ahb_read(0x440)[1] == 4096


def test_settings_keep_their_own_width(block):
    # model decision: a write wider than the field reads back masked
    block.ahb_write(0x400, 0x1FF)
    block.ahb_write(0x1404, 0xFFFFF)
    assert block.ahb_read(0x400)[1] == 0xFF
    assert block.ahb_read(0x1404)[1] == 0xFFF


def test_counters_wrap_at_16_bits(block):
    block.slices[1].counters["EVT_COUNT"] = 0xFFFF
    ack(block, 0x100, 0)
    assert block.ahb_read(0xC40)[1] == 0
    assert block.ahb_read(0xC48)[1] == 1


def test_ahb_access_during_core_reset(block):
    block.ahb_write(0x004, 0x1234)
    block.begin_core_reset()
    assert block.ahb_write(0x004, 0x5678) == AhbResult.ERROR
    assert block.ahb_read(0x000)[0] == AhbResult.ERROR
    block.end_core_reset()
    assert block.ahb_read(0x004) == (AhbResult.OKAY, 0)


def test_core_reset_clears_connections_and_settings(block):
    block.ahb_write(0x804, 9)
    request(block, 0x050, 0, 3, open_flag=True)
    block.begin_core_reset()
    block.end_core_reset()
    assert not connection(block, 0x050).is_open
    assert block.ahb_read(0x804)[1] == 2
    assert block.ahb_read(0x840)[1] == 0
    assert completions(tx(block, 0x050, 3, first=True)) == [(0x050, 0, CLOSED, 0)]


def test_completion_sequence_wraps(block):
    conn = 0x060
    tx(block, conn, 0, first=True, last=True, open_flag=True)
    ack(block, conn, 1)
    for psn in range(1, 4097):
        tx(block, conn, psn, first=True, last=True)
        result = ack(block, conn, psn + 1)
    assert completions(result) == [(conn, 0, OK, 0)]


# directed cases

def test_bench_sizes_match_the_generator():
    assert (REPOSITORY / "tb" / "pds_tb_sizes.sv").read_text() == gen_cases.bench_sizes()


# the cases and, in final/, the first revision's cases with the final revision's outputs
VECTORS = sorted([*CASES.glob("*.vec"), *CASES.glob("final/*.vec")])


def test_cases_match_the_generator():
    generated = gen_cases.generate()
    committed = {path.relative_to(CASES).with_suffix("").as_posix(): path.read_text() for path in VECTORS}
    assert sorted(committed) == sorted(generated)
    for name, text in generated.items():
        assert committed[name] == text, f"{name}.vec is stale, run model/gen_cases.py"


PAYLOAD_BITS = {0x01: 96, 0x02: 128, 0x03: 64, 0x04: 64, 0x05: 32, 0x06: 64, 0x07: 64, 0x08: 65, 0x09: 7, 0x0F: 32}


@pytest.mark.parametrize("path", VECTORS, ids=lambda path: path.relative_to(CASES).with_suffix("").as_posix())
def test_case_format(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by model/gen_cases.py")
    records = [line for line in lines if not line.startswith("//")]
    for line in records:
        assert re.fullmatch(r"[0-9a-f]{64}", line), line
        value = int(line, 16)
        kind = value >> 248
        assert kind in PAYLOAD_BITS, line
        assert value & ((1 << 248) - 1) < 1 << PAYLOAD_BITS[kind], line
    assert int(records[-1], 16) >> 248 == 0x0F
    assert sum(int(line, 16) >> 248 == 0x0F for line in records) == 1


# final revision

@pytest.fixture
def final():
    return Block(final=True)


def reports(result):
    return [(report.kind, report.entropy) for report in result.reports]


def test_final_trimmed_nack_makes_a_fast_request(final):
    request(final, 0x3C1, 0, 4, open_flag=True)
    result = nack(final, 0x3C1, 3, entropy=0x0ABC, kind=TRIMMED)
    assert retransmits(result) == [(0x3C1, 3, FAST)]
    assert reports(result) == [(RPT_KIND_NACK, 0x0ABC)]
    assert retransmits(nack(final, 0x3C1, 2)) == [(0x3C1, 2, NACK)]
    assert counters(final, 3)["RTX_COUNT"] == 2


def test_final_trimmed_nack_leaves_retry_and_timer_alone(final):
    request(final, 0x031, 0, 4, open_flag=True)
    final.slices[0].advance_ticks(2)
    final.timer_check(0x031)
    state = connection(final, 0x031)
    before = (state.retry, state.deadline)
    nack(final, 0x031, 1, kind=TRIMMED)
    assert (state.retry, state.deadline) == before == (1, 4)


@pytest.mark.parametrize("psn", [0x0FF, 0x104, 0x108])
def test_final_trimmed_nack_is_checked_like_a_nack(final, psn):
    request(final, 0x3C2, 0x100, 8, open_flag=True)
    ack(final, 0x3C2, 0x100, sack=1 << 3)
    result = nack(final, 0x3C2, psn, kind=TRIMMED)
    assert result.drop == "DROP_ACK" and not result.retransmits and not result.reports
    assert connection(final, 0x3C2).nack_count == 0


def test_final_trimmed_nack_on_a_closed_connection(final):
    result = nack(final, 0x3C3, 5, kind=TRIMMED)
    assert result.drop == "DROP_CLOSED" and not result.retransmits and not result.reports
    assert connection(final, 0x3C3).nack_count == 0


def test_final_count_example_of_the_interface(final):
    conn = 0x200
    final.ahb_write(0x1008, 3)
    request(final, conn, 10, 8, open_flag=True)
    nack(final, conn, 10)
    nack(final, conn, 11, kind=TRIMMED)
    assert connection(final, conn).nack_count == 2
    ack(final, conn, 11)
    assert connection(final, conn).nack_count == 0
    kinds = [reports(nack(final, conn, psn, entropy=psn))[0][0] for psn in (12, 13, 14)]
    assert kinds == [RPT_KIND_NACK, RPT_KIND_NACK, RPT_KIND_SUSPECT]
    assert connection(final, conn).nack_count == 0
    assert final.ahb_read(0x1060) == (AhbResult.OKAY, 1)


def test_final_stale_ack_keeps_the_count(final):
    conn = 0x201
    request(final, conn, 10, 8, open_flag=True)
    nack(final, conn, 12)
    ack(final, conn, 5, sack=1 << 6)
    assert connection(final, conn).nack_count == 1


def test_final_count_stops_at_15_and_a_lower_threshold_fires_next(final):
    conn = 0x202
    request(final, conn, 0, 4, open_flag=True)
    for _ in range(20):
        assert reports(nack(final, conn, 1, kind=TRIMMED))[0][0] == RPT_KIND_NACK
    assert connection(final, conn).nack_count == 15
    final.ahb_write(0x1008, 15)
    assert reports(nack(final, conn, 1))[0][0] == RPT_KIND_SUSPECT
    assert connection(final, conn).nack_count == 0


def test_final_threshold_written_below_the_count(final):
    conn = 0x204
    request(final, conn, 0, 4, open_flag=True)
    for _ in range(10):
        nack(final, conn, 2)
    final.ahb_write(0x1008, 4)
    assert reports(nack(final, conn, 2))[0][0] == RPT_KIND_SUSPECT
    assert [reports(nack(final, conn, 2))[0][0] for _ in range(4)] == [RPT_KIND_NACK] * 3 + [RPT_KIND_SUSPECT]


def test_final_open_returns_the_count_to_zero(final):
    conn = 0x203
    final.ahb_write(0x1008, 2)
    request(final, conn, 0, 4, open_flag=True)
    nack(final, conn, 0)
    final.slices[2].notice(conn & 0xFF, 1)
    final.serve_walks()
    request(final, conn, 50, 4, open_flag=True)
    assert reports(nack(final, conn, 50))[0][0] == RPT_KIND_NACK
    assert reports(nack(final, conn, 51))[0][0] == RPT_KIND_SUSPECT


def test_final_suspect_report_counts_as_a_failure_and_marks_the_value(final):
    pathmon = final.pathmon
    pathmon.settings["BLACKLIST_THRESHOLD"] = 3
    pathmon.report(Report(0x001, RPT_KIND_NACK, entropy=0x0777))
    pathmon.report(Report(0x001, RPT_KIND_SUSPECT, entropy=0x0777))
    value = pathmon.values[0x777]
    assert (value.count, value.suspect, value.blacklisted) == (2, True, False)
    assert pathmon.clean_count == 4095
    pathmon.report(Report(0x001, RPT_KIND_NACK, entropy=0x0777))
    assert (value.count, value.suspect, value.blacklisted) == (3, True, True)
    assert pathmon.clean_count == 4095


def test_final_suspect_report_makes_a_notice_under_min_clean(final):
    final.pathmon.settings["MIN_CLEAN"] = 4097
    assert final.pathmon.report(Report(0x155, RPT_KIND_SUSPECT, entropy=1, epoch=2)) == [(0x155, 2)]


def test_final_suspect_value_is_not_handed_out_until_aging_visits_it(final):
    pathmon = final.pathmon
    pathmon.report(Report(0x001, RPT_KIND_SUSPECT, entropy=0x1001))
    pathmon.report(Report(0x001, RPT_KIND_NACK, entropy=0x1001))
    assert pathmon.values[1].suspect
    assert [pathmon.next_entropy() & 0xFFF for _ in range(2)] == [0, 2]
    # value 1 sits in bank 1, word 0: the second aging step
    pathmon.aging_step()
    assert pathmon.values[1].suspect
    pathmon.aging_step()
    assert not pathmon.values[1].suspect and pathmon.values[1].count == 1


def test_final_suspect_values_running_out_make_a_notice(final):
    # All but 64 values blacklisted and the other 64 marked suspect leave none to
    # hand out, so the NACK reports themselves must find the clean values short.
    pathmon = final.pathmon
    pathmon.settings["BLACKLIST_THRESHOLD"] = 1
    for index in range(64, 4096):
        assert pathmon.report(Report(0x001, RPT_KIND_NACK, entropy=index)) == []
    pathmon.settings["BLACKLIST_THRESHOLD"] = 8
    assert pathmon.clean_count == 64
    notices = [pathmon.report(Report(0x002, RPT_KIND_SUSPECT, entropy=index, epoch=1)) for index in range(64)]
    assert notices == [[]] + [[(0x002, 1)]] * 63
    assert pathmon.clean_count == 0 and pathmon.next_entropy() is None
    assert pathmon.report(Report(0x003, RPT_KIND_NACK, entropy=0x123, epoch=2)) == [(0x003, 2)]
    assert final.ahb_read(0x440) == (AhbResult.OKAY, 0)


def test_final_clean_count_follows_both_flags():
    # Random reports, aging steps and hand-outs: the count is always the number of
    # values with both flags clear, and no value with a flag set is handed out.
    generator = random.Random(2)
    block = Block(final=True)
    pathmon = block.pathmon
    pathmon.settings["BLACKLIST_THRESHOLD"] = 3
    pathmon.settings["BLACKLIST_AGE"] = 2
    for step in range(20000):
        choice = generator.random()
        if choice < 0.5:
            kind = RPT_KIND_SUSPECT if generator.random() < 0.4 else RPT_KIND_NACK
            pathmon.report(Report(0x001, kind, entropy=generator.randrange(64)))
        elif choice < 0.8:
            pathmon.aging_step()
        else:
            data = pathmon.next_entropy()
            assert data is not None
            value = pathmon.values[data & 0xFFF]
            assert not value.blacklisted and not value.suspect, step
        assert pathmon.clean_count == sum(not value.blacklisted and not value.suspect for value in pathmon.values)
    assert pathmon.clean_count < 4096


def test_final_suspect_flag_lasts_until_the_sweep_reaches_its_word(final):
    # Value 5 (bank 1, word 1) is visited by the sixth aging step of a pass. Marked
    # just before that step it is clean again at once, marked just after it stays
    # suspect for a whole pass.
    pathmon = final.pathmon
    for _ in range(5):
        pathmon.aging_step()
    pathmon.report(Report(0x001, RPT_KIND_SUSPECT, entropy=5))
    assert pathmon.clean_count == 4095
    pathmon.aging_step()
    assert not pathmon.values[5].suspect and pathmon.clean_count == 4096
    pathmon.report(Report(0x001, RPT_KIND_SUSPECT, entropy=5))
    for _ in range(AGING_WORDS - 1):
        pathmon.aging_step()
        assert pathmon.values[5].suspect
    pathmon.aging_step()
    assert not pathmon.values[5].suspect and pathmon.clean_count == 4096


def test_final_value_marked_at_the_generator_is_withheld(final):
    # The generator is about to offer value 1 when a suspect report marks it.
    pathmon = final.pathmon
    assert pathmon.next_entropy() & 0xFFF == 0
    pathmon.report(Report(0x001, RPT_KIND_SUSPECT, entropy=1))
    assert [pathmon.next_entropy() & 0xFFF for _ in range(2)] == [2, 3]


def test_first_revision_ignores_suspect_reports(block):
    block.pathmon.report(Report(0x001, RPT_KIND_SUSPECT, entropy=5))
    assert (block.pathmon.values[5].count, block.pathmon.values[5].suspect) == (0, False)
    assert block.pathmon.report_count == 1


def test_final_fast_requests_pass_a_held_timer_run(final):
    conn = 0x140
    final.ahb_write(0xC04, 1)
    request(final, conn, 1020, 12, open_flag=True)
    final.hold_retransmits(True)
    final.slices[1].advance_ticks(1)
    final.timer_check(conn)
    nack(final, conn, 1025, kind=TRIMMED)
    nack(final, conn, 1029)
    final.hold_retransmits(False)
    order = [(data >> 10 & 0xFFFFFFFF, data >> 42 & 3) for data in final.retransmits]
    run = [(psn, TIMER) for psn in range(1020, 1028)]
    assert order == run[:3] + [(1025, FAST)] + run[3:] + [(1029, NACK)]


def test_final_retransmit_queue_waits_behind_at_most_16_fast():
    output = RetransmitOutput()
    output.push([Retransmit(1, psn, TIMER) for psn in range(3)])
    output.push([Retransmit(1, 100 + index, FAST) for index in range(20)])
    kinds = []
    while output.pending():
        kinds.append(output.pull().kind)
    assert kinds == [FAST] * 16 + [TIMER] + [FAST] * 4 + [TIMER] * 2


def test_final_partly_sent_run_still_counts_as_waiting():
    # A timer run whose first request has left still waits: each of its other
    # seven requests leaves after at most 16 fast ones.
    output = RetransmitOutput()
    output.push([Retransmit(1, psn, TIMER) for psn in range(8)])
    assert output.pull().psn == 0
    output.push([Retransmit(1, 100 + index, FAST) for index in range(200)])
    order = []
    while output.pending():
        order.append(output.pull())
    timer_positions = [index for index, item in enumerate(order) if item.kind == TIMER]
    assert [order[index].psn for index in timer_positions] == list(range(1, 8))
    assert timer_positions == [16 + 17 * run for run in range(7)]


def test_final_run_gets_the_output_after_16_fast_in_a_row(final):
    # The pipeline model's counterexample with rule 3 left out: trimmed NACKs
    # that keep the fast queue from emptying starve the timer run behind it.
    conn = 0x0C0
    final.ahb_write(0x804, 1)
    request(final, conn, 0, 20, open_flag=True)
    final.hold_retransmits(True)
    final.slices[0].advance_ticks(1)
    final.timer_check(conn)
    results = [nack(final, conn, 8 + index % 12, kind=TRIMMED) for index in range(19)]
    assert sum(result.waiting for result in results) == 3
    final.hold_retransmits(False)
    kinds = [data >> 42 & 3 for data in final.retransmits]
    assert kinds == [TIMER] * 3 + [FAST] * 16 + [TIMER] + [FAST] * 3 + [TIMER] * 4


def test_final_more_waiting_events_than_the_model_orders(final):
    request(final, 0x3A0, 0, 16, open_flag=True)
    final.hold_retransmits(True)
    for index in range(24):
        nack(final, 0x3A0, index % 8, kind=TRIMMED)
    with pytest.raises(OrderError):
        final.hold_retransmits(False)


def test_final_fast_queue_full_waits_and_loses_nothing(final):
    conn = 0x3A0
    request(final, conn, 0, 16, open_flag=True)
    final.hold_retransmits(True)
    results = [nack(final, conn, index % 8, entropy=index, kind=TRIMMED) for index in range(22)]
    assert [result.waiting for result in results] == [False] * 19 + [True] * 3
    assert final.ahb_read(0x1440)[1] == 16 + 19
    assert len(final.retransmits) == 3
    final.hold_retransmits(False)
    assert [data >> 10 & 0xFFFFFFFF for data in final.retransmits] == [index % 8 for index in range(22)]
    assert final.ahb_read(0x1440)[1] == 16 + 22
    assert counters(final, 3).get("DROP_ACK", 0) == 0


def test_final_duplicate_trimmed_nacks_both_leave(final):
    request(final, 0x100, 0, 4, open_flag=True)
    final.hold_retransmits(True)
    for _ in range(5):
        nack(final, 0x100, 2, kind=TRIMMED)
    final.hold_retransmits(False)
    assert [(data >> 10 & 0xFFFFFFFF, data >> 42 & 3) for data in final.retransmits] == [(2, FAST)] * 5
    assert connection(final, 0x100).nack_count == 5


def test_final_base_passing_a_queued_psn_still_sends_it(final):
    conn = 0x104
    request(final, conn, 20, 12, open_flag=True)
    final.hold_retransmits(True)
    for psn in (20, 21, 22, 23):
        nack(final, conn, psn, kind=TRIMMED)
    ack(final, conn, 32)
    final.hold_retransmits(False)
    assert [(data >> 10 & 0xFFFFFFFF, data >> 42 & 3) for data in final.retransmits] == [
        (20, FAST), (21, FAST), (22, FAST), (23, FAST), (32, WINDOW)]


def test_final_order_left_to_timing_is_refused(final):
    request(final, 0x001, 0, 4, open_flag=True)
    request(final, 0x101, 0, 4, open_flag=True)
    final.hold_retransmits(True)
    nack(final, 0x001, 0, kind=TRIMMED)
    with pytest.raises(OrderError):
        nack(final, 0x101, 0, kind=TRIMMED)


def test_final_registers(final):
    assert final.ahb_read(0x000) == (AhbResult.OKAY, 0x50445332)
    for base in (0x800, 0xC00, 0x1000, 0x1400):
        assert final.ahb_read(base + 0x008) == (AhbResult.OKAY, 0)
        assert final.ahb_read(base + 0x060) == (AhbResult.OKAY, 0)
    final.ahb_write(0xC08, 0xFFFFFFFF)
    final.ahb_write(0xC60, 0xFFFF)
    assert final.ahb_read(0xC08)[1] == 0xF
    assert final.ahb_read(0xC60)[1] == 0
    assert Block().ahb_read(0x808)[1] == 0


def test_final_core_reset_clears_queue_counts_and_threshold(final):
    conn = 0x005
    final.ahb_write(0x808, 9)
    request(final, conn, 0, 4, open_flag=True)
    final.hold_retransmits(True)
    for _ in range(5):
        nack(final, conn, 1, kind=TRIMMED)
    final.begin_core_reset()
    final.end_core_reset()
    final.hold_retransmits(False)
    assert final.retransmits == []
    assert final.ahb_read(0x808)[1] == 0
    request(final, conn, 0, 4, open_flag=True)
    assert connection(final, conn).nack_count == 0


def test_final_bench_sizes_match_the_generator():
    assert (REPOSITORY / "tb" / "pds_tb_final_sizes.sv").read_text() == gen_cases.bench_final_sizes()


def test_final_figures_match_the_interface_specification():
    text = " ".join((REPOSITORY / "doc" / "interface.rst").read_text().split())
    assert f"more than {MARK_CYCLES_IDLE} cycles after its slice serves the NACK" in text
    assert f"more than {MARK_CYCLES} cycles after it in any case" in text
    assert "a fast-retransmit queue of 16 entries" in text
    assert "at most 16 fast requests leave in a row" in text
    assert "the three oldest requests therefore leave first" in text
    assert "- ``NACK_THRESHOLD`` - RW - 0 -" in text
