#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_cases.py: writes the testbench cases under tests/cases
# ------------------------------------------------------------------

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import feu_model as feu  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

FIRST_SAMPLE = 100
RESET_LENGTH = 64
UNKNOWN      = 0xFFFFFFFF

# Ring reset event of the testbench, and the cycles after its release by
# which the configuration reload has surely landed in the core copy
EVENT_RING_RESET = 5
RELOAD_MARGIN    = 2000


# ------------------------------------------------------------------
# Signals
# ------------------------------------------------------------------

@dataclass
class Tone:
    frequency: float
    amplitude: float
    phase: float


def clip12(x):
    return max(-2048, min(2047, int(math.floor(x + 0.5))))


def waveform(tones, count, noise, rng):
    lane = []
    for n in range(count):
        re = 0.0
        im = 0.0
        for tone in tones:
            angle = 2 * math.pi * tone.frequency * n / feu.SEGMENT_SAMPLES + tone.phase
            re += tone.amplitude * math.cos(angle)
            im += tone.amplitude * math.sin(angle)
        if noise:
            re += rng.gauss(0.0, noise)
            im += rng.gauss(0.0, noise)
        lane.append((clip12(re), clip12(im)))
    return lane


def silence(count):
    return [(0, 0)] * count


@dataclass
class Target:
    range: float
    velocity: float
    amplitude_up: float
    amplitude_down: float
    phase_up: float = 0.0
    phase_down: float = 0.0

    @property
    def up(self):
        return Tone(self.velocity - self.range, self.amplitude_up, self.phase_up)

    @property
    def down(self):
        return Tone(self.velocity + self.range, self.amplitude_down, self.phase_down)


def seed_bin(frequency):
    return int(math.floor(frequency + 0.5))


# ------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------

class Stimulus:
    def __init__(self, name, config, seed):
        self.name = name
        self.config = config
        self.rng = random.Random(seed)
        self.events = []
        self.cycle = FIRST_SAMPLE
        self.seed_cycles = set()
        self.notes = []

    def samples(self, markers, lanes):
        """Present one sample per 25 cycles; returns the cycle of each."""
        cycles = []
        for n, up in enumerate(markers):
            data = [lane[n] for lane in lanes]
            self.events.append(feu.Event(self.cycle, feu.EVENT_SAMPLE, int(up), data))
            cycles.append(self.cycle)
            self.cycle += feu.SAMPLE_SPACING
        return cycles

    def segment(self, up, lanes):
        return self.samples([up] * len(lanes[0]), lanes)[-1]

    def resume(self, cycle):
        assert cycle >= self.cycle
        self.cycle = cycle

    def seed(self, cycle, beam, up, slot, count, bin, exact=True):
        while cycle in self.seed_cycles:
            if exact:
                raise feu.StimulusError("%s: two seeds at cycle %d" % (self.name, cycle))
            cycle += 1
        self.seed_cycles.add(cycle)
        word = feu.seed_word(beam, up, slot, count, bin)
        self.events.append(feu.Event(cycle, feu.EVENT_SEED, word))
        return cycle

    def spread(self, start, words, gaps=(3, 200)):
        """Send seed words in the given order from start, with random gaps."""
        cycle = start
        for beam, up, slot, count, bin in words:
            cycle = self.seed(cycle, beam, up, slot, count, bin, exact=False)
            cycle += self.rng.randint(*gaps)
        return cycle

    def reset(self, cycle, length=RESET_LENGTH):
        self.events.append(feu.Event(cycle, feu.EVENT_RESET, length))

    def ring_reset(self, cycle, length=RESET_LENGTH):
        self.events.append(feu.Event(cycle, EVENT_RING_RESET, length))

    def sorted_events(self):
        return sorted(self.events, key=lambda e: (e.cycle, e.kind))


class RingResetBlock(feu.Block):
    """The model with ring resets, after which the core copy takes the reset values."""

    def __init__(self, config, ring_resets):
        super().__init__(config)
        self.ring_resets = sorted(ring_resets)

    def advance(self, cycle):
        while self.ring_resets and self.ring_resets[0] <= cycle:
            at = self.ring_resets.pop(0)
            super().advance(at)
            self.emit()
            self.config = feu.Config()
        super().advance(cycle)


def block_for(stim):
    resets = [e.cycle for e in stim.events if e.kind == EVENT_RING_RESET]
    if resets:
        return RingResetBlock(stim.config, resets)
    return feu.Block(stim.config)


def check_ring_resets(stim, outcome):
    """No pair may be processed or solved while a ring reset and its reload are under way."""
    for event in stim.events:
        if event.kind != EVENT_RING_RESET:
            continue
        quiet_end = event.cycle + event.payload + RELOAD_MARGIN
        for pair in outcome.pairs:
            if pair.latest_end + feu.RECORD_SLACK < event.cycle or pair.handoff > quiet_end:
                continue
            raise feu.StimulusError("%s: beam %d pair %d meets the ring reset at %d"
                                    % (stim.name, pair.beam, pair.serial, event.cycle))


def seed_words(beam, up, bins, order=None):
    """Words for one segment: bins[slot], sent in the given slot order."""
    slots = list(range(len(bins))) if order is None else order
    return [(beam, up, slot, len(bins), bins[slot]) for slot in slots]


def shuffled(rng, items):
    items = list(items)
    rng.shuffle(items)
    return items


def interleave(rng, groups):
    """Merge per-beam word lists at random, keeping each list's own order."""
    groups = [list(g) for g in groups if g]
    merged = []
    while groups:
        group = rng.choice(groups)
        merged.append(group.pop(0))
        if not group:
            groups.remove(group)
    return merged


def pair_lanes(targets, rng, noise):
    """Up and down lanes of one chirp pair from eight beams' targets."""
    up = [waveform([t.up for t in targets[b]], feu.SEGMENT_SAMPLES, noise, rng) for b in range(feu.BEAMS)]
    down = [waveform([t.down for t in targets[b]], feu.SEGMENT_SAMPLES, noise, rng) for b in range(feu.BEAMS)]
    return up, down


def random_targets(rng, count, spacing=6.0):
    """Targets whose tones in each segment are at least spacing bins apart."""
    while True:
        targets = []
        for _ in range(count):
            targets.append(Target(range=rng.uniform(4.0, 180.0), velocity=rng.uniform(-25.0, 25.0),
                                  amplitude_up=rng.uniform(150.0, 550.0),
                                  amplitude_down=rng.uniform(150.0, 550.0),
                                  phase_up=rng.uniform(0, 2 * math.pi),
                                  phase_down=rng.uniform(0, 2 * math.pi)))
        ups = sorted(t.up.frequency for t in targets)
        downs = sorted(t.down.frequency for t in targets)
        inside = all(-240.0 < f < 240.0 for f in ups + downs)
        apart = all(b - a >= spacing for a, b in zip(ups, ups[1:])) and \
            all(b - a >= spacing for a, b in zip(downs, downs[1:]))
        if inside and apart:
            return targets


def standard_seeds(rng, targets, up):
    """One word per target, slots in random order of the targets."""
    words = []
    for beam in range(feu.BEAMS):
        tones = [t.up if up else t.down for t in targets[beam]]
        order = shuffled(rng, range(len(tones)))
        bins = [seed_bin(tones[k].frequency) for k in order]
        words.append(seed_words(beam, up, bins, shuffled(rng, range(len(bins)))))
    return interleave(rng, words)


def unconverged_seeds(rng, lane, config, slots=3):
    """Seed bins on which every return of a noise-only lane runs out of passes."""
    work = feu.store_samples(lane)
    bins = []
    while len(bins) < slots:
        candidate = rng.randint(-250, 250)
        found = feu.estimate(work, candidate, config)
        if not found.converged:
            bins.append(candidate)
            work = found.residual
    return bins


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

def case_workload():
    config = feu.Config()
    stim = Stimulus("workload", config, 101)
    rng = stim.rng
    stim.notes.append("pair 2 is the worst-case pair: three unconverged returns in every segment "
                      "of every beam, down seeds at the end of the window")

    for pair in range(4):
        if pair == 2:
            up = [waveform([], feu.SEGMENT_SAMPLES, 30.0, rng) for _ in range(feu.BEAMS)]
            down = [waveform([], feu.SEGMENT_SAMPLES, 30.0, rng) for _ in range(feu.BEAMS)]
            up_end = stim.segment(True, up)
            down_end = stim.segment(False, down)

            up_words = [seed_words(b, True, unconverged_seeds(rng, up[b], config), shuffled(rng, range(3)))
                        for b in range(feu.BEAMS)]
            stim.spread(up_end + 1 + rng.randint(0, 500), interleave(rng, up_words), gaps=(5, 300))

            # Slot 0 of every beam arrives in the last eight cycles of the
            # window, so no partition can start its down segment earlier.
            last = down_end + feu.SEED_WINDOW
            down_bins = [unconverged_seeds(rng, down[b], config) for b in range(feu.BEAMS)]
            late = [(b, False, slot, 3, down_bins[b][slot]) for slot in (2, 1) for b in range(feu.BEAMS)]
            for k, word in enumerate(late):
                stim.seed(last - 8 - len(late) + k, *word)
            for b in range(feu.BEAMS):
                stim.seed(last - 7 + b, b, False, 0, 3, down_bins[b][0])
            continue

        targets = [random_targets(rng, rng.choice([1, 2, 3])) for _ in range(feu.BEAMS)]
        up, down = pair_lanes(targets, rng, 6.0)
        up_end = stim.segment(True, up)
        down_end = stim.segment(False, down)
        first = 1 if pair == 3 else rng.randint(1, 3000)
        stim.spread(up_end + first, standard_seeds(rng, targets, True), gaps=(5, 250))
        stim.spread(down_end + rng.randint(1, 1500), standard_seeds(rng, targets, False), gaps=(5, 150))
    return stim


def case_r1_offsets():
    config = feu.Config(velocity_scale=0xE000)
    stim = Stimulus("r1_offsets", config, 102)
    rng = stim.rng
    stim.notes.append("VELOCITY_SCALE 0xE000: beam 5 clamps at +131071 and is kept, "
                      "beam 6 clamps at -131072 and fails the gate")

    # (seed, offset) per segment and beam; None is an all-zero segment
    plans = [
        [((30, 0.45), (50, -0.45)), ((-20, 0.5), (60, -0.5)), ((-81, 0.3), (21, -0.3)),
         ((10, None), (-10, None)), ((-40, -0.45), (90, 0.45)), ((140, 0.3), (160, -0.2)),
         ((-160, -0.2), (-140, 0.4)), ((-70, -0.5), (100, 0.5))],
        [((10, None), (70, -0.45)), ((-33, -0.45), (47, 0.45)), ((25, -0.5), (75, 0.5)),
         ((-5, 0.45), (115, -0.3)), ((-120, 0.3), (-20, -0.5)), ((141, -0.45), (159, 0.45)),
         ((-159, 0.45), (-141, -0.45)), ((0, 0.5), (0, -0.5))],
    ]
    for plan in plans:
        lanes = {True: [], False: []}
        for beam in range(feu.BEAMS):
            for up, (seed, offset) in zip((True, False), plan[beam]):
                if offset is None:
                    lanes[up].append(silence(feu.SEGMENT_SAMPLES))
                else:
                    tone = Tone(seed + offset, rng.uniform(500.0, 1000.0), rng.uniform(0, 2 * math.pi))
                    lanes[up].append(waveform([tone], feu.SEGMENT_SAMPLES, 0.0, rng))
        up_end = stim.segment(True, lanes[True])
        down_end = stim.segment(False, lanes[False])
        for up, end in ((True, up_end), (False, down_end)):
            words = [seed_words(b, up, [plan[b][0 if up else 1][0]]) for b in range(feu.BEAMS)]
            stim.spread(end + rng.randint(1, 400), interleave(rng, words))
    return stim


def case_r2_signs():
    config = feu.Config(doppler_limit=2560, range_scale=0xC000)
    stim = Stimulus("r2_signs", config, 103)
    rng = stim.rng
    stim.notes.append("DOPPLER_LIMIT 2560 (40 bins), RANGE_SCALE 0xC000 (12.0)")

    def target(r, v, amplitude=700.0, jitter=True):
        if jitter:
            r += rng.uniform(-0.4, 0.4)
        return Target(r, v, amplitude, amplitude * rng.uniform(0.8, 1.2),
                      rng.uniform(0, 2 * math.pi), rng.uniform(0, 2 * math.pi))

    for pair in range(2):
        targets = [
            [target(100.0, 0.0, jitter=False)],          # static far: up -100, down +100
            [target(5.0, 35.0 if pair == 0 else -35.0)],  # fast near
            [target(50.0, -20.0)],                       # negative velocity
            [target(20.0, 60.0 if pair == 0 else -45.0)],  # fails the Doppler gate
            [target(200.0, 0.0 if pair == 0 else 12.0)],   # range clamps at +131071
            [target(-180.0, 3.0)],                       # range clamps at -131072
            [target(100.0, 0.0), target(30.0, 25.0)],    # two targets, gate picks each
            [target(60.0, 10.0), target(64.0, 50.0)],    # fast one fails the gate, crossed pass
        ]
        up, down = pair_lanes(targets, rng, 2.0)
        up_end = stim.segment(True, up)
        down_end = stim.segment(False, down)
        stim.spread(up_end + rng.randint(1, 500), standard_seeds(rng, targets, True))
        stim.spread(down_end + rng.randint(1, 500), standard_seeds(rng, targets, False))
    return stim


def case_r3_window():
    config = feu.Config()
    stim = Stimulus("r3_window", config, 104)
    rng = stim.rng
    marks = {}

    targets = [[random_targets(rng, 3) for _ in range(feu.BEAMS)] for _ in range(3)]
    ends = []
    for pair in range(3):
        up, down = pair_lanes(targets[pair], rng, 4.0)
        ends.append((stim.segment(True, up), stim.segment(False, down)))

    # pair 0: down seeds late, so its processing runs into pair 1's up window
    up_end, down_end = ends[0]
    stim.spread(up_end + 200, standard_seeds(rng, targets[0], True))
    stim.spread(down_end + 11000, standard_seeds(rng, targets[0], False), gaps=(2, 40))

    # pair 1: up seeds at the first and last legal cycle and one late
    up_end, down_end = ends[1]
    bins = {b: [seed_bin(t.up.frequency) for t in targets[1][b]] for b in range(feu.BEAMS)}
    marks["first_up"] = stim.seed(up_end + 1, 0, True, 0, 3, bins[0][0])
    marks["last_up"] = stim.seed(up_end + feu.SEED_WINDOW, 1, True, 0, 3, bins[1][0])
    marks["late_up"] = stim.seed(up_end + feu.SEED_WINDOW + 1, 2, True, 2, 3, bins[2][2])
    words = [(0, True, 1, 3, bins[0][1]), (0, True, 2, 3, bins[0][2]),
             (1, True, 1, 3, bins[1][1]), (1, True, 2, 3, bins[1][2]),
             (2, True, 0, 3, bins[2][0]), (2, True, 1, 3, bins[2][1])]
    for b in range(3, feu.BEAMS):
        words += seed_words(b, True, bins[b], shuffled(rng, range(3)))
    stim.spread(up_end + 2000, shuffled(rng, words), gaps=(20, 300))

    # pair 1: down seeds at the last legal cycle and one late; the first
    # legal down cycle is taken by the late up seed
    bins = {b: [seed_bin(t.down.frequency) for t in targets[1][b]] for b in range(feu.BEAMS)}
    marks["last_down"] = stim.seed(down_end + feu.SEED_WINDOW, 4, False, 0, 3, bins[4][0])
    marks["late_down"] = stim.seed(down_end + feu.SEED_WINDOW + 1, 5, False, 2, 3, bins[5][2])
    words = [(4, False, 1, 3, bins[4][1]), (4, False, 2, 3, bins[4][2]),
             (5, False, 0, 3, bins[5][0]), (5, False, 1, 3, bins[5][1])]
    for b in (0, 1, 2, 3, 6, 7):
        words += seed_words(b, False, bins[b], shuffled(rng, range(3)))
    stim.spread(down_end + 600, shuffled(rng, words), gaps=(20, 200))

    # pair 2: down seed at the first legal cycle; the first legal up cycle
    # is taken by the late down seed of pair 1
    up_end, down_end = ends[2]
    stim.spread(up_end + 2, standard_seeds(rng, targets[2], True))
    bins = {b: [seed_bin(t.down.frequency) for t in targets[2][b]] for b in range(feu.BEAMS)}
    marks["first_down"] = stim.seed(down_end + 1, 3, False, 0, 3, bins[3][0])
    words = [(3, False, 1, 3, bins[3][1]), (3, False, 2, 3, bins[3][2])]
    for b in (0, 1, 2, 4, 5, 6, 7):
        words += seed_words(b, False, bins[b], shuffled(rng, range(3)))
    stim.spread(down_end + 100, shuffled(rng, words), gaps=(3, 60))

    stim.notes.append("seeds at cycles %s" % ", ".join("%s %d" % kv for kv in sorted(marks.items())))
    stim.marks = marks
    return stim


def case_r5_two_tones():
    config = feu.Config()
    stim = Stimulus("r5_two_tones", config, 105)
    rng = stim.rng

    # (separation in bins, weak level in dB, weak offset from its seed)
    plans = [(3, -30, 0.0), (-3, -30, 0.2), (3, -30, -0.4), (-3, -30, 0.45),
             (3, -20, 0.1), (-3, -40, -0.3), (4, -30, 0.3), (-2, -30, -0.2)]
    stim.two_tones = []
    for pair in range(2):
        targets = []
        for beam, (separation, level, offset) in enumerate(plans):
            strong = Target(range=rng.uniform(30.0, 150.0), velocity=rng.uniform(-20.0, 20.0),
                            amplitude_up=1000.0, amplitude_down=1000.0,
                            phase_up=rng.uniform(0, 2 * math.pi), phase_down=rng.uniform(0, 2 * math.pi))
            strong.range = round(strong.range) + rng.uniform(-0.3, 0.3)
            weak_amplitude = 1000.0 * 10 ** (level / 20.0)
            weak_up = round(strong.up.frequency) + separation + offset
            weak_down = round(strong.down.frequency) + separation + offset
            weak = Target(range=(weak_down - weak_up) / 2, velocity=(weak_down + weak_up) / 2,
                          amplitude_up=weak_amplitude, amplitude_down=weak_amplitude,
                          phase_up=rng.uniform(0, 2 * math.pi), phase_down=rng.uniform(0, 2 * math.pi))
            targets.append([strong, weak])
        stim.two_tones.append(targets)

        up, down = pair_lanes(targets, rng, 0.0)
        up_end = stim.segment(True, up)
        down_end = stim.segment(False, down)
        for up_kind, end in ((True, up_end), (False, down_end)):
            words = []
            for beam in range(feu.BEAMS):
                tones = [t.up if up_kind else t.down for t in targets[beam]]
                words.append(seed_words(beam, up_kind, [seed_bin(t.frequency) for t in tones],
                                        shuffled(rng, range(2))))
            stim.spread(end + rng.randint(1, 800), interleave(rng, words))
    return stim


def case_r6_errors():
    config = feu.Config(max_passes=7)
    stim = Stimulus("r6_errors", config, 106)
    rng = stim.rng
    stim.notes.append("MAX_PASSES 7, used as 6")
    n = feu.SEGMENT_SAMPLES

    def lanes(targets, up, count=n):
        return [waveform([t.up if up else t.down for t in targets[b]], count, 4.0, rng)
                for b in range(feu.BEAMS)]

    # pair 0: valid, with seed faults in its up set
    t0 = [random_targets(rng, 3 if b == 1 else 2 if b in (4, 5) else 1) for b in range(feu.BEAMS)]
    up0_end = stim.segment(True, lanes(t0, True))
    down0_end = stim.segment(False, lanes(t0, False))
    up = {b: [seed_bin(t.up.frequency) for t in t0[b]] for b in range(feu.BEAMS)}
    down = {b: [seed_bin(t.down.frequency) for t in t0[b]] for b in range(feu.BEAMS)}
    words = [
        [(0, True, 0, 3, up[0][0])],                                   # count 3, one word sent
        [(1, True, 0, 3, up[1][0]), (1, True, 0, 3, up[1][0]),         # duplicate
         (1, True, 3, 3, up[1][1]), (1, True, 1, 3, up[1][1]),         # slot 3
         (1, True, 2, 3, up[1][2]), (1, True, 1, 3, up[1][1])],        # after the set closed
        [(2, True, 0, 0, 0), (2, True, 0, 1, up[2][0])],               # count 0, then surplus
        seed_words(3, True, up[3]),
        [(4, True, 0, 2, up[4][0]), (4, True, 1, 3, up[4][1]),         # later count ignored
         (4, True, 2, 3, up[4][1] + 7)],
        seed_words(5, True, up[5], [1, 0]),
        seed_words(6, True, up[6]),
        [(7, True, 0, 0, 0)],
    ]
    stim.spread(up0_end + 300, interleave(rng, words))

    # chirp 1: up-sample 300 marked down, so its whole pair is lost
    t1 = [random_targets(rng, 1) for _ in range(feu.BEAMS)]
    markers = [True] * n
    markers[300] = False
    cycles = stim.samples(markers, lanes(t1, True))
    glitch = cycles[300]
    late = [seed_words(b, False, down[b]) for b in range(feu.BEAMS) if b != 7] + [[(7, False, 0, 0, 0)]]
    stim.spread(cycles[310], interleave(rng, late))
    stim.seed(cycles[330] + 7, 3, True, 0, 1, up[3][0], exact=False)   # up window closed
    lone_end = stim.segment(False, lanes(t1, False))
    stim.spread(lone_end + 400, interleave(rng, [seed_words(b, False, [seed_bin(t1[b][0].down.frequency)])
                                                  for b in range(feu.BEAMS)]))

    # an up followed by a short down of 200 samples
    t2 = [random_targets(rng, 1) for _ in range(feu.BEAMS)]
    up2_end = stim.segment(True, lanes(t2, True))
    stim.spread(up2_end + 500, interleave(rng, [seed_words(b, True, [seed_bin(t2[b][0].up.frequency)])
                                                 for b in range(feu.BEAMS)]))
    short = stim.samples([False] * 200, lanes(t2, False, 200))
    stim.seed(short[100] + 3, 6, False, 0, 1, seed_bin(t2[6][0].down.frequency))   # no open window

    # pair 1: valid
    t3 = [random_targets(rng, 2) for _ in range(feu.BEAMS)]
    up3_end = stim.segment(True, lanes(t3, True))
    down3_end = stim.segment(False, lanes(t3, False))
    stim.spread(up3_end + 100, standard_seeds(rng, t3, True))
    stim.spread(down3_end + 100, standard_seeds(rng, t3, False))

    stim.notes.append("glitch at cycle %d, down seeds of pair 0 from cycle %d" % (glitch, cycles[310]))
    return stim


def case_reset_core():
    config = feu.Config(threshold=328, max_passes=5, doppler_limit=3000,
                        range_scale=0x0800, velocity_scale=0x2000)
    stim = Stimulus("reset_core", config, 107)
    rng = stim.rng
    n = feu.SEGMENT_SAMPLES
    stim.notes.append("non-default configuration: each record shows whether it was reloaded after reset")

    def targets_with_gate():
        # Velocity 30 bins is 3840 record units at VELOCITY_SCALE 2.0, so
        # beam 2's target is rejected only while DOPPLER_LIMIT is 3000.
        targets = [random_targets(rng, 1) for _ in range(feu.BEAMS)]
        targets[2][0].velocity = 30.0
        targets[5][0].velocity = -20.0
        return targets

    def seeds(targets, up_end, down_end):
        stim.spread(up_end + rng.randint(1, 600), standard_seeds(rng, targets, True), gaps=(3, 60))
        stim.spread(down_end + rng.randint(1, 100), standard_seeds(rng, targets, False), gaps=(3, 60))

    # pair 0
    t0 = targets_with_gate()
    up, down = pair_lanes(t0, rng, 4.0)
    ends = (stim.segment(True, up), stim.segment(False, down))
    seeds(t0, *ends)

    # chirp 1, reset after up-sample 200 so up-sample 203 is at the first accepting edge
    t1 = targets_with_gate()
    up, down = pair_lanes(t1, rng, 4.0)
    cycles = stim.samples([True] * n, up)
    reset1 = cycles[200] + 3
    stim.reset(reset1)
    assert cycles[203] == reset1 + RESET_LENGTH + 8
    lone_end = stim.segment(False, down)
    stim.spread(lone_end + 50, standard_seeds(rng, t1, False), gaps=(3, 60))

    # pair 2, then a pause and a reset whose first accepting edge takes
    # the first sample of pair 3
    t2 = targets_with_gate()
    up, down = pair_lanes(t2, rng, 4.0)
    ends = (stim.segment(True, up), stim.segment(False, down))
    seeds(t2, *ends)
    reset2 = ends[1] + 11000
    stim.reset(reset2)
    stim.seed(reset2 + RESET_LENGTH + 7, 3, True, 0, 1, 5)        # ignored
    stim.seed(reset2 + RESET_LENGTH + 8, 4, True, 0, 1, 5)        # taken, no window
    stim.resume(reset2 + RESET_LENGTH + 8)

    # pair 3
    t3 = targets_with_gate()
    up, down = pair_lanes(t3, rng, 4.0)
    ends = (stim.segment(True, up), stim.segment(False, down))
    seeds(t3, *ends)

    stim.notes.append("resets at cycles %d and %d, %d cycles long" % (reset1, reset2, RESET_LENGTH))
    return stim


def case_backpressure():
    config = feu.Config()
    stim = Stimulus("backpressure", config, 108)
    rng = stim.rng
    for pair in range(3):
        targets = []
        for beam in range(feu.BEAMS):
            while True:
                group = [Target(range=rng.uniform(10.0, 150.0), velocity=v + rng.uniform(-3.0, 3.0),
                                amplitude_up=rng.uniform(300.0, 600.0),
                                amplitude_down=rng.uniform(300.0, 600.0),
                                phase_up=rng.uniform(0, 2 * math.pi),
                                phase_down=rng.uniform(0, 2 * math.pi)) for v in (-15.0, 0.0, 15.0)]
                ups = sorted(t.up.frequency for t in group)
                downs = sorted(t.down.frequency for t in group)
                if all(b - a > 8 for a, b in zip(ups, ups[1:])) and \
                        all(b - a > 8 for a, b in zip(downs, downs[1:])):
                    break
            targets.append(group)
        up, down = pair_lanes(targets, rng, 4.0)
        up_end = stim.segment(True, up)
        down_end = stim.segment(False, down)
        stim.spread(up_end + rng.randint(1, 300), standard_seeds(rng, targets, True), gaps=(3, 40))
        stim.spread(down_end + rng.randint(1, 100), standard_seeds(rng, targets, False), gaps=(3, 40))
    return stim


def case_saturation():
    # One pass only, so a strong tone half a bin off its seed is cancelled
    # at the seed and drives the residual past full scale.
    config = feu.Config(max_passes=0, threshold=0x2000)
    stim = Stimulus("saturation", config, 109)
    rng = stim.rng
    stim.notes.append("MAX_PASSES 0, used as 1; THRESHOLD 0x2000")
    for pair in range(2):
        up_lanes = []
        down_lanes = []
        bins = []
        for beam in range(feu.BEAMS):
            strong_bin = rng.randint(-200, -60)
            weak_bin = rng.randint(20, 200)
            strong = Tone(strong_bin + (0.5 if beam % 2 else -0.5), 1900.0, rng.uniform(0, 2 * math.pi))
            weak = Tone(weak_bin, 140.0, rng.uniform(0, 2 * math.pi))
            weak_down = Tone(weak_bin + 10, 140.0, rng.uniform(0, 2 * math.pi))
            up_lanes.append(waveform([strong, weak], feu.SEGMENT_SAMPLES, 0.0, rng))
            down_lanes.append(waveform([weak_down], feu.SEGMENT_SAMPLES, 0.0, rng))
            bins.append(([strong_bin, weak_bin], [weak_bin + 10]))
        up_end = stim.segment(True, up_lanes)
        down_end = stim.segment(False, down_lanes)
        stim.spread(up_end + rng.randint(1, 300),
                    interleave(rng, [seed_words(b, True, bins[b][0]) for b in range(feu.BEAMS)]))
        stim.spread(down_end + rng.randint(1, 300),
                    interleave(rng, [seed_words(b, False, bins[b][1]) for b in range(feu.BEAMS)]))
    return stim


def case_pairing():
    # VELOCITY_SCALE 1 leaves the velocity of every candidate at 0 or -1,
    # so nearly every match is decided by the tie rule.
    config = feu.Config(threshold=1000, max_passes=5, velocity_scale=1)
    stim = Stimulus("pairing", config, 110)
    rng = stim.rng
    stim.notes.append("VELOCITY_SCALE 1, THRESHOLD 1000, MAX_PASSES 5 until the ring reset, reset values after it")
    lone = 6
    n = feu.SEGMENT_SAMPLES

    # pairs 0 to 2: three targets on every beam; pair 2 has a full-scale
    # constant on beam 7, the largest bin powers a lane can give
    for pair in range(3):
        targets = [random_targets(rng, 3) for _ in range(feu.BEAMS)]
        up, down = pair_lanes(targets, rng, 4.0)
        if pair == 2:
            targets[7] = [Target(0.0, 0.0, 1.0, 1.0)]
            up[7] = [(-2048, -2048)] * n
            down[7] = [(2047, -2048)] * n
        up_end = stim.segment(True, up)
        down_end = stim.segment(False, down)
        stim.spread(up_end + rng.randint(1, 2000), standard_seeds(rng, targets, True), gaps=(5, 250))
        stim.spread(down_end + rng.randint(1, 1000), standard_seeds(rng, targets, False), gaps=(5, 150))

    # pairs 3 and 4: only the lone beam has returns, the others close both
    # halves at once with count-0 words, so the solver serves one beam twice
    for pair in range(2):
        targets = [random_targets(rng, 2) if b == lone else [] for b in range(feu.BEAMS)]
        up, down = pair_lanes(targets, rng, 4.0)
        up_end = stim.segment(True, up)
        down_end = stim.segment(False, down)
        for kind, end in ((True, up_end), (False, down_end)):
            tones = [t.up if kind else t.down for t in targets[lone]]
            words = [seed_words(lone, kind, [seed_bin(t.frequency) for t in tones], shuffled(rng, range(2)))]
            words += [[(b, kind, 0, 0, 0)] for b in range(feu.BEAMS) if b != lone]
            stim.spread(end + rng.randint(1, 300), interleave(rng, words), gaps=(3, 60))

    # ring reset once pair 4 has left the solver, long before pair 5 starts
    ring_reset = down_end + 18000
    stim.ring_reset(ring_reset)

    # pair 5: the reset configuration
    targets = [random_targets(rng, rng.choice([1, 2, 3])) for _ in range(feu.BEAMS)]
    up, down = pair_lanes(targets, rng, 4.0)
    up_end = stim.segment(True, up)
    down_end = stim.segment(False, down)
    stim.spread(up_end + rng.randint(1, 2000), standard_seeds(rng, targets, True), gaps=(5, 250))
    stim.spread(down_end + rng.randint(1, 1000), standard_seeds(rng, targets, False), gaps=(5, 150))

    # pair 6 is lost to a core reset in the middle of its first up return,
    # while the estimator runs; samples pause until the release, and pair
    # 7 restarts at pair tag 0 with the configuration reloaded
    targets = [random_targets(rng, 3) for _ in range(feu.BEAMS)]
    up, down = pair_lanes(targets, rng, 4.0)
    up_end = stim.segment(True, up)
    down_end = stim.segment(False, down)
    stim.spread(up_end + rng.randint(1, 500), standard_seeds(rng, targets, True), gaps=(3, 40))
    stim.spread(down_end + 1, standard_seeds(rng, targets, False), gaps=(3, 20))
    core_reset = down_end + 1500
    stim.reset(core_reset)
    stim.resume(core_reset + RESET_LENGTH + 8)

    # pair 7
    targets = [random_targets(rng, rng.choice([1, 2, 3])) for _ in range(feu.BEAMS)]
    up, down = pair_lanes(targets, rng, 4.0)
    up_end = stim.segment(True, up)
    down_end = stim.segment(False, down)
    stim.spread(up_end + rng.randint(1, 2000), standard_seeds(rng, targets, True), gaps=(5, 250))
    stim.spread(down_end + rng.randint(1, 1000), standard_seeds(rng, targets, False), gaps=(5, 150))

    stim.notes.append("lone beam %d in pairs 3 and 4, ring reset at cycle %d and core reset at cycle %d, "
                      "%d cycles each" % (lone, ring_reset, core_reset, RESET_LENGTH))
    return stim


CASE_BUILDERS = {
    "workload":     case_workload,
    "r1_offsets":   case_r1_offsets,
    "r2_signs":     case_r2_signs,
    "r3_window":    case_r3_window,
    "r5_two_tones": case_r5_two_tones,
    "r6_errors":    case_r6_errors,
    "reset_core":   case_reset_core,
    "backpressure": case_backpressure,
    "saturation":   case_saturation,
    "pairing":      case_pairing,
}


# ------------------------------------------------------------------
# Model run and files
# ------------------------------------------------------------------

def finish(stim):
    """Place the end event after every window and record, then run the model."""
    events = stim.sorted_events()
    last_event = events[-1].cycle
    trial = block_for(stim).run(events + [feu.Event(1 << 27, feu.EVENT_END)])
    windows = max(e.cycle for e in events if e.kind == feu.EVENT_SAMPLE) + feu.SEED_WINDOW + 16
    end = max(last_event, trial.last_record, windows)
    end = (end // 100 + 1) * 100
    events.append(feu.Event(end, feu.EVENT_END))
    outcome = block_for(stim).run(events)
    check_ring_resets(stim, outcome)
    return events, outcome


def meta_words(events, outcome):
    samples = sum(1 for e in events if e.kind == feu.EVENT_SAMPLE)
    words = [len(outcome.records), len(events), samples, outcome.unmatched, outcome.record_count]
    for beam in range(feu.BEAMS):
        counters = outcome.counters[beam]
        sent = outcome.results_sent[beam]
        words += [counters.pairs, counters.discards, counters.seed_misses,
                  min(counters.saturations, 0xFFFF), counters.unconverged,
                  UNKNOWN if sent is None else sent]
    return words


def lane_word(lanes):
    word = 0
    for beam, (i, q) in enumerate(lanes):
        word |= (((i & 0xFFF) << 12) | (q & 0xFFF)) << (24 * beam)
    return word


def write_memh(path, name, digits, values):
    with open(path, "w") as out:
        out.write("// generated by model/make_cases.py: %s\n" % name)
        for value in values:
            out.write("%0*x\n" % (digits, value))


def write_case(stim, events, outcome, directory):
    os.makedirs(directory, exist_ok=True)
    name = stim.name
    write_memh(os.path.join(directory, "config.memh"), name, 8, stim.config.registers() + [0, 0, 0])
    write_memh(os.path.join(directory, "events.memh"), name, 16, [e.word() for e in events])
    write_memh(os.path.join(directory, "samples.memh"), name, 48,
               [lane_word(e.lanes) for e in events if e.kind == feu.EVENT_SAMPLE])
    write_memh(os.path.join(directory, "expected.memh"), name, 16, [r.word() for r in outcome.records])
    write_memh(os.path.join(directory, "optional.memh"), name, 1, [int(r.optional) for r in outcome.records])
    write_memh(os.path.join(directory, "meta.memh"), name, 8, meta_words(events, outcome))
    write_memh(os.path.join(directory, "results.memh"), name, 12, [r.word() for r in outcome.results])


# ------------------------------------------------------------------
# Summaries
# ------------------------------------------------------------------

def summary(stim, events, outcome):
    lines = ["%s: %d events, end at cycle %d, %d records (%d optional), UNMATCHED %d, RECORDS %d"
             % (stim.name, len(events), events[-1].cycle, len(outcome.records),
                sum(r.optional for r in outcome.records), outcome.unmatched, outcome.record_count)]
    lines += ["  " + note for note in stim.notes]
    lines.append("  beam  pairs  discards  seed_misses  saturations  unconverged  results")
    for beam in range(feu.BEAMS):
        c = outcome.counters[beam]
        sent = outcome.results_sent[beam]
        lines.append("  %4d  %5d  %8d  %11d  %11d  %11d  %7s"
                     % (beam, c.pairs, c.discards, c.seed_misses, c.saturations, c.unconverged,
                        "?" if sent is None else sent))
    passes = [r.estimate.passes for r in outcome.results]
    if passes:
        lines.append("  passes per return: max %d, returns %d, unconverged %d"
                     % (max(passes), len(passes), sum(not r.converged for r in outcome.results)))
    if stim.name == "r5_two_tones":
        lines += two_tone_report(stim, outcome)
    if stim.name == "reset_core":
        if any(r.optional and r.pair != 0 for r in outcome.records):
            raise feu.StimulusError("reset_core: pair 2 records are not certain before the second reset")
    if stim.name == "r3_window":
        busy = min(p.earliest_end for p in outcome.pairs if p.serial == 0)
        lines.append("  pair 0 processing ends at cycle %d or later, first up seed of pair 1 at %d"
                     % (busy, stim.marks["first_up"]))
        if busy <= stim.marks["first_up"]:
            raise feu.StimulusError("r3_window: first up seed not during pair 0 processing")
    lines.append("  pair times, latest bound: %s" % " ".join(
        str(max(p.latest_end - p.handoff for p in outcome.pairs if p.serial == serial))
        for serial in sorted({p.serial for p in outcome.pairs})))
    return lines


def two_tone_report(stim, outcome):
    """Strong tone residual after its cancellation, and the weak tone's error."""
    lines = ["  beam pair seg  strong residual dB  weak error bins  weak amplitude"]
    for result in outcome.results:
        if result.slot != 0:
            continue
        targets = stim.two_tones[result.pair][result.beam]
        tones = [t.up if result.up else t.down for t in targets]
        weak = tones[1]
        strong_power = 0.0
        error_power = 0.0
        for n, (i, q) in enumerate(result.estimate.residual):
            angle = 2 * math.pi * weak.frequency * n / feu.SEGMENT_SAMPLES + weak.phase
            ei = i / 16.0 - weak.amplitude * math.cos(angle)
            eq = q / 16.0 - weak.amplitude * math.sin(angle)
            error_power += ei * ei + eq * eq
            strong_power += tones[0].amplitude ** 2
        weak_result = [r for r in outcome.results if r.beam == result.beam and r.pair == result.pair
                       and r.up == result.up and r.slot == 1]
        error = weak_result[0].estimate.fw_final / 2.0 ** 23 - weak.frequency if weak_result else float("nan")
        lines.append("  %4d %4d %3s  %18.1f  %15.4f  %14d"
                     % (result.beam, result.pair, "up" if result.up else "dn",
                        10 * math.log10(error_power / strong_power), error,
                        weak_result[0].amplitude if weak_result else -1))
    return lines


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def build(name, folder):
    stim = CASE_BUILDERS[name]()
    events, outcome = finish(stim)
    write_case(stim, events, outcome, os.path.join(folder, name))
    print("\n".join(summary(stim, events, outcome)))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="cases to build (default: all)")
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--check", action="store_true",
                        help="rebuild into a scratch directory and compare with --out")
    args = parser.parse_args()
    names = args.cases or list(CASE_BUILDERS)

    if not args.check:
        for name in names:
            build(name, args.out)
        return 0

    failed = []
    with tempfile.TemporaryDirectory(prefix="cases.") as scratch:
        for name in names:
            build(name, scratch)
            fresh = os.path.join(scratch, name)
            for file in sorted(os.listdir(fresh)):
                kept = os.path.join(args.out, name, file)
                if not os.path.exists(kept) or not filecmp.cmp(os.path.join(fresh, file), kept, shallow=False):
                    failed.append(os.path.join(name, file))
    for file in failed:
        print("CHECK differs: %s" % file)
    print("CHECK %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
