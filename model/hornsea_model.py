import copy
import os
from dataclasses import dataclass, field

# NumPy would start a BLAS thread per core on import, and the model needs none
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

# CONSTANTS

CHANNELS = 4
TAP_COUNT = 12
CENTRE_TAP = 6
UNITY_TAP = 8192
TRAINING_LEVEL = 4096
TAIL_SAMPLES = 4
QUEUE_DEPTH = 4
SUPERSTRING_LENGTH = 192
MAXIMUM_PREAMBLE = 96
SOFT_SHIFT = (8, 7, 7, 6, 6)
MODULATION_NAMES = ("QPSK", "8-QAM", "16-QAM", "32-QAM", "64-QAM")
COUNTER_NAMES = ("DESC_DROP", "NO_DESC", "OVERDUE", "UNTRAINED", "FRAME_CNT")
COUNTER_ADDRESSES = {"DESC_DROP": 0x14, "NO_DESC": 0x18, "UNTRAINED": 0x24, "FRAME_CNT": 0x28, "OVERDUE": 0x2C}

# A burst this short can end before the equalizer has left the burst two frames back.
# The seed read and the seed bank then depend on the equalizer's lag, which is not modelled.
MINIMUM_SYMBOLS = 16
TRUNCATION_MARGIN = 12      # samples past the preamble's 2P before a frame may cut the payload

# REGISTER WRITES DURING TRAFFIC
ACTION_WORDS = 80           # sample words that one single-byte SPI write takes
COMMIT_REACH = 3 * ACTION_WORDS

# A commit near a seed read or a write-back of its profile depends on the equalizer's lag.
# Within the sustained rate the lag stays under 150 core cycles (about 110 words), and these
# margins in sample words are twice that plus the burst tail.
SEED_MARGIN = 256
WRITEBACK_MARGIN = 256

# A write marked exact starts with the SPI port idle and is a single byte, so it takes effect within this window
# of words after its start. Its commit then needs only to clear the seed read, which ends within a few words of
# the frame.
EXACT_LANDING = (56, 96)
SEED_READ_WORDS = 16

# REGISTER ADDRESSES
REG_CTRL = 0x01
REG_MU = 0x04
REG_TRAIN_THRESH = 0x05
REG_PROF_NUM = 0x06
REG_PROF_CMD = 0x07
REG_STAGE_PTR = 0x08
REG_STAGE_DATA = 0x09
REG_PREAMBLE = 0x40
TRAFFIC_REGISTERS = (REG_PROF_NUM, REG_PROF_CMD, REG_STAGE_PTR, REG_STAGE_DATA)


class NotModelled(ValueError):
    pass


# ARITHMETIC

def sat16(value):
    return np.clip(value, -32768, 32767)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def farrow(a, b, c, d, fraction, gain):
    k3 = -a + 3 * b - 3 * c + d
    k2 = 3 * a - 6 * b + 3 * c
    k1 = -2 * a - 3 * b + 6 * c - d
    k0 = 6 * b

    t = k3
    t = ((t * fraction) >> 8) + k2
    t = ((t * fraction) >> 8) + k1
    t = ((t * fraction) >> 8) + k0
    return sat16((t * gain) >> 10)


def constellation(modulation):
    if modulation == 0:
        levels_i = levels_q = (-4096, 4096)
    elif modulation == 1:
        levels_i = (-6144, -2048, 2048, 6144)
        levels_q = (-2048, 2048)
    elif modulation == 2:
        levels_i = levels_q = (-6144, -2048, 2048, 6144)
    elif modulation == 3:
        levels_i = levels_q = (-5120, -3072, -1024, 1024, 3072, 5120)
    elif modulation == 4:
        levels_i = levels_q = (-7168, -5120, -3072, -1024, 1024, 3072, 5120, 7168)
    else:
        raise ValueError(f"modulation {modulation} is invalid")

    points = [(i, q) for i in levels_i for q in levels_q]
    if modulation == 3:
        points = [(i, q) for i, q in points if not (abs(i) == 5120 and abs(q) == 5120)]
    return points


def soft_value(y, shift):
    return int(min(127, max(-127, y >> shift)))


def soft_word(soft_i, soft_q):
    return ((soft_i & 0xFF) << 8) | (soft_q & 0xFF)


def overdue(frame, sequence):
    return 1 <= (frame - sequence) % 256 <= 127


def training_symbol(code):
    level_i = -TRAINING_LEVEL if code & 1 else TRAINING_LEVEL
    level_q = -TRAINING_LEVEL if code & 2 else TRAINING_LEVEL
    return level_i, level_q


# INTERPOLATOR

def interpolate(samples_i, samples_q, frame, skip, fraction, gain, count):
    position = frame + skip + np.arange(count, dtype=np.int64)
    outputs = []
    for samples in (samples_i, samples_q):
        # Before the first word the history is the reset value, after the last word the bench sends zeros
        def pick(offset):
            index = position + offset
            inside = (index >= 0) & (index < len(samples))
            return np.where(inside, samples[np.clip(index, 0, max(len(samples) - 1, 0))], 0)

        outputs.append(farrow(pick(-1), pick(0), pick(1), pick(2), fraction, gain).astype(np.int64))
    return outputs[0], outputs[1]


# EQUALIZER

@dataclass
class EqualizerResult:
    soft: list
    taps_i: np.ndarray
    taps_q: np.ndarray
    trained: bool
    window_error: int
    errors: list
    window_pairs: list       # (eI, eQ) of each symbol in the training-error window


def equalize(z_i, z_q, taps_i, taps_q, preamble, modulation, mu, train_thresh):
    symbol_count = (len(z_i) - TAIL_SAMPLES) // 2
    padding = np.zeros(CENTRE_TAP, dtype=np.int64)
    window_i = np.concatenate((padding, np.asarray(z_i, dtype=np.int64)))
    window_q = np.concatenate((padding, np.asarray(z_q, dtype=np.int64)))
    w_i = np.array(taps_i, dtype=np.int64)
    w_q = np.array(taps_q, dtype=np.int64)

    preamble_length = len(preamble)
    window_start = preamble_length - min(8, preamble_length)
    shift = SOFT_SHIFT[modulation]
    window_error = 0
    errors = []
    window_pairs = []
    soft = []

    for k in range(symbol_count):
        x_i = window_i[2 * k:2 * k + TAP_COUNT]
        x_q = window_q[2 * k:2 * k + TAP_COUNT]

        # filter
        accumulator_i = int(np.dot(w_i, x_i)) - int(np.dot(w_q, x_q))
        accumulator_q = int(np.dot(w_i, x_q)) + int(np.dot(w_q, x_i))
        y_i = int(sat16(accumulator_i >> 13))
        y_q = int(sat16(accumulator_q >> 13))

        if k >= preamble_length:
            soft.append((soft_value(y_i, shift), soft_value(y_q, shift)))
            continue

        # training error
        wanted_i, wanted_q = training_symbol(preamble[k])
        error_i = int(sat16(wanted_i - y_i))
        error_q = int(sat16(wanted_q - y_q))
        errors.append(max(abs(error_i), abs(error_q)))
        if k >= window_start:
            window_error = max(window_error, abs(error_i), abs(error_q))
            window_pairs.append((error_i, error_q))

        # tap update
        product_i = error_i * x_i + error_q * x_q
        product_q = error_q * x_i - error_i * x_q
        w_i = sat16(w_i + (product_i >> (15 + mu)))
        w_q = sat16(w_q + (product_q >> (15 + mu)))

    trained = preamble_length > 0 and window_error <= 32 * train_thresh
    return EqualizerResult(soft, w_i, w_q, trained, window_error, errors, window_pairs)


# PROFILES

def identity_taps():
    taps_i = np.zeros(TAP_COUNT, dtype=np.int64)
    taps_i[CENTRE_TAP] = UNITY_TAP
    return taps_i, np.zeros(TAP_COUNT, dtype=np.int64)


@dataclass
class Profile:
    taps_i: np.ndarray
    taps_q: np.ndarray
    skip: int
    fraction: int
    gain: int
    valid: int = 1
    adapted: int = 0
    count: int = 0

    def tap_word(self, index):
        return ((int(self.taps_q[index]) & 0xFFFF) << 16) | (int(self.taps_i[index]) & 0xFFFF)

    def tap_pair(self, index):
        return (self.tap_word(index + 1) << 32) | self.tap_word(index)

    def words(self):
        a_words = [self.tap_pair(2 * i) for i in range(4)]
        offset_word = (self.fraction & 0xFF) | ((self.skip & 3) << 8) | ((self.gain & 0xFFF) << 16)
        status_word = (self.valid & 1) | ((self.adapted & 1) << 1) | ((self.count & 0xFF) << 8)
        b_words = [offset_word, status_word, self.tap_pair(8), self.tap_pair(10)]
        return a_words + b_words

    def staging(self):
        return b"".join(word.to_bytes(8, "little") for word in self.words())

    @classmethod
    def from_staging(cls, data):
        words = [int.from_bytes(data[8 * i:8 * i + 8], "little") for i in range(8)]
        taps = [(words[t // 2] >> (32 * (t % 2))) & 0xFFFFFFFF for t in range(8)]
        taps += [(words[6 + (t - 8) // 2] >> (32 * (t % 2))) & 0xFFFFFFFF for t in range(8, 12)]
        taps_i = np.array([signed(tap, 16) for tap in taps], dtype=np.int64)
        taps_q = np.array([signed(tap >> 16, 16) for tap in taps], dtype=np.int64)
        offset_word = words[4]
        status_word = words[5]
        return cls(taps_i, taps_q,
                   skip=(offset_word >> 8) & 3,
                   fraction=offset_word & 0xFF,
                   gain=(offset_word >> 16) & 0xFFF,
                   valid=status_word & 1,
                   adapted=(status_word >> 1) & 1,
                   count=(status_word >> 8) & 0xFF)

    def written_back(self, taps_i, taps_q):
        return Profile(np.array(taps_i), np.array(taps_q), self.skip, self.fraction, self.gain,
                       valid=self.valid, adapted=1, count=min(self.count + 1, 0xFF))


# DESCRIPTORS

@dataclass
class Descriptor:
    channel: int
    modulation: int
    sequence: int
    profile: int
    preamble_offset: int
    preamble_length: int
    payload_length: int

    def encode(self):
        fields = [
            (self.channel & 3) | ((self.modulation & 7) << 2),
            self.sequence & 0xFF,
            self.profile & 0x7F,
            self.preamble_offset & 0xFF,
            self.preamble_length & 0xFF,
            self.payload_length & 0xFF,
            (self.payload_length >> 8) & 0xFF,
        ]
        return sum(byte << (8 * index) for index, byte in enumerate(fields))

    @classmethod
    def decode(cls, value):
        data = [(value >> (8 * index)) & 0xFF for index in range(7)]
        return cls(channel=data[0] & 3,
                   modulation=(data[0] >> 2) & 7,
                   sequence=data[1],
                   profile=data[2] & 0x7F,
                   preamble_offset=data[3],
                   preamble_length=data[4],
                   payload_length=data[5] | (data[6] << 8))

    def valid(self):
        return (self.modulation <= 4
                and self.preamble_length <= MAXIMUM_PREAMBLE
                and self.preamble_offset + self.preamble_length <= SUPERSTRING_LENGTH
                and self.payload_length > 0)

    def symbols(self):
        return self.preamble_length + self.payload_length


# SAMPLE STREAM

@dataclass
class SampleStream:
    samples_i: list
    samples_q: list
    sample_words: list     # word index of each sample's I word, per channel
    frames: list           # (word index, channel, sample index)
    word_count: int

    def word_of(self, channel, sample):
        words = self.sample_words[channel]
        if sample < len(words):
            return words[sample] + 1
        return self.word_count + 2 * CHANNELS * (sample - len(words))


def split_words(words):
    if len(words) % 2:
        raise ValueError("the sample stream ends inside an I and Q pair")

    samples_i = [[] for _ in range(CHANNELS)]
    samples_q = [[] for _ in range(CHANNELS)]
    sample_words = [[] for _ in range(CHANNELS)]
    frames = []
    for index in range(0, len(words), 2):
        word_i = words[index]
        word_q = words[index + 1]
        channel = (word_i >> 10) & 3
        if (word_q >> 10) & 3 != channel or word_q >> 12:
            raise ValueError(f"word {index + 1} is not the Q word of channel {channel}")
        if word_i >> 12:
            frames.append((index, channel, len(samples_i[channel])))
        samples_i[channel].append(signed(word_i, 10))
        samples_q[channel].append(signed(word_q, 10))
        sample_words[channel].append(index)

    # The receiver drops every pair ahead of the first frame, since nothing tells it which word of
    # such a pair is I. The interpolator history therefore starts from zeros at that frame.
    first_frame = frames[0][0] if frames else len(words)
    for channel in range(CHANNELS):
        for sample, word in enumerate(sample_words[channel]):
            if word < first_frame:
                samples_i[channel][sample] = 0
                samples_q[channel][sample] = 0

    return SampleStream([np.array(s, dtype=np.int64) for s in samples_i],
                        [np.array(s, dtype=np.int64) for s in samples_q],
                        sample_words, frames, len(words))


# RECEIVER

@dataclass
class Burst:
    channel: int
    number: int
    frame_word: int
    frame_sample: int
    descriptor: Descriptor
    trained: bool = False
    written_back: bool = False
    window_error: int = 0
    window_pairs: list = field(default_factory=list)
    truncated: bool = False
    symbols: list = field(default_factory=list)    # (order key, 19-bit symbol word)


@dataclass
class RunResult:
    bursts: list
    counters: dict
    store: dict

    def symbol_lines(self):
        lines = []
        for burst in self.bursts:
            lines += [(key, burst.channel, word) for key, word in burst.symbols]
        return [word for _, _, word in sorted(lines)]

    def channel_symbols(self, channel):
        return [word for burst in self.bursts if burst.channel == channel for _, word in burst.symbols]


class Receiver:
    def __init__(self):
        self.mu = 2
        self.train_thresh = 0x40
        self.enables = 0
        self.prof_num = 0
        self.stage_pointer = 0
        self.staging = bytearray(64)
        self.preamble = bytearray(48)
        self.store = {}
        self.truncating = False     # a frame may cut the payload of the burst before it

    # REGISTER WRITES

    def write_register(self, address, data):
        if address == REG_CTRL:
            if data & 1:
                raise NotModelled("soft reset is not modelled")
            self.enables = data >> 4
        elif address == REG_MU:
            self.mu = data & 7
        elif address == REG_TRAIN_THRESH:
            self.train_thresh = data
        elif address == REG_PROF_NUM:
            self.prof_num = data & 0x7F
        elif address == REG_PROF_CMD:
            key = (data & 3, self.prof_num)
            if data & 0x80:
                self.staging[:] = self.store[key].staging()
            else:
                self.store[key] = Profile.from_staging(bytes(self.staging))
        elif address == REG_STAGE_PTR:
            self.stage_pointer = data & 0x3F
        elif address == REG_STAGE_DATA:
            self.staging[self.stage_pointer] = data
            self.stage_pointer = (self.stage_pointer + 1) & 0x3F
        elif REG_PREAMBLE <= address < REG_PREAMBLE + 48:
            self.preamble[address - REG_PREAMBLE] = data
        else:
            raise NotModelled(f"register write to 0x{address:02X} is not modelled")

    def superstring(self):
        return [(self.preamble[k // 4] >> (2 * (k % 4))) & 3 for k in range(SUPERSTRING_LENGTH)]

    # DESCRIPTOR DELIVERY

    @staticmethod
    def delivery_words(descriptors, stream, early):
        # Early delivery sends a descriptor right after the frame that comes four frames before its own
        channel_frames = [[word for word, channel, _ in stream.frames if channel == c] for c in range(CHANNELS)]
        times = []
        latest = 0
        for word, value in descriptors:
            if early:
                channel = value & 3
                before = [frame for frame in channel_frames[channel] if frame < word]
                time = before[-4] + 1 if len(before) >= 4 else 0
            else:
                time = word
            latest = max(latest, time)
            times.append(latest)
        return times

    # PAIRING

    def pair(self, stream, descriptors, early):
        counters = {name: [0] * CHANNELS for name in COUNTER_NAMES}
        queues = [[] for _ in range(CHANNELS)]
        frame_count = [0] * CHANNELS
        bursts = []
        channel_frames = [[] for _ in range(CHANNELS)]

        def count(name, channel):
            counters[name][channel] = min(255, counters[name][channel] + 1)

        def deliver(value):
            descriptor = Descriptor.decode(value)
            channel = descriptor.channel
            if not descriptor.valid() or not (self.enables >> channel) & 1 or len(queues[channel]) >= QUEUE_DEPTH:
                count("DESC_DROP", channel)
            else:
                queues[channel].append(descriptor)

        times = self.delivery_words(descriptors, stream, early)
        pending = 0
        for word, channel, sample in stream.frames:
            while pending < len(descriptors) and times[pending] <= word:
                deliver(descriptors[pending][1])
                pending += 1

            number = frame_count[channel]
            frame_count[channel] = (number + 1) & 0xFF
            counters["FRAME_CNT"][channel] = frame_count[channel]
            channel_frames[channel].append(sample)
            if not (self.enables >> channel) & 1:
                continue

            queue = queues[channel]
            kept = [entry for entry in queue if not overdue(number, entry.sequence)]
            for _ in range(len(queue) - len(kept)):
                count("OVERDUE", channel)
            queue[:] = kept

            if queue and queue[0].sequence == number:
                bursts.append(Burst(channel, number, word, sample, queue.pop(0)))
            else:
                count("NO_DESC", channel)

        while pending < len(descriptors):
            deliver(descriptors[pending][1])
            pending += 1

        self.check_spacing(bursts, channel_frames)
        return bursts, counters

    def check_spacing(self, bursts, channel_frames):
        for burst in bursts:
            end = burst.frame_sample + 2 * burst.descriptor.symbols()
            later = [sample for sample in channel_frames[burst.channel] if sample > burst.frame_sample]
            if not later:
                continue

            # A cut in the payload leaves the training verdict whole. The symbols stay listed in full, and a
            # testbench takes a prefix of them closed by the filler.
            payload_start = burst.frame_sample + 2 * burst.descriptor.preamble_length + TRUNCATION_MARGIN
            if self.truncating and payload_start <= later[0] < end:
                burst.truncated = True
                continue
            if later[0] < end:
                raise NotModelled(f"channel {burst.channel} frame at sample {later[0]} cuts the burst of "
                                  f"frame {burst.number}")
            if burst.descriptor.symbols() < MINIMUM_SYMBOLS:
                raise NotModelled(f"channel {burst.channel} burst of frame {burst.number} is shorter than "
                                  f"{MINIMUM_SYMBOLS} symbols and is followed by another frame")

    # ACTIONS DURING TRAFFIC

    @staticmethod
    def schedule_actions(actions):
        # The host makes one write at a time, so a write can start late behind the previous one
        scheduled = []
        free = 0
        for word, address, data, *marks in actions:
            exact = bool(marks and marks[0])
            if address not in TRAFFIC_REGISTERS:
                raise NotModelled(f"register write to 0x{address:02X} during traffic is not modelled")
            if address == REG_PROF_CMD and data & 0x80:
                raise NotModelled("a profile fetch during traffic is not modelled")
            if exact and word < free:
                raise NotModelled(f"exact write at word {word} starts before the previous write ends")
            start = max(word, free)
            free = start + ACTION_WORDS
            if exact:
                scheduled.append((start + EXACT_LANDING[0], start + EXACT_LANDING[1], address, data, True))
            else:
                scheduled.append((start, start + COMMIT_REACH, address, data, False))
        return scheduled

    def commit_targets(self, scheduled, bursts, stream):
        # Each commit lands before a burst's seed read, inside the burst, or after its write-back
        cancelled = set()
        prof_num = self.prof_num
        for first, last, address, data, exact in scheduled:
            if address == REG_PROF_NUM:
                prof_num = data & 0x7F
            if address != REG_PROF_CMD:
                continue
            for index, burst in enumerate(bursts):
                if burst.channel != data & 3 or burst.descriptor.profile != prof_num:
                    continue
                end = stream.word_of(burst.channel, burst.frame_sample + 2 * burst.descriptor.symbols())
                seeded = burst.frame_word + (SEED_READ_WORDS if exact else SEED_MARGIN)
                written = end + WRITEBACK_MARGIN
                if first <= seeded and last >= burst.frame_word or first <= written and last >= end:
                    raise NotModelled(f"commit at words {first} to {last} meets the seed read or write-back "
                                      f"of channel {burst.channel} frame {burst.number}")
                if seeded < first and last < end:
                    cancelled.add(index)
        return cancelled

    # BURST PROCESSING

    def run(self, words, descriptors, early=False, actions=()):
        stream = split_words(words)
        bursts, counters = self.pair(stream, descriptors, early)
        host = copy.deepcopy(self)
        store = host.store
        superstring = self.superstring()
        scheduled = self.schedule_actions(actions)
        cancelled = self.commit_targets(scheduled, bursts, stream)

        for index, burst in enumerate(bursts):
            channel = burst.channel
            descriptor = burst.descriptor
            key = (channel, descriptor.profile)

            # writes that land before this burst's seed read
            while scheduled and scheduled[0][1] < burst.frame_word:
                _, _, address, data, _ = scheduled.pop(0)
                host.write_register(address, data)

            if key not in store:
                raise NotModelled(f"channel {channel} profile {descriptor.profile} was never committed")

            # The keep rule gives the taps that the previous burst wrote back, which is the store's content
            profile = store[key]
            symbol_count = descriptor.symbols()
            z_i, z_q = interpolate(stream.samples_i[channel], stream.samples_q[channel], burst.frame_sample,
                                   profile.skip, profile.fraction, profile.gain,
                                   2 * symbol_count + TAIL_SAMPLES)
            start = descriptor.preamble_offset
            preamble = superstring[start:start + descriptor.preamble_length]
            result = equalize(z_i, z_q, profile.taps_i, profile.taps_q, preamble, descriptor.modulation,
                              self.mu, self.train_thresh)

            burst.trained = result.trained
            burst.window_error = result.window_error
            burst.window_pairs = result.window_pairs
            if result.trained and index not in cancelled and not burst.truncated:
                store[key] = profile.written_back(result.taps_i, result.taps_q)
                burst.written_back = True
            elif not result.trained and descriptor.preamble_length > 0:
                counters["UNTRAINED"][channel] = min(255, counters["UNTRAINED"][channel] + 1)

            # payload symbols, ordered by the last input word each one needs
            for index, (soft_i, soft_q) in enumerate(result.soft):
                k = descriptor.preamble_length + index
                last = int(index == len(result.soft) - 1)
                sample = burst.frame_sample + 2 * k + 5 + profile.skip + 2
                order = stream.word_of(channel, sample)
                burst.symbols.append((order, (last << 18) | (channel << 16) | soft_word(soft_i, soft_q)))

        for _, _, address, data, _ in scheduled:
            host.write_register(address, data)
        return RunResult(bursts, counters, store)


# CASE FILES

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.strip().upper()
            if not text:
                continue
            if set(text) == {"F"}:
                break
            values.append(int(text, 16))
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}X}\n")
        handle.write("F" * digits + "\n")


def writeback_line(channel, number, profile):
    return (channel << 520) | (number << 512) | int.from_bytes(profile.staging(), "little")
