"""Figures of the R = 2 schedule attempts, and the replay's bit-exactness."""

import numpy as np
import pytest

import jd_fixed as fx
import jd_model as jd
import schedule
import schedule_r2 as r2
import td_signal as ts

# latency of the first and the sixth slot, sustained, bound met
EXPECTED = {
    "forward": (46937, 46937, True, True),
    "reload": (51075, 70863, False, False),
    "replay": (47300, 47300, True, True),
}


def test_forward_substitution_counts():
    timing = schedule.Timing(cells=2)
    _, total = r2.forward_rows(timing)
    assert total == 8016 + 2 * 352
    assert r2.block_solve_cycles(timing) == 22 * (120 + 2 * 16)
    assert r2.window_cycles(timing) * 22 == 352 * (31 + 2)


def test_replay_counts():
    timing = schedule.Timing(cells=2)
    drain = 2 * timing.cell_latency
    assert r2.replay_generator(timing) == 15 * (2 + 44 + 2 + 352 + drain) + (2 + 22 + 2 + 352 + drain)
    steps = r2.replay_schur(timing)
    assert steps[-1][-1] == sum(8 * (2 + 2 * n + 2 + 16 * n + drain + 2 * n) for n in (21, 20, 19))


@pytest.mark.parametrize("attempt", r2.ATTEMPTS)
def test_attempt_figures(attempt):
    result = r2.figures(attempt, schedule.Timing(cells=2))
    first, sixth, sustained, meets = EXPECTED[attempt]
    assert (result.latencies[0], result.latencies[-1]) == (first, sixth)
    assert result.sustained == sustained
    assert result.meets == meets


def test_reload_misses_alone():
    result = r2.figures("reload", schedule.Timing(cells=2), count=1)
    assert result.latencies[0] > r2.BOUND
    assert result.array_busy > schedule.Timing().chip_time(schedule.SLOT_CHIPS)


def test_replay_needs_planned_cell_latency():
    result = r2.figures("replay", schedule.Timing(cells=2, cell_latency=24))
    assert not result.sustained


def record_rotations(monkeypatch):
    rotations = []
    rotate = fx.rotate_rows

    def recording(*args):
        rotation = rotate(*args)
        rotations.append(rotation)
        return rotation

    monkeypatch.setattr(fx, "rotate_rows", recording)
    return rotations


def test_replay_is_bit_exact(monkeypatch):
    slot = ts.make_slot(np.random.default_rng(7), taps=8)
    config = jd.SlotConfig(4, 0xFFFF, slot.scale)
    x_re = np.asarray(slot.x_re, dtype=np.int64)
    x_im = np.asarray(slot.x_im, dtype=np.int64)
    v_re, v_im = jd.response_store(slot.resp_words, config.mask)
    stats = {"identity": 0, "peak": 0, "ratio": 0.0}

    # both fields in one run, rotations recorded
    rotations = record_rotations(monkeypatch)
    gen_re, gen_im = jd.run_generator(v_re, v_im, x_re, x_im, config, stats)
    _, z_re, z_im = jd.run_schur(gen_re, gen_im, config, stats)
    generator_rotations = rotations[:jd.RESP_CHIPS * jd.CODES]
    schur_rotations = iter(rotations[jd.RESP_CHIPS * jd.CODES:])

    # field 2's vector alone, from the stored rotations
    vector = slice(jd.BAND + jd.SYMBOLS, jd.BAND + 2 * jd.SYMBOLS)
    y_re = np.zeros((jd.CODES, jd.SYMBOLS), dtype=np.int64)
    y_im = np.zeros((jd.CODES, jd.SYMBOLS), dtype=np.int64)
    for chip in range(jd.RESP_CHIPS):
        row_re, row_im = jd.input_row(chip, v_re, v_im, x_re, x_im, config)
        held = (row_re[vector], row_im[vector])
        for pivot in range(jd.CODES):
            rotation = generator_rotations[chip * jd.CODES + pivot]
            streamed = (fx.store_to_array(y_re[pivot]), fx.store_to_array(y_im[pivot]))
            streamed, held = fx.apply_rotation(rotation, streamed, held)
            y_re[pivot] = fx.array_to_store(streamed[0])
            y_im[pivot] = fx.array_to_store(streamed[1])

    ya_re, ya_im = y_re.copy(), y_im.copy()
    yb_re, yb_im = y_re.copy(), y_im.copy()
    for step in range(1, config.depth):
        length = jd.SYMBOLS - step
        for pivot in range(jd.CODES):
            held = (fx.store_to_array(ya_re[pivot, step:]), fx.store_to_array(ya_im[pivot, step:]))
            for row in range(jd.CODES):
                streamed = (fx.store_to_array(yb_re[row, :length]),
                            fx.store_to_array(yb_im[row, :length]))
                held, streamed = fx.apply_rotation(next(schur_rotations), held, streamed)
                yb_re[row, :length] = fx.array_to_store(streamed[0])
                yb_im[row, :length] = fx.array_to_store(streamed[1])
            ya_re[pivot, step:] = fx.array_to_store(held[0])
            ya_im[pivot, step:] = fx.array_to_store(held[1])

    assert np.abs(z_re[:, 1, :]).max() > 1000
    assert np.array_equal(ya_re, z_re[:, 1, :])
    assert np.array_equal(ya_im, z_im[:, 1, :])
