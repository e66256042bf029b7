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
    "replay-follow": (44555, 44555, True, True),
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
@pytest.mark.parametrize("attempt", ["forward", "replay", "replay-follow"])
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


def follow_timing(**settings):
    return schedule.Timing(cells=2, schedule="follow", **settings)


def test_follow_replay_counts():
    timing = follow_timing()
    # one position ahead of the stream: start 2 cycles after the first cell is
    # free, 27 + 2 between passes, and the last pass after a full drain
    _, generator, _ = r2.follow_generator_replay(timing)
    assert generator == 3 + 16 * 352 + 14 * (27 + 2) + (55 + 2) + 54
    # the first stream waits for the lane, a walk of 4n - 24 after the 26-cycle
    # cell free, 5 more at a step change for the hold, a final read-back
    _, schur, _ = r2.follow_schur_replay(timing)
    streams = sum(8 * 16 * n for n in (21, 20, 19))
    walks = sum(7 * (4 * n + 2) for n in (21, 20, 19)) + (4 * 20 + 7) + (4 * 19 + 7)
    assert schur == 46 + streams + walks + (26 + 43 + 2 + 2 + 7)
    assert r2.follow_schur_replay(follow_timing(depth=1))[1] == 0


def test_rotation_plan_fills_every_step():
    for depth in range(1, 5):
        homes = r2.rotation_homes(depth)
        assert len(homes) == 496 + 256 * (depth - 1)
        assert len(set(homes.values())) == len(homes)
    with pytest.raises(r2.OccupancyError):
        r2.rotation_homes(4, r2.rotation_plan(4)[:-1])


def test_occupancy_finds_two_owners():
    occupancy = r2.Occupancy()
    occupancy.claim("u_z", range(4), "first", 0, 10)
    occupancy.claim("u_z", range(4), "second", 10, 20)
    occupancy.claim("u_z", [7], "long", 0, 100)
    occupancy.claim("u_z", [7], "late", 120, 130)
    assert occupancy.check()
    occupancy.claim("u_z", [3], "third", 19, 25)
    with pytest.raises(r2.OccupancyError, match="u_z word 3: second until 20, third from 19"):
        occupancy.check()
    with pytest.raises(r2.OccupancyError):
        r2.Occupancy().claim_word("u_resp", 0, "backwards", 5, 4)


def bad_plan(step, macro, words):
    return [home for home in r2.rotation_plan(4) if home[0] != step] + [(step, macro, words)]


@pytest.mark.parametrize("step, macro, words, message", [
    # step 3 read while the next slot's field 2 chips come in
    (3, "u_burst2", range(256), "slot 1 field 2 chip"),
    # step 1 over field 1's y_B
    (1, "u_z", range(256), "field 1 y_B"),
    # step 2 over R_1
    (2, "u_factor1", r2.UPPER[:256], "R_1"),
])
def test_bad_word_plan_fails(step, macro, words, message):
    with pytest.raises(r2.OccupancyError, match=message):
        r2.figures("replay-follow", r2_timing(), plan=bad_plan(step, macro, list(words)))


@pytest.mark.parametrize("depth", range(1, 5))
def test_word_plan_holds_at_every_depth(depth):
    result = r2.figures("replay-follow", r2_timing(depth=depth), count=12)
    assert result.sustained and result.meets
    assert result.rotation_wait == 0


def test_rotation_reads_wait_for_a_busy_port():
    timing = follow_timing()
    passes, _, final = r2.follow_schur_replay(timing)
    homes = r2.rotation_homes(4)
    reads, late = r2.read_rotations(timing, 0, passes, homes, {})
    assert not late
    # every rotation read meets its deadline with a free port, two a row
    assert all(reads[(step, pivot, row)] < reads[(step, pivot, row + 1)]
               for step, pivot, row in reads if row < 15)
    busy = {"u_factor2": set(range(0, 200))}
    _, late = r2.read_rotations(timing, 0, passes, homes, busy)
    assert late[0] > 0
    # the replay then holds its first stream back until the reads come in time
    _, total, _, wait = r2.replay_phase(timing, r2.follow_schur_replay, 0, homes, lambda lane: busy)
    assert wait > 0 and total > r2.follow_schur_replay(timing)[1]


def test_rotation_reads_leave_back_substitution_alone():
    slots, _ = r2.run_slots("replay-follow", r2_timing(), 2)
    for slot in slots:
        busy = slot.port_use["back-substitution 1"]
        reads = slot.port_use["rotation reads"]
        assert {macro for macro, _ in reads} == {"u_resp", "u_factor0", "u_factor1", "u_factor2",
                                                 "u_gen_a", "u_burst1"}
        for macro, cycle in reads:
            assert cycle not in busy.get("z" if macro == "u_resp" else macro, ())


def test_rotations_behind_back_substitution_wait():
    # step 3's first rotations in u_factor3's triangle meet back-substitution
    # 1 there, and the replay waits for them
    plan = [home for home in r2.rotation_plan(4) if home[0] != 3] \
        + [(3, "u_factor3", r2.TRIANGLE), (3, "u_burst1", list(range(367, 503)))]
    result = r2.figures("replay-follow", r2_timing(), plan=plan)
    assert result.rotation_wait == 553
    assert result.array_busy == 49566 + 553


def test_replay_follow_figures():
    result = r2.figures("replay-follow", r2_timing(), count=12)
    assert result.latencies == [44555] * 12
    assert result.array_busy == 33357 + 359 + 6152 + 9698
    assert result.fifo_peak == 0
    assert result.rotation_wait == 0
    assert min(result.response_window) == 3600
    times = result.after_last_chip[0]
    assert times["u_resp free"] < times["Schur replay done"]


# make late-response keeps all six slots of the workload run with every
# response 2,320 cycles past the testbench's deadline and drops one at 2,321.
# The testbench's deadline lies 50 cycles after the specification's. The RTL's
# factor generator ends 5 cycles later than the model's, so its slack is 6 less.
RTL_RESPONSE_SLACK = 2320 + 50


def test_replay_follow_limits():
    timing = r2_timing()
    slack = r2.response_slack("replay-follow", timing)
    assert slack == 2376
    assert 0 <= slack - RTL_RESPONSE_SLACK <= 6
    assert r2.figures("replay-follow", timing, late=2377).dropped == 1
    # field 1's symbols: slot 3 overruns once slot 2's response comes late
    assert r2.stall_limit("replay-follow", timing, field_index=1) == 5480
    assert r2.figures("replay-follow", timing, stall={(1, 1): 5481}).dropped == 3
    # field 2's symbols: slot 2's field 2 chips wait for z words
    assert r2.stall_limit("replay-follow", timing, field_index=2) == 4975
    assert r2.figures("replay-follow", timing, stall={(1, 2): 4976}).dropped == 2
    assert r2.growth_limit("replay-follow", timing) == 3168


def test_replay_follow_gate():
    passes, latency_margin, array_margin, allowance = r2.gate("replay-follow", r2_timing())
    assert (latency_margin, array_margin, allowance) == (3445, 3168, 220)
    assert passes
    # the allowance grows with the array's work, so 2,940 cycles more in the
    # factor pass leave an array margin of 228 against an allowance of 228
    assert r2.gate("replay-follow", r2_timing(), growth=2939)[0]
    assert r2.gate("replay-follow", r2_timing(), growth=2940)[1:] == (505, 228, 228)
    assert not r2.gate("replay-follow", r2_timing(), growth=2940)[0]


@pytest.mark.parametrize("cells, latency, busy, slack, stall, growth", [
    (3, 36616, 36927, 6298, 12914, 11384),
    (4, 31403, 27428, 8647, 18127, 16597),
])
def test_replay_follow_at_three_and_four(cells, latency, busy, slack, stall, growth):
    timing = schedule.Timing(cells=cells)
    result = r2.figures("replay-follow", timing, count=12)
    assert result.latencies == [latency] * 12 and result.array_busy == busy
    assert r2.response_slack("replay-follow", timing) == slack
    assert r2.stall_limit("replay-follow", timing, field_index=2) == stall
    assert r2.growth_limit("replay-follow", timing) == growth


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


def test_burst1_rule_of_the_follow_engine_overruns():
    # u_burst1 must be wholly free after the factor generator; with the follow
    # engine's rule, words from 160 on wait for back-substitution 1, which now
    # reads u_resp, and slot 1 overruns at D = 4
    def follow_rule(timing, pass_cycles, slot, resources, chips):
        done = original(timing, pass_cycles, slot, resources, chips)
        rows, _ = schedule.backsub_rows(timing)
        generator_done = slot.times["generator done"]
        backsub_one = slot.times["back-substitution 1 start"]
        slot.word_free[0] = (lambda word: generator_done if word < schedule.FREE_AFTER_GENERATOR
                             else backsub_one + rows[schedule.Z_BASE - word] + timing.z_free_delay)
        return done

    original = r2.RUNNERS["replay-follow"]
    kept = r2.figures("replay-follow", r2_timing(), count=6)
    assert kept.dropped is None and kept.fifo_peak == 0

    r2.RUNNERS["replay-follow"] = follow_rule
    try:
        overrun = r2.figures("replay-follow", r2_timing(), count=6)
        alone = r2.figures("replay-follow", r2_timing(depth=1), count=6)
    finally:
        r2.RUNNERS["replay-follow"] = original
    assert overrun.dropped == 1
    assert alone.dropped is None
