"""Aggregate link schedule and lane timing"""

import heapq

from streams import PACKET_BYTES, null_packet, pcr_fields
from transmitter import MARKER_PERIOD, data_block, idle_block

NOMINAL_PERIOD_FS = 6_400_000
TICKS_PER_FS = 27e6 / 1e15
TICKS_PER_GROUP = 0.1728


class Link:
    """Places packets on the aggregate block stream

    Packets are queued with the earliest time (in 27 MHz ticks from the lane
    start, nominal clocks) at which they may leave. Free time is filled with
    null packets (full link) or idle blocks. Idle blocks are only placed at
    an eight-byte boundary of the byte stream, so a null packet pads an odd
    packet count.
    """

    def __init__(self, first_marker=100, fill="idle"):
        self.first_marker = first_marker
        self.fill = fill
        self.blocks = []
        self.pending = bytearray()
        self.queue = []
        self.order = 0
        self.packets = []
        self.null_cc = 0

    # group position, time and marker helpers

    def lane_position(self, aggregate_index):
        """Lane block index (markers counted, skew not) of an aggregate block"""
        data_index = aggregate_index // 4
        position = data_index
        if position >= self.first_marker:
            position += 1 + (position - self.first_marker) // (MARKER_PERIOD - 1)
        return position

    def data_index_of(self, position):
        """First aggregate data group at or after a lane position"""
        first = self.first_marker
        if position <= first:
            return position
        markers = 1 + (position - first - 1) // MARKER_PERIOD
        return position - markers

    def position_now(self):
        return self.lane_position(len(self.blocks) + 3)

    def idle_until_position(self, position):
        self.idle_until_group(self.data_index_of(position))

    def now_ticks(self):
        return self.lane_position(len(self.blocks)) * TICKS_PER_GROUP

    def enqueue(self, packet, due_ticks):
        heapq.heappush(self.queue, (due_ticks, self.order, packet))
        self.order += 1

    def idle_until_group(self, group):
        """Fill with idles until aggregate data group index group"""
        self.align()
        while len(self.blocks) < group * 4:
            self.blocks.append(idle_block())

    # byte stream

    def align(self):
        if self.pending:
            self.place(null_packet(self.next_null_cc()))
        if self.pending:
            # a stream shifted by stray bytes never meets a block boundary, so pad it with zeros
            self.pending += bytes(8 - len(self.pending) % 8)
            while self.pending:
                self.blocks.append(data_block(self.pending[:8]))
                del self.pending[:8]

    def stray(self, count):
        """Put bytes that belong to no packet on the stream, so that later sync bytes sit at another offset"""
        self.pending += bytes(count)

    def next_null_cc(self):
        value = self.null_cc
        self.null_cc = (self.null_cc + 1) & 15
        return value

    def place(self, packet):
        if getattr(packet, "pcr_clock", None) is not None:
            start = len(self.blocks) * 8 + len(self.pending)
            last_block = (start + PACKET_BYTES - 1) // 8
            ticks = self.lane_position(last_block) * TICKS_PER_GROUP
            packet.pcr = pcr_fields(packet.pcr_clock.at(ticks))
        packet.serial = len(self.packets)
        data = packet.to_bytes()
        packet.first_block = len(self.blocks)
        self.pending += data
        while len(self.pending) >= 8:
            self.blocks.append(data_block(self.pending[:8]))
            del self.pending[:8]
        packet.last_block = len(self.blocks) - 1 if not self.pending else len(self.blocks)
        self.packets.append(packet)

    def run(self, end_ticks):
        """Place queued packets up to end_ticks of link time"""
        while self.now_ticks() < end_ticks:
            if self.queue and self.queue[0][0] <= self.now_ticks():
                _, _, packet = heapq.heappop(self.queue)
                self.place(packet)
                continue
            if callable(self.fill):
                packet = self.fill(self.now_ticks())
                if packet is not None:
                    self.place(packet)
                    continue
            elif self.fill == "null":
                self.place(null_packet(self.next_null_cc()))
                continue
            self.align()
            if self.queue and self.queue[0][0] <= self.now_ticks():
                continue
            self.blocks.extend([idle_block()] * 4)

    def nulls(self, count):
        for _ in range(count):
            self.place(null_packet(self.next_null_cc()))

    def drain(self):
        """Place every queued packet back to back"""
        while self.queue:
            _, _, packet = heapq.heappop(self.queue)
            self.place(packet)
        self.align()

    def flush(self):
        self.align()
        while len(self.blocks) % 4:
            self.blocks.append(idle_block())


def packet_group(link, packet):
    """Lane position of the group that holds the packet's last byte"""
    return link.lane_position(packet.last_block - (packet.last_block % 4) + 3)


class LaneClock:
    """Lane-0 period schedule: list of (word index, period fs), sorted"""

    def __init__(self, period_fs=NOMINAL_PERIOD_FS):
        self.changes = [(0, period_fs)]

    def set_period(self, word, period_fs):
        self.changes.append((word, period_fs))
        self.changes.sort()

    def time_fs(self, word):
        total = 0
        for index, (start, period) in enumerate(self.changes):
            end = self.changes[index + 1][0] if index + 1 < len(self.changes) else None
            if word <= start:
                break
            stop = word if end is None else min(word, end)
            total += (stop - start) * period
        return total

    def ticks(self, word):
        return self.time_fs(word) * TICKS_PER_FS


def arrival_ticks(link, clock, packet, word_shift):
    """Arrival time of a packet as the deskew computes it

    The arrival is the time of the marker that opens the packet's alignment
    group plus 0.1728 tick per group since that marker. word_shift converts a
    lane position into a lane-0 word index (lane 0 skew).
    """
    position = packet_group(link, packet)
    if position < link.first_marker:
        marker = 0
    else:
        marker = link.first_marker + ((position - link.first_marker) // MARKER_PERIOD) * MARKER_PERIOD
    return clock.ticks(marker + word_shift) + (position - marker) * TICKS_PER_GROUP
