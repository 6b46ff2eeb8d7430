#!/usr/bin/env python3
"""Generate the tsmon testbench cases

Usage: python3 model/generate_cases.py [--out DIRECTORY] [--only NAME ...]

The command rebuilds tests/cases/ (or DIRECTORY) exactly and
deterministically from this model: each case is one directory of $readmemh
files (params, regs, lane0 to lane3, schedule, events, details, captures) that the
top-level testbench reads. Every time value below is in 27 MHz ticks of link
time from the start of the lanes at nominal clocks (one lane block is 0.1728
tick), and every position is a lane block index without skew. Run
`python3 model/selftest.py` to check the model itself.
"""

import argparse
import os
import random
import shutil
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import casefiles  # noqa: E402
from case import (Case, Profile, Window, expect, REG_INTERVAL_LIMIT, REG_RESIDENCE_LIMIT,  # noqa: E402
                  REG_SWEEP_LAG, REG_COUNT_PACKETS)
from link import TICKS_PER_GROUP  # noqa: E402
from streams import (PACKET_BYTES, ProgramClock, Stream, filler, null_packet, pes_header,  # noqa: E402
                     section_bytes)
from transmitter import (MARKER_PERIOD, decode_lanes, marker_block, receive, split_packets,  # noqa: E402
                         stop_leaves_bond)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORE_RESET_NS = 100
LANE_RESET_NS = 64
RING_RESET_NS = 100
CAPACITY_PERIOD_FS = 3_600_000
REG_ID = 0x000
ID_VALUE = 0x54534D01
TS_PAYLOAD = PACKET_BYTES - 4

# PID plan
BULK_PID = 0x400
PCR_PID = 0x100
SPECIAL_PID = 0x200
SECTION_PID = 0x300


def ticks_of(position):
    return position * TICKS_PER_GROUP


def dts_for(clock, ticks):
    """90 kHz stamp whose local deadline is at or just after ticks (within 300)"""
    program = clock.at(ticks)
    return (-(-program // 300)) % (1 << 33)


def pes_packet(stream, size, pts=None, dts=None, stream_id=0xE0, **fields):
    """One TS packet holding a whole PES of size bytes (header included)"""
    header = pes_header(stream_id, 0, pts, dts)
    body = filler(size - len(header), stream.pid)
    length = len(header) + len(body) - 6
    header = pes_header(stream_id, length, pts, dts)
    packet = stream.packet(header + body, pusi=True, **fields)
    packet.pts = pts
    packet.dts = dts
    return packet


def plain_packet(stream, size=TS_PAYLOAD, **fields):
    return stream.packet(filler(size, stream.pid + stream.cc), **fields)


def pcr_packet(stream, clock, discontinuity=False):
    packet = stream.packet(b"", discontinuity=discontinuity)
    packet.pcr_clock = clock
    packet.pcr = (0, 0)
    return packet


def times_300_terms(value, extension=0):
    """Sum and carry words that the RTL's carry-save multiply by 300 registers"""
    mask = 0xFFFFFFFF
    terms = [(value << 8) & mask, (value << 5) & mask, (value << 3) & mask]
    sum_1 = terms[0] ^ terms[1] ^ terms[2]
    carry_1 = (((terms[0] & terms[1]) | (terms[0] & terms[2]) | (terms[1] & terms[2])) << 1) & mask
    term_4 = (value << 2) & mask
    sum_2 = sum_1 ^ carry_1 ^ term_4
    carry_2 = (((sum_1 & carry_1) | (sum_1 & term_4) | (carry_1 & term_4)) << 1) & mask
    sum_3 = sum_2 ^ carry_2 ^ extension
    carry_3 = (((sum_2 & carry_2) | (sum_2 & extension) | (carry_2 & extension)) << 1) & mask
    return sum_3, carry_3


def stamp_clock_starts(count, times, low_bit=9):
    """Program clock starts whose PTS values set and clear every sum and carry bit from low_bit up

    A bit of the multiply by 300 that is stuck moves a deadline by at least
    512 ticks, which a unit due 300 ticks after its arrival shows.
    """
    generator = random.Random(300)
    wanted = ((1 << 32) - 1) & ~((1 << low_bit) - 1)
    best = None
    for _ in range(400):
        starts = [generator.randrange(1 << 40, 1 << 41) for _ in range(count)]
        ones = [0, 0]
        zeros = [0, 0]
        for start, time in zip(starts, times):
            pts = dts_for(ProgramClock(start=start), time + 300)
            for index, word in enumerate(times_300_terms(pts & 0xFFFFFFFF)):
                ones[index] |= word
                zeros[index] |= ~word & 0xFFFFFFFF
        missing = sum(bin(wanted & ~word).count("1") for word in ones + zeros)
        if best is None or missing < best[0]:
            best = (missing, starts)
        if missing == 0:
            break
    return best[1]


class Bulk:
    """Round-robin PES traffic over many contexts, one TS packet per PES

    A third of the contexts send no time stamps, a third PTS only and a
    third PTS and DTS, with the deadline 300 to 600 ticks after arrival.
    """

    def __init__(self, base_pid, count, clock, size=TS_PAYLOAD):
        self.streams = [Stream(base_pid + n) for n in range(count)]
        for n, stream in enumerate(self.streams):
            stream.cc = row_cc(n)
        self.clock = clock
        self.size = size
        self.index = 0

    def __call__(self, now):
        stream = self.streams[self.index]
        self.index = (self.index + 1) % len(self.streams)
        kind = stream.pid % 3
        stamp = dts_for(self.clock, now + 300)
        if kind == 0:
            return pes_packet(stream, self.size)
        if kind == 1:
            return pes_packet(stream, self.size, pts=stamp)
        return pes_packet(stream, self.size, pts=(stamp + 3000) % (1 << 33), dts=stamp)


def row_cc(context):
    """First continuity counter of a context

    Two contexts whose bank rows differ in one bit start 2 to 9 counts
    apart, so a row address fault that merges them shows as a continuity
    error.
    """
    row = context >> 2
    return sum((bit + 2) for bit in range(8) if row >> bit & 1) & 15


def standard_setup(case, mb_overflow=False):
    """Rules and profiles shared by the link-level cases

    Bulk PIDs 0x400 to 0x5FF map to contexts 0 to 511 (program 1), the PCR
    PID 0x100 to context 600, special PIDs 0x200 to 0x23F to contexts 640
    to 703 (program 2) and section PIDs 0x300 to 0x30F to contexts 720 to
    735 (program 3). Few registers are written, because every write costs
    the bench a ring access.
    """
    case.add_rule(BULK_PID, 0x1E00, 0, 1, 0)
    case.add_rule(PCR_PID, 0x1FFF, 600, 1, 0)
    if mb_overflow:
        case.add_rule(SPECIAL_PID + 0x40, 0x1FFF, 705, 2, 3)
        case.profiles[3] = Profile(0.999, 0.01, 100, 1 << 20)
    case.add_rule(SPECIAL_PID, 0x1FC0, 640, 2, 0)
    case.add_rule(SECTION_PID, 0x1FF0, 720, 3, 2)
    case.profiles[0] = Profile(0.999, 0.999, 8192, 1 << 20)
    case.profiles[2] = Profile(0.999, 0.999, 1024, 0, section=True)
    case.limits[REG_SWEEP_LAG] = 65535


def start_data(case, stray=0):
    """Idle until the first marker, then five null packets

    The parser locks on the fifth sync byte, so the sixth packet is the
    first it hands on, and it is the first matched one. Stray bytes move
    the sync bytes as in resume_after_marker.
    """
    case.link.idle_until_position(case.link.first_marker + 1)
    case.link.stray(stray)
    case.link.nulls(5)


def resume_after_marker(case, position, stray=0):
    """Idle to the marker at position, then eight null packets

    Stray bytes before the nulls move the sync bytes off a four-byte
    boundary; the link must then stay full up to the next gap or the end.
    """
    case.link.idle_until_position(position + 1)
    case.link.stray(stray)
    case.link.nulls(8)


def quiet(case, start_position, end_position, reason):
    for _, _, packet in case.link.queue:
        if packet.pid not in (PCR_PID, SECTION_PID):
            raise ValueError("%s: PID 0x%x still queued at the %s" % (case.name, packet.pid, reason))
    case.windows.append(Window(ticks_of(start_position), ticks_of(end_position), reason))


class Errors:
    """Deliberate packet errors on the special contexts, from a start time

    The small packets of one context come 40 ticks apart, faster than TB
    drains 188 bytes. When three of them enter TB, the third drops the
    payload of the first from the model (EB_MODEL_LIMIT, alone or beside
    CONTINUITY), and a fourth overflows TB.
    """

    def __init__(self, case, start):
        self.case = case
        self.start = start
        self.streams = {}

    def stream(self, offset):
        if offset not in self.streams:
            self.streams[offset] = Stream(SPECIAL_PID + offset)
        return self.streams[offset]

    def at(self, time, packet):
        self.case.link.enqueue(packet, self.start + time)

    def small(self, offset, cc=None, **fields):
        stream = self.stream(offset)
        packet = plain_packet(stream, 20, **fields)
        if cc is not None:
            packet.cc = cc & 15
            stream.cc = packet.cc
        return packet

    def continuity(self, offset, time):
        # cc 0, 1, then 3: CONTINUITY expecting 2
        self.at(time, self.small(offset))
        self.at(time + 40, self.small(offset))
        self.at(time + 80, self.small(offset, cc=3))

    def duplicate_allowed(self, offset, time):
        # cc 0, 1, 1, 2: one duplicate is no error
        self.at(time, self.small(offset))
        self.at(time + 40, self.small(offset))
        self.at(time + 80, self.small(offset, cc=1))
        self.at(time + 120, self.small(offset, cc=2))

    def duplicate_twice(self, offset, time):
        # cc 3, 3, 3: the second repeat is CONTINUITY
        for step in range(3):
            self.at(time + 40 * step, self.small(offset, cc=3))

    def transport_error(self, offset, time):
        # cc 0, then a TEI packet, then cc 1 continues
        self.at(time, self.small(offset))
        self.at(time + 40, self.small(offset, cc=1, tei=True))
        self.at(time + 80, self.small(offset, cc=1))

    def discontinuity(self, offset, time):
        # cc 0, 1, then 9 with the discontinuity indicator, then 10
        self.at(time, self.small(offset))
        self.at(time + 40, self.small(offset))
        self.at(time + 80, self.small(offset, cc=9, discontinuity=True))
        self.at(time + 120, self.small(offset, cc=10))

    def tb_overflow(self, offset, time, count=4):
        # full packets back to back: 188, 376, then 564 > 512
        stream = self.stream(offset)
        for _ in range(count):
            self.at(time, plain_packet(stream))

    def mb_overflow(self, time):
        # profile 3 leaks MB at 0.01 byte per tick into a 100-byte MB, so
        # two full packets leave about 190 bytes in MB 200 ticks later
        stream = self.stream(0x40)
        self.at(time, plain_packet(stream))
        self.at(time, plain_packet(stream))
        self.at(time + 200, plain_packet(stream, 20))


PAIR_PID = 0x800
EXACT_RULE_BASE = 6
EXACT_CONTEXT_BASE = 760


def every_profile(case):
    """Fill every unused profile slot with its own harmless numbers"""
    for number in range(16):
        if number not in case.profiles:
            case.profiles[number] = Profile(0.5 + number / 64.0, 0.6 + number / 64.0, 4096 + 64 * number,
                                            (1 << 20) + 4096 * number)


def exact_rules(case):
    """Rules up to the last slot, each on all 13 PID bits with its own profile

    The PIDs are at least two bits apart, so a PID one bit away from a rule
    matches no rule at all.
    """
    if len(case.rules) != EXACT_RULE_BASE:
        raise ValueError("%s: exact rules must start at rule %d" % (case.name, EXACT_RULE_BASE))
    pids = []
    candidate = 0x1001
    while len(pids) < 32 - EXACT_RULE_BASE:
        if all(bin(candidate ^ other).count("1") >= 2 for other in pids) and candidate != 0x1FFF:
            pids.append(candidate)
        candidate += 0x25
    for index, pid in enumerate(pids):
        number = EXACT_RULE_BASE + index
        case.add_rule(pid, 0x1FFF, EXACT_CONTEXT_BASE + index, 4 + index % 28, number % 16)
    return pids


def exact_rule_traffic(case, pids, start):
    """A continuity error on every exact rule, then a near miss of one bit"""
    for index, pid in enumerate(pids):
        number = EXACT_RULE_BASE + index
        stream = Stream(pid)
        case.link.enqueue(plain_packet(stream, 20), start + 3 * index)
        packet = plain_packet(stream, 20)
        packet.cc = (packet.cc + 1) & 15
        case.link.enqueue(packet, start + 3 * index + 1)
        case.link.enqueue(plain_packet(Stream(pid ^ (1 << (number % 12))), 20), start + 3 * index + 2)


def row_pairs(case, start, rounds=3, spacing=190.0):
    """Full packets on contexts whose bank rows differ from a hub row in one bit

    Each partner follows its hub within ten ticks, and every context sees a
    packet each 190 ticks, so TB empties in between. If a row address bit
    fails, a hub and a partner share their state, the partner's time since
    its last packet is a few ticks and TB overflows at its third packet.
    """
    streams = []
    for bank in range(4):
        hub = 992 + bank
        group = [hub] + [hub ^ (4 << bit) for bit in range(8)]
        streams += [Stream(PAIR_PID + context) for context in group]
    for round_index in range(rounds):
        for order, stream in enumerate(streams):
            case.link.enqueue(plain_packet(stream), start + spacing * round_index + 0.01 * order)


def section_packet(case):
    if not hasattr(case, "section_stream"):
        case.section_stream = Stream(SECTION_PID)
    stream = case.section_stream
    section = section_bytes(0x02, TS_PAYLOAD - 1 - 3, stream.cc)
    return stream.packet(bytes([0]) + section, pusi=True)


def traffic(case, program, until, pcr_spacing=200.0, section_spacing=200.0):
    """Run the link full of bulk packets with PCRs and sections until a time

    PCRs and sections keep their own spacing across calls. TB leaks at most
    one byte per tick and keeps every byte of a packet, so a PID that sends
    a packet more often than every 189 ticks builds up in TB until it
    overflows.
    """
    now = case.link.now_ticks()
    if not hasattr(case, "next_pcr"):
        case.next_pcr = now + 2
        case.next_section = now + 5
    case.next_pcr = max(case.next_pcr, now)
    case.next_section = max(case.next_section, now)
    while case.next_pcr < until:
        case.link.enqueue(pcr_packet(case.pcr_stream, program), case.next_pcr)
        case.next_pcr += pcr_spacing
    while case.next_section < until:
        case.link.enqueue(section_packet(case), case.next_section)
        case.next_section += section_spacing
    case.link.run(until)


def finish(case):
    case.build_lanes()
    verify_lanes(case)
    expect(case)
    check_margins(case)
    case.finish()
    return case


def event_keys(case):
    return [(event["code"], event.get("context"), event["serial"], event.get("error_bits"))
            for event in case.expected_events]


def check_margins(case):
    """Expected events must not change when arrival times move a little

    The arrivals are shifted by two ticks either way, stretched by 200 ppm
    either way and moved by up to 0.45 tick each, which covers the stamp
    rounding and the lane clock tolerance. Packets are at least 1.015 ticks
    apart, so the per-packet move keeps their order.
    """
    reference = event_keys(case)
    events = case.expected_events
    frames = case.expected_frames
    arrivals = [packet.arrival for packet in case.link.packets]
    generator = random.Random(case.case_id)
    trials = [(0.0, 1.0), (2.0, 1.0), (-2.0, 1.0), (0.0, 1.0002), (0.0, 0.9998), ("jitter", 1.0)]
    for shift, scale in trials:
        for packet, arrival in zip(case.link.packets, arrivals):
            offset = generator.uniform(-0.45, 0.45) if shift == "jitter" else shift
            packet.arrival = arrival * scale + offset
        expect(case)
        if event_keys(case) != reference:
            raise ValueError("%s: events change with arrival shift %s, scale %s" % (case.name, shift, scale))
    for packet, arrival in zip(case.link.packets, arrivals):
        packet.arrival = arrival
    case.expected_events = events
    case.expected_frames = frames
    expect(case)


def split_resync(stream, size=PACKET_BYTES):
    """Cut a byte stream into packets, finding the sync again after stray bytes"""
    packets = []
    position = 0
    while position < len(stream):
        found = split_packets(stream[position:], size)
        if not found:
            break
        start = stream.index(found[0], position)
        while start + size <= len(stream) and stream[start] == 0x47:
            packets.append(stream[start:start + size])
            start += size
        position = start + 1
    return packets


def verify_lanes(case):
    """Decode the lane files with the reference receiver and compare packets"""
    decoded = split_resync(decode_lanes(case.lane_words, stops=getattr(case, "stops", None)))
    placed = [packet.to_bytes() for packet in case.link.packets]
    if not decoded:
        raise ValueError("%s: no packet decoded from the lanes" % case.name)
    for index, data in enumerate(decoded):
        if index >= len(placed) or data != placed[index]:
            raise ValueError("%s: decoded packet %d differs" % (case.name, index))
    case.decoded = len(decoded)


# cases

def case_nominal():
    """Full link at nominal clocks with no loss and a few deliberate errors

    Continuity, duplicate, TEI, discontinuity, TB and MB overflow on the
    special contexts; TEI events are masked out of capture. The stream
    starts one byte off a four-byte boundary, and its sixth packet carries
    an event. Every rule and profile slot is in use: rules 6 to 31 match
    all PID bits, each with a continuity error and a PID one bit away that
    matches nothing, and the row pairs of every bank run side by side.
    """
    case = Case("nominal", 1)
    standard_setup(case, mb_overflow=True)
    case.capture_mask = 0xFFFF & ~(1 << 0x0B)
    program = ProgramClock(start=95_000_000_000)
    bulk = Bulk(BULK_PID, 448, program)
    case.link.fill = bulk
    case.pcr_stream = Stream(PCR_PID)
    case.add_rule(PAIR_PID, 0x1C00, 0, 1, 0)
    exact = exact_rules(case)
    every_profile(case)

    # one stray byte puts the sync bytes at offset 1, and the sixth packet
    # after the bond is the first that the parser hands on
    case.link.idle_until_position(case.link.first_marker + 1)
    case.link.stray(1)
    case.link.nulls(5)
    first = Stream(SPECIAL_PID + 11)
    case.link.place(plain_packet(first, 20, tei=True))

    errors = Errors(case, case.link.now_ticks())
    row_pairs(case, errors.start + 10)
    exact_rule_traffic(case, exact, errors.start + 50)
    errors.continuity(0, 20)
    errors.duplicate_allowed(1, 25)
    errors.transport_error(2, 30)
    errors.discontinuity(3, 35)
    errors.duplicate_twice(6, 45)
    errors.tb_overflow(4, 200)
    errors.mb_overflow(150)
    traffic(case, program, 440)
    case.link.fill = "idle"
    finish(case)
    case.expect_packets = case.delivered
    case.expect_gaps = 0
    case.expect_errored_drops = 0
    return case


def lane_reset_gap(case, program, lane, position, stray=0):
    """Quiet the link, reset one lane at position, resume after the next marker"""
    link = case.link
    link.fill = "idle"
    link.idle_until_position(position)
    reset_word = case.word_of_position(position)
    case.at_word(reset_word, casefiles.LANE_RESET, lane, 0, LANE_RESET_NS)
    marker = case.marker_position_after(position + 120)
    quiet(case, position - 100, marker + 40, "lane reset")
    case.link_events.append((ticks_of(position), "gap"))
    resume_after_marker(case, marker, stray)
    return marker


def early_marker_gap(case, program, lane, stray=0):
    """Bulk traffic to near the next marker, then one lane sends its marker a group early

    The marker takes the lane's block in the last group before a marker group,
    with the link idle around it. Deskew drops the bond at that block and
    bonds again on the marker group that follows, whose stamps are checked.
    """
    link = case.link
    marker = case.marker_position_after(link.position_now() + 240)
    traffic(case, program, ticks_of(marker - 120))
    link.fill = "idle"
    position = marker - 1
    case.replaced[lane].append((position, marker_block(lane)))
    quiet(case, position - 100, marker + 40, "early marker")
    case.link_events.append((ticks_of(position), "gap"))
    resume_after_marker(case, marker, stray)
    case.at_word(case.word_of_position(marker + 200), casefiles.MARK, 2)
    return marker


def case_skew(name, case_id, skews, ppm_signs, stray, early_marker=False):
    """Skewed lanes at +-100 ppm, a stamp check, then a lane 1 reset

    With early_marker set, lane 0 then sends a marker one group early, and the
    stamps are checked again after the bond returns. Deskew reads lane 1 in
    the cycle in which the bond fails and again in the first ALIGN cycle, the
    second time its marker, since lane 1 leads the latest lane.
    """
    periods = [int(round(6_400_000 / (1 + sign * 100e-6))) for sign in ppm_signs]
    case = Case(name, case_id, skews=skews, periods=periods)
    standard_setup(case)
    program = ProgramClock(start=12_345_678_900)
    bulk = Bulk(BULK_PID, 512, program)
    case.link.fill = bulk
    case.pcr_stream = Stream(PCR_PID)
    start_data(case, (stray + 1) % 8)
    case.at_word(case.word_of_position(case.link.position_now() + 200), casefiles.MARK, 2)

    errors = Errors(case, case.link.now_ticks())
    errors.continuity(0, 20)
    errors.tb_overflow(4, 100)
    errors.at(10, errors.small(5))
    errors.at(60, errors.small(5))
    traffic(case, program, errors.start + 180)

    # lane 1 reset, then context 645 continues with a jump that the new
    # epoch must accept
    marker = lane_reset_gap(case, program, 1, case.link.position_now() + 120, stray)
    case.link.fill = bulk
    errors = Errors(case, case.link.now_ticks())
    errors.streams[5] = Stream(SPECIAL_PID + 5)
    errors.streams[5].cc = 12
    errors.streams[5].started = True
    errors.at(5, plain_packet(errors.streams[5], 20))
    errors.at(45, errors.small(5))
    errors.continuity(7, 10)
    traffic(case, program, case.link.now_ticks() + 150)
    gaps = 1
    if early_marker:
        early_marker_gap(case, program, 0, stray)
        case.link.fill = bulk
        errors = Errors(case, case.link.now_ticks())
        errors.continuity(9, 10)
        traffic(case, program, case.link.now_ticks() + 110)
        gaps = 2
    case.link.fill = "idle"
    finish(case)
    case.expect_packets = case.delivered
    case.expect_gaps = gaps
    return case


def relock_position(case, lane, after_word):
    """Lane position at which the model's block lock holds again"""
    received = receive(case.lane_words[lane])
    lost = None
    for index, locked, _, _, _ in received:
        if index <= after_word:
            continue
        if not locked and lost is None:
            lost = index
        if lost is not None and locked:
            return index - case.skews[lane], lost - case.skews[lane]
    raise ValueError("%s: lane %d never relocks" % (case.name, lane))


RELOCK_MARGIN = 128
RELOCK_MARGIN_LATE = 96
LATE_SLIP_LEAD = 195


def case_gap(name, case_id, skews, change, stray, lane=2, late=False):
    """One lane loses (change -1) or gains (+1) one bit in mid-stream

    The link is idle from before the slip until the marker that follows the
    model's relock, so the gap costs no matched packet. Context 645 jumps
    its continuity counter across the gap, which the new epoch accepts.
    With late set, the slip comes about 100 blocks more than the model's
    relock time before that marker, so a lane that finds its new block
    boundary a search round late rebonds one marker period later and the
    packets after the gap are lost.
    """
    case = Case(name, case_id, skews=skews)
    standard_setup(case)
    program = ProgramClock(start=2_000_000_000)
    bulk = Bulk(BULK_PID, 512, program)
    case.link.fill = bulk
    case.pcr_stream = Stream(PCR_PID)
    start_data(case, (stray + 1) % 8)

    errors = Errors(case, case.link.now_ticks())
    errors.continuity(0, 10)
    errors.at(5, errors.small(5))
    errors.at(50, errors.small(5))
    traffic(case, program, errors.start + 110)

    # one bit lost or gained on the lane with the link idle around it
    # A late slip leaves the lane little more than its relock time before the
    # marker that rebonds, so a relock that takes one search round longer
    # misses that marker.
    case.link.fill = "idle"
    slip_position = case.link.position_now() + 120
    marker = case.marker_position_after(slip_position + 900)
    if late:
        slip_position = marker - LATE_SLIP_LEAD
    case.link.idle_until_position(slip_position)
    case.edits[lane].append((slip_position + skews[lane], change))
    quiet(case, slip_position - 100, marker + 40, "lane slip")
    case.link_events.append((ticks_of(slip_position), "gap"))
    case.slip_position = slip_position
    case.rebond_marker = marker
    resume_after_marker(case, marker, stray)

    case.link.fill = bulk
    errors = Errors(case, case.link.now_ticks())
    errors.streams[5] = Stream(SPECIAL_PID + 5)
    errors.streams[5].cc = 9
    errors.streams[5].started = True
    errors.at(5, plain_packet(errors.streams[5], 20))
    errors.tb_overflow(8, 30)
    errors.continuity(7, 10)
    traffic(case, program, case.link.now_ticks() + 150)
    case.link.fill = "idle"
    finish(case)

    # the model's lane must relock well before the marker that rebonds
    relock, lost = relock_position(case, lane, case.word_of_position(slip_position) + skews[lane] - skews[0])
    if relock + (RELOCK_MARGIN_LATE if late else RELOCK_MARGIN) > marker:
        raise ValueError("%s: relock at %d too close to marker %d" % (name, relock, marker))
    case.relock = (lost, relock)
    case.expect_packets = case.delivered
    case.expect_gaps = 1
    return case


LANE_STOP_WORDS = 1000
SHORT_STOP_WORDS = 12
LEAD_STOP_WORDS = 28
LINK_STOP_WORDS = 100
LIMIT_STOP_WORDS = 3
ABOVE_LIMIT_STOP_WORDS = 4
BELOW_LIMIT_STOP_WORDS = 2
SLOW_LANE_PERIOD_FS = 16_000_000

# lane 0 words between a stop's schedule entry and the stop, more than the lanes drift apart
STOP_AHEAD = 64


def stop_lane_clocks(case, lanes, words):
    """Stop lane clocks inside a run of null packets, resume after the bond returns

    Each lane misses the same groups, so a lane with more skew stops later,
    as it would if the transmitter stopped. A single lane can stop this way
    too, after the group its skew puts there. A stop that the still limit
    sees drops the bond at once, and the bond returns at the next marker. A
    shorter stop leaves the lane out of step until the next marker group,
    where its marker comes out of place. That read uses up the lane's
    marker, so the bond returns one marker period later.
    """
    leaves = stop_leaves_bond(words)
    if leaves is None:
        raise ValueError("%s: a stop of %d words is too close to the still limit" % (case.name, words))
    link = case.link
    stop_position = link.position_now() + 120
    while link.position_now() < stop_position + words + 100:
        link.nulls(1)
    for lane in lanes:
        first = stop_position + case.skews[lane] + 1
        case.at_word(first - STOP_AHEAD, casefiles.LANE_STOP, lane, STOP_AHEAD, words)
        case.stops.setdefault(lane, []).append((first, words))
    marker = case.marker_position_after(stop_position + words + 200)
    gap_position = stop_position
    if not leaves:
        gap_position = marker
        marker += MARKER_PERIOD
    quiet(case, stop_position - 100, marker + 40, "lane clock stop")
    case.link_events.append((ticks_of(gap_position), "gap"))
    resume_after_marker(case, marker, 2)


def jump_after_gap(case, program, bulk, cc, continuity_offset):
    """Bulk traffic in which context 645 jumps its continuity counter across the gap"""
    link = case.link
    link.fill = bulk
    errors = Errors(case, link.now_ticks())
    errors.streams[5] = Stream(SPECIAL_PID + 5)
    errors.streams[5].cc = cc
    errors.streams[5].started = True
    errors.at(5, plain_packet(errors.streams[5], 20))
    errors.continuity(continuity_offset, 10)
    return errors


def case_lane_stop():
    """Lane clocks that stop or slow down in mid-traffic, without a lane reset

    Lane 2 is among the earliest lanes, 32 blocks ahead of lane 3. Its clock
    stops for 1,000 words, then lane 3, the latest lane, stops for 12 words.
    Lane 2 stops again for 28 words, fewer than it leads by, so its buffer
    never runs empty. Then the transmitter stops for 100 words, and every
    lane misses the same groups, which leaves no lane ahead of another at
    the stop. Stops at the still limit follow: lane 0 for 3 words, lane 3
    for 4 words and every lane for 3 words. Each of these drops the bond at
    once through the still write pointer of the stopped lane. Null packets
    run through each stop and restart, and no matched packet is near them.
    A receiver misses the words sent while its clock is stopped, and its
    block lock holds because whole words are lost. The bond returns at the
    marker after each restart, and context 645 jumps its continuity counter
    across each gap, which the new epoch accepts. Lane 1 then stops for 2
    words, which the still limit does not see. The bond holds until the next
    marker group finds lane 1's marker out of place, and returns one marker
    period later. In the idle tail lane 2 slows to a 16 ns period. Its write
    pointer still moves every 18 core cycles, so the bond drops only when
    another buffer fills up, which gives the ninth gap.
    """
    periods = [int(round(6_400_000 / (1 + sign * 100e-6))) for sign in (1, -1, 1, -1)]
    case = Case("lane_stop", 10, skews=(0, 11, 0, 32), periods=periods)
    case.stops = {}
    standard_setup(case)
    program = ProgramClock(start=4_000_000_000)
    bulk = Bulk(BULK_PID, 512, program)
    case.link.fill = bulk
    case.pcr_stream = Stream(PCR_PID)
    start_data(case, 4)
    link = case.link

    errors = Errors(case, link.now_ticks())
    errors.continuity(0, 10)
    errors.at(5, errors.small(5))
    errors.at(50, errors.small(5))
    traffic(case, program, errors.start + 110)

    # long stop of lane 2
    stop_lane_clocks(case, [2], LANE_STOP_WORDS)
    errors = jump_after_gap(case, program, bulk, 3, 7)
    errors.at(45, errors.small(5))
    traffic(case, program, link.now_ticks() + 150)

    # short stop of lane 3
    stop_lane_clocks(case, [3], SHORT_STOP_WORDS)
    jump_after_gap(case, program, bulk, 11, 8)
    traffic(case, program, link.now_ticks() + 150)

    # stop of lane 2 shorter than its lead
    stop_lane_clocks(case, [2], LEAD_STOP_WORDS)
    jump_after_gap(case, program, bulk, 6, 9)
    traffic(case, program, link.now_ticks() + 150)

    # every lane misses the same groups
    stop_lane_clocks(case, [0, 1, 2, 3], LINK_STOP_WORDS)
    jump_after_gap(case, program, bulk, 14, 10)
    traffic(case, program, link.now_ticks() + 150)

    # shortest stops that the still limit sees
    stop_lane_clocks(case, [0], LIMIT_STOP_WORDS)
    jump_after_gap(case, program, bulk, 1, 11)
    traffic(case, program, link.now_ticks() + 150)

    stop_lane_clocks(case, [3], ABOVE_LIMIT_STOP_WORDS)
    jump_after_gap(case, program, bulk, 9, 12)
    traffic(case, program, link.now_ticks() + 150)

    stop_lane_clocks(case, [0, 1, 2, 3], LIMIT_STOP_WORDS)
    jump_after_gap(case, program, bulk, 5, 13)
    traffic(case, program, link.now_ticks() + 150)

    # stop below the still limit, caught at the next marker group
    stop_lane_clocks(case, [1], BELOW_LIMIT_STOP_WORDS)
    jump_after_gap(case, program, bulk, 12, 14)
    traffic(case, program, link.now_ticks() + 150)

    # slow lane 2 in the idle tail, so that the other buffers fill up
    link.fill = "idle"
    slow_position = link.position_now() + 20
    link.idle_until_position(slow_position)
    case.at_word(case.word_of_position(slow_position), casefiles.SET_PERIOD, 2, 0, SLOW_LANE_PERIOD_FS)
    quiet(case, slow_position - 20, slow_position + 600, "slow lane clock")
    case.link_events.append((ticks_of(slow_position), "gap"))
    finish(case)
    case.expect_packets = case.delivered
    case.expect_gaps = 9
    return case


def case_resets():
    """Core, ring and lane resets, each alone in mid-traffic"""
    case = Case("resets", 4)
    standard_setup(case)
    program = ProgramClock(start=40_000_000_000)
    bulk = Bulk(BULK_PID, 512, program)
    case.link.fill = bulk
    case.pcr_stream = Stream(PCR_PID)
    start_data(case, 2)
    link = case.link

    errors = Errors(case, link.now_ticks())
    errors.continuity(0, 10)
    errors.at(15, errors.small(1))
    errors.at(55, errors.small(1))
    traffic(case, program, errors.start + 100)

    # core reset alone: sequence, counters, contexts and registers restart,
    # so the bench writes the configuration again
    link.fill = "idle"
    position = link.position_now() + 160
    link.idle_until_position(position)
    case.at_word(case.word_of_position(position), casefiles.CORE_RESET, 0, 0, CORE_RESET_NS)
    rewrite = case.word_of_position(position + 80)
    case.at_word(rewrite, casefiles.READ_CHECK, 0, REG_ID, ID_VALUE)
    case.at_word(rewrite, casefiles.READ_CHECK, 0, REG_COUNT_PACKETS, 0)
    for address, data in case.registers():
        case.at_word(rewrite, casefiles.WRITE_REG, 0, address, data)
    marker = case.marker_position_after(position + 1200)
    quiet(case, position - 160, marker + 40, "core reset")
    case.link_events.append((ticks_of(position), "core_reset"))
    resume_after_marker(case, marker)

    # context 641 jumps across the reset without an event
    link.fill = bulk
    errors = Errors(case, link.now_ticks())
    errors.streams[1] = Stream(SPECIAL_PID + 1)
    errors.streams[1].cc = 6
    errors.streams[1].started = True
    errors.at(5, plain_packet(errors.streams[1], 20))
    errors.at(45, errors.small(1))
    errors.continuity(2, 10)
    errors.transport_error(3, 20)
    traffic(case, program, link.now_ticks() + 40)

    # ring reset alone in mid-traffic: nothing else changes
    position = link.position_now()
    case.at_word(case.word_of_position(position), casefiles.RING_RESET, 0, 0, RING_RESET_NS)
    case.at_word(case.word_of_position(position + 40), casefiles.READ_CHECK, 0, REG_ID, ID_VALUE)
    errors = Errors(case, link.now_ticks())
    errors.tb_overflow(4, 30)
    errors.at(10, errors.small(5))
    errors.at(50, errors.small(5))
    traffic(case, program, link.now_ticks() + 80)

    # lane reset alone: one gap, and context 645 jumps without an event
    lane_reset_gap(case, program, 2, link.position_now() + 120, 7)
    link.fill = bulk
    errors = Errors(case, link.now_ticks())
    errors.streams[5] = Stream(SPECIAL_PID + 5)
    errors.streams[5].cc = 14
    errors.streams[5].started = True
    errors.at(5, plain_packet(errors.streams[5], 20))
    errors.continuity(6, 10)
    traffic(case, program, link.now_ticks() + 100)
    link.fill = "idle"
    finish(case)
    case.expect_packets = case.delivered
    case.expect_gaps = 1
    return case


def case_backpressure():
    """evt_tready low for 2 us in an error burst, cap_tready low 200 cycles"""
    case = Case("backpressure", 5)
    standard_setup(case)
    case.mode = casefiles.MODE_EVENT_BACKPRESSURE | casefiles.MODE_CAPTURE_BACKPRESSURE
    program = ProgramClock(start=7_000_000_000)
    bulk = Bulk(BULK_PID, 512, program)
    case.link.fill = bulk
    case.pcr_stream = Stream(PCR_PID)
    start_data(case, 3)
    link = case.link

    # every packet of a 3 us burst carries a continuity error, and from the
    # third on each also overflows TB, still one record per packet
    base = link.now_ticks() + 30
    burst = Stream(SPECIAL_PID + 9)
    for index in range(60):
        packet = plain_packet(burst, 1)
        packet.cc = (2 * index) & 15
        burst.cc = packet.cc
        link.enqueue(packet, base + index * 1.4)
    traffic(case, program, base - 5)
    evt_low = link.position_now() + 10
    case.at_word(case.word_of_position(evt_low), casefiles.EVT_READY, 0, 0, 0)
    case.at_word(case.word_of_position(evt_low + 313), casefiles.EVT_READY, 0, 0, 1)
    traffic(case, program, base + 120)

    # a second burst with cap_tready low for 200 core cycles in mid-frame
    base = link.now_ticks() + 20
    for index in range(24):
        previous = burst.cc
        packet = plain_packet(burst, 1)
        packet.cc = (previous + 2) & 15
        burst.cc = packet.cc
        link.enqueue(packet, base + index * 1.2)
    traffic(case, program, base + 3)
    cap_low = link.position_now() + 8
    case.at_word(case.word_of_position(cap_low), casefiles.CAP_READY, 0, 0, 0)
    case.at_word(case.word_of_position(cap_low + 28), casefiles.CAP_READY, 0, 0, 1)
    traffic(case, program, base + 60)

    # input stops right after an erroring packet
    errors = Errors(case, link.now_ticks())
    errors.continuity(0, 5)
    traffic(case, program, link.now_ticks() + 90)
    link.fill = "idle"
    link.drain()
    finish(case)
    case.expect_packets = case.delivered
    case.expect_gaps = 0
    return case


def case_workload():
    """Full link with mixed errors, then the capacity phase near 278 MHz"""
    case = Case("workload", 0)
    standard_setup(case)
    program = ProgramClock(start=55_555_555_555)
    bulk = Bulk(BULK_PID, 512, program)
    case.link.fill = bulk
    case.pcr_stream = Stream(PCR_PID)
    start_data(case)
    link = case.link
    case.at_word(case.word_of_position(link.position_now()), casefiles.MARK, 0)

    errors = Errors(case, link.now_ticks())
    errors.continuity(0, 20)
    errors.transport_error(2, 60)
    errors.tb_overflow(4, 150)
    errors.duplicate_allowed(1, 90)
    capacity_stream = Stream(SPECIAL_PID + 10)
    errors.streams[10] = capacity_stream
    errors.at(100, errors.small(10))
    errors.at(140, errors.small(10))
    traffic(case, program, 300)

    # capacity phase: all lanes near 278 MHz, packets back to back on one
    # context, each skipping one continuity count
    link.fill = "idle"
    link.align()
    word = case.word_of_position(link.position_now())
    case.at_word(word, casefiles.MARK, 1)
    for lane in range(4):
        case.at_word(word, casefiles.SET_PERIOD, lane, 0, CAPACITY_PERIOD_FS)
    case.clock.set_period(word, CAPACITY_PERIOD_FS)
    case.capacity_word = word
    for _ in range(264):
        previous = capacity_stream.cc
        packet = plain_packet(capacity_stream)
        packet.cc = (previous + 2) & 15
        capacity_stream.cc = packet.cc
        packet.capacity = True
        link.place(packet)
    link.align()
    finish(case)
    case.expect_packets = case.delivered
    case.expect_gaps = 0
    return case


def case_pcr():
    """PCR discontinuities, base wrap, a 30 ppm program and an interval error

    Each program carries its PCRs on a PID of their own, so the PES contexts
    hold their units exactly and no buffer error is expected.
    """
    case = Case("pcr", 8)
    case.limits[REG_SWEEP_LAG] = 65535
    case.limits[REG_INTERVAL_LIMIT] = 200
    link = case.link
    wrap = (1 << 33) * 300
    clocks = {
        1: ProgramClock(start=wrap - 80),
        2: ProgramClock(start=3_000_000_000_000, ppm=30.0),
        3: ProgramClock(start=1_000_000_000_200),
        4: ProgramClock(start=2_000_000_000_100),
        5: ProgramClock(start=500_000_000_000),
        6: ProgramClock(start=600_000_000_000),
    }

    # program n: PES on PID 0x210 + n to context 810 + n, PCRs in
    # adaptation-only packets on PID 0x230 + n to context 830 + n
    streams = {}
    for number in clocks:
        case.add_rule(0x210 + number, 0x1FFF, 810 + number, number, 0)
        case.add_rule(0x230 + number, 0x1FFF, 830 + number, number, 0)
        streams[number] = (Stream(0x230 + number), Stream(0x210 + number))
    case.profiles[0] = Profile(0.999, 0.999, 8192, 1 << 20)
    start_data(case)

    def pcr(number, time, discontinuity=False):
        link.enqueue(pcr_packet(streams[number][0], clocks[number], discontinuity), time)

    def access_unit(number, time, deadline):
        # one 40-byte PES; the deadline rounds up to the 300-tick DTS grid
        stamp = dts_for(clocks[number], deadline)
        link.enqueue(pes_packet(streams[number][1], 40, pts=stamp, dts=stamp), time)

    def probe(number, time):
        link.enqueue(plain_packet(streams[number][1], 20), time)

    # PCRs every 195 ticks, 200 allowed, which also lets TB empty between
    # them; program 5 leaves a 390-tick hole
    for number in clocks:
        for step in range(4):
            time = 22 + 195 * step + number
            if number == 5 and step == 2:
                continue
            pcr(number, time)

    # program 1 wraps its 33-bit base at tick 80, with units due at 380 and 680
    access_unit(1, 40, 300)
    access_unit(1, 100, 600)
    probe(1, 420)
    probe(1, 700)

    # programs 3 and 4 hold a unit 0.5 s ahead, then jump back or forward
    # by 10 s with the indicator set, then a unit 0.5 s ahead on the new base
    for number in (3, 4):
        access_unit(number, 30, 30 + 13_500_000)
    link.run(300)
    clocks[3].jump = -270_000_000
    clocks[4].jump = 270_000_000
    clocks[6].jump = 270_000_000
    for number in (3, 4):
        pcr(number, 305, True)
        access_unit(number, 330, 330 + 13_500_000)
        probe(number, 600)

    # program 6 jumps 10 s without the indicator before it is trained
    pcr(6, 306)

    link.fill = "idle"
    link.run(740)
    link.drain()
    finish(case)
    case.expect_packets = case.delivered
    case.expect_gaps = 0
    return case


def case_eb():
    """EB with 2 and 11 pending units, overflow, underflow and delay

    The program clock starts on the DTS grid, so deadlines fall on link
    ticks 300, 600 and 900. Two streams follow the order of bytes in TB.
    Three adaptation-only packets on context 940, 2 ticks apart at 1/16 byte
    per tick, hold 564 bytes and overflow TB at the third, although none of
    them carries payload. On context 941, at 1/4 byte per tick into an EB of
    177 bytes, a unit of 157 bytes is due about 2,000 ticks after its
    packet. A packet 1,800 ticks later brings 148 header bytes ahead of its
    40, and an adaptation-only packet 100 ticks after that finds EB at 157
    bytes, with no overflow, because the 40 bytes are still behind the
    header in TB.
    The deadlines of that stream lie far beyond the 600-tick limit, so its
    two PES packets raise DELAY. On context 942 three packets come 30 ticks
    apart, so the third drops the first one's bytes from TB with
    EB_MODEL_LIMIT and marks both units merged. The first unit is removed
    without an underflow, although EB holds 27 of its 157 bytes.
    """
    case = Case("eb", 9)
    case.limits[REG_SWEEP_LAG] = 65535
    case.limits[REG_RESIDENCE_LIMIT] = 600
    link = case.link
    clock = ProgramClock(start=700_000_000_200)
    case.add_rule(0x100, 0x1FFF, 900, 1, 0)
    case.add_rule(0x200, 0x1FF0, 910, 1, 0)
    case.add_rule(0x210, 0x1FFF, 930, 1, 4)
    case.profiles[0] = Profile(0.999, 0.999, 8192, 1 << 20)
    case.profiles[4] = Profile(0.999, 0.999, 8192, 150)
    pcr_stream = Stream(0x100)
    units = {offset: Stream(0x200 + offset) for offset in range(16)}
    start_data(case)

    def at(time, packet):
        link.enqueue(packet, time)

    def unit(offset, time, deadline, size=40):
        stamp = dts_for(clock, deadline)
        at(time, pes_packet(units[offset], size, pts=stamp, dts=stamp))

    def probe(offset, time, size=20):
        at(time, plain_packet(units[offset], size))

    for step in range(4):
        at(22 + 200 * step, pcr_packet(pcr_stream, clock))

    # context 910: two pending units, complete before their deadlines
    unit(0, 30, 300)
    unit(0, 40, 600)
    probe(0, 320)
    probe(0, 620)

    # context 911: eleven pending units, EB_MODEL_LIMIT once at the third
    # The first three come far enough apart that the third finds the first
    # gone from TB, so its event is the merge alone. The other eight follow
    # within 16 ticks and overflow TB, as does the probe at 330.
    for index, time in enumerate([40, 140, 250] + [252 + 2 * step for step in range(8)]):
        unit(1, time, 300 if index < 2 else 600)
    probe(1, 330)
    probe(1, 630)

    # context 912: due at 300 while most of its 184 bytes are still in TB
    unit(2, 250, 300, size=TS_PAYLOAD)
    probe(2, 310)

    # context 913: slot 0 due at 300 with 47 of its 165 payload bytes in EB
    unit(3, 240, 300, size=TS_PAYLOAD)
    unit(3, 242, 600, size=TS_PAYLOAD)
    probe(3, 310)

    # context 914: a deadline 800 ticks ahead is over the 600-tick limit
    unit(4, 100, 900)

    # contexts 916 to 923: the same with the PES header at each byte offset
    # of a word
    for index in range(8):
        unit(6 + index, 110 + 2 * index, 900, size=40 + index)

    # context 915: bytes without a unit held from 30 to 740
    probe(5, 30, TS_PAYLOAD)
    probe(5, 400)
    probe(5, 740)

    # context 930: no units and a 150-byte EB, 368 bytes arrive
    eb_stream = Stream(0x210)
    at(80, plain_packet(eb_stream))
    at(80, plain_packet(eb_stream))
    at(380, plain_packet(eb_stream, 20))

    # programs 2 to 7: a PTS-only unit due 300 ticks ahead on each, chosen
    # so that the multiply by 300 sets and clears each of its upper sum and
    # carry bits, and a probe 5 ticks later while TB still holds the unit
    stamp_times = [150 + 20 * index for index in range(6)]
    starts = stamp_clock_starts(len(stamp_times), stamp_times)
    for index, (start, time) in enumerate(zip(starts, stamp_times)):
        number = 2 + index
        stamp_clock = ProgramClock(start=start)
        stream = Stream(0x220 + number)
        case.add_rule(0x220 + number, 0x1FFF, 950 + number, number, 0)
        at(24 + index, pcr_packet(stream, stamp_clock))
        at(time, pes_packet(stream, 40, pts=dts_for(stamp_clock, time + 300)))
        at(time + 5, plain_packet(stream, 20))

    # context 940: adaptation-only packets with a null packet between each
    case.add_rule(0x240, 0x1FFF, 940, 1, 5)
    case.profiles[5] = Profile(1 / 16, 65535 / 65536, 1 << 19, 1 << 23)
    header_stream = Stream(0x240)
    for index in range(3):
        if index:
            at(450, null_packet(link.next_null_cc()))
        at(450, plain_packet(header_stream, 0))

    # context 941: PCR, 8-byte adaptation field and 19-byte PES header ahead
    # of 157 bytes, then 148 header bytes ahead of 40, then adaptation only
    case.add_rule(0x241, 0x1FFF, 941, 8, 6)
    case.profiles[6] = Profile(1 / 4, 65535 / 65536, 1 << 19, 177)
    order_clock = ProgramClock(start=800_000_000_150)
    order_stream = Stream(0x241)
    start = 35
    stamp = dts_for(order_clock, start + 2000)
    first = pes_packet(order_stream, 176, pts=stamp, dts=stamp)
    first.pcr_clock = order_clock
    first.pcr = (0, 0)
    at(start, first)
    at(start + 1800, pes_packet(order_stream, 54, pts=dts_for(order_clock, start + 101_800)))
    at(start + 1900, plain_packet(order_stream, 0))

    # context 942: a third packet 60 ticks after the first drops the rest of
    # the first packet's bytes from TB, and slot 0, whose unit was complete
    # in the T-STD, is removed at 250 without an underflow check
    case.add_rule(0x242, 0x1FFF, 942, 8, 0)
    drop_stream = Stream(0x242)
    stamp = dts_for(order_clock, start + 210)
    at(start + 10, pes_packet(drop_stream, 176, pts=stamp, dts=stamp))
    stamp = dts_for(order_clock, start + 512)
    at(start + 40, pes_packet(drop_stream, 100, pts=stamp, dts=stamp))
    at(start + 70, plain_packet(drop_stream))
    at(start + 255, plain_packet(drop_stream, 20))

    link.fill = "idle"
    link.run(start + 1920)
    link.drain()
    finish(case)
    case.expect_packets = case.delivered
    case.expect_gaps = 0
    return case


CASES = [
    ("workload", case_workload),
    ("nominal", case_nominal),
    ("skew_0", lambda: case_skew("skew_0", 2, (0, 0, 0, 0), (1, -1, 1, -1), 2)),
    ("skew_32", lambda: case_skew("skew_32", 3, (0, 11, 32, 20), (-1, 1, -1, 1), 3, early_marker=True)),
    ("resets", case_resets),
    ("backpressure", case_backpressure),
    ("gap_0", lambda: case_gap("gap_0", 6, (0, 0, 0, 0), -1, 5)),
    ("gap_32", lambda: case_gap("gap_32", 7, (0, 11, 32, 20), 1, 6, lane=1, late=True)),
    ("lane_stop", case_lane_stop),
    ("pcr", case_pcr),
    ("eb", case_eb),
]


def summary(case):
    codes = {}
    for event in case.expected_events:
        codes[event["code"]] = codes.get(event["code"], 0) + 1
    text = ", ".join("%02x x%d" % (code, count) for code, count in sorted(codes.items()))
    microseconds = case.end_ticks / 27.0
    return "%-12s %6d words %6.1f us %4d packets (%4d decoded) %4d events (%s) %4d frames" % (
        case.name, case.word_count, microseconds, case.delivered, case.decoded, len(case.expected_events), text,
        len(case.expected_frames))


README = """\
Testbench cases
===============

Every file below this directory is generated by ``python3 model/generate_cases.py``
from the reference model in ``model/``. Do not edit them by hand. Run the command
again after a change to the model, and it rebuilds this directory exactly.

Each case directory holds the lane words, register writes, timed actions,
expected event records, their arrival times, profiles and values, and expected
capture frames of one testbench run. The case descriptions are in the
docstrings of ``model/generate_cases.py``.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    options = parser.parse_args()
    names = [name for name, _ in CASES]
    for name in options.only or []:
        if name not in names:
            parser.error("unknown case %s" % name)
    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "README.rst"), "w", newline="\n") as handle:
        handle.write(README)
    if not options.only:
        for entry in sorted(os.listdir(options.out)):
            stale = os.path.join(options.out, entry)
            if entry not in names and os.path.exists(os.path.join(stale, "params.hex")):
                shutil.rmtree(stale)
    for name, build in CASES:
        if options.only and name not in options.only:
            continue
        case = build()
        directory = os.path.join(options.out, name)
        if os.path.isdir(directory):
            shutil.rmtree(directory)
        case.write(directory)
        print(summary(case))
    return 0


if __name__ == "__main__":
    sys.exit(main())
