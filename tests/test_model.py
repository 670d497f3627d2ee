import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import arf_model as am  # noqa: E402
import gen_vectors  # noqa: E402
import weights  # noqa: E402

DEFAULT = weights.default_table()


def single_channel(samples, blanked=()):
    """Feed one channel's samples through a window and return its emits in order."""
    window = am.ChannelWindow()
    emits = []
    for tick in range(len(samples)):
        emits += window.enter(tick, tick in blanked, lambda t: samples[t])
    return emits


def summary(emits):
    return [(e.tick, "blank" if e.blanked else e.offset) for e in emits]


def stream_beats(tick_count, sample, first_junk=0):
    beats = [(False, 0x1111) for _ in range(first_junk)]
    for tick in range(tick_count):
        for group in range(am.GROUPS):
            lanes = [sample(tick, am.LANES * group + lane) for lane in range(am.LANES)]
            beats.append((group == 0, am.join_beat(lanes)))
    return beats


# window state table

def test_start_of_stream():
    emits = single_channel(list(range(40)))
    assert summary(emits[:16]) == [(t, t - 15) for t in range(16)]
    assert summary(emits[16:]) == [(t, 0) for t in range(16, 25)]


def test_first_emit_waits_for_entry_30():
    window = am.ChannelWindow()
    for tick in range(30):
        assert window.enter(tick, False, lambda t: 7) == []
    assert len(window.enter(30, False, lambda t: 7)) == 16


def test_blank_with_full_window():
    emits = single_channel([100] * 60, blanked={40})
    tail = summary(emits)[summary(emits).index((24, 0)) + 1:]
    assert tail[:16] == [(t, t - 24) for t in range(25, 40)] + [(40, "blank")]
    held = [e for e in emits if e.tick in range(25, 40)]
    assert all(e.moments == emits[24].moments for e in held)


def test_blank_with_partial_window():
    emits = single_channel([5] * 20, blanked={10})
    assert summary(emits) == [(t, "blank") for t in range(11)]


def test_refill_after_blank():
    emits = single_channel([3] * 90, blanked={40})
    after = [e for e in emits if e.tick > 40]
    assert summary(after[:16]) == [(t, t - 56) for t in range(41, 57)]
    assert all(e.moments == am.window_moments([3] * 31) for e in after[:16])


def test_close_strobes_keep_tick_order():
    blanks = {100, 101, 104, 105}
    emits = single_channel(list(range(160)), blanked=blanks)
    ticks = [e.tick for e in emits]
    assert ticks == list(range(len(ticks)))
    near = {e.tick: ("blank" if e.blanked else e.offset) for e in emits if 99 <= e.tick <= 121}
    assert near[99] == 15 and near[100] == "blank" and near[101] == "blank"
    assert [near[t] for t in (102, 103, 104, 105)] == ["blank"] * 4
    assert near[106] == -15 and near[120] == -1 and near[121] == 0


@pytest.mark.parametrize("gap", range(1, 32))
def test_gaps_between_blanks(gap):
    first = list(range(40, 42))
    second = list(range(42 + gap, 44 + gap))
    emits = single_channel([1] * 140, blanked=set(first + second))
    assert [e.tick for e in emits] == list(range(len(emits)))
    between = [e for e in emits if 42 <= e.tick < 42 + gap]
    if gap < 31:
        assert all(e.blanked for e in between)
    else:
        assert [e.offset for e in between] == list(range(-15, 1)) + list(range(1, 16))


# fit arithmetic

def test_recursive_moments_are_exact():
    rng = random.Random(1)
    samples = [rng.randint(am.SAMPLE_MIN, am.SAMPLE_MAX) for _ in range(120)]
    for emit in single_channel(samples):
        center = emit.tick - emit.offset
        assert emit.moments == am.window_moments(samples[center - 15:center + 16])


def test_moment_ranges():
    limits = [32768 * sum(abs(j) ** k for j in range(-15, 16)) for k in range(4)]
    assert limits == [1015808, 7864320, 81264640, 943718400]
    assert [m.bit_length() + 1 for m in limits] == [21, 24, 28, 31]
    extreme = [am.SAMPLE_MAX if j < 0 else am.SAMPLE_MIN for j in range(-15, 16)]
    for k, moment in enumerate(am.window_moments(extreme)):
        assert abs(moment) <= limits[k]


def weight_error_bound(moments):
    return sum(abs(m) / 2 ** (am.FRACTION[k] + 1) for k, m in enumerate(moments))


@pytest.mark.parametrize("seed", range(6))
def test_fit_against_polyfit(seed):
    rng = random.Random(seed)
    scale = [40, 3000, 32767][seed % 3]
    samples = [rng.randint(-scale, min(scale, am.SAMPLE_MAX)) for _ in range(31)]
    moments = am.window_moments(samples)
    offsets = numpy.arange(-15, 16)
    coefficients = numpy.polyfit(offsets, numpy.array(samples, dtype=float), 3)
    for d in range(-15, 16):
        reference = numpy.polyval(coefficients, d)
        bound = weight_error_bound(moments) + 0.5 + 1e-6
        assert abs(am.fit_value(DEFAULT, moments, d) - reference) <= bound


def test_cubic_is_reproduced():
    samples = [3 * j ** 3 // 100 - 7 * j * j + 11 * j - 500 for j in range(-15, 16)]
    moments = am.window_moments(samples)
    for d in range(-15, 16):
        assert abs(am.fit_value(DEFAULT, moments, d) - samples[d + 15]) <= 1


def test_fit_matches_exact_rational():
    rng = random.Random(9)
    for _ in range(200):
        samples = [rng.randint(am.SAMPLE_MIN, am.SAMPLE_MAX) for _ in range(31)]
        moments = am.window_moments(samples)
        d = rng.randint(-15, 15)
        value = Fraction(0)
        for k in range(4):
            sign = -1 if k % 2 and d < 0 else 1
            value += Fraction(DEFAULT[abs(d)][k] * sign * moments[k], 2 ** am.FRACTION[k])
        assert am.fit_value(DEFAULT, moments, d) == weights.round_half_away(value)


def half_table():
    table = [[0] * 4 for _ in range(16)]
    table[0][0] = 1 << 19
    table[1][1] = 1 << 22
    return table


@pytest.mark.parametrize("m0, expected", [(3, 2), (-3, -2), (1, 1), (-1, -1), (4, 2), (-5, -3), (0, 0)])
def test_ties_round_away_from_zero(m0, expected):
    assert am.fit_value(half_table(), (m0, 0, 0, 0), 0) == expected


@pytest.mark.parametrize("m1, d, expected", [(5, 1, 3), (5, -1, -3), (-5, -1, 3), (7, 1, 4)])
def test_odd_columns_change_sign_below_center(m1, d, expected):
    assert am.fit_value(half_table(), (0, m1, 0, 0), d) == expected


def test_saturation_flag():
    table = [[0] * 4 for _ in range(16)]
    table[0][0] = 1 << 20
    word = am.fitted_beat(32767, 3, 9, 0, (-40, 0, 0, 0), table)
    fields = am.unpack_beat(word)
    assert fields["clean"] == 32767 and fields["saturated"] == 1
    word = am.fitted_beat(-32768, 3, 9, 0, (10, 0, 0, 0), table)
    assert am.unpack_beat(word)["clean"] == -32768 and am.unpack_beat(word)["saturated"] == 1
    word = am.fitted_beat(-32758, 3, 9, 0, (10, 0, 0, 0), table)
    assert am.unpack_beat(word)["clean"] == -32768 and am.unpack_beat(word)["saturated"] == 0


def test_extreme_table_needs_52_bits():
    table = [[-(1 << 17)] * 4 for _ in range(16)]
    moments = am.window_moments([am.SAMPLE_MIN] * 31)
    total = am.fit_sum(table, moments, 15)
    assert abs(total).bit_length() + 1 <= 52


# beat packing

def test_beat_fields():
    word = am.pack_beat(-2, -32768, 255, 70000, -15, off_center=True, saturated=True)
    assert word >> 63 == 1 and (word >> 62) & 1 == 1 and (word >> 61) & 1 == 0
    assert (word >> 56) & 0x1F == 0b10001
    assert (word >> 40) & 0xFFFF == 70000 - 65536
    assert (word >> 32) & 0xFF == 255
    assert (word >> 16) & 0xFFFF == 0x8000 and word & 0xFFFF == 0xFFFE
    unfitted = am.unfitted_beat(1234, 7, 8)
    assert am.unpack_beat(unfitted)["d"] == -16 and am.unpack_beat(unfitted)["clean"] == 1234
    assert (unfitted >> 61) == 0
    blanked = am.blanked_beat(-9, 7, 8)
    assert am.unpack_beat(blanked)["raw"] == -9 and am.unpack_beat(blanked)["clean"] == 0
    assert (blanked >> 56) & 0x1F == 0 and (blanked >> 61) == 1


# ring writer

def test_writer_drops_until_first_and_counts_errors():
    writer = am.RingWriter()
    for _ in range(5):
        writer.accept(False, 1)
    assert writer.ticks == [] and writer.errors == 0
    writer.accept(True, 10)
    for group in range(1, 37):
        writer.accept(False, group)
    writer.accept(True, 20)
    assert writer.errors == 1
    broken = writer.ticks[0]
    assert broken.words[36] == 36 and broken.words[37:] == [0] * 27
    assert broken.framing_mask == 0xFE00
    for group in range(1, 64):
        writer.accept(False, group)
    writer.accept(False, 99)
    writer.accept(False, 98)
    assert writer.errors == 2 and len(writer.ticks) == 2
    writer.accept(True, 30)
    assert len(writer.ticks) == 3 and writer.ticks[1].framing_mask == 0
    writer.accept(True, 40)
    assert writer.ticks[2].framing_mask == 0xFFFF and writer.ticks[2].words[1:] == [0] * 63


def test_misplaced_first_blanks_regions_of_zero_fill():
    rng = random.Random(3)
    beats = stream_beats(48, lambda t, c: rng.randint(-2000, 2000))
    del beats[40 * 64 + 37:41 * 64]
    writer, masks, result = am.process(beats)
    assert writer.errors == 1 and masks[40] == 0xFE00
    for word in result.beats:
        fields = am.unpack_beat(word)
        if fields["tick"] == 40 and fields["channel"] >= 144:
            assert fields["blanked"] == 1 and fields["clean"] == 0
        if fields["tick"] == 40 and fields["channel"] >= 148:
            assert fields["raw"] == 0


# blanking sequencer

def test_strobe_blanks_following_ticks():
    masks = am.strobe_masks(30, [(5, 3)], lengths=[(0, [2] * 16)])
    assert [t for t, m in enumerate(masks) if m] == [6, 7]
    assert masks[6] == 1 << 3


def test_strobe_during_blanking_extends():
    masks = am.strobe_masks(30, [(5, 1), (7, 1)], lengths=[(0, [4] * 16)])
    assert [t for t, m in enumerate(masks) if m] == list(range(6, 12))


def test_enable_and_length_copies_on_frame_ticks():
    lengths = [(0, [3] * 16), (16, [6] * 16)]
    masks = am.strobe_masks(60, [(10, 2), (20, 2)], lengths=lengths)
    assert [t for t, m in enumerate(masks) if m] == [11, 12, 13] + list(range(21, 27))
    masks = am.strobe_masks(60, [(10, 2), (40, 2)], enables=[(0, False), (32, True)])
    assert [t for t, m in enumerate(masks) if m] == list(range(41, 57))


# whole stream

def test_every_sample_leaves_once_in_tick_order():
    rng = random.Random(11)
    beats = stream_beats(96, lambda t, c: rng.randint(am.SAMPLE_MIN, am.SAMPLE_MAX))
    strobes = [(rng.randrange(1, 90), rng.randrange(16)) for _ in range(25)]
    lengths = [(0, [rng.randint(2, 9) for _ in range(16)])]
    _, masks, result = am.process(beats, strobes, lengths)
    seen = {}
    for word in result.beats:
        fields = am.unpack_beat(word)
        assert fields["tick"] == seen.get(fields["channel"], -1) + 1
        seen[fields["channel"]] = fields["tick"]
    assert len(seen) == 256
    assert any(m for m in masks)


def test_order_of_beats_within_frame():
    rng = random.Random(2)
    beats = stream_beats(48, lambda t, c: rng.randint(-100, 100))
    _, _, result = am.process(beats)
    assert result.frames == [0, 0, 256 * 17, 256 * 17 + 256 * 16]
    channels = [am.unpack_beat(w)["channel"] for w in result.beats[:17 * 3]]
    assert channels == [0] * 17 + [1] * 17 + [2] * 17


def test_fit_enable_per_frame():
    rng = random.Random(4)
    beats = stream_beats(64, lambda t, c: rng.randint(-1000, 1000))
    tables = {1: DEFAULT, 2: None, 3: DEFAULT}
    _, _, result = am.process(beats, fit_tables=lambda frame: tables.get(frame, DEFAULT))
    for index, word in enumerate(result.beats):
        fields = am.unpack_beat(word)
        unfitted = fields["d"] == -16
        assert unfitted == (result.beat_frames[index] == 2)
        if unfitted:
            assert fields["clean"] == fields["raw"] and word >> 61 == 0


# generated runs

def test_blanking_run_depends_on_every_length_bit_of_regions_13_and_14():
    case = gen_vectors.blanking()
    phase = case.phases[0]
    timed = [(phase.strobe_time(kind, anchor, offset), region) for kind, anchor, offset, region in phase.strobes]
    masks = am.strobe_masks(len(phase.masks), timed, [(0, case.lengths)])
    assert masks == phase.masks
    for region in (13, 14):
        for bit in range(6):
            lengths = list(case.lengths)
            lengths[region] ^= 1 << bit
            changed = am.strobe_masks(len(phase.masks), timed, [(0, lengths)])
            assert [m >> region & 1 for m in changed] != [m >> region & 1 for m in masks], (region, bit)


def test_core_reset_run_holds_out_ready_low_across_the_reset():
    case = gen_vectors.core_reset()
    until_beat, low, high = case.ready
    assert until_beat == (gen_vectors.READY_UNTIL_BEAT, 1, case.params["reset_beat"])
    assert low[:2] == (gen_vectors.READY_CYCLES, 0) and high[:2] == (gen_vectors.READY_CYCLES, 1)
    # the 14-beat fifo fills well within reset_wait, and out_ready rises only after the reset and its synchronizer
    assert case.params["reset_wait"] >= 30 and low[2] >= case.params["reset_wait"] + 10
