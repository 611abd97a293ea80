# ------------------------------------------------------------------
# feu_model.py: bit-exact reference model of Kolding-FEU
# ------------------------------------------------------------------

import math
from dataclasses import dataclass, field
from typing import List, Optional, Tuple

# ------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------

MIXER_WIDTH     = 14
SEGMENT_SAMPLES = 512
SEED_WINDOW     = 12800
SAMPLE_SPACING  = 25
PAIR_TIME       = 25600
PASS_BUDGET     = 560
BEAMS           = 8
SLOTS           = 3

THRESHOLD_RESET      = 655
MAX_PASSES_RESET     = 6
DOPPLER_LIMIT_RESET  = 0x1FFFF
RANGE_SCALE_RESET    = 0x1000
VELOCITY_SCALE_RESET = 0x1000

# Port delay from a top port to partition logic (two top stages and the
# partition input flop).
PORT_DELAY = 3

# First accepting edge after rst_n rises, counted from the rise.
RESET_RELEASE_EDGES = 8

EVENT_SAMPLE = 1
EVENT_SEED   = 2
EVENT_RESET  = 4
EVENT_END    = 15


def wrap32(x):
    x &= 0xFFFFFFFF
    return x - (1 << 32) if x & 0x80000000 else x


def sat16(x):
    return max(-32768, min(32767, x))


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def fits(x, bits):
    return -(1 << (bits - 1)) <= x < (1 << (bits - 1))


# ------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------

@dataclass
class Config:
    threshold: int = THRESHOLD_RESET
    max_passes: int = MAX_PASSES_RESET
    doppler_limit: int = DOPPLER_LIMIT_RESET
    range_scale: int = RANGE_SCALE_RESET
    velocity_scale: int = VELOCITY_SCALE_RESET

    def registers(self):
        return [self.threshold & 0xFFFF, self.max_passes & 0x7,
                self.doppler_limit & 0x1FFFF, self.range_scale & 0xFFFF,
                self.velocity_scale & 0xFFFF]

    def passes(self):
        value = self.max_passes & 0x7
        if value == 0:
            return 1
        if value == 7:
            return 6
        return value


# ------------------------------------------------------------------
# Sine table
# ------------------------------------------------------------------

_tables = {}


def sine_table(width=MIXER_WIDTH):
    if width in _tables:
        return _tables[width]
    k = (1 << (width - 1)) - 1
    table = []
    for i in range(257):
        exact = k * math.sin(2 * math.pi * i / 1024)
        whole = math.floor(abs(exact) + 0.5)

        # Float sine is good to about 1e-11 here, so a value this close to a
        # half would need exact arithmetic to round.
        if abs(abs(exact) - math.floor(abs(exact)) - 0.5) < 1e-6:
            raise ArithmeticError("sine table entry %d too close to a half" % i)
        table.append(whole if exact >= 0 else -whole)
    _tables[width] = table
    return table


def sine(p, width=MIXER_WIDTH):
    table = sine_table(width)
    p &= 1023
    if p <= 256:
        return table[p]
    if p <= 511:
        return table[512 - p]
    if p <= 768:
        return -table[p - 512]
    return -table[1024 - p]


def cosine(p, width=MIXER_WIDTH):
    return sine((p + 256) & 1023, width)


# ------------------------------------------------------------------
# Estimator
# ------------------------------------------------------------------

@dataclass
class Bins:
    v0r: int
    v0i: int
    vpr: int
    vpi: int
    vmr: int
    vmi: int

    def powers(self):
        p0 = self.v0r * self.v0r + self.v0i * self.v0i
        pp = self.vpr * self.vpr + self.vpi * self.vpi
        pm = self.vmr * self.vmr + self.vmi * self.vmi
        return p0, pp, pm


@dataclass
class Step:
    fw: int
    bins: Bins
    newton: bool
    q: int
    positive: bool
    converged: bool

    @property
    def fw_units(self):
        return (self.q << 7) if self.positive else -(self.q << 7)


@dataclass
class Return:
    seed_bin: int
    fw_final: int
    fw_last: int
    v0r: int
    v0i: int
    amplitude: int
    converged: bool
    passes: int
    saturated: bool
    saturations: int
    residual: List[Tuple[int, int]]
    steps: List[Step]

    @property
    def frequency(self):
        return self.fw_final >> 8


def measure_bins(samples, fw, width=MIXER_WIDTH):
    a0r = a0i = apr = api = amr = ami = 0
    phase = 0
    for n, (i, q) in enumerate(samples):

        # NCO and mixer
        p = phase >> 22
        nco_c = cosine(p, width)
        nco_s = sine(p, width)
        mr = (i * nco_c + q * nco_s) >> width
        mi = (q * nco_c - i * nco_s) >> width
        assert fits(mr, 16) and fits(mi, 16)

        # half-bin rotation
        c = cosine(n, width)
        s = sine(n, width)
        ac = mr * c
        bs = mi * s
        bc = mi * c
        a_s = mr * s
        pr = (ac + bs) >> (width - 1)
        pi = (bc - a_s) >> (width - 1)
        qr = (ac - bs) >> (width - 1)
        qi = (bc + a_s) >> (width - 1)

        # accumulators
        a0r += mr
        a0i += mi
        apr += pr
        api += pi
        amr += qr
        ami += qi

        phase = (phase + fw) & 0xFFFFFFFF

    for total in (a0r, a0i, apr, api, amr, ami):
        assert fits(total, 26)
    return Bins(a0r >> 9, a0i >> 9, apr >> 9, api >> 9, amr >> 9, ami >> 9)


def newton_step(fw, bins, threshold):
    p0, pp, pm = bins.powers()
    numerator = pp - pm
    denominator = 2 * p0 - pp - pm
    newton = p0 >= pp and p0 >= pm and denominator > (p0 >> 3)
    if newton:
        x = 3 * abs(numerator)
        if x >= 4 * denominator:
            q = 32768
        else:
            q = (x << 13) // denominator
        positive = numerator >= 0
    else:
        q = 32768
        positive = pp > pm
    converged = newton and q < threshold
    return Step(fw, bins, newton, q, positive, converged)


def amplitude(v0r, v0i):
    a = abs(v0r)
    b = abs(v0i)
    return min(65535, max(a, b) + (min(a, b) >> 2))


def cancel(samples, fw, v0r, v0i, width=MIXER_WIDTH):
    residual = []
    saturations = 0
    phase = 0
    for i, q in samples:
        p = phase >> 22
        c = cosine(p, width)
        s = sine(p, width)
        tr = (v0r * c - v0i * s) >> (width - 2)
        ti = (v0r * s + v0i * c) >> (width - 2)
        new_i = sat16(i - tr)
        new_q = sat16(q - ti)
        if new_i != i - tr or new_q != q - ti:
            saturations += 1
        residual.append((new_i, new_q))
        phase = (phase + fw) & 0xFFFFFFFF
    return residual, saturations


def estimate(samples, seed_bin, config, width=MIXER_WIDTH):
    """Refine one return of a stored segment and cancel it.

    samples are the 512 stored (I, Q) pairs of 16 bits and seed_bin the
    signed coarse bin. The residual replaces the samples for the next return.
    """
    assert len(samples) == SEGMENT_SAMPLES
    fw = wrap32(signed(seed_bin, 9) << 23)
    steps = []
    for _ in range(config.passes()):
        bins = measure_bins(samples, fw, width)
        step = newton_step(fw, bins, config.threshold & 0xFFFF)
        steps.append(step)
        fw = wrap32(fw + step.fw_units)
        if step.converged:
            break

    last = steps[-1]
    v0r, v0i = last.bins.v0r, last.bins.v0i
    residual, saturations = cancel(samples, last.fw, v0r, v0i, width)
    return Return(seed_bin=seed_bin, fw_final=fw, fw_last=last.fw, v0r=v0r, v0i=v0i,
                  amplitude=amplitude(v0r, v0i), converged=last.converged,
                  passes=len(steps), saturated=saturations > 0,
                  saturations=saturations, residual=residual, steps=steps)


def store_samples(lane_samples):
    return [(i << 4, q << 4) for i, q in lane_samples]


# ------------------------------------------------------------------
# Result and record formats
# ------------------------------------------------------------------

@dataclass
class Result:
    beam: int
    pair: int
    tag: int
    up: bool
    slot: int
    last: bool
    estimate: Return

    @property
    def frequency(self):
        return self.estimate.frequency

    @property
    def converged(self):
        return self.estimate.converged

    @property
    def saturated(self):
        return self.estimate.saturated

    @property
    def amplitude(self):
        return self.estimate.amplitude

    def word(self):
        return ((self.frequency & 0xFFFFFF)
                | (self.amplitude << 24)
                | (self.slot << 40)
                | (int(self.up) << 42)
                | (self.tag << 43)
                | (int(self.last) << 45)
                | (int(self.converged) << 46)
                | (int(self.saturated) << 47))


@dataclass
class Record:
    beam: int
    pair: int
    tag: int
    up_slot: int
    down_slot: int
    range: int
    velocity: int
    intensity: int
    saturated: bool
    range_clamped: bool
    velocity_clamped: bool
    optional: bool = False

    def word(self):
        return ((self.range & 0x3FFFF)
                | ((self.velocity & 0x3FFFF) << 18)
                | (self.intensity << 36)
                | (self.up_slot << 52)
                | (self.down_slot << 54)
                | (self.tag << 56)
                | (self.beam << 58)
                | (int(self.saturated) << 61)
                | (int(self.range_clamped) << 62)
                | (int(self.velocity_clamped) << 63))


def clamp18(x):
    if x > 131071:
        return 131071, True
    if x < -131072:
        return -131072, True
    return x, False


# ------------------------------------------------------------------
# Pair solver
# ------------------------------------------------------------------

def pair_velocity(up, down, config):
    return clamp18(((up.frequency + down.frequency) * (config.velocity_scale & 0xFFFF)) >> 22)


def pair_range(up, down, config):
    return clamp18(((down.frequency - up.frequency) * (config.range_scale & 0xFFFF)) >> 22)


def solve_pair(results, config):
    """Match the up and down results of one beam and pair.

    Returns the records in emission order and the number of unmatched results.
    """
    ups = sorted((r for r in results if r.up and r.converged), key=lambda r: r.slot)
    downs = sorted((r for r in results if not r.up and r.converged), key=lambda r: r.slot)
    limit = config.doppler_limit & 0x1FFFF
    used = set()
    records = []
    for up in ups:
        best = None
        for down in downs:
            if down.slot in used:
                continue
            velocity, _ = pair_velocity(up, down, config)
            if abs(velocity) > limit:
                continue
            if best is None or abs(velocity) < abs(best[1]):
                best = (down, velocity)
        if best is None:
            continue

        down = best[0]
        used.add(down.slot)
        velocity, velocity_clamped = pair_velocity(up, down, config)
        distance, range_clamped = pair_range(up, down, config)
        records.append(Record(beam=up.beam, pair=up.pair, tag=up.tag,
                              up_slot=up.slot, down_slot=down.slot,
                              range=distance, velocity=velocity,
                              intensity=(up.amplitude + down.amplitude) >> 1,
                              saturated=up.saturated or down.saturated,
                              range_clamped=range_clamped,
                              velocity_clamped=velocity_clamped))
    unmatched = len(results) - 2 * len(records)
    return records, unmatched


# ------------------------------------------------------------------
# Seed sets
# ------------------------------------------------------------------

@dataclass
class Seed:
    bin: int
    cycle: int


@dataclass
class SeedSet:
    up: bool
    opened: int
    window_end: int
    declared: Optional[int] = None
    entries: List[Optional[Seed]] = field(default_factory=lambda: [None] * SLOTS)
    received: int = 0
    closed_at: Optional[int] = None

    @property
    def closed(self):
        return self.closed_at is not None


def seed_fields(word):
    return {"bin": signed(word & 0x1FF, 9),
            "slot": (word >> 9) & 3,
            "count": (word >> 11) & 3,
            "up": bool((word >> 13) & 1),
            "beam": (word >> 14) & 7}


def seed_word(beam, up, slot, count, bin):
    return (bin & 0x1FF) | (slot << 9) | (count << 11) | (int(up) << 13) | (beam << 14)


# ------------------------------------------------------------------
# Channel partition
# ------------------------------------------------------------------

@dataclass
class Counters:
    pairs: int = 0
    discards: int = 0
    seed_misses: int = 0
    saturations: int = 0
    unconverged: int = 0



@dataclass
class Pair:
    beam: int
    serial: int
    tag: int
    handoff: int
    up_samples: list
    down_samples: list
    up_seeds: SeedSet
    down_seeds: SeedSet
    results: List[Result] = field(default_factory=list)
    earliest_end: int = 0
    latest_end: int = 0


class StimulusError(Exception):
    pass


class Channel:
    def __init__(self, beam):
        self.beam = beam
        self.pair_serial = 0
        self.clear()

    def clear(self):
        self.kind = None
        self.segment = []
        self.capture_slot = 0
        self.waiting_up = None
        self.sets = [[None, None], [None, None]]
        self.owner = {True: None, False: None}
        self.waiting = []
        self.done = []
        self.tag = 0
        self.counters = Counters()

    # capture

    def sample(self, cycle, up, i12, q12):
        if self.kind is not None and up != self.kind:
            self.end_in_error()
        if self.kind is None:
            self.kind = up
            self.segment = []
        self.segment.append((i12 << 4, q12 << 4))
        if len(self.segment) == SEGMENT_SAMPLES:
            self.end_complete(cycle)

    def end_in_error(self):
        self.counters.discards += 1
        if self.waiting_up is not None:
            self.counters.discards += 1
            self.waiting_up = None
        self.kind = None

    def end_complete(self, cycle):
        up = self.kind
        samples = self.segment
        self.kind = None
        self.segment = []

        # open the seed window
        previous = self.owner[up]
        if previous is not None and previous.window_end >= cycle:
            raise StimulusError("beam %d: window of the previous %s segment still open at %d"
                                % (self.beam, "up" if up else "down", cycle))
        seeds = SeedSet(up=up, opened=cycle, window_end=cycle + SEED_WINDOW)
        self.sets[self.capture_slot][int(up)] = seeds
        self.owner[up] = seeds

        if up:
            if self.waiting_up is not None:
                self.counters.discards += 1
            self.waiting_up = samples
            return

        if self.waiting_up is None:
            self.counters.discards += 1
            return

        # hand the pair to processing
        if self.waiting or (self.done and self.done[-1].latest_end >= cycle):
            raise StimulusError("beam %d: pair at %d may find processing busy" % (self.beam, cycle))
        slot_sets = self.sets[self.capture_slot]
        self.waiting.append(Pair(beam=self.beam, serial=self.pair_serial, tag=self.tag,
                                 handoff=cycle, up_samples=self.waiting_up,
                                 down_samples=samples, up_seeds=slot_sets[1],
                                 down_seeds=slot_sets[0]))
        self.pair_serial += 1
        self.tag = (self.tag + 1) & 3
        self.waiting_up = None
        self.capture_slot ^= 1

    # seeds

    def close_windows(self, cycle):
        for seeds in self.owner.values():
            if seeds is not None and not seeds.closed and seeds.window_end < cycle:
                seeds.closed_at = seeds.window_end
                if seeds.declared is None or seeds.received < seeds.declared:
                    self.counters.seed_misses += 1

    def seed(self, cycle, word):
        fields = seed_fields(word)
        seeds = self.owner[fields["up"]]
        if seeds is not None and seeds.opened == cycle:
            raise StimulusError("beam %d: seed at the cycle its segment ends (%d)" % (self.beam, cycle))
        if seeds is None or cycle > seeds.window_end or seeds.closed:
            self.counters.seed_misses += 1
            return

        if seeds.declared is None:
            seeds.declared = fields["count"]
            if seeds.declared == 0:
                seeds.closed_at = cycle
                return

        slot = fields["slot"]
        if slot == 3 or slot >= seeds.declared or seeds.entries[slot] is not None:
            self.counters.seed_misses += 1
            return
        seeds.entries[slot] = Seed(fields["bin"], cycle)
        seeds.received += 1
        if seeds.received == seeds.declared:
            seeds.closed_at = cycle

    # processing

    def process_ready(self, config):
        while self.waiting and self.waiting[0].up_seeds.closed and self.waiting[0].down_seeds.closed:
            pair = self.waiting.pop(0)
            self.process(pair, config)
            self.done.append(pair)

    def process(self, pair, config):
        # The two bounds bracket the cycle of the pair's last result: the
        # earliest at 512 cycles a pass, the latest at the pass budget.
        earliest = pair.handoff
        latest = pair.handoff + PORT_DELAY
        for up, samples, seeds in ((True, pair.up_samples, pair.up_seeds),
                                   (False, pair.down_samples, pair.down_seeds)):
            work = samples
            for slot in range(SLOTS):
                entry = seeds.entries[slot]
                if entry is None:
                    earliest = max(earliest, seeds.closed_at)
                    latest = max(latest, seeds.closed_at + PORT_DELAY)
                    continue
                found = estimate(work, entry.bin, config)
                work = found.residual
                pair.results.append(Result(beam=self.beam, pair=pair.serial, tag=pair.tag,
                                           up=up, slot=slot, last=False, estimate=found))
                earliest = max(earliest, entry.cycle) + (found.passes + 1) * SEGMENT_SAMPLES
                latest = max(latest, entry.cycle + PORT_DELAY) + (found.passes + 1) * PASS_BUDGET
        if pair.results:
            pair.results[-1].last = True
        if latest - pair.handoff > PAIR_TIME:
            raise StimulusError("beam %d: pair %d may run past the pair time" % (self.beam, pair.serial))
        pair.earliest_end = earliest
        pair.latest_end = latest

        self.counters.pairs += 1
        for result in pair.results:
            self.counters.saturations += result.estimate.saturations
            self.counters.unconverged += int(not result.converged)


# ------------------------------------------------------------------
# Block
# ------------------------------------------------------------------

@dataclass
class Event:
    cycle: int
    kind: int
    payload: int = 0
    lanes: Optional[List[Tuple[int, int]]] = None

    def word(self):
        return (self.kind << 60) | ((self.cycle & 0xFFFFFFF) << 32) | (self.payload & 0xFFFFFFFF)


# Cycles from a pair's last result to its last record on pt_data with
# pt_ready high, allowing the solver to serve the seven other beams first.
RECORD_SLACK = 1000


@dataclass
class Outcome:
    records: List[Record]
    results: List[Result]
    counters: List[Counters]
    results_sent: List[Optional[int]]
    unmatched: int
    record_count: int
    last_record: int
    pairs: List[Pair]


class Block:
    def __init__(self, config):
        self.config = config
        self.channels = [Channel(beam) for beam in range(BEAMS)]
        self.ignore_until = -1
        self.records = []
        self.results = []
        self.unmatched = 0
        self.record_count = 0
        self.results_total = [0] * BEAMS
        self.results_known = [True] * BEAMS
        self.last_record = 0
        self.pairs = []

    def advance(self, cycle):
        for channel in self.channels:
            channel.close_windows(cycle)
            channel.process_ready(self.config)

    def emit(self, cutoff=None):
        """Solve every processed pair; around a reset at cutoff, mark or drop."""
        for channel in self.channels:
            for pair in channel.done:
                self.pairs.append(pair)
                if cutoff is not None and pair.earliest_end >= cutoff:
                    continue
                optional = cutoff is not None and pair.latest_end + RECORD_SLACK >= cutoff
                records, unmatched = solve_pair(pair.results, self.config)
                for record in records:
                    record.optional = optional
                self.records.extend(records)
                self.results.extend(pair.results)
                self.unmatched += unmatched
                self.record_count += len(records)
                self.results_total[channel.beam] += len(pair.results)
                if optional:
                    self.results_known[channel.beam] = False
                self.last_record = max(self.last_record, pair.latest_end + RECORD_SLACK)
            channel.done = []

    def core_reset(self, cycle, length):
        self.advance(cycle)
        self.emit(cutoff=cycle)
        for channel in self.channels:
            channel.clear()
        self.unmatched = 0
        self.record_count = 0
        self.ignore_until = cycle + length + RESET_RELEASE_EDGES - 1

    def run(self, events):
        end = None
        for event in events:
            if event.kind == EVENT_END:
                end = event.cycle
                break
            if event.kind == EVENT_RESET:
                self.core_reset(event.cycle, event.payload)
                continue
            if event.cycle <= self.ignore_until:
                continue
            self.advance(event.cycle)
            if event.kind == EVENT_SAMPLE:
                for channel, (i12, q12) in zip(self.channels, event.lanes):
                    channel.sample(event.cycle, bool(event.payload & 1), i12, q12)
            elif event.kind == EVENT_SEED:
                beam = seed_fields(event.payload)["beam"]
                self.channels[beam].seed(event.cycle, event.payload)
        if end is None:
            raise StimulusError("stimulus has no end event")

        self.advance(end + 1)
        for channel in self.channels:
            if channel.waiting:
                raise StimulusError("beam %d: pair still waiting for seeds at the end" % channel.beam)
            for seeds in channel.owner.values():
                if seeds is not None and seeds.window_end >= end:
                    raise StimulusError("seed window open past the end event")
        self.emit()
        if self.last_record > end:
            raise StimulusError("end event at %d before the last record at %d" % (end, self.last_record))

        self.records.sort(key=lambda r: (r.beam, r.pair, r.up_slot))
        self.results.sort(key=lambda r: (r.beam, r.pair, not r.up, r.slot))
        sent = [self.results_total[b] if self.results_known[b] else None for b in range(BEAMS)]
        return Outcome(records=self.records, results=self.results,
                       counters=[c.counters for c in self.channels], results_sent=sent,
                       unmatched=self.unmatched, record_count=self.record_count,
                       last_record=self.last_record, pairs=self.pairs)
