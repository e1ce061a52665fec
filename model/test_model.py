#!/usr/bin/env python3
"""Self-checks of the reference model, with no RTL.

Run with "python3 -m pytest model" or "python3 model/test_model.py".  Given
--fft-sin FILE, the script instead runs only the transform check with that
sine ROM and exits 1 if the check fails (tests/cases/model_bad_twiddles holds a
ROM with the sign of S inverted, which must fail).  Given --band-events DIR,
it runs only the band event check on channel 0 of the case in DIR
(tests/cases/model_bad_band_event holds samples computed as if the band
filter ignored its events, which must fail).
"""

import argparse
import cmath
import math
import os
import sys
import tempfile
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases
import jse_model as model

CASES = os.path.join(HERE, "..", "tests", "cases")

# K and SETTLE reset values as printed in the specification, section Numerics
SPEC_BANDS = [(227, 812993), (2272, 81228), (22716, 8125), (227156, 813), (2271555, 82)]

FFT_TOLERANCE = 6


def read_hex(path):
    words = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def dft(values):
    size = len(values)
    return [sum(values[n] * cmath.exp(-2j * math.pi * k * n / size) for n in range(size)) for k in range(size)]


def random_vectors(seed, amplitude):
    rng = gen_cases.Xorshift(seed)
    return [(rng.uniform(-amplitude, amplitude), rng.uniform(-amplitude, amplitude)) for _ in range(model.FFT_POINTS)]


def fft_error(twiddles, seed=7, amplitude=8000):
    """Largest distance between the integer FFT and a float DFT scaled by 1/256."""
    z = random_vectors(seed, amplitude)
    result = model.natural_order(model.fft256(z, twiddles))
    expected = dft([complex(re, im) for re, im in z])
    return max(abs(complex(*result[k]) - expected[k] / 256) for k in range(model.FFT_POINTS))


def check_fft(twiddles):
    error = max(fft_error(twiddles, seed) for seed in (7, 8, 9))
    assert error <= FFT_TOLERANCE, "FFT differs from the DFT by %.2f LSB" % error


# Tables

def test_band_table_matches_specification():
    for band, (coefficient, settle) in enumerate(SPEC_BANDS):
        assert model.band_coefficient(band) == coefficient
        assert model.settle_default(band) == settle


def test_rom_values_are_not_rounding_ties():
    angles = [(0.5 - 0.5 * math.cos(2 * math.pi * (i + 0.5) / 512)) for i in range(256)]
    angles += [math.cos(2 * math.pi * u / 256) for u in range(128)] + [math.sin(2 * math.pi * u / 256) for u in range(128)]
    angles += [math.cos(2 * math.pi * k / 512) for k in range(256)] + [math.sin(2 * math.pi * k / 512) for k in range(256)]
    for value in angles:
        scaled = abs(32767 * value)
        assert abs(scaled - math.floor(scaled) - 0.5) > 1e-3


def test_rom_ranges():
    table = model.hann_table()
    assert len(table) == 256 and table[0] == 0 and table[255] == 32767
    assert all(0 <= value <= 32767 for value in table)
    assert model.fft_twiddles()[0] == (32767, 0) and model.fft_twiddles()[64] == (0, 32767)
    assert model.split_twiddles()[128] == (0, 32767)
    assert len(model.rom_words("split_sin")) == 256 and len(model.rom_words("fft_cos")) == 128


# Filter chain

def test_cic_gain_on_constant():
    c = model.cic([1000] * 80)
    assert c[3:] == [512000] * (len(c) - 3)
    c = model.cic([-4096] * 80)
    assert c[-1] == -4096 * 512


def test_halfband_dc_gain():
    v = model.halfband([1 << 20] * 40)
    assert v[5:] == [1 << 20] * (len(v) - 5)
    assert model.halfband([-12345] * 40)[-1] == -12345


# The step comes after the start-up samples, which all load the state.
def test_band_filter_converges_to_constant():
    start = model.STARTUP_SAMPLES
    for band in (2, 3, 4):
        target = 700 * 512
        v = [0] * (start + 1) + [target] * (2 * model.settle_default(band))
        samples = model.band_filter(v, band)
        settle = model.settle_default(band)
        assert abs(samples[start + settle].w - target) <= target * math.exp(-11) + 1, band
        assert samples[-1].w == target and samples[-1].j == 0
        assert samples[start + settle - 2].settled == 0 and samples[start + settle - 1].settled == 1


def test_band_filter_first_sample_loads_state():
    samples = model.band_filter([5000, 5000, 5000], 0)
    assert [sample.j for sample in samples] == [0, 0, 0]
    assert [sample.w for sample in samples] == [5000] * 3


def test_jitter_saturates():
    start = model.STARTUP_SAMPLES
    samples = model.band_filter([0] * (start + 1) + [1 << 21, -(1 << 21)], 0)
    assert samples[start + 1].j == 32767 and samples[start + 2].j == -32768


def test_interpolation_of_a_ramp():
    wander = [160 * n for n in range(10)]
    h = model.high_pass([0] * 200, wander)
    assert len(h) == 16 * 9 - 36
    for k, value in enumerate(h):
        assert value == (-(160 * ((k + 36) // 16) + 10 * ((k + 36) % 16))) >> 5


def test_channel_constant_input():
    beats = [(0, 0, 0, 300, 200)] * 8000
    updates, samples = model.Channel(band=4).run(beats)
    assert len(samples) == 500 and len(updates) == 16 * 499 - 36
    assert all(update.h == 0 for update in updates[-1000:])
    assert all(sample.w == 500 * 512 and sample.j == 0 for sample in samples[-60:])
    assert all(update.tagged == 0 for update in updates)


# Raster tags

def test_tags_of_a_three_g_raster():
    words = gen_cases.raster_words(136, 20, 19, 6, gen_cases.Xorshift(3))
    beats = [(0, words[2 * k], words[2 * k + 1], 0, 0) for k in range(len(words) // 2)]
    tags = model.raster_tags(beats, 1 << 18, 1 << 16)
    assert [t.tagged for t in tags[:3]] == [0, 0, 1]
    starts = [k for k, tag in enumerate(tags) if tag.line_start]
    assert starts == [2 + 68 * i for i in range(6)]
    assert [tags[k].line for k in starts] == [19, 20, 1, 2, 3, 4]
    assert [k for k, tag in enumerate(tags) if tag.frame_start] == [2 + 68 * 2]
    line = tags[2:70]
    assert [tag.position for tag in line] == list(range(0, 136, 2))
    assert [tag.line_bin for tag in line] == [min(511, 4 * p) for p in range(0, 136, 2)]
    assert all(tag.frame_bin == 18 for tag in line)


def test_tags_of_an_hd_raster_with_a_zero_line():
    words = gen_cases.raster_words(48, 135, 126, 5, gen_cases.Xorshift(4), zero_line_at=3)
    beats = [(1, word, 0, 0, 0) for word in words]
    tags = model.raster_tags(beats, 1 << 16, 1 << 16)
    starts = [k for k, tag in enumerate(tags) if tag.line_start]
    assert starts == [4, 52, 100, 196]
    assert [tags[k].line for k in starts] == [126, 127, 128, 130]
    assert tags[100].frame_bin == 127 and tags[100 + 47].line_bin == 47
    assert all(tag.tagged == 0 for tag in tags[148:196])
    assert tags[147].tagged == 1 and tags[196].tagged == 1


def test_position_holds_at_limit():
    eav = [0x3FF << 10, 0, 0, 0x240 << 10, 0x204 << 10, 0x200 << 10]
    beats = [(1, word, 0, 0, 0) for word in eav] + [(1, 0x100 << 10, 0, 0, 0)] * 4200
    tags = model.raster_tags(beats, 1 << 16, 1 << 16)
    assert tags[4].position == 0 and tags[-1].position == 4095 and tags[-1].line_bin == 511


# Spectrum

def test_fft_against_dft():
    check_fft(model.fft_twiddles())


def test_fft_check_fails_with_wrong_twiddle_sign():
    sines = read_hex(os.path.join(CASES, "model_bad_twiddles", "fft_sin.hex"))
    twiddles = [(cosine, model.wrap(sine, 16)) for (cosine, _), sine in zip(model.fft_twiddles(), sines)]
    try:
        check_fft(twiddles)
    except AssertionError:
        return
    raise AssertionError("the transform check passed with inverted twiddle signs")


def test_fft_output_is_bit_reversed():
    z = [(0, 0)] * 256
    z[1] = (4096, 0)
    stored = model.fft256(z)
    spectrum = model.natural_order(stored)
    assert stored[model.bit_reverse8(1)] == spectrum[1]
    for k in (0, 1, 64, 255):
        expected = 16 * cmath.exp(-2j * math.pi * k / 256)
        assert abs(complex(*spectrum[k]) - expected) <= 1.5


def test_segment_power_against_float():
    samples = [int(round(9000 * math.cos(2 * math.pi * 37.3 * n / 512) + 700 * math.sin(2 * math.pi * 150 * n / 512)))
               for n in range(512)]
    powers = model.segment_power(samples)
    table = model.hann_table()
    windowed = [samples[i] * (table[i] if i < 256 else table[511 - i]) / 32768 for i in range(512)]
    expected = [abs(value) ** 2 / 256 ** 2 / 16 for value in dft(windowed)[:256]]
    assert max(range(256), key=lambda k: powers[k]) == 37
    for k in range(256):
        assert abs(powers[k] - expected[k]) <= 0.02 * expected[k] + 400, k


def test_segment_count():
    assert model.segment_count(511) == 0 and model.segment_count(512) == 1
    assert model.segment_count(767) == 1 and model.segment_count(768) == 2


# Averaging

def test_saturating_sums():
    assert model.add_signed32(2 ** 31 - 10, 100) == 2 ** 31 - 1
    assert model.add_signed32(-2 ** 31 + 10, -100) == -2 ** 31
    assert model.add_unsigned32(2 ** 32 - 5, 10) == 2 ** 32 - 1


def test_line_average_window():
    Update = model.Update
    updates = [Update(1, 1, 0, 0, 0, 5), Update(1, 0, 0, 3, 0, 7), Update(1, 1, 0, 0, 0, 11),
               Update(1, 0, 0, 3, 0, 13), Update(0, 0, 0, 3, 0, 99), Update(1, 1, 0, 0, 0, 17)]
    sums, complete = model.line_average(updates, 1, 1)
    assert complete and sums[0] == 11 and sums[3] == 13
    sums, complete = model.line_average(updates, 0, 2)
    assert complete and sums[0] == 16 and sums[3] == 20
    assert model.line_average(updates, 1, 2)[1] is False


# Band events, ENABLE and lost beats

def test_band_event_reloads_the_state():
    v = [1000 * n for n in range(40)]
    samples = model.band_filter(v, 4, 5, [(12, 1, 7)])
    plain = model.band_filter(v, 4, 5)
    assert samples[:12] == plain[:12]
    assert samples[12].w == v[12] and samples[12].j == 0
    assert samples[13].w == v[12] + (((v[13] - v[12]) * model.band_coefficient(1)) >> 24)
    assert [sample.settled for sample in samples[10:21]] == [1, 1, 0, 0, 0, 0, 0, 0, 1, 1, 1]


def test_band_event_of_a_paused_stream():
    beats = [(0, 0, 0, (37 * k) % 900 - 450, 120) for k in range(4000)]
    machine = model.Channel(band=4, settle=16)
    machine.run(beats, [model.band_event(1001, 0, 30)])
    assert machine.band_events == [(62, 0, 30)]
    machine.run(beats, [model.band_event(1009, 2, 30)])
    assert machine.band_events == [(63, 2, 30)]


def test_writes_of_the_value_held():
    beats = [(0, 0, 0, 100, -40)] * 2000
    machine = model.Channel(band=2, settle=20)
    machine.run(beats, [model.enable_event(500, 1)])
    assert machine.band_events == []
    machine.run(beats, [model.band_event(500, 2, 20)])
    assert machine.band_events == [(31, 2, 20)]


def test_disabled_beats_are_decoded_but_not_numbered():
    words = gen_cases.raster_words(136, 20, 1, 40, gen_cases.Xorshift(5))
    beats = [(0, words[2 * k], words[2 * k + 1], (k * 13) % 700 - 350, (k * 29) % 500 - 250) for k in range(len(words) // 2)]
    events = [model.enable_event(700, 0), model.enable_event(1000, 1)]
    machine = model.Channel(band=3, line_scale=1 << 18, frame_scale=1 << 16, settle=8)
    updates, samples = machine.run(beats, events)
    assert machine.kept == list(range(700)) + list(range(1000, len(beats)))
    assert machine.band_events == [(43, 3, 8), (43, 3, 8)]

    # The same beats with the gap cut out, and one band event in its place
    kept = beats[:700] + beats[1000:]
    reference = model.Channel(band=3, line_scale=1 << 18, frame_scale=1 << 16, settle=8)
    reference_updates, reference_samples = reference.run(kept, [model.band_event(700, 3, 8)])
    assert samples == reference_samples
    assert [update.h for update in updates] == [update.h for update in reference_updates]

    # Tags come from every beat received, so positions after the gap stay right
    full = model.raster_tags(beats, 1 << 18, 1 << 16)
    assert machine.tags == [full[k] for k in machine.kept]
    assert machine.tags[700].position == full[1000].position != reference.tags[700].position


def test_lost_beats_drop_lock_until_the_next_eav():
    words = gen_cases.raster_words(136, 20, 3, 6, gen_cases.Xorshift(6))
    beats = [(0, words[2 * k], words[2 * k + 1], 0, 0) for k in range(len(words) // 2)]
    machine = model.Channel(band=4, line_scale=1 << 18, frame_scale=1 << 16, settle=8)
    machine.run(beats, (), dropped=[100, 101, 102])
    assert machine.drops == [100] and len(machine.received) == len(beats) - 3
    tags = machine.tags
    assert tags[99].tagged == 1 and all(tag.tagged == 0 for tag in tags[100:135])
    assert tags[135].line_start == 1 and tags[135].line == 5

    # A loss between an EAV and its line number words keeps the line unlocked
    machine.run(beats, (), dropped=[70])
    assert machine.tags[69].tagged == 1 and all(tag.tagged == 0 for tag in machine.tags[70:137])
    assert machine.tags[137].line_start == 1 and machine.tags[137].line == 5


def check_band_events(samples, v, events):
    """The specification's rules at every band event (n, band, settle):
    sample n loads S from v[n] with e = 0, the next sample moves w by e K of
    the new band, and SETTLED is 0 until SETTLE samples from n are counted."""
    for n, band, settle in events:
        assert samples[n].j == 0 and samples[n].w == v[n], "sample %d does not load the band filter" % n
        step = ((v[n + 1] - v[n]) * model.band_coefficient(band)) >> 24
        assert samples[n + 1].w == v[n] + step, "sample %d does not use K of band %d" % (n + 1, band)
        flags = [sample.settled for sample in samples[n:n + settle + 1]]
        assert flags == [0] * (settle - 1) + [1, 1], "SETTLED after the event at sample %d: %s" % (n, flags)


def case_band_events(folder, channel=0):
    """Samples, v and band events of one channel of a case written to folder."""
    case = gen_cases.all_cases()["band_change"]
    stream = case["streams"][channel]
    machine = model.Channel(stream["band"], case["line_scale"], case["frame_scale"], stream["settle"])
    machine.run(gen_cases.make_beats(stream), stream["events"])
    words = read_hex(os.path.join(folder, "samples%d.hex" % channel))
    samples = [model.Sample(model.wrap(word >> 48, 16), model.wrap((word >> 24) & 0xFFFFFF, 24), word & 1)
               for word in words[1:words[0] + 1]]
    return samples, machine.v, machine.band_events


def test_band_change_case_keeps_the_band_event_rules():
    for channel in (0, 1):
        check_band_events(*case_band_events(os.path.join(CASES, "band_change"), channel))


def test_band_event_check_fails_on_samples_without_events():
    try:
        check_band_events(*case_band_events(os.path.join(CASES, "model_bad_band_event")))
    except AssertionError:
        return
    raise AssertionError("the band event check passed on samples that ignore the band events")


# Release 1.1: the band filter after a restart

RESTART_CASES = ("restart_band0", "restart_band4", "restart_band_event")


def test_release_1_1_is_the_default():
    v = [7000 * n - 90000 for n in range(30)]
    assert model.band_filter(v, 3, 9) == model.band_filter(v, 3, 9, release="1.1")
    assert model.band_filter(v, 3, 9) != model.band_filter(v, 3, 9, release="1.0")
    assert model.Channel().release == "1.1"
    for call in (lambda: model.band_filter(v, 3, 9, release="1.2"), lambda: model.Channel(release="1")):
        try:
            call()
        except ValueError:
            continue
        raise AssertionError("an unknown release was taken")


def test_release_1_1_loads_the_state_up_to_v6():
    v = [(-1) ** n * 3000 * n + 70000 for n in range(40)]
    samples = model.band_filter(v, 0, 10, release="1.1")
    assert [sample.w for sample in samples[:7]] == v[:7]
    assert [sample.j for sample in samples[:7]] == [0] * 7
    error = v[7] - v[6]
    assert samples[7].j == error >> 5
    assert samples[7].w == v[6] + ((error * model.band_coefficient(0)) >> 24)


def test_release_1_1_settles_after_sample_5_plus_settle():
    v = [1000] * 120
    for settle in (1, 10, 82):
        flags = [sample.settled for sample in model.band_filter(v, 4, settle, release="1.1")]
        assert flags == [0] * (5 + settle) + [1] * (115 - settle), settle


def test_release_1_1_band_event_before_v6_keeps_the_load():
    v = [(-1) ** n * 2500 * n + 40000 for n in range(60)]
    reference = model.band_filter(v, 0, 12, release="1.1")
    for n in (0, 3, 6):
        samples = model.band_filter(v, 4, 30, [(n, 0, 12)], release="1.1")
        assert samples == reference, "band event at sample %d" % n
    assert reference[6].w == v[6] and reference[17].settled == 1 and reference[16].settled == 0

    # From v[7] on, an event loads S as in release 1.0
    samples = model.band_filter(v, 4, 30, [(7, 0, 12)], release="1.1")
    assert samples[7].w == v[7] and samples[7].j == 0
    assert [sample.settled for sample in samples[6:20]] == [0] * 12 + [1, 1]


def test_release_1_1_every_restart_waits_again():
    machine = model.Channel(band=1, settle=4, release="1.1")
    for phase in (300, -700):
        beats = [(0, 0, 0, phase + (k * 37) % 200, 25) for k in range(1600)]
        _, samples = machine.run(beats)
        assert [sample.w for sample in samples[:7]] == machine.v[:7]
        assert machine.v[0] != machine.v[6]
        assert [sample.settled for sample in samples[:11]] == [0] * 9 + [1, 1]


def test_release_1_1_short_settle_on_band_0():
    """The specification's example: a pair sum with an offset of 1,000 and a
    1 kHz sine of peak 20.  At SETTLED, release 1.1's w is within the jitter
    peak (10,240 units of v) of the offset, where release 1.0's is still
    near zero."""
    offset = 1000 * 512
    beats = []
    for k in range(16 * 64):
        jitter = int(round(10 * math.sin(2 * math.pi * 1e3 * k / model.BEAT_RATE_HZ + 1.0)))
        beats.append((0, 0, 0, 500 + jitter, 500 + jitter))
    errors = {}
    for release in model.RELEASES:
        _, samples = model.Channel(band=0, settle=16, release=release).run(beats)
        settled = next(n for n, sample in enumerate(samples) if sample.settled)
        assert settled == (15 if release == "1.0" else 21)
        errors[release] = abs(samples[settled].w - offset)
    assert errors["1.1"] <= 20 * 512, errors
    assert errors["1.0"] > 0.99 * offset, errors


def read_samples(path):
    words = read_hex(path)
    return [model.Sample(model.wrap(word >> 48, 16), model.wrap((word >> 24) & 0xFFFFFF, 24), word & 1)
            for word in words[1:words[0] + 1]]


def restart_channel(name, channel, release="1.1"):
    case = gen_cases.release_1_1_cases()[name]
    stream = case["streams"][channel]
    machine = model.Channel(stream["band"], case["line_scale"], case["frame_scale"], stream["settle"], release=release)
    machine.run(gen_cases.make_beats(stream), stream.get("events", ()))
    return stream, machine


def test_restart_cases_keep_the_release_1_1_rules():
    for name in RESTART_CASES:
        for channel in (0, 1):
            stream, machine = restart_channel(name, channel)
            samples = read_samples(os.path.join(CASES, name, "samples%d.hex" % channel))
            assert [sample.w for sample in samples[:7]] == machine.v[:7], (name, channel)
            assert all(sample.j == 0 for sample in samples[:7])
            settle = stream["settle"]
            for n, band, event_settle in machine.band_events:
                assert n < model.STARTUP_SAMPLES, "%s channel %d has a band event after v[6]" % (name, channel)
                settle = event_settle
            assert settle < model.settle_default(machine.band_events[-1][1] if machine.band_events else stream["band"])
            flags = [sample.settled for sample in samples[:settle + 7]]
            assert flags == [0] * (5 + settle) + [1, 1], (name, channel, flags)


def raster_sums(updates, start_field, bin_field, first_beat, count):
    """Sums of count lines or frames from the first one that starts at or after first_beat."""
    starts = [k for k, update in enumerate(updates) if getattr(update, start_field)]
    first = next(index for index, beat in enumerate(starts) if beat >= first_beat)
    sums = {}
    for update in updates[starts[first]:starts[first + count]]:
        if update.tagged:
            index = getattr(update, bin_field)
            sums[index] = model.add_signed32(sums.get(index, 0), update.h)
    return sums


def test_restart_cases_tell_the_releases_apart():
    """Line and frame averages that start at release 1.1's SETTLED differ
    from release 1.0 in every bin they touch, and so does the Welch
    average of the band 0 channels.  Band 4 has settled either way by the
    first whole segment, so its Welch average cannot tell them apart."""
    for name in RESTART_CASES:
        for channel in (0, 1):
            stream, machine = restart_channel(name, channel)
            _, old = restart_channel(name, channel, "1.0")
            settled = next(n for n, sample in enumerate(machine.samples) if sample.settled)
            first_beat = 16 * settled + 15 - 112 + 64
            for start_field, bin_field, count in (("line_start", "line_bin", 4), ("frame_start", "frame_bin", 2)):
                new_sums = raster_sums(machine.updates, start_field, bin_field, first_beat, count)
                old_sums = raster_sums(old.updates, start_field, bin_field, first_beat, count)
                assert all(new_sums[index] != old_sums[index] for index in new_sums), (name, channel, start_field)
            band = machine.band_events[-1][1] if machine.band_events else stream["band"]
            if band == 0:
                new_powers = model.segments([sample.j for sample in machine.samples])[1]
                old_powers = model.segments([sample.j for sample in old.samples])[1]
                assert new_powers != old_powers, (name, channel)


def test_band_writes_on_either_side_of_v6():
    """At position 112 a band write falls before v[6], so S is loaded from v[0]
    to v[6] and the count starts at v[6].  At 113 it falls after v[6], so v[7]
    loads S again and the count starts at v[7].  Each channel has both
    outcomes on the same beats, one in each case."""
    outcomes = {}
    for name in ("restart_write_112", "restart_write_113"):
        for channel in (0, 1):
            stream, machine = restart_channel(name, channel)
            samples = read_samples(os.path.join(CASES, name, "samples%d.hex" % channel))
            event = stream["events"][0]
            loads = {112: 7, 113: 8}[event.position]
            assert [sample.w for sample in samples[:loads]] == machine.v[:loads], (name, channel)
            assert all(sample.j == 0 for sample in samples[:loads])
            assert samples[loads].w != machine.v[loads], (name, channel)
            flags = [sample.settled for sample in samples[:loads + event.settle]]
            assert flags == [0] * (loads - 2 + event.settle) + [1, 1], (name, channel, flags)
            outcomes.setdefault(channel, {})[event.position] = samples
            stimulus = open(os.path.join(CASES, name, "stimulus%d.hex" % channel)).read()
            assert outcomes[channel].setdefault("stimulus", stimulus) == stimulus, "%s channel %d has other beats" % (name, channel)
    for channel in (0, 1):
        assert outcomes[channel][112][7] != outcomes[channel][113][7]


# The delay line of the specification, section "Beat-rate high-pass and delay"
DELAY_BEATS = 112


def pair_index(k):
    """n of the wander pair w[n], w[n + 1] that beat k is interpolated from."""
    n = (k + 36) // 16
    assert model.wander_beat(n) <= k < model.wander_beat(n + 1)
    return n


def first_averaged_beat(samples):
    """Earliest beat that can reach the averager while SETTLED is 1.  SETTLED
    rises after sample n, which beat 16 n + 15 completes, and the delay line
    then holds at least beats 16 n - 96 to 16 n + 15.  The wander path's
    latency only moves the beat later, so this bound holds at any beat rate."""
    settled = next(n for n, sample in enumerate(samples) if sample.settled)
    return 16 * settled + 16 - DELAY_BEATS


def test_release_1_1_line_averages_need_settle_of_5():
    """After a restart in release 1.1, a line or frame average that begins as
    SETTLED rises can take beats paired with w[2] to w[5], which the start-up
    transient loaded.  The shortest SETTLE_b that keeps them out is 5: with 5
    the first beat that can be averaged is 64, paired with w[6] and w[7], and
    with 4 it is 48, paired with w[5] and w[6].  For a constant pair sum of
    1,000 in band 4 the settled h is 0, so with 5 every averaged h is 0 and
    with 4 some are not.  SETTLE_4 = 1 is the example of finding W2 in the
    design review."""
    beats = [(0, 0, 0, 500, 500)] * 2000
    start_up_pairs = {}
    nonzero = {}
    for settle in range(1, 10):
        updates, samples = model.Channel(band=4, settle=settle, release="1.1").run(beats)
        first = max(first_averaged_beat(samples), 0)
        start_up_pairs[settle] = [k for k in range(first, len(updates)) if pair_index(k) < model.STARTUP_SAMPLES]
        nonzero[settle] = [updates[k].h for k in range(first, len(updates)) if updates[k].h != 0]
        if settle == 1:
            assert [updates[k].h for k in (9, 12)] == [1855, -172]
            assert all(10 <= updates[k].h <= 12 for k in range(28, 46))
    shortest = min((settle for settle in start_up_pairs if not start_up_pairs[settle]), default=None)
    assert shortest == 5, start_up_pairs
    assert all(not start_up_pairs[settle] and not nonzero[settle] for settle in range(5, 10))
    assert start_up_pairs[4][0] == 48 and nonzero[4][0] == 8, (start_up_pairs[4], nonzero[4])


def test_early_line_case_averages_start_up_pairs():
    """In case restart_early_line SETTLED rises after v[6], and the first line
    and frame start to reach the averager after it is beat 26.  The beats
    from there to 59 are paired with w[3] to w[5]."""
    for channel in (0, 1):
        stream, machine = restart_channel("restart_early_line", channel)
        assert next(n for n, sample in enumerate(machine.samples) if sample.settled) == model.STARTUP_SAMPLES
        lines = [k for k, update in enumerate(machine.updates) if update.line_start]
        frames = [k for k, update in enumerate(machine.updates) if update.frame_start]
        assert lines[:3] == [2, 26, 50] and frames[0] == 26, (lines[:3], frames[:1])
        assert sorted(set(pair_index(k) for k in range(26, 60))) == [3, 4, 5]


# ENABLE and the input's offset

def enable_gap(release, settle, disable_at, enable_at, after, beats=6000):
    """Band 4 from a restart with a constant pair sum of 1,000, ENABLE 0 from
    beat disable_at to enable_at, and the pair sum after from disable_at on.
    Returns v, the samples, the sample of the last band event and the error
    of w in units of v when SETTLED is next 1 after it."""
    half = after // 2
    stream = [(0, 0, 0, 500, 500)] * disable_at + [(0, 0, 0, half, after - half)] * (beats - disable_at)
    machine = model.Channel(band=4, settle=settle, release=release)
    _, samples = machine.run(stream, [model.enable_event(disable_at, 0), model.enable_event(enable_at, 1)])
    event = machine.band_events[-1][0]
    settled = next(n for n in range(event, len(samples)) if samples[n].settled)
    return machine.v, samples, event, samples[settled].w - after * 512


def test_enable_gap_mixes_the_input_in_both_releases():
    """ENABLE does not clear the CIC and halfband.  The six decimated samples
    after ENABLE returns mix beats from before and after the gap, and the band
    event of the return loads S from the first of them.  The load therefore
    takes a constant offset whole only if the input kept it while ENABLE was
    0.  If the input moved, w is far off when SETTLED rises, even with the
    SETTLE_b that the specification's rule gives for a known jitter (44 in
    band 4), and the reset value is what covers it.  This is the same in both
    releases."""
    for release in model.RELEASES:
        for settle in (1, 44):
            v, samples, event, error = enable_gap(release, settle, 3000, 3600, -700)
            assert v[event - 1] == 512000 and v[event + 6] == -358400
            assert all(value not in (512000, -358400) for value in v[event:event + 6]), v[event:event + 7]
            assert samples[event].w == v[event] and samples[event].j == 0
            assert abs(error) > 32, (release, settle, error)
            if settle == 1:
                assert abs(error) > 20000 * 32

            _, _, _, error = enable_gap(release, settle, 3000, 3600, 1000)
            assert error == 0, (release, settle, error)


def test_enable_gap_after_a_restart():
    """Finding W6 of the design review: band 4, SETTLE_4 = 1, a pair sum of
    1,000 on beats 0 to 65, ENABLE 0 at beat 66 and the pair sum -700 from
    there, ENABLE 1 at beat 700.  Both events fall before v[4].  Release 1.1
    loads S up to v[6], which mixes both sides, and SETTLED rises with w about
    20,779 LSB of h from the new offset.  Release 1.0 loads from v[4] and is
    as far off.  An input that kept its offset loads exactly in release 1.1."""
    v, samples, event, error = enable_gap("1.1", 1, 66, 700, -700)
    assert event == 4 and v[6] == 306515 and samples[6].w == 306515
    assert [sample.settled for sample in samples[:8]] == [0] * 6 + [1, 1]
    assert error == 306515 + 358400 and round(error / 32) == 20779
    _, _, event, error = enable_gap("1.0", 1, 66, 700, -700)
    assert event == 4 and abs(error) > 20000 * 32
    _, _, _, error = enable_gap("1.1", 1, 66, 700, 1000)
    assert error == 0


# Committed cases
# Every folder of tests/cases that the generator wrote must be one of its
# current cases, so no case of another release is left behind.

def generated_folders():
    names = []
    for name in sorted(os.listdir(CASES)):
        stimulus = os.path.join(CASES, name, "stimulus0.hex")
        if os.path.isfile(stimulus) and open(stimulus).readline() == gen_cases.HEADER:
            names.append(name)
    return names


def test_cases_are_current():
    cases = gen_cases.release_1_1_cases()
    assert generated_folders() == sorted(cases), "tests/cases holds other generated cases"
    with tempfile.TemporaryDirectory() as folder:
        for name in cases:
            gen_cases.write_case(folder, name, cases[name])
            written = sorted(os.listdir(os.path.join(folder, name)))
            assert written == sorted(os.listdir(os.path.join(CASES, name))), "tests/cases/%s has other files" % name
            for file_name in written:
                fresh = open(os.path.join(folder, name, file_name)).read()
                committed = open(os.path.join(CASES, name, file_name)).read()
                assert fresh == committed, "tests/cases/%s/%s differs from the generator" % (name, file_name)


def run_all():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS", name)
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
    print("%d of %d checks passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="reference model self-checks")
    parser.add_argument("--fft-sin", help="run only the transform check with this sine ROM")
    parser.add_argument("--band-events", help="run only the band event check on the case in this folder")
    arguments = parser.parse_args()
    if arguments.band_events:
        try:
            check_band_events(*case_band_events(arguments.band_events))
        except AssertionError as error:
            print("band event check failed: %s" % error)
            return 1
        print("band event check passed")
        return 0
    if arguments.fft_sin:
        sines = read_hex(arguments.fft_sin)
        twiddles = [(cosine, model.wrap(sine, 16)) for (cosine, _), sine in zip(model.fft_twiddles(), sines)]
        error = fft_error(twiddles)
        print("FFT against DFT: largest error %.2f LSB, tolerance %d" % (error, FFT_TOLERANCE))
        return 0 if error <= FFT_TOLERANCE else 1
    return run_all()


if __name__ == "__main__":
    sys.exit(main())
