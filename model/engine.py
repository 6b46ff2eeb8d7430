"""Context engine and program clock model"""

MASK32 = (1 << 32) - 1
LAST_BITS = 19
LAST_MASK = (1 << LAST_BITS) - 1
ELAPSED_LIMIT = 65535
TB_LIMIT = 2048
PACKET_BYTES = 188
PACKET_QUARTERS = 4 * PACKET_BYTES
SLOT1_RANGE = 1 << 25

# event codes
TB_OVERFLOW = 0x01
MB_OVERFLOW = 0x02
EB_OVERFLOW = 0x03
EB_UNDERFLOW = 0x04
DELAY = 0x05
CONTINUITY = 0x06
PCR_JITTER = 0x07
PCR_INTERVAL = 0x08
LINK_GAP = 0x09
EB_MODEL_LIMIT = 0x0A
TRANSPORT_ERROR = 0x0B

CODE_NAMES = {
    TB_OVERFLOW: "TB_OVERFLOW", MB_OVERFLOW: "MB_OVERFLOW", EB_OVERFLOW: "EB_OVERFLOW",
    EB_UNDERFLOW: "EB_UNDERFLOW", DELAY: "DELAY", CONTINUITY: "CONTINUITY",
    PCR_JITTER: "PCR_JITTER", PCR_INTERVAL: "PCR_INTERVAL", LINK_GAP: "LINK_GAP",
    EB_MODEL_LIMIT: "EB_MODEL_LIMIT", TRANSPORT_ERROR: "TRANSPORT_ERROR",
}

# record flags
FLAG_EVENTS_LOST = 0x01
FLAG_CAPTURED = 0x02
FLAG_SWEEP = 0x04


def later(a, b):
    """True when time a is later than time b (modular, half range)"""
    difference = (a - b) & MASK32
    return 1 <= difference < (1 << 31)


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >= (1 << 31) else value


class Context:
    def __init__(self):
        self.clear(0, 0)

    def clear(self, time, epoch):
        self.tb = 0
        self.mb = 0
        self.eb = 0
        self.size0 = 0
        self.delta1 = 0
        self.profile = 0
        self.cc = 0
        self.cc_state = 0
        self.slots = 0
        self.merged0 = False
        self.merged1 = False
        self.limit_seen = False
        self.es_new = 0
        self.es_old = 0
        self.epoch = epoch
        self.last = time & LAST_MASK
        self.d0 = time

    def layout(self):
        """Older part, its elementary stream bytes and those of the newest packet, in quarter bytes"""
        older = max(self.tb - PACKET_QUARTERS, 0)
        es_older = min(older, 4 * self.es_old)
        es_newest = min(self.tb - older, 4 * self.es_new)
        return older, es_older, es_newest

    @property
    def tb_es(self):
        _, es_older, es_newest = self.layout()
        return es_older + es_newest


class Program:
    def __init__(self):
        self.offset = 0
        self.valid = False
        self.trained = False
        self.drift = 0
        self.last_arrival = 0


class Limits:
    def __init__(self, jitter=14, interval=2_700_000, residence=27_000_000, sweep_lag=32):
        self.jitter = jitter
        self.interval = interval
        self.residence = residence
        self.sweep_lag = sweep_lag


class Descriptor:
    """Fields of a packet descriptor that the engine uses"""

    def __init__(self, context, program, profile, cc, arrival, payload_bytes, tei=False,
                 pusi=False, discontinuity=False, pcr=None, pts=None, dts=None, epoch=0, es_bytes=None):
        self.context = context
        self.program = program
        self.profile = profile
        self.cc = cc
        self.arrival = arrival & MASK32
        self.payload_bytes = payload_bytes
        self.es_bytes = payload_bytes if es_bytes is None else es_bytes
        self.tei = tei
        self.pusi = pusi
        self.discontinuity = discontinuity
        self.pcr = pcr
        self.pts = pts
        self.dts = dts
        self.epoch = epoch

    @property
    def has_payload(self):
        return self.payload_bytes > 0


# record value checks: an exact number, or a time taken relative to the record's time
FILL_TOLERANCE = 4
TIME_TOLERANCE = 4


def exact(value, tolerance=0):
    return ("exact", value & MASK32, tolerance)


def relative(time, t, tolerance=TIME_TOLERANCE):
    return ("time", signed32(time - t), tolerance)


def clamp(value, limit):
    return max(0, min(value, limit))


def msb(value):
    return value.bit_length() - 1


def drift_step(error, interval, trained):
    """Drift update: error divided by the interval through the table"""
    k = msb(interval) - 5
    m = interval >> k
    r = ((1 << 17) // m + 1) // 2
    error = max(-2047, min(2047, error))
    shift = (k - 5) if trained else (k - 8)
    product = error * r
    return product >> shift if shift >= 0 else product << -shift


class Engine:
    """One operation at a time, in issue order

    profiles maps a profile number to an object with tb_rate_q16,
    mb_rate_q16, mb_size, eb_size and section.
    """

    def __init__(self, profiles, limits, capture_enable=True, capture_mask=0xFFFF):
        self.profiles = profiles
        self.limits = limits
        self.capture_enable = capture_enable
        self.capture_mask = capture_mask
        self.reset()

    def reset(self):
        self.notes = {}
        self.contexts = [Context() for _ in range(1024)]
        self.programs = [Program() for _ in range(32)]
        self.sequence = 0
        self.packet_count = 0
        self.events_lost = False
        self.newest_epoch = 0

    # leak, removals and clamps common to packets and sweeps

    def leak(self, state, profile, t):
        # Only 19 bits of the last update are stored, so a distance of 2^18 or more
        # is taken as an operation before it.
        distance = (t - state.last) & LAST_MASK
        if distance < (1 << (LAST_BITS - 1)):
            t_eff = t
            elapsed = min(distance, ELAPSED_LIMIT)
        else:
            t_eff = (t + (1 << LAST_BITS) - distance) & MASK32
            elapsed = 0
        tb_leak = (elapsed * profile.tb_rate_q16) >> 14
        mb_leak = 4 * ((elapsed * profile.mb_rate_q16) >> 16)

        # every byte leaves TB in order, only elementary stream bytes go on to MB
        older, es_older, es_newest = state.layout()
        tb_out = min(state.tb, tb_leak)
        es_out = clamp(tb_out - (older - es_older), es_older) + clamp(tb_out - (state.tb - es_newest), es_newest)
        mb_in = state.mb + es_out
        mb_out = mb_in - (mb_in % 4) if mb_in <= mb_leak else mb_leak
        state.tb -= tb_out
        state.mb = mb_in - mb_out
        if not profile.section:
            state.eb += mb_out // 4
        state.last = t_eff & LAST_MASK
        return t_eff

    def remove(self, state, t_eff, errors):
        removed = False
        if state.slots >= 1 and not later(state.d0, t_eff):
            removed = True
            eb_before = state.eb
            if state.slots == 2:
                if not state.merged0 and state.eb < state.size0:
                    errors.add(EB_UNDERFLOW)
                    self.note(EB_UNDERFLOW, relative(state.d0, t_eff), exact(eb_before, FILL_TOLERANCE),
                              exact(state.size0, FILL_TOLERANCE))
                state.eb -= min(state.eb, state.size0)
                state.d0 = (state.d0 + state.delta1) & MASK32
                state.merged0 = state.merged1
                state.merged1 = False
                state.delta1 = 0
                state.size0 = 0
                state.slots = 1
                if not later(state.d0, t_eff):
                    self.remove_open_ended(state, errors, eb_before, t_eff)
            else:
                self.remove_open_ended(state, errors, eb_before, t_eff)
        return removed

    def remove_open_ended(self, state, errors, eb_before, t_eff):
        if not state.merged0 and (state.tb_es != 0 or state.mb >= 4):
            if EB_UNDERFLOW not in errors:
                self.note(EB_UNDERFLOW, relative(state.d0, t_eff), exact(eb_before, FILL_TOLERANCE), exact(0))
            errors.add(EB_UNDERFLOW)
        state.eb = 0
        state.slots = 0
        state.merged0 = False

    def clamps(self, state, profile, errors):
        if state.mb > 4 * profile.mb_size:
            errors.add(MB_OVERFLOW)
            self.note(MB_OVERFLOW, exact(state.mb >> 2, FILL_TOLERANCE), exact(profile.mb_size), exact(0))
            state.mb = 4 * profile.mb_size
        if not profile.section and state.eb > profile.eb_size:
            errors.add(EB_OVERFLOW)
            self.note(EB_OVERFLOW, exact(state.eb, FILL_TOLERANCE), exact(profile.eb_size), exact(0))
            state.eb = profile.eb_size

    def hold(self, state, t_eff, removed, errors):
        if state.slots != 0:
            return
        if removed or (state.eb == 0 and state.tb_es == 0 and state.mb < 4):
            state.d0 = t_eff
        elif ((t_eff - state.d0) & MASK32) > self.limits.residence and later(t_eff, state.d0):
            errors.add(DELAY)
            self.note(DELAY, exact((t_eff - state.d0) & MASK32, TIME_TOLERANCE), exact(self.limits.residence),
                      relative(state.d0, t_eff))
            state.d0 = t_eff

    def open_unit(self, state, deadline, arrival, errors):
        residence = (deadline - arrival) & MASK32
        if residence < (1 << 31) and residence > self.limits.residence:
            if DELAY not in errors:
                self.note(DELAY, exact(residence, TIME_TOLERANCE), exact(self.limits.residence),
                          relative(deadline, arrival))
            errors.add(DELAY)
        if state.slots == 0:
            state.slots = 1
            state.d0 = deadline
            state.merged0 = False
        elif state.slots == 1:
            state.size0 = state.eb + (state.tb_es + state.mb) // 4
            delta = (deadline - state.d0) & MASK32
            state.merged1 = False
            if delta >= SLOT1_RANGE:
                delta = 0 if delta >= (1 << 31) else SLOT1_RANGE - 1
                state.merged1 = True
            state.delta1 = delta
            state.slots = 2
        else:
            d1 = (state.d0 + state.delta1) & MASK32
            d1_before = d1
            if later(d1, deadline):
                delta = (deadline - state.d0) & MASK32
                state.delta1 = 0 if delta >= (1 << 31) else min(delta, SLOT1_RANGE - 1)
            state.merged1 = True
            if not state.limit_seen:
                self.note(EB_MODEL_LIMIT, relative(deadline, arrival), relative(d1_before, arrival),
                          exact(state.eb, FILL_TOLERANCE))
                errors.add(EB_MODEL_LIMIT)
                state.limit_seen = True

    def enter_tb(self, state, desc, duplicate, errors):
        entered = state.tb + PACKET_QUARTERS
        if entered > TB_LIMIT:
            errors.add(TB_OVERFLOW)
            self.note(TB_OVERFLOW, exact(entered >> 2, FILL_TOLERANCE), exact(512), exact(desc.es_bytes))

        # Two counts place the elementary stream bytes of two packets only, so the bytes
        # of the packet two back are dropped and every pending unit loses its exact size.
        _, es_older, _ = state.layout()
        if es_older > 0:
            if state.slots >= 1:
                state.merged0 = True
            if state.slots == 2:
                state.merged1 = True
            if not state.limit_seen:
                self.note(EB_MODEL_LIMIT, exact(0), exact(es_older, 4 * FILL_TOLERANCE),
                          exact(state.eb, FILL_TOLERANCE))
                errors.add(EB_MODEL_LIMIT)
                state.limit_seen = True

        state.es_old = state.es_new
        state.es_new = desc.es_bytes if desc.has_payload and not duplicate else 0
        state.tb = min(entered, TB_LIMIT)

    def note(self, code, value_a, value_b, value_c):
        """Keep the record values of the first error of a code"""
        if code not in self.notes:
            self.notes[code] = (value_a, value_b, value_c)

    # program clock

    def pcr(self, program, pcr, arrival, discontinuity, errors):
        entry = self.programs[program]
        measured = (pcr - arrival) & MASK32
        if not entry.valid or discontinuity:
            entry.offset = measured
            entry.valid = True
            entry.last_arrival = arrival
            return
        interval = (arrival - entry.last_arrival) & MASK32
        if interval > self.limits.interval:
            errors.add(PCR_INTERVAL)
            self.note(PCR_INTERVAL, exact(interval, TIME_TOLERANCE), exact(self.limits.interval), exact(pcr))
        if interval >= (1 << 22):
            entry.offset = measured
            entry.last_arrival = arrival
            return
        predicted = (entry.offset + ((entry.drift * (interval // 64)) >> 18)) & MASK32
        error = signed32(measured - predicted)
        if entry.trained and abs(error) > self.limits.jitter:
            errors.add(PCR_JITTER)
            self.note(PCR_JITTER, None, None, None)
            entry.offset = predicted
            entry.last_arrival = arrival
            return
        entry.offset = measured
        entry.last_arrival = arrival
        if interval >= (1 << 16):
            entry.drift = max(-32767, min(32767, entry.drift + drift_step(error, interval, entry.trained)))
            entry.trained = True

    # operations

    def restart_if_needed(self, state, t, epoch):
        if state.epoch != epoch:
            state.clear(t, epoch)

    def packet(self, desc):
        """Run one packet descriptor; returns the record or None"""
        self.packet_count += 1
        self.notes = {}
        self.newest_epoch = desc.epoch
        state = self.contexts[desc.context]
        profile = self.profiles[desc.profile]
        errors = set()
        t = desc.arrival
        self.restart_if_needed(state, t, desc.epoch)
        state.profile = desc.profile

        # classify the packet
        cc_expected = (state.cc + 1) & 15
        duplicate = False
        checked = desc.has_payload and not desc.tei
        if desc.tei:
            errors.add(TRANSPORT_ERROR)
        elif checked:
            if state.cc_state == 0 or desc.discontinuity:
                state.cc = desc.cc
                state.cc_state = 1
            elif desc.cc == cc_expected:
                state.cc = desc.cc
                state.cc_state = 1
            elif desc.cc == state.cc and state.cc_state == 1:
                duplicate = True
                state.cc_state = 2
            elif desc.cc == state.cc:
                errors.add(CONTINUITY)
                state.cc_state = 1
            else:
                errors.add(CONTINUITY)
                state.cc = desc.cc
                state.cc_state = 1

        # leak, removals, clamps
        t_eff = self.leak(state, profile, t)
        removed = False
        if not profile.section:
            removed = self.remove(state, t_eff, errors)
        self.clamps(state, profile, errors)
        self.hold(state, t_eff, removed, errors)

        # PCR and access unit
        ignored = desc.tei or duplicate
        if not ignored:
            offset = None
            if desc.pcr is not None:
                self.pcr(desc.program, desc.pcr, t, desc.discontinuity, errors)
                offset = (desc.pcr - t) & MASK32
            elif self.programs[desc.program].valid:
                offset = self.programs[desc.program].offset
            stamp = desc.dts if desc.dts is not None else desc.pts
            if desc.pusi and stamp is not None and offset is not None and not profile.section:
                deadline = (stamp - offset) & MASK32
                self.open_unit(state, deadline, t, errors)

        if not desc.tei:
            self.enter_tb(state, desc, duplicate, errors)
        record = self.record(errors, desc.context, desc.program, desc.profile, t, desc.epoch, False)
        if record is not None:
            record["cc_expected"] = cc_expected
            record["cc_received"] = desc.cc
        return record

    def gap(self, t):
        self.notes = {}
        return self.record({LINK_GAP}, 0, 0, 0, t, self.newest_epoch, False)

    def sweep(self, context, local_time):
        t = (local_time - self.limits.sweep_lag) & MASK32
        self.notes = {}
        state = self.contexts[context]
        profile = self.profiles.get(state.profile)
        if profile is None:
            return None
        errors = set()
        self.restart_if_needed(state, t, self.newest_epoch)
        t_eff = self.leak(state, profile, t)
        removed = False
        if not profile.section:
            removed = self.remove(state, t_eff, errors)
        self.clamps(state, profile, errors)
        self.hold(state, t_eff, removed, errors)
        return self.record(errors, context, 0, state.profile, t, self.newest_epoch, True)

    def record(self, errors, context, program, profile, t, epoch, sweep):
        if not errors:
            return None
        code = min(errors)
        flags = FLAG_SWEEP if sweep else 0
        captured = (not sweep and code != LINK_GAP and self.capture_enable
                    and (self.capture_mask >> code) & 1 == 1)
        if captured:
            flags |= FLAG_CAPTURED
        values = self.notes.get(code, (exact(0), exact(0), exact(0)))
        record = {
            "values": values,
            "code": code,
            "error_bits": sum(1 << bit for bit in errors),
            "flags": flags,
            "context": context,
            "program": program,
            "profile": profile,
            "time": t,
            "epoch": epoch,
            "sequence": self.sequence,
            "packet_count": self.packet_count,
            "captured": captured,
        }
        self.sequence += 1
        return record


# hand-computed checks for the self-test

class _Profile:
    def __init__(self, tb_rate):
        self.tb_rate_q16 = int(tb_rate * 65536)
        self.mb_rate_q16 = 0xFFFF
        self.mb_size = 1 << 19
        self.eb_size = 1 << 23
        self.section = False


def tb_fill_sequence(times, rate):
    """TB fill in bytes right after each full-payload packet at the given ticks"""
    engine = Engine({0: _Profile(rate)}, Limits())
    fills = []
    for index, time in enumerate(times):
        engine.packet(Descriptor(0, 0, 0, index, time, 184))
        fills.append(engine.contexts[0].tb / 4.0)
    return fills


def hand_tb_case(times, rate):
    engine = Engine({0: _Profile(rate)}, Limits())
    codes = []
    for index, time in enumerate(times):
        record = engine.packet(Descriptor(0, 0, 0, index, time, 184))
        codes.append(record["code"] if record else None)
    return codes
