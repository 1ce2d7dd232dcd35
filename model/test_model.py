import math
from pathlib import Path

import numpy as np
import pytest

import cde_model as model
import gen_cases

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = [
    "workload", "random_window", "block_count_1", "block_count_2", "short_blocks", "early_sob",
    "single_bin", "fft_rounding", "full_scale", "stage_saturation", "back_pressure", "core_reset", "reg_reset",
    "clip_mix",
]


def make_case(band_edge=512, spacing=8, offset_first=0, block_count=6, shift=0, **stream):
    config = model.Config(band_edge, spacing, offset_first, block_count, shift)
    return model.Case("hand", config, model.Stream(**stream))


def plan(lanes=4, **settings):
    case = make_case(**settings)
    model.check_case(case)
    return model.plan_slots(case.config, case.stream, lanes)


def event_of(slot_plan, number):
    return next(event for event in slot_plan.events if event.number == number)


def spec_ifft(a_i, a_q, saturate=True, clips=None):
    a = [(int(i), int(q)) for i, q in zip(a_i, a_q)]

    def sat16(x, place):
        if clips is not None and not -32768 <= x <= 32767:
            clips.append((s, place, x > 0))
        return min(max(x, -32768), 32767) if saturate else x

    for s in range(8):
        h = 128 >> s
        for g in range(1 << s):
            wr, wi = model.TWIDDLES[model.bit_reverse(g, s) << (7 - s)]
            for j in range(h):
                p = 2 * h * g + j
                q = p + h
                br, bi = a[q]
                tr = (br * wr - bi * wi + (1 << 14)) >> 15
                ti = (br * wi + bi * wr + (1 << 14)) >> 15
                pr, pi = a[p]
                a[p] = (sat16((pr + tr + 1) >> 1, "top real"), sat16((pi + ti + 1) >> 1, "top imag"))
                a[q] = (sat16((pr - tr + 1) >> 1, "bottom real"), sat16((pi - ti + 1) >> 1, "bottom imag"))
    y = [a[model.bit_reverse(n, 8)] for n in range(256)]
    return [v[0] for v in y], [v[1] for v in y]


# inverse fft

def test_ifft_matches_numpy_within_rounding():
    rng = np.random.default_rng(11)
    errors = []
    for _ in range(50):
        a_i = rng.integers(-16000, 16001, 256)
        a_q = rng.integers(-16000, 16001, 256)
        y_i, y_q = model.ifft256(a_i, a_q)
        reference = np.fft.ifft(a_i + 1j * a_q)
        errors.append(np.abs(y_i - reference.real))
        errors.append(np.abs(y_q - reference.imag))
    errors = np.concatenate(errors)
    assert errors.max() < 4.0
    assert math.sqrt(np.mean(errors ** 2)) < 1.0


def test_ifft_matches_spec_loop_bit_exact():
    rng = np.random.default_rng(12)
    for low, high in ((-16000, 16000), (-32768, 32767)):
        for _ in range(4):
            a_i = rng.integers(low, high + 1, 256)
            a_q = rng.integers(low, high + 1, 256)
            y_i, y_q = model.ifft256(a_i, a_q)
            expected_i, expected_q = spec_ifft(a_i, a_q)
            assert y_i.tolist() == expected_i
            assert y_q.tolist() == expected_q


def test_ifft_stage_saturation():
    assert model.half(np.array([79107, -79108, 65534, -65536])).tolist() == [32767, -32768, 32767, -32768]

    # random full-scale signs overflow a butterfly now and then, and this draw does
    rng = np.random.default_rng(3)
    for _ in range(2):
        a_i = rng.choice([-32768, 32767], 256)
        a_q = rng.choice([-32768, 32767], 256)
    saturated = spec_ifft(a_i, a_q)
    assert saturated != spec_ifft(a_i, a_q, saturate=False)
    y_i, y_q = model.ifft256(a_i, a_q)
    assert (y_i.tolist(), y_q.tolist()) == saturated


def test_known_rounding_case():
    a_i = np.zeros(256, dtype=np.int64)
    a_q = np.zeros(256, dtype=np.int64)
    a_i[128] = 19969
    y_i, y_q = model.fft_input(a_i, a_q, 0)
    y_i, y_q = model.ifft256(y_i, y_q)
    assert y_i[0] == 78 and y_q[0] == 0
    lag, peak, mean = model.peak_search(y_i, y_q)
    assert lag == 0
    assert model.field26(peak) == 95


def test_twiddle_table():
    table = model.TWIDDLES
    assert len(table) == 128
    assert table[0] == (32767, 0)
    assert table[32] == (23170, 23170)
    assert table[64] == (0, 32767)
    for k, (real, imag) in enumerate(table):
        assert -32767 <= real <= 32767 and -32767 <= imag <= 32767
        assert abs(math.hypot(real, imag) - 32768) <= 1.5
        if 0 < k < 64:
            assert table[64 - k] == (imag, real)
            assert table[128 - k] == (-real, imag)
        assert 0 <= imag


def test_fft_input_rounding_and_saturation():
    sums = np.array([3, -3, 5, -5, (1 << 31) - 1, -(1 << 31), 40000, -40000])
    a_i, _ = model.fft_input(sums, sums, 1)
    assert a_i.tolist() == [2, -1, 3, -2, 32767, -32768, 20000, -20000]
    a_i, _ = model.fft_input(sums, sums, 0)
    assert a_i.tolist() == [3, -3, 5, -5, 32767, -32768, 32767, -32768]
    a_i, _ = model.fft_input(sums, sums, 16)
    assert a_i.tolist() == [0, 0, 0, 0, 32767, -32768, 1, -1]


# input clipping: the smallest clipping sum and the largest one that stays inside, for each sign
CLIP_BOUNDARIES = [
    (0, 32768, 32767, -32769, -32768),
    (1, 65535, 65534, -65538, -65537),
    (4, 524280, 524279, -524297, -524296),
    (16, 0x7FFF8000, 0x7FFF7FFF, None, -(1 << 31)),
]


def single_sum(value, component, number=77):
    sums = np.zeros((2, 256), dtype=np.int64)
    sums[component, number] = value
    return sums[0], sums[1]


@pytest.mark.parametrize("shift, clip_high, keep_high, clip_low, keep_low", CLIP_BOUNDARIES)
def test_input_clipping_boundaries(shift, clip_high, keep_high, clip_low, keep_low):
    rounding = (1 << (shift - 1)) if shift else 0
    assert clip_high == (1 << (shift + 15)) - rounding
    assert keep_high == clip_high - 1
    assert keep_low == max(-(1 << (shift + 15)) - rounding, -(1 << 31))
    assert clip_low is None or clip_low == keep_low - 1
    for component in (0, 1):
        assert model.input_clipped(*single_sum(clip_high, component), shift)
        assert not model.input_clipped(*single_sum(keep_high, component), shift)
        assert not model.input_clipped(*single_sum(keep_low, component), shift)
        if clip_low is not None:
            assert model.input_clipped(*single_sum(clip_low, component), shift)
    inside = np.full(256, keep_high, dtype=np.int64)
    inside[1::2] = keep_low
    assert not model.input_clipped(inside, inside[::-1], shift)


def test_full_range_sums_at_shift_16():
    assert model.input_clipped(*single_sum((1 << 31) - 1, 0), 16)
    assert model.input_clipped(*single_sum((1 << 31) - 1, 1), 16)
    assert not model.input_clipped(*single_sum(-(1 << 31), 0), 16)
    assert not model.input_clipped(*single_sum(-(1 << 31), 1), 16)
    a_i, _ = model.fft_input(*single_sum((1 << 31) - 1, 0), 16)
    assert a_i[77] == 32767


def test_clipping_is_where_the_input_saturation_changes_a_value():
    rng = np.random.default_rng(21)
    for shift in (0, 1, 4, 9, 16):
        for bits in (16, 20, 24, 28, 32):
            sum_i = rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), 256)
            sum_q = rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), 256)
            a_i, a_q = model.fft_input(sum_i, sum_q, shift)
            changed = not (np.array_equal(a_i, model.input_scale(sum_i, shift))
                           and np.array_equal(a_q, model.input_scale(sum_q, shift)))
            assert model.input_clipped(sum_i, sum_q, shift) == changed


def test_stage_saturation_does_not_clip():
    outcome = model.run(model.load_case(CASE_DIR / "stage_saturation.json"), 4)
    assert outcome.clipped == 0
    outcome = model.run(model.load_case(CASE_DIR / "full_scale.json"), 4)
    assert outcome.clipped == 0xFFFF


def test_clip_mix_case_mask():
    case = model.load_case(CASE_DIR / "clip_mix.json")
    for lanes in (2, 4):
        outcome = model.run(case, lanes)
        mask = outcome.clipped
        assert mask == 0xCA4A
        assert [result.clipped for result in outcome.results] == [bool(mask >> k & 1) for k in range(16)]

        # each offset holds one sum in bin 128 + offset, six times one product, and the clipping and the inside
        # sums lie on both sides of the first stage's butterflies, in I and in Q
        for result, (sum_i, sum_q) in zip(outcome.results, outcome.sums):
            assert not (sum_i | sum_q)[np.arange(256) != 128 + result.offset].any()
        expected = {(1, 0): 131070, (6, 0): -131076, (3, 1): 131070, (9, 0): -131076, (11, 0): 131070,
                    (14, 1): -131076, (15, 0): 131070, (0, 0): 131064, (2, 0): -131070, (5, 1): -131070,
                    (10, 0): 131064, (12, 1): 131064, (13, 0): -131070}
        for (index, component), value in expected.items():
            assert outcome.sums[index][component][128 - 8 + index] == value

        # a reversed bit order, an index one off, or the index of the offset that accumulates
        # during the transform would each give another mask
        reversed_mask = int(f"{mask:016b}"[::-1], 2)
        wrong = {reversed_mask, (mask << 1) & 0xFFFF, mask >> 1, ((mask << 1) | (mask >> 15)) & 0xFFFF}
        assert mask not in wrong
        assert 0 < mask < 0xFFFF


# peak search and result word

def test_peak_takes_first_maximum_and_rounds_mean():
    y_i = np.zeros(256, dtype=np.int64)
    y_q = np.zeros(256, dtype=np.int64)
    y_i[[7, 9]] = 3
    y_q[200] = -3
    lag, peak, mean = model.peak_search(y_i, y_q)
    assert (lag, peak) == (7, 9)
    assert mean == (27 + 128) >> 8
    y_i[:] = 1
    assert model.peak_search(y_i, y_q)[2] == 1
    assert model.field26(31) == 0 and model.field26(32) == 1
    assert model.field26((1 << 32) - 1) == (1 << 26) - 1


def test_result_word_fields():
    word = model.result_word(15, 255, (1 << 26) - 1, 1)
    assert word >> 60 == 15
    assert (word >> 52) & 0xFF == 255
    assert (word >> 26) & ((1 << 26) - 1) == (1 << 26) - 1
    assert word & ((1 << 26) - 1) == 1


# stream, lanes and accumulation

def test_xorshift_and_byte_order():
    assert model.xorshift32(1) == 270369
    components = model.decode_words([0x80FF7F01])
    assert components.tolist() == [[1, 127, -1, -128]]
    components = model.decode_words([0x80FF7F01], amplitude_shift=1)
    assert components.tolist() == [[0, 63, -1, -64]]


def test_state_carries_across_blocks_and_skips_short_ones():
    stream = model.Stream(seed=5, short_blocks={1: 3})
    spectra = model.block_spectra(stream, {0, 2}, 2)
    state = 5
    words = []
    for _ in range((128 + 3 + 128) * 8):
        state = model.xorshift32(state)
        words.append(state)
    assert np.array_equal(spectra[0], model.decode_words(words[:1024]))
    assert np.array_equal(spectra[2], model.decode_words(words[1024 + 24:]))


def test_beat_timing_with_gaps():
    stream = model.Stream(idle_cycles=5, gap_interval=16, short_blocks={1: 16})
    cycles = model.beat_cycles(stream, 3)
    block_zero = [cycle for number, _, cycle in cycles if number == 0]
    assert block_zero[0] == 5
    assert block_zero[15:17] == [20, 22]
    assert block_zero[127] == 5 + 127 + 7
    block_one = [cycle for number, _, cycle in cycles if number == 1]
    assert block_one[0] == 145
    assert block_one[-1] == 160
    assert [cycle for number, _, cycle in cycles if number == 2][0] == 166


def test_lane_product_is_conjugate_sum():
    high = np.zeros((256, 4), dtype=np.int64)
    low = np.zeros((256, 4), dtype=np.int64)
    high[128] = [127, 60, 0, 4]
    low[128] = [127, 64, 127, 0]
    product_i, product_q = model.lane_products(high, low, 0)
    assert product_i[128] == 19969 and product_q[128] == 0
    assert np.count_nonzero(product_i) == 1
    product_i, _ = model.lane_products(high, low, 1)
    assert not product_i.any()
    low[127] = [-128, -128, -128, -128]
    high[128] = [-128, -128, -128, -128]
    product_i, product_q = model.lane_products(high, low, 1)
    assert product_i[128] == 65536 and product_q[128] == 0


def test_partner_outside_window_gives_zero():
    ones = np.ones((256, 4), dtype=np.int64)
    product_i, _ = model.lane_products(ones, ones, 5)
    assert not product_i[:5].any() and product_i[5:].all()
    product_i, _ = model.lane_products(ones, ones, -3)
    assert product_i[:253].all() and not product_i[253:].any()
    product_i, _ = model.lane_products(ones, ones, 256)
    assert not product_i.any()


def test_accumulator_saturates_per_component():
    top = (1 << 31) - 1
    total = model.sat(np.array([top, -top - 1]) + np.array([5, -5]), 32)
    assert total.tolist() == [top, -top - 1]


def test_refused_configurations():
    good = model.Config(512, 12, 0, 6, 0)
    assert model.config_error(good) is None
    for band_edge, spacing, block_count, shift in ((512, 513, 6, 0), (516, 8, 6, 0), (248, 8, 6, 0),
                                                    (512, 8, 0, 0), (512, 8, 6, 17)):
        assert model.config_error(model.Config(band_edge, spacing, 0, block_count, shift))
    assert model.config_error(model.Config(1000, 24, 0, 1, 16)) is None


# slot rules

def test_short_odd_blocks_skip_candidates_by_spacing():
    slot_plan = plan(band_edge=256, odd_block_length=1)
    skipped = [event for event in slot_plan.events if event.role == "skipped"]
    assert skipped and all("spacing" in event.reasons for event in skipped)
    assert [number for number, _ in slot_plan.captures[:4]] == [0, 4, 8, 12]
    assert slot_plan.skipped == 95
    assert slot_plan.interval_max == 4

    # with E = 768 the pass rule cannot fire, so spacing alone skips
    slot_plan = plan(band_edge=768, odd_block_length=1)
    assert all(event.reasons == ("spacing",) for event in slot_plan.events if event.role == "skipped")
    assert slot_plan.skipped == 95


def test_pass_rule_depends_on_lane_count():
    settings = dict(band_edge=256, gap_interval=1, odd_block_length=40)
    two = plan(lanes=2, **settings)
    four = plan(lanes=4, **settings)
    assert event_of(two, 2).role == "skipped"
    assert event_of(two, 2).reasons == ("pass",)
    assert event_of(two, 2).sob - event_of(two, 0).sob - 254 == 80
    assert event_of(four, 2).role == "slot"
    assert four.skipped == 0 and two.skipped == 95


def test_early_sob_drops_slot_before_accumulation():
    case = make_case(band_edge=256, spacing=0, seed=9, short_blocks={4: 64})
    outcome = model.run(case, 4)
    slot_plan = outcome.plan
    assert event_of(slot_plan, 4).role == "dropped"
    assert slot_plan.dropped == 1
    assert event_of(slot_plan, 5).role == "skipped"
    assert event_of(slot_plan, 5).reasons == ("spacing",)
    assert event_of(slot_plan, 6).role == "odd"
    assert event_of(slot_plan, 7).role == "slot" and event_of(slot_plan, 7).slot == 2
    assert [number for number, index in slot_plan.captures if index == 0] == [0, 2, 7, 9, 11, 13]

    spectra = model.block_spectra(case.stream, {0, 2, 4, 7, 9, 11, 13}, 13)
    total_i = sum(model.lane_products(spectra[n][:256], spectra[n][:256], 0)[0] for n in (0, 2, 7, 9, 11, 13))
    assert np.array_equal(outcome.sums[0][0], total_i)
    with_dropped = total_i + model.lane_products(spectra[4][:256], spectra[4][:256], 0)[0]
    assert not np.array_equal(outcome.sums[0][0], with_dropped)


def test_continuous_stream_two_lanes_keeps_every_candidate():
    slot_plan = plan(lanes=2, band_edge=768, spacing=256)
    assert model.pass_read_limit(make_case(band_edge=768).config, 2) == 64
    assert slot_plan.skipped == 0
    assert slot_plan.interval_max == 2
    assert slot_plan.blocks_to_send == 2 * 95 + 2


def test_dropped_slot_is_the_spacing_reference():
    slot_plan = plan(short_blocks={6: 50})
    assert event_of(slot_plan, 6).role == "dropped"
    follower = event_of(slot_plan, 7)
    assert follower.role == "skipped"
    assert follower.reasons == ("spacing",)
    assert follower.sob - event_of(slot_plan, 6).sob == 50
    assert follower.sob - event_of(slot_plan, 4).sob >= 256
    assert event_of(slot_plan, 8).role == "odd"
    assert event_of(slot_plan, 9).role == "slot"
    assert (slot_plan.skipped, slot_plan.dropped) == (1, 1)


@pytest.mark.parametrize("block_count", [1, 2, 3, 4, 5, 6, 7])
def test_idle_slots_below_six_blocks(block_count):
    slot_plan = plan(block_count=block_count)
    assert slot_plan.idle == 15 * max(6 - block_count, 0)
    assert len(slot_plan.captures) == 16 * block_count
    offsets = [index for _, index in slot_plan.captures]
    assert offsets == sorted(offsets) and offsets.count(15) == block_count
    assert slot_plan.interval_max == 2 * max(7 - block_count, 1)
    last = 16 * block_count - 1 if block_count >= 6 else 90 + block_count - 1
    assert slot_plan.blocks_to_send == 2 * last + 2


def test_dropped_idle_slot_keeps_its_number():
    slot_plan = plan(block_count=1, short_blocks={2: 10})
    assert event_of(slot_plan, 2).role == "dropped"
    assert event_of(slot_plan, 3).role == "skipped"
    assert event_of(slot_plan, 5).role == "idle" and event_of(slot_plan, 5).slot == 1
    assert (slot_plan.idle, slot_plan.dropped) == (75, 1)


# case files

def test_case_files_present():
    assert sorted(path.stem for path in CASE_DIR.glob("*.json")) == sorted(CASE_NAMES)


def test_fft_rounding_case():
    outcome = model.run(model.load_case(CASE_DIR / "fft_rounding.json"), 4)
    sum_i, sum_q = outcome.sums[0]
    assert sum_i[128] == 19969 and np.count_nonzero(sum_i) == 1 and not sum_q.any()
    first = outcome.results[0]
    assert (first.lag, first.peak_field) == (0, 95)
    assert all(result.peak == 0 for result in outcome.results[1:])


def test_short_blocks_case_meets_the_spacing_edge():
    case = model.load_case(CASE_DIR / "short_blocks.json")
    slot_plan = model.plan_slots(case.config, case.stream, 4)
    assert event_of(slot_plan, 2).role == "skipped" and event_of(slot_plan, 2).reasons == ("spacing",)
    assert event_of(slot_plan, 2).sob - event_of(slot_plan, 0).sob == 255
    assert event_of(slot_plan, 4).role == "slot" and event_of(slot_plan, 6).role == "slot"
    assert event_of(slot_plan, 6).sob - event_of(slot_plan, 4).sob == 256


def test_stage_saturation_case_clips_a_top_output():
    outcome = model.run(model.load_case(CASE_DIR / "stage_saturation.json"), 4)
    for index, (sum_i, sum_q) in enumerate(outcome.sums):
        assert np.count_nonzero(sum_i | sum_q) == (8 if index == 5 else 0)
    sum_i, sum_q = outcome.sums[5]
    a_i, a_q = model.fft_input(sum_i, sum_q, 0)
    assert np.array_equal(a_i, sum_i) and np.array_equal(a_q, sum_q)
    clips = []
    saturated = spec_ifft(a_i, a_q, clips=clips)
    assert (2, "top real", True) in clips and all(stage >= 2 for stage, _, _ in clips)
    assert saturated != spec_ifft(a_i, a_q, saturate=False)
    assert (outcome.results[5].lag, outcome.results[5].peak_field) == (1, 16416)


def test_single_bin_case_forms_its_product():
    outcome = model.run(model.load_case(CASE_DIR / "single_bin.json"), 4)
    sum_i, sum_q = outcome.sums[0]
    assert sum_i[255] == 6 * 64 * 64 and np.count_nonzero(sum_i) == 1 and not sum_q.any()
    assert outcome.results[0].peak > 0


def test_workload_interval_at_both_lane_counts():
    case = model.load_case(CASE_DIR / "workload.json")
    for lanes in (2, 4):
        slot_plan = model.plan_slots(case.config, case.stream, lanes)
        assert slot_plan.interval_max == 2 and slot_plan.skipped == 0


@pytest.mark.parametrize("name", CASE_NAMES)
def test_expected_files_up_to_date(name):
    for path, text in gen_cases.expected_files(CASE_DIR / f"{name}.json").items():
        assert path.read_text() == text, f"{path.name} is stale, run model/gen_cases.py"
