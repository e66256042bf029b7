"""Tests of the slot model against floating point and least squares."""

import numpy as np
import pytest

import jd_fixed as fx
import jd_model as jd
import td_signal as ts

# Fixed-point soft symbols against the floating-point model at the same depth,
# as a fraction of the rms soft symbol. The slots below (cond(T) 1.5 to 6.9)
# measure rms 0.016 to 0.042 and a largest error of 0.125. Other slots with
# cond(T) <= 10 exceed these limits (model/accuracy_survey.txt).
RMS_ERROR = 0.05
MAX_ERROR = 0.15


def complex_soft(result):
    return result.soft[..., 0] + 1j * result.soft[..., 1]


def condition(v, codes=range(jd.CODES)):
    columns = [index for index in range(jd.FIELD_SYMBOLS) if index % jd.CODES in codes]
    singular = np.linalg.svd(jd.system_matrix(v)[:, columns], compute_uv=False)
    return singular[0] / singular[-1]


def fixed_and_float(slot, config):
    result = jd.run_slot(slot.x_re, slot.x_im, slot.resp_words, config)
    v, x = jd.array_inputs(slot.x_re, slot.x_im, slot.resp_words, config)
    reference = jd.float_slot(v, x, config.depth) * 4096
    return result, reference, v


def relative_errors(soft, reference, codes=range(jd.CODES)):
    columns = [index for index in range(jd.FIELD_SYMBOLS) if index % jd.CODES in codes]
    error = np.abs(soft[:, columns] - reference[:, columns])
    scale = np.sqrt(np.mean(np.abs(reference[:, columns]) ** 2))
    return np.sqrt(np.mean(error ** 2)) / scale, error.max() / scale


# floating point

@pytest.mark.parametrize("taps", [2, 9, 16])
def test_float_full_depth_is_least_squares(taps):
    rng = np.random.default_rng(10 + taps)
    v = ts.combined_responses(rng, taps)
    symbols = ts.qpsk(rng, jd.FIELD_SYMBOLS)
    x = jd.system_matrix(v) @ symbols + 0.1 * (rng.standard_normal(jd.FIELD_CHIPS)
                                              + 1j * rng.standard_normal(jd.FIELD_CHIPS))
    soft = jd.float_slot(v, x, depth=jd.SYMBOLS)
    exact = jd.least_squares(v, x)
    assert np.abs(soft - exact).max() <= 1e-9 * np.abs(exact).max()


# fixed point against floating point

@pytest.mark.parametrize("taps,seed", [(2, 1), (4, 2), (8, 2), (16, 2)])
def test_fixed_follows_float(taps, seed):
    slot = ts.make_slot(np.random.default_rng(100 * taps + seed), taps=taps)
    config = jd.SlotConfig(4, 0xFFFF, slot.scale)
    result, reference, v = fixed_and_float(slot, config)
    assert condition(v) <= 10
    rms, largest = relative_errors(complex_soft(result), reference)
    assert rms <= RMS_ERROR
    assert largest <= MAX_ERROR
    assert result.zero_pivot == 0
    assert result.stats["peak"] < 1 << 16


# zero response column

def test_zero_response_column():
    slot = ts.make_slot(np.random.default_rng(8), taps=4, zero_codes=(5,))
    config = jd.SlotConfig(4, 0xFFFF, slot.scale)
    result, reference, v = fixed_and_float(slot, config)
    others = [code for code in range(jd.CODES) if code != 5]
    assert not v[:, 5].any()
    assert condition(v, others) <= 10

    soft = complex_soft(result)
    assert not soft[:, 5::jd.CODES].any()
    assert result.zero_pivot == 1 << 5
    assert all(row[5] == 0 for row in result.recip)
    rms, largest = relative_errors(soft, reference, others)
    assert rms <= RMS_ERROR
    assert largest <= MAX_ERROR

    # the code's symbols still go out
    codes = [tuser & 0xF for _, tuser, _ in result.symbols]
    assert codes.count(5) == jd.FIELDS * jd.SYMBOLS


def test_masked_code_is_not_a_zero_pivot():
    mask = 0xFFFF & ~(1 << 9)
    slot = ts.make_slot(np.random.default_rng(8), taps=3, mask=mask)
    result = jd.run_slot(slot.x_re, slot.x_im, slot.resp_words, jd.SlotConfig(2, mask, slot.scale))
    assert result.zero_pivot == 0
    assert all(tuser & 0xF != 9 for _, tuser, _ in result.symbols)
    assert len(result.symbols) == jd.FIELDS * jd.SYMBOLS * 15


# hyperbolic range limit

@pytest.mark.parametrize("ratio", [0.85, 0.95])
def test_hyperbolic_range_limit(ratio):
    pivot = 20000
    entry = (int(ratio * pivot * 0.6), int(ratio * pivot * 0.8))
    rotation = fx.vectoring(pivot, entry, fx.HYPERBOLIC)

    # every micro-rotation turns the same way and the residue is dropped
    assert not rotation.identity
    assert rotation.second_dirs == (-1,) * len(fx.HYP_SHIFTS)
    x = pivot
    y = fx.g1(rotation.trace[len(fx.ORTH_SHIFTS)][2])
    for shift in fx.HYP_SHIFTS:
        x, y = x - (y >> shift), y - (x >> shift)
    assert y > 0
    assert rotation.pivot == fx.gh(x)
    assert rotation.pivot > np.sqrt(max(0.0, pivot ** 2 - np.hypot(*entry) ** 2))

    # the rows take the rotation with the pivot entry fixed
    held = (np.array([pivot, 300, -200]), np.array([0, 50, 70]))
    streamed = (np.array([entry[0], 100, 40]), np.array([entry[1], -30, 10]))
    fx.rotate_rows(held, streamed, 0, fx.HYPERBOLIC)
    assert held[0][0] == rotation.pivot and held[1][0] == 0
    assert streamed[0][0] == 0 and streamed[1][0] == 0
    expected = fx.apply_rotation(rotation, (300, 50), (100, -30))
    assert (held[0][1], held[1][1]) == expected[0]
    assert (streamed[0][1], streamed[1][1]) == expected[1]


# input row with nothing at its pivot position

def test_input_row_keeps_content_past_empty_pivot():
    held = (np.array([0, 0, 0, 0, 0]), np.array([0, 0, 0, 0, 0]))
    row = (np.array([0, 4000, -2500, 900, 70]), np.array([0, -1200, 3100, 15, -40]))
    before = (row[0].copy(), row[1].copy())
    rotation = fx.rotate_rows(held, row, 0, fx.CIRCULAR)
    assert rotation.identity
    assert np.array_equal(row[0], before[0]) and np.array_equal(row[1], before[1])
    assert not held[0].any() and not held[1].any()


def test_code_zero_silent_others_right():
    slot = ts.make_slot(np.random.default_rng(11), taps=8, zero_codes=(0,))
    config = jd.SlotConfig(3, 0xFFFF, slot.scale)
    result, reference, v = fixed_and_float(slot, config)
    assert condition(v, range(1, jd.CODES)) <= 10
    soft = complex_soft(result)
    assert not soft[:, 0::jd.CODES].any()
    assert result.zero_pivot == 1
    rms, largest = relative_errors(soft, reference, range(1, jd.CODES))
    assert rms <= RMS_ERROR
    assert largest <= MAX_ERROR


# output order

def test_symbol_order_and_last():
    mask = 0x5A3C
    slot = ts.make_slot(np.random.default_rng(11), taps=2, mask=mask)
    result = jd.run_slot(slot.x_re, slot.x_im, slot.resp_words, jd.SlotConfig(1, mask, slot.scale))
    active = [code for code in range(jd.CODES) if (mask >> code) & 1]
    expected = [(field_index << 9) | (block << 4) | code
                for field_index in range(jd.FIELDS)
                for block in range(jd.SYMBOLS - 1, -1, -1)
                for code in reversed(active)]
    assert [tuser for _, tuser, _ in result.symbols] == expected
    assert [tlast for _, _, tlast in result.symbols] == [0] * (len(expected) - 1) + [1]
