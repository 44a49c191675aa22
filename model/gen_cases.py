#!/usr/bin/env python3
import argparse
import copy
import os
import sys
from dataclasses import dataclass, field
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

from hornsea_model import (CENTRE_TAP, CHANNELS, COUNTER_ADDRESSES, COUNTER_NAMES, REG_CTRL, REG_MU, REG_PREAMBLE,
                           REG_PROF_CMD, REG_PROF_NUM, REG_STAGE_DATA, REG_STAGE_PTR, REG_TRAIN_THRESH, TAP_COUNT,
                           SUPERSTRING_LENGTH, Descriptor, Profile, Receiver, constellation, identity_taps, read_hex,
                           write_hex, writeback_line)

# STIMULUS SETTINGS

ROLLOFF = 0.5
STEPS = 256                 # pulse table points per sample
SPAN = 8                    # pulse length each side, samples
Q14 = 1 << 14
ROTATION = 2 * CHANNELS     # words per sample of every channel
LEAD = 24                   # idle samples before the first frame
TAIL = 16                   # idle samples after the last burst
IDLE_NOISE = 2
SILENT_NOISE = 40
MU = 2
SUPERSTRING_SEED = 0x5B
TAP_SEED = 0x7A
TAP_SPREAD = (4, 24)        # magnitude of the small taps around unity, LSB

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"


# PULSE SHAPE

def pulse_table():
    time = np.arange(-SPAN * STEPS, SPAN * STEPS + 1) / (2 * STEPS)
    denominator = 1 - (2 * ROLLOFF * time) ** 2
    singular = np.abs(denominator) < 1e-9
    value = np.sinc(time) * np.cos(np.pi * ROLLOFF * time) / np.where(singular, 1, denominator)
    value = np.where(singular, np.pi / 4 * np.sinc(1 / (2 * ROLLOFF)), value)
    return np.rint(Q14 * value).astype(np.int64)


PULSE = pulse_table()


def pulse(offset):
    inside = np.abs(offset) <= SPAN * STEPS
    return np.where(inside, PULSE[np.clip(offset + SPAN * STEPS, 0, 2 * SPAN * STEPS)], 0)


# Every tap of a committed profile is non-zero in I and Q, so that each tap register has to take its seed.
# The taps come from their own generator, which leaves the waveforms of the cases as they were.
def small_taps(channel, number):
    rng = np.random.default_rng((TAP_SEED, channel, number))
    low, high = TAP_SPREAD
    taps_i, taps_q = identity_taps()
    for taps in (taps_i, taps_q):
        size = rng.integers(low, high + 1, len(taps))
        sign = rng.choice((-1, 1), len(taps))
        taps += size * sign
    return taps_i, taps_q


def staging_writes(old, new):
    writes = []
    pointer = None
    for index, (before, after) in enumerate(zip(old, new)):
        if before == after:
            continue
        if pointer != index:
            writes.append((REG_STAGE_PTR, index))
        writes.append((REG_STAGE_DATA, after))
        pointer = index + 1
    return writes


def make_superstring():
    codes = np.random.default_rng(SUPERSTRING_SEED).integers(0, 4, SUPERSTRING_LENGTH)
    data = bytearray(SUPERSTRING_LENGTH // 4)
    for k, code in enumerate(codes):
        data[k // 4] |= int(code) << (2 * (k % 4))
    return [int(code) for code in codes], bytes(data)


SUPERSTRING, SUPERSTRING_BYTES = make_superstring()


# SCENARIO

@dataclass
class Modem:
    scale: int          # input LSBs per 1024 equalizer units
    timing: int         # symbol 0 after the frame, 1/256 sample
    echo_i: int         # echo one sample late, Q14
    echo_q: int
    profile: Profile


@dataclass
class Plan:
    channel: int
    frame: int
    number: int
    profile: int
    modulation: int
    offset: int
    preamble: int
    payload: int
    kind: str
    silent: bool
    sent: int = None    # symbols that the modem sends, when a later frame cuts the burst

    def symbols(self):
        return self.preamble + self.payload

    def word(self):
        return ROTATION * self.frame + 2 * self.channel


@dataclass
class Case:
    name: str
    registers: list
    words: list
    descriptors: list
    writeback: list
    counters: dict = field(default_factory=dict)
    untrained: set = field(default_factory=set)
    actions: list = field(default_factory=list)         # (word, address, data) or (word, address, data, exact)
    cancelled: set = field(default_factory=set)        # trained bursts whose write-back a commit cancels
    listed: tuple = COUNTER_NAMES                       # counters written to counters.hex
    truncating: bool = False                            # frames cut the payload of the burst before them
    seeded: bool = False                                # also list the symbols of a run that writes nothing back


class Scenario:
    def __init__(self, name, seed, train_thresh):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.train_thresh = train_thresh
        self.modems = {}
        self.plans = []
        self.frame_count = [0] * CHANNELS
        self.compact = False        # stage only the bytes in which a profile differs from the one before

    def modem(self, channel, number, skip, fraction):
        scale = int(self.rng.integers(44, 51))
        timing = 256 * skip + fraction + int(self.rng.integers(-10, 11))
        echo_i = int(self.rng.integers(1638, 3277))
        echo_q = -int(self.rng.integers(1638, 3277))
        nominal = (1 << 20) // (6 * scale)
        gain = min(4095, nominal + int(self.rng.integers(-nominal // 32, nominal // 32 + 1)))
        profile = Profile(*small_taps(channel, number), skip, fraction, gain)
        self.modems[(channel, number)] = Modem(scale, timing, echo_i, echo_q, profile)

    def burst(self, channel, frame, profile, modulation, offset, preamble, payload, kind="normal", silent=False,
              sent=None):
        number = self.frame_count[channel]
        self.frame_count[channel] += 1
        self.plans.append(Plan(channel, frame, number, profile, modulation, offset, preamble, payload, kind, silent,
                               sent))
        return frame + 2 * (preamble + payload)

    def noise(self, shape, spread):
        return self.rng.integers(-spread, spread + 1, (3,) + shape).sum(axis=0)

    def burst_symbols(self, plan):
        codes = SUPERSTRING[plan.offset:plan.offset + plan.preamble]
        preamble = [(-4 if code & 1 else 4, -4 if code & 2 else 4) for code in codes]
        points = constellation(plan.modulation)
        choice = self.rng.integers(0, len(points), plan.payload)
        payload = [(points[index][0] // 1024, points[index][1] // 1024) for index in choice]
        return preamble + payload

    @staticmethod
    def transmit(total_i, total_q, plan, modem, symbols):
        length = len(total_i)
        for k, (symbol_i, symbol_q) in enumerate(symbols):
            centre = (plan.frame + 2 * k) * STEPS + modem.timing
            first = max(0, -(-(centre - SPAN * STEPS) // STEPS))
            last = min(length - 1, (centre + (SPAN + 1) * STEPS) // STEPS)
            index = np.arange(first, last + 1)
            offset = index * STEPS - centre
            main = pulse(offset)
            echo = pulse(offset - STEPS)
            response_i = main * Q14 + echo * modem.echo_i
            response_q = echo * modem.echo_q
            total_i[index] += (symbol_i * response_i - symbol_q * response_q) * modem.scale
            total_q[index] += (symbol_i * response_q + symbol_q * response_i) * modem.scale

    def all_untrained(self):
        counters = {}
        for plan in self.plans:
            counters[("UNTRAINED", plan.channel)] = counters.get(("UNTRAINED", plan.channel), 0) + 1
        return counters, {(plan.channel, plan.number) for plan in self.plans}

    def share(self, channel, number, source):
        # Same channel model and profile content as the source modem, so that one staging serves both
        modem = self.modems[source]
        self.modems[(channel, number)] = Modem(modem.scale, modem.timing, modem.echo_i, modem.echo_q,
                                               copy.deepcopy(modem.profile))

    def staging_actions(self, word, profile):
        # Only the bytes that differ from what configuration left in the staging buffer are written
        staged = receiver_for(self.registers()).staging
        return [(word, address, data) for address, data in staging_writes(staged, profile.staging())]

    def build(self, writeback=(), counters=None, untrained=(), actions=(), cancelled=(), listed=COUNTER_NAMES):
        length = max(plan.frame + 2 * plan.symbols() for plan in self.plans) + TAIL
        total_i = np.zeros((CHANNELS, length), dtype=np.int64)
        total_q = np.zeros((CHANNELS, length), dtype=np.int64)
        noise_i = self.noise((CHANNELS, length), IDLE_NOISE)
        noise_q = self.noise((CHANNELS, length), IDLE_NOISE)

        # waveforms
        for plan in self.plans:
            if plan.silent:
                span = slice(plan.frame, plan.frame + 2 * plan.symbols())
                noise_i[plan.channel, span] += self.noise((2 * plan.symbols(),), SILENT_NOISE)
                noise_q[plan.channel, span] += self.noise((2 * plan.symbols(),), SILENT_NOISE)
                continue
            modem = self.modems[(plan.channel, plan.profile)]
            symbols = self.burst_symbols(plan)[:plan.sent]
            self.transmit(total_i[plan.channel], total_q[plan.channel], plan, modem, symbols)

        rounding = 1 << (2 * 14 - 1)
        samples_i = np.clip(((total_i + rounding) >> 28) + noise_i, -512, 511)
        samples_q = np.clip(((total_q + rounding) >> 28) + noise_q, -512, 511)

        # sample bus
        framed = {(plan.channel, plan.frame) for plan in self.plans}
        words = []
        for sample in range(length):
            for channel in range(CHANNELS):
                frame_bit = 1 << 12 if (channel, sample) in framed else 0
                words.append(frame_bit | (channel << 10) | (int(samples_i[channel, sample]) & 0x3FF))
                words.append((channel << 10) | (int(samples_q[channel, sample]) & 0x3FF))

        return Case(self.name, self.registers(), words, self.descriptors(), list(writeback),
                    counters or {}, set(untrained), list(actions), set(cancelled), tuple(listed))

    def descriptors(self):
        entries = []
        for plan in self.plans:
            if plan.kind == "missing":
                continue
            descriptor = Descriptor(plan.channel, plan.modulation, plan.number & 0xFF, plan.profile, plan.offset,
                                    plan.preamble, plan.payload)
            word = plan.word()
            rank = 0
            if plan.kind == "invalid":
                # offset + length is 271, which an 8-bit sum would take for 15
                descriptor.preamble_offset = 191
                descriptor.preamble_length = 80
            elif plan.kind == "late":
                # Sent behind the next frame's descriptor, so it is overdue however early the bench sends it
                later = [p for p in self.plans if p.channel == plan.channel and p.number == plan.number + 1]
                word = later[0].word()
                rank = 1
            entries.append((word, rank, descriptor.encode()))
        entries.sort(key=lambda entry: (entry[0], entry[1]))
        return [(word, value) for word, _, value in entries]

    def registers(self):
        writes = [(REG_MU, MU), (REG_TRAIN_THRESH, self.train_thresh)]
        writes += [(REG_PREAMBLE + index, data) for index, data in enumerate(SUPERSTRING_BYTES)]
        staged = None
        for (channel, number), modem in sorted(self.modems.items()):
            content = modem.profile.staging()
            if self.compact and staged is not None:
                writes += staging_writes(staged, content)
            else:
                writes.append((REG_STAGE_PTR, 0))
                writes += [(REG_STAGE_DATA, data) for data in content]
            staged = content
            writes += [(REG_PROF_NUM, number), (REG_PROF_CMD, channel)]
        writes.append((REG_CTRL, 0xF0))
        return writes


# CASES

def workload():
    scenario = Scenario("workload", seed=101, train_thresh=0x20)
    profiles = ((3, 17), (40, 41), (77, 100), (126, 127))
    timing = ((0, 40), (1, 100), (2, 170), (1, 230))
    offsets = (0, 32, 64, 96)
    for channel in range(CHANNELS):
        first, second = profiles[channel]
        skip, fraction = timing[channel]
        scenario.modem(channel, first, skip, fraction)
        scenario.modem(channel, second, skip, fraction - 24)

        frame = LEAD + channel
        for index, profile in enumerate((first, first, second, first, first, second)):
            modulation = (index + channel) % 5
            frame = scenario.burst(channel, frame, profile, modulation, offsets[channel], 96, 16)
    return scenario.build(writeback=[(c, p) for c in range(CHANNELS) for p in profiles[c]])


def strobes():
    scenario = Scenario("strobes", seed=102, train_thresh=0x40)
    timing = ((0, 0), (1, 64), (2, 128), (3, 200))
    offsets = (0, 96, 0, 96)
    second_profiles = (10, 21, 12, 23)
    second_timing = ((0, 0), (1, 250), (2, 128), (3, 140))
    for channel in range(CHANNELS):
        scenario.modem(channel, 10 + channel, *timing[channel])
        if second_profiles[channel] != 10 + channel:
            scenario.modem(channel, second_profiles[channel], *second_timing[channel])

    for channel in range(CHANNELS):
        frame = scenario.burst(channel, LEAD, 10 + channel, channel, offsets[channel], 32, 24)
        scenario.burst(channel, frame, second_profiles[channel], (4, 3, 4, 2)[channel], offsets[channel], 32, 24)
    return scenario.build(writeback=sorted(scenario.modems))


def profiles():
    scenario = Scenario("profiles", seed=103, train_thresh=0x40)
    scenario.modem(0, 5, 2, 90)
    scenario.modem(0, 6, 2, 30)
    offsets = {5: 16, 6: 140}
    sizes = ((48, 16),) * 5 + ((96, 64), (64, 32))

    frame = LEAD
    for index, profile in enumerate((5, 5, 5, 6, 5, 5, 5)):
        preamble, payload = sizes[index]
        frame = scenario.burst(0, frame, profile, index % 5, offsets[profile], preamble, payload)

    # New profile 5, staged during bursts 4 and 5 and committed while burst 6 trains. It takes the taps of
    # profile 6, which configuration left in the staging buffer, so that only a few bytes are written.
    committed = scenario.modems[(0, 5)].profile
    staged = scenario.modems[(0, 6)].profile
    taps_i, taps_q = staged.taps_i.copy(), staged.taps_q.copy()
    taps_i[CENTRE_TAP] = 7680
    update = Profile(taps_i, taps_q, committed.skip, committed.fraction + 16, committed.gain + committed.gain // 32)
    actions = scenario.staging_actions(scenario.plans[3].word(), update)
    commit_word = scenario.plans[5].word() + 400
    actions += [(commit_word, REG_PROF_NUM, 5), (commit_word, REG_PROF_CMD, 0)]
    return scenario.build(writeback=[(0, 5), (0, 6)], actions=actions, cancelled={(0, 5)})


def untrained_scenario(silent_offset, train_thresh):
    scenario = Scenario("untrained", seed=104, train_thresh=train_thresh)
    scenario.modem(1, 9, 1, 180)

    frame = LEAD
    frame = scenario.burst(1, frame, 9, 2, 40, 64, 16)
    frame = scenario.burst(1, frame, 9, 0, silent_offset, 64, 16, silent=True)
    scenario.burst(1, frame, 9, 4, 40, 64, 16)
    return scenario.build(writeback=[(1, 9)], counters={("UNTRAINED", 1): 1}, untrained={(1, 1)})


def threshold_below(pairs):
    # The threshold is placed just under the largest error, and only where that error is a negative I error with
    # bit 7 clear and every other error stays under the limit with 128 taken off such values.
    # The verdict then rests on the low bits of the magnitude.
    def reduced(error):
        return abs(error) - 128 if error < 0 and not error & 0x80 else abs(error)

    largest = max(max(abs(error_i), abs(error_q)) for error_i, error_q in pairs)
    chosen = [error_i for error_i, _ in pairs if error_i == -largest]
    if not chosen or chosen[0] & 0x80:
        return None
    threshold = (largest - 1) // 32
    if threshold > 255 or reduced(chosen[0]) > 32 * threshold:
        return None
    others = [max(reduced(error_i), abs(error_q)) for error_i, error_q in pairs]
    if max(others) > 32 * threshold:
        return None
    return threshold


def untrained():
    for silent_offset in range(40, 128):
        trial = untrained_scenario(silent_offset, 0x40)
        result = receiver_for(trial.registers).run(trial.words, trial.descriptors)
        silent = [burst for burst in result.bursts if burst.number == 1][0]
        threshold = threshold_below(silent.window_pairs)
        if threshold is not None:
            return untrained_scenario(silent_offset, threshold)
    raise SystemExit("untrained: no preamble offset puts the silent burst's error just above a threshold")


def errors():
    scenario = Scenario("errors", seed=105, train_thresh=0x40)
    scenario.modem(2, 20, 0, 128)
    scenario.modem(3, 21, 3, 60)

    frame = LEAD
    for index, kind in enumerate(("normal", "missing", "normal", "invalid", "normal", "normal")):
        frame = scenario.burst(2, frame, 20, index % 5, 8, 32, 16, kind=kind)

    frame = LEAD + 5
    for index, kind in enumerate(("normal", "late", "normal", "normal")):
        frame = scenario.burst(3, frame, 21, (index + 2) % 5, 100, 32, 16, kind=kind)

    counters = {("NO_DESC", 2): 2, ("DESC_DROP", 2): 1, ("NO_DESC", 3): 1, ("OVERDUE", 3): 1}
    return scenario.build(writeback=[(2, 20), (3, 21)], counters=counters)


def resets():
    # The testbench cuts this stream itself with rst_n and soft reset, and replays it
    scenario = Scenario("resets", seed=201, train_thresh=0x40)
    for channel in (0, 1):
        scenario.modem(channel, 30 + channel, 1, 90)

        # first frames at words 64 and 98, so that a replay meets a frame soon after the restart
        frame = 8 + 4 * channel
        for index in range(3):
            frame = scenario.burst(channel, frame, 30 + channel, (index + channel) % 5, 16 * channel, 32, 48)
    return scenario.build(listed=())


def macstop():
    # With TRAIN_THRESH 0 nothing is written back, so a cut burst cannot change the seeds after it
    scenario = Scenario("macstop", seed=202, train_thresh=0)
    for channel in (0, 1):
        scenario.modem(channel, 50 + channel, 0, 120)
        frame = scenario.burst(channel, LEAD + channel, 50 + channel, 2, 0, 16, 300)
        scenario.burst(channel, frame + 64, 50 + channel, 1, 0, 16, 32)
    counters, untrained = scenario.all_untrained()
    return scenario.build(writeback=sorted(scenario.modems), counters=counters, untrained=untrained,
                          listed=("DESC_DROP", "NO_DESC", "OVERDUE", "FRAME_CNT"))


def overload():
    # Short payloads behind full preambles exceed the sustained rate on purpose
    scenario = Scenario("overload", seed=203, train_thresh=0)
    for channel in range(CHANNELS):
        scenario.modem(channel, 60 + channel, channel, 60)
        frame = LEAD + channel
        for index in range(24):
            payload = 1 if index < 20 else 40
            frame = scenario.burst(channel, frame, 60 + channel, index % 5, 0, 96, payload)
    counters, untrained = scenario.all_untrained()
    return scenario.build(writeback=sorted(scenario.modems), counters=counters, untrained=untrained,
                          listed=("DESC_DROP", "NO_DESC", "OVERDUE", "FRAME_CNT"))


GAPS = (5, 6, 7, 8, 9, 10, 11)
EDGE_TAP = 600
COMMIT_FRAME = 760          # sample of the first frame of the commit test, after the staging writes
COMMIT_LEAD = 35            # words before the waiting burst's frame at which its profile's commit starts


def truncation():
    # On channels 2 and 3 the second frame comes 24 samples into the first burst's payload and cuts it.
    # The cut burst has trained but is not written back, and the burst that cut it trains and is.
    scenario = Scenario("truncation", seed=204, train_thresh=0x40)
    for channel in (2, 3):
        scenario.modem(channel, 70 + channel, channel - 1, 150)
        first = LEAD + channel
        cut = 32 + 12
        scenario.burst(channel, first, 70 + channel, channel, 24, 32, 32, sent=cut)
        scenario.burst(channel, first + 2 * cut, 70 + channel, 4 - channel, 56, 32, 24)

    # Channel 1 alternates two profiles in bursts without a preamble, which are never written back. The gaps
    # put a burst's end at every point of the next one's seed read, and the last taps of the two profiles
    # differ widely.
    scenario.modem(1, 80, 1, 60)
    scenario.modem(1, 81, 1, 200)
    for number, sign in ((80, 1), (81, -1)):
        profile = scenario.modems[(1, number)].profile
        profile.taps_i[TAP_COUNT - 1] = sign * EDGE_TAP
        profile.taps_q[TAP_COUNT - 1] = -sign * EDGE_TAP
    frame = LEAD + 2 * (32 + 12) + 8
    for index, gap in enumerate(GAPS):
        frame = scenario.burst(1, frame, 80 + index % 2, 4, 0, 0, 32) + gap

    # Channel 1 then runs bursts on profiles 84, 85 and 85 back to back. Profile 85 is committed with a lower
    # centre tap by an exact write that lands while the second burst waits in the seed bank. The commit cancels
    # that burst's write-back and the keep rule, so the third burst starts from the committed content.
    scenario.modem(1, 84, 2, 40)
    scenario.modem(1, 85, 2, 40)
    frame = scenario.burst(1, COMMIT_FRAME, 84, 1, 0, 32, 32)
    waiting = scenario.plans[-1].number + 1
    frame = scenario.burst(1, frame, 85, 2, 64, 32, 32)
    scenario.burst(1, frame, 85, 3, 128, 32, 16)

    committed = scenario.modems[(1, 85)].profile
    taps_i = committed.taps_i.copy()
    taps_i[CENTRE_TAP] = 7680
    update = Profile(taps_i, committed.taps_q.copy(), committed.skip, committed.fraction, committed.gain)
    actions = scenario.staging_actions(0, update)
    waiting_word = scenario.plans[-2].word()
    actions += [(waiting_word - 1000, REG_PROF_NUM, 85), (waiting_word - COMMIT_LEAD, REG_PROF_CMD, 1, 1)]

    untrained = {(plan.channel, plan.number) for plan in scenario.plans if plan.preamble == 0}
    case = scenario.build(writeback=sorted(scenario.modems), untrained=untrained, actions=actions,
                          cancelled={(1, waiting)},
                          listed=("DESC_DROP", "NO_DESC", "OVERDUE", "UNTRAINED", "FRAME_CNT"))
    case.truncating = True
    return case


def keep():
    # Two trained bursts back to back on one profile. The bench commits the profile's own content, which
    # configuration leaves in the staging buffer, at each cycle around the end of the first burst. The second
    # burst then starts either from its seed or from the kept taps, so the case lists both symbol streams.
    scenario = Scenario("keep", seed=205, train_thresh=0x40)
    scenario.modem(0, 9, 1, 100)
    frame = scenario.burst(0, LEAD, 9, 0, 40, 32, 16)
    scenario.burst(0, frame, 9, 2, 72, 32, 16)
    case = scenario.build()
    case.seeded = True
    return case


# Channel 3 runs pairs of short bursts, a profile for each pair, with the second frame a few samples after the
# first burst's end. On a quiet chip the first burst's write-back would then be requested 4 cycles before the
# second burst's seed read. Long preambles on channels 0 to 2 keep the lanes busy and delay the end of the first
# burst. With the bench's fixed start phase the pairs below were placed by simulation so that the write-backs
# are requested 1, 3, 2 and 3 cycles after the seed reads start. Channel 0's two bursts run on a profile
# committed at count 0xFF.
COUNT_LOAD = (96, 16)       # preamble and payload on channels 0 to 2
COUNT_PAIR = (8, 8)         # preamble and payload on channel 3
COUNT_GAP = 8               # samples from the end of a pair's first burst to its second frame
COUNT_PAIRS = (51, 127, 215, 293)     # first frame of each pair on channel 3, in samples
COUNT_PROFILE = 93          # profile of the first pair, one more for each later pair
SATURATED_PROFILE = 90


def counts():
    scenario = Scenario("counts", seed=206, train_thresh=0x40)
    scenario.compact = True
    scenario.modem(3, COUNT_PROFILE, 0, 100)
    source = (3, COUNT_PROFILE)
    for channel in range(3):
        scenario.share(channel, SATURATED_PROFILE + channel, source)
    scenario.modems[(0, SATURATED_PROFILE)].profile.count = 0xFF

    for channel in range(3):
        frame = LEAD + channel
        for index in range(2):
            frame = scenario.burst(channel, frame, SATURATED_PROFILE + channel, index + channel, 24 * channel,
                                   *COUNT_LOAD)

    preamble, payload = COUNT_PAIR
    for index, first in enumerate(COUNT_PAIRS):
        profile = COUNT_PROFILE + index
        if index:
            scenario.share(3, profile, source)
        second = scenario.burst(3, first, profile, index % 5, 8 * index, preamble, payload) + COUNT_GAP
        scenario.burst(3, second, profile, (index + 2) % 5, 8 * index + 40, preamble, payload)
    pairs = [(3, COUNT_PROFILE + index) for index in range(len(COUNT_PAIRS))]
    return scenario.build(writeback=[(0, SATURATED_PROFILE)] + pairs, listed=())


# The overload run of the testbench accepts a cut on any channel, where the truncation run accepts one only on
# channels 2 and 3. On channels 0 and 1 a frame cuts the first burst 12 symbols into its payload, and two trained
# bursts follow back to back. Both must end whole and be written back, so the cut must not reach them.
def channel_cuts():
    scenario = Scenario("more/overload", seed=207, train_thresh=0x40)
    for channel in (0, 1):
        profile = 104 + channel
        scenario.modem(channel, profile, channel + 1, 120)
        first = LEAD + 4 * channel
        cut = 32 + 12
        scenario.burst(channel, first, profile, channel, 16, 32, 32, sent=cut)
        frame = scenario.burst(channel, first + 2 * cut, profile, channel + 2, 48, 32, 24)
        scenario.burst(channel, frame, profile, 4 - channel, 80, 32, 24)

    case = scenario.build(writeback=sorted(scenario.modems),
                          listed=("DESC_DROP", "NO_DESC", "OVERDUE", "UNTRAINED", "FRAME_CNT"))
    case.truncating = True
    return case


# Every channel is framed in the same round of the bus, so all four change bursts in the same cycles. Each channel
# has its own profile, and all profiles have the same skip.
ALIGNED_BURSTS = 12


def aligned_workload():
    scenario = Scenario("more/workload", seed=208, train_thresh=0xFF)
    profiles = (3, 40, 77, 126)
    fractions = (40, 100, 170, 230)
    offsets = (0, 32, 64, 96)
    for channel in range(CHANNELS):
        scenario.modem(channel, profiles[channel], 1, fractions[channel])
        frame = LEAD
        for index in range(ALIGNED_BURSTS):
            modulation = (index + channel) % 5
            frame = scenario.burst(channel, frame, profiles[channel], modulation, offsets[channel], 96, 16)
    return scenario.build(writeback=[(c, profiles[c]) for c in range(CHANNELS)])


CASES = {"workload": workload, "strobes": strobes, "profiles": profiles, "untrained": untrained, "errors": errors,
         "resets": resets, "macstop": macstop, "overload": overload, "truncation": truncation, "keep": keep,
         "counts": counts, "more/overload": channel_cuts,
         "more/workload": aligned_workload}


# EXPECTED RESULTS

def receiver_for(registers, truncating=False):
    receiver = Receiver()
    receiver.truncating = truncating
    for address, data in registers:
        receiver.write_register(address, data)
    return receiver


def check_result(case, result):
    failures = []
    for name in COUNTER_NAMES:
        if name == "FRAME_CNT":
            continue
        for channel in range(CHANNELS):
            wanted = case.counters.get((name, channel), 0)
            if result.counters[name][channel] != wanted:
                failures.append(f"{name}[{channel}] is {result.counters[name][channel]}, wanted {wanted}")

    for burst in result.bursts:
        untrained = (burst.channel, burst.number) in case.untrained
        if burst.trained == untrained:
            failures.append(f"channel {burst.channel} frame {burst.number} trained={burst.trained} "
                            f"(error {burst.window_error})")
        written = burst.trained and (burst.channel, burst.number) not in case.cancelled and not burst.truncated
        if burst.written_back != written:
            failures.append(f"channel {burst.channel} frame {burst.number} written back={burst.written_back}")
    return failures


def compare_runs(late, early):
    same = late.symbol_lines() == early.symbol_lines() and late.counters == early.counters
    same = same and all(late.store[key].staging() == early.store[key].staging() for key in late.store)
    return same


def writeback_lines(case, result):
    return [writeback_line(channel, number, result.store[(channel, number)]) for channel, number in case.writeback]


def counter_lines(case, result):
    lines = []
    for name in sorted(case.listed, key=COUNTER_ADDRESSES.get):
        for channel in range(CHANNELS):
            lines.append(((COUNTER_ADDRESSES[name] + channel) << 8) | result.counters[name][channel])
    return lines


def action_lines(case):
    lines = []
    for word, address, data, *marks in case.actions:
        exact = int(bool(marks and marks[0]))
        lines.append((word << 16) | (exact << 15) | (address << 8) | data)
    return lines


def seeded_lines(case, result):
    # With TRAIN_THRESH 0 no burst trains, so every burst starts from the profile as configured
    registers = [(address, 0 if address == REG_TRAIN_THRESH else data) for address, data in case.registers]
    seeded = receiver_for(registers, case.truncating).run(case.words, case.descriptors, actions=case.actions)
    kept, fresh = result.symbol_lines(), seeded.symbol_lines()
    first = [line for line in kept if line >> 18 & 1].pop(0)
    length = kept.index(first) + 1
    if kept[:length] != fresh[:length] or kept[length:] == fresh[length:] or len(kept) != len(fresh):
        raise SystemExit(f"{case.name}: the seeded run must differ from the kept one after the first burst only")
    return fresh


def write_case(case, directory):
    directory.mkdir(parents=True, exist_ok=True)
    receiver = receiver_for(case.registers, case.truncating)
    result = receiver.run(case.words, case.descriptors, actions=case.actions)

    # Both delivery extremes must give the same outcome, or the case depends on the bench's timing
    if not compare_runs(result, receiver.run(case.words, case.descriptors, early=True, actions=case.actions)):
        raise SystemExit(f"{case.name}: early and late descriptor delivery differ")
    failures = check_result(case, result)
    if failures:
        raise SystemExit(f"{case.name}: " + "; ".join(failures))

    write_hex(directory / "regs.hex", [(address << 8) | data for address, data in case.registers], 4)
    write_hex(directory / "words.hex", case.words, 4)
    write_hex(directory / "descs.hex", [(word << 56) | value for word, value in case.descriptors], 22)
    write_hex(directory / "expect.hex", result.symbol_lines(), 5)
    seeded = seeded_lines(case, result) if case.seeded else []
    for name, lines, digits in (("seeded.hex", seeded, 5),
                                ("writeback.hex", writeback_lines(case, result), 132),
                                ("counters.hex", counter_lines(case, result), 4),
                                ("actions.hex", action_lines(case), 12)):
        if lines:
            write_hex(directory / name, lines, digits)
        else:
            (directory / name).unlink(missing_ok=True)
    return result


def reread_case(case, directory):
    registers = [(value >> 8, value & 0xFF) for value in read_hex(directory / "regs.hex")]
    descriptors = [(value >> 56, value & ((1 << 56) - 1)) for value in read_hex(directory / "descs.hex")]
    actions = []
    if case.actions:
        actions = [(value >> 16, (value >> 8) & 0x7F, value & 0xFF, (value >> 15) & 1)
                   for value in read_hex(directory / "actions.hex")]
    again = receiver_for(registers, case.truncating).run(read_hex(directory / "words.hex"), descriptors,
                                                         actions=actions)
    if again.symbol_lines() != read_hex(directory / "expect.hex"):
        raise SystemExit(f"{case.name}: expect.hex does not match a run from the written files")
    if case.writeback and writeback_lines(case, again) != read_hex(directory / "writeback.hex"):
        raise SystemExit(f"{case.name}: writeback.hex does not match a run from the written files")
    if case.seeded and seeded_lines(case, again) != read_hex(directory / "seeded.hex"):
        raise SystemExit(f"{case.name}: seeded.hex does not match a run from the written files")
    if case.listed and counter_lines(case, again) != read_hex(directory / "counters.hex"):
        raise SystemExit(f"{case.name}: counters.hex does not match a run from the written files")


def summary(case, result, threshold):
    processed = len(result.bursts)
    symbols = len(result.symbol_lines())
    trained = [burst.window_error for burst in result.bursts if burst.trained]
    training = f"worst trained error {max(trained)} (limit {32 * threshold})" if trained else "none trained"
    counters = ", ".join(f"{name}[{channel}]={value}" for name in COUNTER_NAMES if name != "FRAME_CNT"
                         for channel, value in enumerate(result.counters[name]) if value)
    return (f"{case.name:10s} {len(case.words):6d} words {len(case.descriptors):3d} descriptors "
            f"{processed:3d} bursts {symbols:4d} symbols, {training}, {counters or 'no counts'}")


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to generate, all by default")
    parser.add_argument("--out", type=Path, default=CASES_DIRECTORY, help="cases directory")
    arguments = parser.parse_args()

    unknown = [name for name in arguments.names if name not in CASES]
    if unknown:
        parser.error("unknown case " + ", ".join(unknown))

    for name in arguments.names or list(CASES):
        case = CASES[name]()
        directory = arguments.out / name
        result = write_case(case, directory)
        reread_case(case, directory)
        threshold = dict(case.registers)[REG_TRAIN_THRESH]
        print(summary(case, result, threshold))
    return 0


if __name__ == "__main__":
    sys.exit(main())
