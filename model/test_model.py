import os
import sys
import traceback

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import hornsea_model as model

# HELPERS

def preamble_codes(length, seed):
    return [int(code) for code in np.random.default_rng(seed).integers(0, 4, length)]


def impulse_train(symbols, amplitude, echo=0j):
    # one symbol every two samples, with an optional echo one symbol late
    samples = np.zeros(2 * len(symbols) + 8, dtype=complex)
    for k, (level_i, level_q) in enumerate(symbols):
        value = complex(level_i, level_q) * amplitude / 4096
        samples[2 * k] += value
        samples[2 * k + 2] += value * echo
    return np.rint(samples.real).astype(np.int64), np.rint(samples.imag).astype(np.int64)


def run_burst(symbols, preamble, modulation, gain=2731, echo=0j, mu=2, taps=None):
    samples_i, samples_q = impulse_train(symbols, 256, echo)
    count = 2 * len(symbols) + model.TAIL_SAMPLES
    z_i, z_q = model.interpolate(samples_i, samples_q, 0, 0, 0, gain, count)
    taps_i, taps_q = taps if taps is not None else model.identity_taps()
    return model.equalize(z_i, z_q, taps_i, taps_q, preamble, modulation, mu, 0x40)


def constellation_misses(soft, points, modulation):
    # Indices whose soft output is more than one code away from its ideal point
    shift = model.SOFT_SHIFT[modulation]
    misses = []
    for index, ((soft_i, soft_q), (level_i, level_q)) in enumerate(zip(soft, points)):
        if abs(soft_i - (level_i >> shift)) > 1 or abs(soft_q - (level_q >> shift)) > 1:
            misses.append(index)
    return misses


def clean_burst(modulation, payload_length, seed):
    rng = np.random.default_rng(seed)
    preamble = preamble_codes(32, seed)
    points = model.constellation(modulation)
    payload = [points[index] for index in rng.integers(0, len(points), payload_length)]
    training = [model.training_symbol(code) for code in preamble]
    return preamble, training + payload, payload


# INTERPOLATOR

def test_farrow_zero_fraction_scales_input():
    rng = np.random.default_rng(1)
    samples_i = rng.integers(-512, 512, 200)
    samples_q = rng.integers(-512, 512, 200)
    for gain in (1, 2731, 4095):
        z_i, z_q = model.interpolate(samples_i, samples_q, 10, 0, 0, gain, 150)
        assert np.array_equal(z_i, np.clip((6 * samples_i[10:160] * gain) >> 10, -32768, 32767))
        assert np.array_equal(z_q, np.clip((6 * samples_q[10:160] * gain) >> 10, -32768, 32767))


def test_farrow_skip_and_history():
    samples = np.arange(1, 41, dtype=np.int64) * 8
    z_i, _ = model.interpolate(samples, samples, 5, 3, 0, 1024, 4)
    assert list(z_i) == [6 * value for value in samples[8:12]]

    # a ramp is interpolated exactly, including the history sample before the frame
    z_i, _ = model.interpolate(samples, samples, 5, 0, 128, 1024, 4)
    assert list(z_i) == [6 * value + 24 for value in samples[5:9]]


def test_farrow_saturates():
    high = np.int64(4000)
    assert int(model.farrow(-high, high, -high, high, 200, 4095)) == -32768
    assert int(model.farrow(high, -high, high, -high, 200, 4095)) == 32767


# EQUALIZER

def test_clean_channel_gives_ideal_constellation():
    for modulation in range(5):
        preamble, symbols, payload = clean_burst(modulation, 64, seed=modulation)
        result = run_burst(symbols, preamble, modulation)
        assert result.trained and result.window_error <= 64
        assert len(result.soft) == len(payload)
        assert constellation_misses(result.soft, payload, modulation) == []


def test_wrong_input_is_caught():
    preamble, symbols, payload = clean_burst(4, 64, seed=9)
    symbols[32 + 17] = (-symbols[32 + 17][0], symbols[32 + 17][1])
    result = run_burst(symbols, preamble, 4)
    assert constellation_misses(result.soft, payload, 4) == [17]


def test_lms_converges_on_isi_channel():
    echo = 0.2 - 0.15j
    preamble = preamble_codes(96, seed=3)
    symbols = [model.training_symbol(code) for code in preamble] + [(4096, 4096)] * 8
    result = run_burst(symbols, preamble, 0, echo=echo, mu=1)
    assert np.mean(result.errors[:8]) > 800
    assert max(result.errors[-8:]) < 150
    assert result.trained

    # the tap one symbol early cancels the echo
    tap = model.CENTRE_TAP - 2
    assert abs(result.taps_i[tap] + echo.real * model.UNITY_TAP) < 200
    assert abs(result.taps_q[tap] + echo.imag * model.UNITY_TAP) < 200


def test_filter_and_tap_update_are_bit_exact():
    rng = np.random.default_rng(7)
    z_i = [int(value) for value in rng.integers(-9000, 9000, 8)]
    z_q = [int(value) for value in rng.integers(-9000, 9000, 8)]
    taps_i = [int(value) for value in rng.integers(-3000, 3000, 12)]
    taps_q = [int(value) for value in rng.integers(-3000, 3000, 12)]
    result = model.equalize(np.array(z_i), np.array(z_q), np.array(taps_i), np.array(taps_q), [2], 3, 3, 0x40)

    def clamp(value, low=-32768, high=32767):
        return max(low, min(high, value))

    def filter_output(k, w_i, w_q):
        x_i = [z_i[2 * k + j - 6] if 2 * k + j >= 6 else 0 for j in range(12)]
        x_q = [z_q[2 * k + j - 6] if 2 * k + j >= 6 else 0 for j in range(12)]
        y_i = clamp(sum(w_i[j] * x_i[j] - w_q[j] * x_q[j] for j in range(12)) // 8192)
        y_q = clamp(sum(w_i[j] * x_q[j] + w_q[j] * x_i[j] for j in range(12)) // 8192)
        return y_i, y_q, x_i, x_q

    # symbol 0 trains towards (+4096, -4096) with a step of 2^-18
    y_i, y_q, x_i, x_q = filter_output(0, taps_i, taps_q)
    error_i = clamp(4096 - y_i)
    error_q = clamp(-4096 - y_q)
    new_i = [clamp(taps_i[j] + (error_i * x_i[j] + error_q * x_q[j]) // 2 ** 18) for j in range(12)]
    new_q = [clamp(taps_q[j] + (error_q * x_i[j] - error_i * x_q[j]) // 2 ** 18) for j in range(12)]
    assert list(result.taps_i) == new_i and list(result.taps_q) == new_q
    assert result.errors == [max(abs(error_i), abs(error_q))]

    # symbol 1 is payload, filtered with the updated taps and sliced as 32-QAM
    y_i, y_q, _, _ = filter_output(1, new_i, new_q)
    assert result.soft == [(clamp(y_i // 64, -127, 127), clamp(y_q // 64, -127, 127))]


def test_untrained_when_error_stays_high():
    preamble = preamble_codes(16, seed=4)
    symbols = [(0, 0)] * 24
    result = run_burst(symbols, preamble, 0)
    assert not result.trained and result.window_error == 4096

    result = run_burst([model.training_symbol(code) for code in preamble] + [(4096, 4096)], [], 0)
    assert not result.trained and len(result.soft) == 17


def test_training_window_is_last_eight_symbols():
    preamble = preamble_codes(16, seed=6)
    for wrong in (7, 8, 15):
        symbols = [model.training_symbol(code) for code in preamble] + [(4096, 4096)]
        symbols[wrong] = (0, 0)
        result = run_burst(symbols, preamble, 0, mu=7)
        assert result.trained == (wrong < 8), wrong

    # a preamble shorter than eight symbols is judged over all of it
    symbols = [(0, 0)] + [model.training_symbol(code) for code in preamble[1:4]] + [(4096, 4096)]
    result = run_burst(symbols, preamble[:4], 0, mu=7)
    assert not result.trained and result.errors[0] == 4096


def test_soft_output_clamps_to_127():
    assert model.soft_value(32767, 6) == 127
    assert model.soft_value(-32768, 6) == -127
    assert model.soft_word(-1, 127) == 0xFF7F


# PROFILES AND DESCRIPTORS

def test_profile_staging_round_trip():
    rng = np.random.default_rng(5)
    profile = model.Profile(rng.integers(-32768, 32768, 12), rng.integers(-32768, 32768, 12), 3, 201, 4095,
                            valid=1, adapted=0, count=255)
    again = model.Profile.from_staging(profile.staging())
    assert again.staging() == profile.staging()
    assert again.words()[4] == 201 | (3 << 8) | (4095 << 16)

    written = profile.written_back(profile.taps_i, profile.taps_q)
    assert (written.valid, written.adapted, written.count) == (1, 1, 255)
    assert written.words()[5] == 0xFF03


def test_write_back_count_stops_at_255():
    profile = model.Profile(np.zeros(12, dtype=np.int64), np.zeros(12, dtype=np.int64), 0, 0, 4096, count=253)
    counts = []
    for _ in range(4):
        profile = profile.written_back(profile.taps_i, profile.taps_q)
        counts.append(profile.count)
    assert counts == [254, 255, 255, 255]


def test_descriptor_validity():
    good = model.Descriptor(2, 4, 7, 127, 96, 96, 1)
    assert good.valid() and model.Descriptor.decode(good.encode()) == good
    assert good.encode() & 0xFF == 0x12

    for change in ({"modulation": 5}, {"preamble_length": 97}, {"preamble_offset": 97},
                   {"payload_length": 0}, {"preamble_offset": 191, "preamble_length": 80}):
        fields = dict(good.__dict__, **change)
        assert not model.Descriptor(**fields).valid(), change


# SCHEDULER

def test_overdue_window():
    pairs = ((5, 5), (5, 4), (5, 134), (5, 133), (0, 255), (0, 128), (0, 129))
    assert [model.overdue(frame, sequence) for frame, sequence in pairs] == [False, True, True, False, True, False,
                                                                              True]


def scheduler_receiver():
    receiver = model.Receiver()
    taps_i, taps_q = model.identity_taps()
    receiver.write_register(model.REG_STAGE_PTR, 0)
    for data in model.Profile(taps_i, taps_q, 0, 0, 2731).staging():
        receiver.write_register(model.REG_STAGE_DATA, data)
    receiver.write_register(model.REG_PROF_NUM, 1)
    receiver.write_register(model.REG_PROF_CMD, 0)
    receiver.write_register(model.REG_CTRL, 0xF0)
    return receiver


def channel_zero_words(frames, length):
    words = []
    for sample in range(length):
        for channel in range(model.CHANNELS):
            frame_bit = 1 << 12 if channel == 0 and sample in frames else 0
            words += [frame_bit | (channel << 10), channel << 10]
    return words


def test_pairing_by_sequence_number():
    frames = (0, 40, 80, 120)
    words = channel_zero_words(frames, 200)
    word = [8 * frame for frame in frames]

    def descriptor(sequence, **change):
        fields = dict(channel=0, modulation=0, sequence=sequence, profile=1, preamble_offset=0,
                      preamble_length=8, payload_length=12)
        fields.update(change)
        return model.Descriptor(**fields).encode()

    # frame 1 has none, frame 2 one with an invalid field, frame 1's own comes behind frame 3's
    descriptors = [(word[0], descriptor(0)), (word[2], descriptor(2, modulation=6)),
                   (word[3], descriptor(3)), (word[3], descriptor(1))]
    receiver = scheduler_receiver()
    for early in (False, True):
        result = receiver.run(words, descriptors, early=early)
        assert [burst.number for burst in result.bursts] == [0, 3]
        assert result.counters["NO_DESC"][0] == 2
        assert result.counters["DESC_DROP"][0] == 1
        assert result.counters["OVERDUE"][0] == 1
        assert result.counters["FRAME_CNT"][0] == 4
        assert len(result.channel_symbols(0)) == 24
        assert result.channel_symbols(0)[-1] >> 18 == 1


def test_late_descriptor_at_head_is_discarded():
    frames = (0, 40, 80)
    words = channel_zero_words(frames, 140)
    descriptors = [(0, model.Descriptor(0, 0, 0, 1, 0, 8, 12).encode()),
                   (640, model.Descriptor(0, 0, 1, 1, 0, 8, 12).encode()),
                   (640, model.Descriptor(0, 0, 2, 1, 0, 8, 12).encode())]
    result = scheduler_receiver().run(words, descriptors)
    assert [burst.number for burst in result.bursts] == [0, 2]
    assert result.counters["OVERDUE"][0] == 1 and result.counters["NO_DESC"][0] == 1


def test_full_queue_and_disabled_channel_drop():
    words = channel_zero_words((0,), 40)
    descriptors = [(0, model.Descriptor(0, 0, sequence, 1, 0, 8, 12).encode()) for sequence in range(5)]
    descriptors.append((0, model.Descriptor(3, 0, 0, 1, 0, 8, 12).encode()))
    receiver = scheduler_receiver()
    receiver.write_register(model.REG_CTRL, 0x10)
    result = receiver.run(words, descriptors)
    assert result.counters["DESC_DROP"] == [1, 0, 0, 1]
    assert [burst.number for burst in result.bursts] == [0]


def test_burst_cut_by_early_frame_is_refused():
    words = channel_zero_words((0, 30), 80)
    descriptors = [(0, model.Descriptor(0, 0, 0, 1, 0, 8, 12).encode()),
                   (240, model.Descriptor(0, 0, 1, 1, 0, 8, 12).encode())]
    try:
        scheduler_receiver().run(words, descriptors)
    except model.NotModelled:
        return
    raise AssertionError("a frame inside a running burst was accepted")


def test_payload_cut_by_frame_is_not_written_back():
    words = channel_zero_words((0, 30), 80)
    descriptors = [(0, model.Descriptor(0, 0, 0, 1, 0, 8, 12).encode()),
                   (240, model.Descriptor(0, 0, 1, 1, 0, 8, 12).encode())]
    receiver = scheduler_receiver()
    receiver.truncating = True
    result = receiver.run(words, descriptors)
    assert [burst.truncated for burst in result.bursts] == [True, False]
    assert not result.bursts[0].written_back

    early = [(0, model.Descriptor(0, 0, 0, 1, 0, 8, 12).encode()),
             (80, model.Descriptor(0, 0, 1, 1, 0, 8, 12).encode())]
    try:
        receiver.run(channel_zero_words((0, 10), 80), early)
    except model.NotModelled:
        return
    raise AssertionError("a frame inside a preamble was accepted")


# COMMITS DURING TRAFFIC

def profiles_case():
    import gen_cases

    case = gen_cases.profiles()
    return case, gen_cases.receiver_for(case.registers)


def test_commit_in_flight_cancels_write_back():
    case, receiver = profiles_case()
    result = receiver.run(case.words, case.descriptors, actions=case.actions)
    assert [burst.written_back for burst in result.bursts] == [True] * 5 + [False, True]
    assert result.store[(0, 5)].count == 1
    assert receiver.store[(0, 5)].count == 0

    ignored = receiver.run(case.words, case.descriptors)
    assert ignored.store[(0, 5)].count == 6
    assert ignored.channel_symbols(0)[-32:] != result.channel_symbols(0)[-32:]


def test_commit_at_seed_read_is_refused():
    case, receiver = profiles_case()
    frame_word = case.actions[-1][0] - 400
    for shift in (0, 100):
        actions = case.actions[:-2] + [(frame_word + shift, address, data) for _, address, data in case.actions[-2:]]
        try:
            receiver.run(case.words, case.descriptors, actions=actions)
        except model.NotModelled:
            continue
        raise AssertionError(f"a commit {shift} words after the frame was accepted")


def test_fetch_during_traffic_is_refused():
    case, receiver = profiles_case()
    actions = case.actions[:-1] + [(case.actions[-1][0], model.REG_PROF_CMD, 0x80)]
    try:
        receiver.run(case.words, case.descriptors, actions=actions)
    except model.NotModelled:
        return
    raise AssertionError("a fetch during traffic was accepted")


def test_generator_is_deterministic():
    import gen_cases

    for name in ("strobes", "errors", "profiles", "counts"):
        first = gen_cases.CASES[name]()
        second = gen_cases.CASES[name]()
        assert first.words == second.words
        assert first.descriptors == second.descriptors
        assert first.registers == second.registers
        assert first.actions == second.actions


def test_compact_staging_commits_every_profile():
    import gen_cases

    scenario = gen_cases.Scenario("compact", seed=7, train_thresh=0x40)
    scenario.compact = True
    scenario.modem(1, 20, 1, 50)
    scenario.share(2, 21, (1, 20))
    scenario.modem(3, 22, 2, 80)
    scenario.modems[(2, 21)].profile.count = 0xFF
    registers = scenario.registers()
    receiver = gen_cases.receiver_for(registers)
    for key, modem in scenario.modems.items():
        assert receiver.store[key].staging() == modem.profile.staging()

    # the shared profile differs in its count byte alone, the third in most bytes
    staged = [data for address, data in registers if address == model.REG_STAGE_DATA]
    assert 64 + 1 < len(staged) < 3 * 64
    assert receiver.store[(2, 21)].count == 0xFF and receiver.store[(1, 20)].count == 0


def test_counts_case_steps_each_pair_by_two():
    import gen_cases

    case = gen_cases.counts()
    result = gen_cases.receiver_for(case.registers).run(case.words, case.descriptors)
    for channel, number in case.writeback:
        bursts = [burst for burst in result.bursts if burst.channel == channel and burst.descriptor.profile == number]
        assert len(bursts) == 2 and all(burst.written_back for burst in bursts)
        first, second = bursts
        end = first.frame_sample + 2 * first.descriptor.symbols()
        if number == gen_cases.SATURATED_PROFILE:
            assert second.frame_sample == end
            assert result.store[(channel, number)].count == 0xFF
        else:
            assert second.frame_sample == end + gen_cases.COUNT_GAP
            assert result.store[(channel, number)].count == 2


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
