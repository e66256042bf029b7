"""Figures of the R = 2 schedule attempts, and the replay's bit-exactness."""

import numpy as np
import pytest

import jd_fixed as fx
import jd_model as jd
import schedule
import schedule_r2 as r2
import td_signal as ts

# first slot, sixth slot (None where a slot is dropped first), sustained, bound met
EXPECTED = {
    "forward": (45648, 45648, True, True),
    "reload": (50258, None, False, False),
    "replay": (45872, 45872, True, True),
}


def r2_timing(**settings):
    return schedule.Timing(cells=2, **settings)


def test_mac_job_counts():
    timing = r2_timing()
    _, total = r2.forward_rows(timing)
    assert total == 8016 + 352 + 33
    assert total == schedule.backsub_rows(timing)[1]
    assert r2.block_solve_cycles(timing) == 22 * (120 + 16) + 33
    assert r2.window_cycles(timing) * 22 == 352 * (31 + 1)
    assert r2.copy_cycles(timing, 352) == schedule.field_pass(timing).copies


def test_vector_walk_by_hand():
    # 21 positions read back and loaded, two cycles each, and the last cell
    # hands over to the next stream with 24 cycles of its walk left
    timing = r2_timing()
    assert r2.vector_walk(timing, [21, 21], [21, 21]) == 42 + (42 - 24)
    assert r2.vector_walk(r2_timing(schedule="walk"), [21, 21], [21, 21]) == 2 * 42


def test_replay_counts():
    timing = r2_timing()
    drain = 4 + 2 * 24 + 2
    # 15 passes of two rows and one of one row, the last two with a full drain
    assert r2.replay_generator(timing) == 14 * (1 + 23 + 352 + 33) + (1 + 23 + 352 + drain) \
        + (1 + 23 + 352 + drain)
    stream_ends, total = r2.replay_schur(timing)
    streams = sum(8 * (16 * n + 33) for n in (21, 20, 19))
    walks = sum(7 * (4 * n - 24) for n in (21, 20, 19)) + sum(4 * n - 25 for n in (21, 20))
    assert total == (1 + 22) + streams + walks + (2 * 19 + 7)
    assert [len(ends) for ends in stream_ends] == [8, 8, 8]


def test_factor_pass_is_the_engines():
    # the whole chain after attempt 1's factor pass is three MAC jobs
    result = r2.figures("forward", r2_timing(), count=1)
    times = result.after_last_chip[0]
    assert times["last result"] - times["factor pass done"] == 3 * schedule.backsub_rows(r2_timing())[1]
    assert times["factor pass start"] + schedule.field_pass(r2_timing()).generator == times["generator done"]


@pytest.mark.parametrize("attempt", r2.ATTEMPTS)
def test_attempt_figures(attempt):
    result = r2.figures(attempt, r2_timing())
    first, sixth, sustained, meets = EXPECTED[attempt]
    assert result.latencies[0] == first
    assert (result.latencies[5] if result.dropped is None else None) == sixth
    assert result.sustained == sustained
    assert result.meets == meets


@pytest.mark.parametrize("count", range(6, 13))
@pytest.mark.parametrize("attempt", ["forward", "replay"])
def test_flag_holds_for_any_slot_count(attempt, count):
    result = r2.figures(attempt, r2_timing(), count)
    assert result.sustained and result.meets
    assert all(late == 0 for late in result.late)


def test_reload_misses_alone():
    result = r2.figures("reload", r2_timing(), count=1)
    assert result.latencies[0] > r2.BOUND
    assert result.array_busy > result.slot_period


def test_replay_spare_array_time():
    result = r2.figures("replay", r2_timing())
    assert result.slot_period - result.array_busy == 1537


# the most the factor pass can grow with six slots still sustained
@pytest.mark.parametrize("attempt, growth", [("forward", 2287), ("replay", 1536)])
def test_factor_pass_growth(attempt, growth):
    assert r2.figures(attempt, r2_timing(), growth=growth).meets
    result = r2.figures(attempt, r2_timing(), growth=growth + 1)
    assert not result.sustained
    assert result.latencies[-1] > result.latencies[0] + r2.ROUNDING


@pytest.mark.parametrize("attempt", r2.ATTEMPTS)
def test_packed_framing_drops_the_second_slot(attempt):
    result = r2.figures(attempt, r2_timing(framing="packed"))
    assert result.dropped == 1
    assert not result.meets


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
