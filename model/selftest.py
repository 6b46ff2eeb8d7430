#!/usr/bin/env python3
"""Self-test of the tsmon reference model

Run `python3 model/selftest.py`. It prints one line per check and a summary
"N passed, M failed", and exits non-zero on any failure. The option
--corrupt flips one scrambled bit before the round trip, which must make
that check fail.
"""

import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine  # noqa: E402
from streams import encode_pcr, pcr_fields, pcr_ticks, timestamp_ticks  # noqa: E402
from link import Link  # noqa: E402
from streams import Stream  # noqa: E402
from transmitter import (Scrambler, data_block, decode_lanes, distribute, idle_block, receive,  # noqa: E402
                         scramble_block, serialize, split_packets)

results = []


def check(name, condition, detail=""):
    results.append(bool(condition))
    print("%-4s %s%s" % ("ok" if condition else "FAIL", name, "" if condition else "  (" + detail + ")"))


def random_blocks(count, seed):
    rng = random.Random(seed)
    blocks = []
    for _ in range(count):
        if rng.random() < 0.6:
            blocks.append(data_block([rng.randrange(256) for _ in range(8)]))
        else:
            blocks.append(idle_block())
    return blocks


def test_scrambler(corrupt):
    # round trip with another seed: the descrambler locks after 58 bits
    blocks = random_blocks(300, 1)
    scrambler = Scrambler(0x1234_5678_9ABC_DEF & ((1 << 58) - 1))
    descrambler = Scrambler(0)
    scrambled = [scramble_block(scrambler, block) for block in blocks]
    if corrupt:
        scrambled[150] ^= 1 << 20
    recovered = [(block & 3) | (descrambler.descramble(block >> 2) << 2) for block in scrambled]
    mismatches = [index for index in range(1, len(blocks)) if recovered[index] != blocks[index]]
    check("scrambler round trip after one block", not mismatches, "blocks %s differ" % mismatches[:4])

    # check the bit recurrence s = d ^ s[-39] ^ s[-58] directly
    scrambler = Scrambler(0)
    bits = []
    payload_bits = []
    for block in blocks[:20]:
        payload = block >> 2
        out = scrambler.scramble(payload)
        for index in range(64):
            payload_bits.append((payload >> index) & 1)
            bits.append((out >> index) & 1)
    history = [0] * 58 + bits
    data = [0] * 58 + payload_bits
    wrong = [index for index in range(58, len(history)) if history[index] != data[index] ^ history[index - 39] ^ history[index - 58]]
    check("scrambler recurrence bit by bit", not wrong, "bit %s" % wrong[:3])


def test_block_lock():
    blocks = random_blocks(400, 2)
    scrambler = Scrambler(0x2AB_CDEF0_1234_5678)
    scrambled = [scramble_block(scrambler, block) for block in blocks]
    for slip in (0, 1, 2, 33, 64, 65):
        for direction in (1, -1):
            words = serialize(scrambled, slip)
            received = receive(words, direction)
            locked = [entry for entry in received if entry[1]]
            if not locked:
                check("block lock at slip %d direction %d" % (slip, direction), False, "never locked")
                continue
            offset = locked[0][4]
            expected_offset = (66 - slip) % 66
            shift = 1 if slip == 0 else 0
            errors = sum(1 for index, _, _, plain, _ in locked[2:] if plain != blocks[index - shift])
            check("block lock at slip %d direction %+d gives offset %d" % (slip, direction, expected_offset),
                  offset == expected_offset and errors == 0,
                  "offset %d, %d blocks differ" % (offset, errors))

    # lose one bit mid-stream: lock drops and returns one bit earlier
    blocks = random_blocks(1000, 3)
    scrambled = [scramble_block(scrambler, block) for block in blocks]
    words = serialize(scrambled, 0, [(200, -1)])
    for direction in (1, -1):
        received = receive(words, direction)
        lost = [entry[0] for entry in received if entry[0] > 200 and not entry[1]]
        offsets = sorted(set(entry[4] for entry in received[600:] if entry[1]))
        check("block lock after a one-bit loss, direction %+d, moves to offset 65" % direction,
              lost and offsets == [65], "offsets %s" % offsets)


def test_pcr():
    # base and extension round trip
    for value in (0, 299, 300, 27_000_000 * 10, (1 << 33) * 300 - 1):
        base, extension = pcr_fields(value)
        check("PCR split of %d" % value, base * 300 + extension == value % ((1 << 33) * 300))

    # the 33-bit wrap vanishes in 32-bit tick form
    last = pcr_ticks((1 << 33) - 1, 299)
    first = pcr_ticks(0, 0)
    check("PCR base wrap is one tick in 32-bit form", (first - last) % (1 << 32) == 1,
          "difference %d" % ((first - last) % (1 << 32)))
    check("PTS wrap is 300 ticks in 32-bit form",
          (timestamp_ticks(0) - timestamp_ticks((1 << 33) - 1)) % (1 << 32) == 300)

    # field encoding, base 0x1_2345_6789 extension 0x155
    encoded = encode_pcr(0x1_2345_6789, 0x155)
    check("PCR field bytes", encoded == bytes([0x91, 0xA2, 0xB3, 0xC4, 0xFF, 0x55]), encoded.hex())

    # modular later-than compare
    check("later than across the 2^32 wrap", engine.later(5, (1 << 32) - 5))
    check("not later by half the range", not engine.later(1 << 31, 0))


def test_drift():
    # a 30 ppm program with PCRs 40 ms and then 100 ms apart raises nothing;
    # 600 ns (16 ticks) of jitter on a later PCR is over the 14-tick limit
    model = engine.Engine({}, engine.Limits())
    arrival = 1000
    program = 5_000_000
    codes = []
    drifts = []
    for step, interval in enumerate((1_080_000, 1_080_000, 2_700_000, 2_700_000, 1_080_000)):
        jitter = 16 if step == 4 else 0
        errors = set()
        model.pcr(0, (program + jitter) & engine.MASK32, arrival & engine.MASK32, False, errors)
        codes.append(sorted(errors))
        drifts.append(model.programs[0].drift)
        arrival += interval
        program += interval + (interval * 30) // 1_000_000
    check("30 ppm program learned on its second PCR", 480 <= drifts[1] <= 530, "drift %s" % drifts)
    check("30 ppm program raises no event", codes[:4] == [[], [], [], []], str(codes))
    check("16 ticks of jitter raise PCR_JITTER", codes[4] == [engine.PCR_JITTER], str(codes))


def test_lanes():
    # place packets, deal them to skewed and slipped lanes, decode them back
    link = Link(first_marker=100)
    link.idle_until_position(101)
    stream = Stream(0x123)
    for index in range(120):
        link.place(stream.packet(bytes([index]) * 184))
        if index % 7 == 6:
            link.align()
            link.blocks.extend([idle_block()] * 8)
    link.idle_until_group(len(link.blocks) // 4 + 2200)
    skews = (0, 11, 32, 20)
    slips = (0, 63, 57, 50)
    lanes = distribute(link.blocks, link.first_marker, skews, (1, 2, 3, 4))
    words = [serialize(lane.scrambled(), slip) for lane, slip in zip(lanes, slips)]
    length = min(len(lane) for lane in words)
    decoded = split_packets(decode_lanes([lane[:length] for lane in words]))
    placed = [packet.to_bytes() for packet in link.packets]
    check("lanes with skews 0/11/32/20 and slips 0/63/57/50 decode to the placed packets",
          decoded == placed, "%d decoded, %d placed" % (len(decoded), len(placed)))


def test_tb_overflow():
    # hand computed: TB of 512 bytes leaking 0.5 byte per tick, whole packets
    # at ticks 0, 10 and 20 leave 188, 188 - 5 + 188 = 371 and
    # 371 - 5 + 188 = 554 bytes, clamped to 512, so the third overflows
    fills = engine.tb_fill_sequence([0, 10, 20], rate=0.5)
    check("TB fills 188, 371, 512", fills == [188, 371, 512], str(fills))
    codes = engine.hand_tb_case([0, 10, 20], rate=0.5)
    check("TB overflow on the third packet only", codes == [None, None, engine.TB_OVERFLOW], str(codes))


def downstream(state):
    """Elementary stream quarter bytes that have left TB and not been removed from EB"""
    return 4 * state.eb + state.mb


def sweep_at(model, context, time):
    return model.sweep(context, (time + model.limits.sweep_lag) & engine.MASK32)


def test_tstd_inputs():
    # hand computed: at 1/16 byte per tick TB leaks nothing in 2 ticks, so
    # two whole packets meet a third packet's 188 bytes, 564 in all, whether
    # that packet carries 83 payload bytes or duplicates the second
    profile = engine._Profile(1 / 16)
    for name, third in (("83-byte payload", (2, 83)), ("duplicate", (1, 184))):
        model = engine.Engine({0: profile}, engine.Limits())
        records = []
        for time, (cc, payload) in zip((0, 2, 4), ((0, 184), (1, 184), third)):
            records.append(model.packet(engine.Descriptor(0, 0, 0, cc, time, payload)))
        overflow = records[2] is not None and records[2]["code"] == engine.TB_OVERFLOW \
            and records[2]["values"][0][1] == 564
        check("TB overflow with 564 bytes after a %s" % name, records[:2] == [None, None] and overflow,
              str(records[2] and records[2]["values"]))

    # three adaptation-only packets 2 ticks apart hold 3 x 188 = 564 bytes
    # in TB, with no elementary stream byte among them
    model = engine.Engine({0: engine._Profile(1 / 16)}, engine.Limits())
    records = [model.packet(engine.Descriptor(0, 0, 0, 0, time, 0)) for time in (0, 2, 4)]
    overflow = records[2] is not None and records[2]["code"] == engine.TB_OVERFLOW \
        and records[2]["error_bits"] == 1 << engine.TB_OVERFLOW and records[2]["values"][0][1] == 564
    check("TB overflow with 564 bytes from three adaptation-only packets", records[:2] == [None, None] and overflow,
          str([record and (record["code"], record["values"][0][1]) for record in records]))

    # At 1/4 byte per tick the 157 bytes of unit 1 reach EB by 1,800. Packet 2
    # brings 148 header bytes ahead of its 40, which leave TB from 1,800 +
    # 592 = 2,392, after unit 1 was removed at 2,000, so the 177-byte EB
    # never holds more than 157 bytes.
    profile = engine._Profile(1 / 4)
    profile.eb_size = 177
    model = engine.Engine({0: profile}, engine.Limits())
    start = 1000
    pcr = 5_000_000
    records = [
        model.packet(engine.Descriptor(0, 0, 0, 0, start, 176, es_bytes=157, pusi=True, pcr=pcr, dts=pcr + 2000)),
        model.packet(engine.Descriptor(0, 0, 0, 1, start + 1800, 54, es_bytes=40, pusi=True,
                                       pts=pcr + 101_800)),
        model.packet(engine.Descriptor(0, 0, 0, 1, start + 1900, 0)),
    ]
    state = model.contexts[0]
    arrived = {}
    for offset in (2000, 2392, 2393, 2500, 3000):
        records.append(sweep_at(model, 0, start + offset))
        arrived[offset] = downstream(state)
    codes = [record and record["code"] for record in records]
    check("no EB overflow when packet 2's header holds its bytes in TB", codes == [None] * 8, str(codes))
    check("packet 2's bytes leave TB from 2,392 ticks after packet 1 and reach EB whole",
          arrived[2000] == 0 and arrived[2392] == 0 and arrived[2393] == 1 and state.eb == 40 and state.mb == 0,
          "quarter bytes %s, EB %d" % (arrived, state.eb))

    # 157 + 3 x 184 = 709 elementary stream bytes of one unit fit an EB of 714
    # bytes, although the payload holds 728 bytes
    profile = engine._Profile(65535 / 65536)
    profile.eb_size = 714
    model = engine.Engine({0: profile}, engine.Limits())
    records = [model.packet(engine.Descriptor(0, 0, 0, 0, 0, 176, es_bytes=157, pusi=True, pcr=0, dts=200000))]
    for n in range(1, 4):
        records.append(model.packet(engine.Descriptor(0, 0, 0, n, 250 * n, 184)))
    records.append(model.packet(engine.Descriptor(0, 0, 0, 3, 2250, 0)))
    check("EB holds 709 bytes of 714 without overflow", records == [None] * 5 and model.contexts[0].eb == 709,
          "EB %d" % model.contexts[0].eb)


def test_tb_order():
    # One quarter byte per tick. Packet 1 at 0 has 88 header and 100 payload
    # bytes, packet 2 at 10 has 138 and 50. The payload of packet 1 leaves
    # from 352 to 752, then the header of packet 2 until 1,304, then its
    # payload until 1,504.
    model = engine.Engine({0: engine._Profile(1 / 4)}, engine.Limits())
    model.packet(engine.Descriptor(0, 0, 0, 0, 0, 100))
    model.packet(engine.Descriptor(0, 0, 0, 1, 10, 50))
    arrived = []
    for time in (352, 752, 1304, 1404, 1504):
        sweep_at(model, 0, time)
        arrived.append(downstream(model.contexts[0]))
    check("TB passes payload on in order behind each header", arrived == [0, 400, 400, 500, 600],
          "quarter bytes %s" % arrived)


def test_tb_drop():
    # One quarter byte per tick. At 300 TB holds 452 of the 600 elementary
    # stream quarter bytes of packet 1 ahead of packet 2, so packet 3 drops
    # them and marks both units merged. Packet 4 at 1,000 drops 504 of
    # packet 2 without a second event. Of 2,752 quarter bytes 1,796 reach MB.
    model = engine.Engine({0: engine._Profile(1 / 4)}, engine.Limits())
    records = [
        model.packet(engine.Descriptor(0, 0, 0, 0, 0, 169, es_bytes=150, pusi=True, pcr=0, dts=50_000)),
        model.packet(engine.Descriptor(0, 0, 0, 1, 100, 184, es_bytes=170, pusi=True, pts=60_000)),
        model.packet(engine.Descriptor(0, 0, 0, 2, 300, 184)),
    ]
    state = model.contexts[0]
    merged = (state.slots, state.merged0, state.merged1)
    records.append(model.packet(engine.Descriptor(0, 0, 0, 3, 1000, 184)))
    records.append(sweep_at(model, 0, 4000))
    codes = [record and record["code"] for record in records]
    values = records[2] and tuple(value[1] for value in records[2]["values"])
    check("TB drop raises EB_MODEL_LIMIT once with 0, 452 and 37",
          codes == [None, None, engine.EB_MODEL_LIMIT, None, None] and values == (0, 452, 37)
          and records[2]["error_bits"] == 1 << engine.EB_MODEL_LIMIT,
          "codes %s, values %s" % (codes, values))
    check("TB drop marks both pending units merged", merged == (2, True, True), str(merged))
    check("dropped bytes never reach MB", downstream(state) == 1796 and state.tb == 0,
          "quarter bytes %d, TB %d" % (downstream(state), state.tb))


def test_stored_time():
    # TB leaks 16 / 2^14 quarter bytes per tick, so 65,535 ticks leak 63 and
    # 100,000 would leak 97
    profile = engine._Profile(16 / 65536)
    model = engine.Engine({0: profile}, engine.Limits())
    last = 0x1238_0100
    model.packet(engine.Descriptor(0, 0, 0, 0, last, 184))
    state = model.contexts[0]
    stored = [state.last]
    record = sweep_at(model, 0, last - 65535)
    stored.append(state.last)
    check("sweep 65,535 ticks before the last update leaks nothing and keeps bits [18:0] of its time",
          record is None and stored == [0x100, 0x100] and state.tb == 752,
          "last %s, TB %d" % ([hex(value) for value in stored], state.tb))
    model.packet(engine.Descriptor(0, 0, 0, 1, last + 100_000, 184))
    check("gap of 100,000 ticks leaks for 65,535", state.tb == 752 - 63 + 752
          and state.last == (last + 100_000) & 0x7FFFF, "TB %d, last 0x%x" % (state.tb, state.last))

    # slot 1 deadlines at the top of the 2^25 range and past it
    model = engine.Engine({0: engine._Profile(65535 / 65536)}, engine.Limits(residence=1 << 30))
    slots = []
    for context, delta in ((0, (1 << 25) - 1), (1, (1 << 25) + 5)):
        model.packet(engine.Descriptor(context, 0, 0, 0, 0, 100, pusi=True, pcr=0, dts=1000))
        model.packet(engine.Descriptor(context, 0, 0, 1, 10, 100, pusi=True, dts=1000 + delta))
        state = model.contexts[context]
        slots.append((state.slots, state.delta1, state.merged1))
    check("slot 1 holds 2^25 - 1 ticks exactly and clamps a later deadline there, merged",
          slots == [(2, (1 << 25) - 1, False), (2, (1 << 25) - 1, True)], str(slots))


def main():
    corrupt = "--corrupt" in sys.argv[1:]
    print("running model self-test")
    test_scrambler(corrupt)
    test_block_lock()
    test_pcr()
    test_drift()
    test_lanes()
    test_tb_overflow()
    test_tstd_inputs()
    test_tb_order()
    test_tb_drop()
    test_stored_time()
    passed = sum(results)
    failed = len(results) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
