"""Schedule model figures against hand counts and the testbench."""

import pytest

import schedule


def test_backsub_counts():
    timing = schedule.Timing()
    _, total = schedule.backsub_rows(timing)
    assert total == 8016 + 352 + timing.backsub_latency


# Cycles spent in each engine state during the first field's pass of the
# workload run, counted in the simulator, for the engine as built (early) and
# the two before it: (streams, loads and walks, unloads, pass)
MEASURED_STATES = {
    ("early", 3): (21000, 1252 + 2369, 38, 26085),
    ("early", 4): (14784, 1461 + 2308, 150, 19877),
    ("walk", 3): (21000, 1832 + 3149, 38, 27445),
    ("walk", 4): (14784, 1881 + 2958, 150, 20947),
    ("serial", 3): (21000, 3818, 2142, 28522),
    ("serial", 4): (14784, 3811, 2136, 21992),
}


@pytest.mark.parametrize("name, cells", sorted(MEASURED_STATES))
def test_engine_states_follow_the_rtl(name, cells):
    cycles = schedule.field_pass(schedule.Timing(cells=cells, schedule=name))
    streams, loads, unloads, total = MEASURED_STATES[(name, cells)]
    assert (cycles.streams, cycles.loads, cycles.unloads) == (streams, loads, unloads)
    assert abs(cycles.total - total) <= 2


def test_walk_counts_by_hand():
    # R = 4, from step 1 pass 0 (pivots 0 to 3) to pass 1 (pivots 4 to 7): cell c
    # walks positions c to 52, and the 21 vector positions take two cycles each.
    timing = schedule.Timing(cells=4, schedule="walk")
    assert schedule.walk_cycles(timing, [0, 1, 2, 3], 1, [4, 5, 6, 7], 1) == sum(
        53 - cell + 21 for cell in range(4))


def test_handover_by_hand():
    # R = 3, cell 2 from pivot 2 to pivot 5 in step 1: from position 25 the walk
    # has 52 - 25 = 27 positions and 21 vector doubles left, 48 = 24 x 2 cycles.
    timing = schedule.Timing(cells=3)
    assert schedule.handover(timing, 2, 1, 5, 1) == 25
    # at R = 4 the new row's first entry comes first
    assert schedule.handover(schedule.Timing(cells=4), 3, 1, 7, 1) == 7


def test_generator_stream_and_drain():
    timing = schedule.Timing(cells=4)
    cycles = schedule.field_pass(timing)
    assert cycles.streams == 8 * 744 + 16 * sum(
        54 - step - first for step in (1, 2, 3) for first in (0, 4, 8, 12))
    assert cycles.drains == 6 * 33 + 2 * (4 + 4 * 24 + 2) + 12 * 33


# Latencies of the six-slot workload run in the simulator when the testbench
# sent its slots packed, and of the three-slot run on the serial engine
def test_packed_workload_at_four_cells():
    _, _, slots = schedule.run_slots(schedule.Timing(cells=4, framing="packed"), 6)
    assert all(abs(slot.latency - 33818) <= 20 for slot in slots)
    _, _, slots = schedule.run_slots(schedule.Timing(cells=4, framing="packed", schedule="walk"), 6)
    assert all(abs(slot.latency - 35958) <= 20 for slot in slots)
    _, _, slots = schedule.run_slots(schedule.Timing(cells=4, framing="packed", schedule="serial"), 3)
    measured = [38050, 38615, 39180]
    assert all(abs(slot.latency - figure) <= 20 for slot, figure in zip(slots, measured))


def test_packed_workload_drops_the_second_slot_at_three_cells():
    _, _, slots = schedule.run_slots(schedule.Timing(cells=3, framing="packed"), 6)
    assert abs(slots[0].latency - 46234) <= 20
    assert slots[1].dropped


# Six slots in the slot framing: the latency of every slot kept, or None
# where the second slot is dropped (the model goes on past a drop)
SLOT_FRAMING = {
    ("serial", 3): None,
    ("walk", 3): None,
    ("early", 3): None,
    ("follow", 3): 43364,
    ("chained", 3): 41702,
    ("retire", 3): 38720,
    ("parallel", 3): 38260,
    ("serial", 4): 38048,
    ("walk", 4): 35956,
    ("early", 4): 33816,
    ("follow", 4): 30430,
    ("chained", 4): 29230,
    ("retire", 4): 27086,
    ("parallel", 4): 26320,
}


@pytest.mark.parametrize("name, cells", sorted(SLOT_FRAMING))
def test_slot_framing(name, cells):
    timing = schedule.Timing(cells=cells, schedule=name)
    _, _, slots = schedule.run_slots(timing, 6)
    latency = SLOT_FRAMING[(name, cells)]
    if latency is None:
        assert len(slots) == 6 and not slots[0].dropped and slots[1].dropped
    else:
        assert schedule.sustained(slots, 6)
        assert all(slot.latency == latency for slot in slots)


# Slot latency of the workload run in the simulator on the follow engine, at
# the frame timing, as built (R = 3) and on a copy at R = 4
def test_follow_workload_in_the_simulator():
    for cells, measured in ((3, 43356), (4, 30426)):
        _, _, slots = schedule.run_slots(schedule.Timing(cells=cells, schedule="follow"), 6)
        assert schedule.sustained(slots, 6)
        assert all(abs(slot.latency - measured) <= 20 for slot in slots)


# Response slack of the workload run: every response equally late, counted
# from the specification's deadline (field 1's first chip on the rx port).
# On the follow engine's RTL at R = 3 (commit 0d76274) make late-response kept
# all six slots at 493 cycles past the testbench's deadline and dropped one at
# 494. The testbench's deadline lies 50 cycles after the specification's, so
# that RTL's slack was 543.
RTL_RESPONSE_SLACK = 493 + 50


def test_response_slack_follows_the_rtl():
    timing = schedule.Timing(cells=3, schedule="follow")
    slack = schedule.response_slack(timing, 6)
    assert slack == 542
    assert abs(slack - RTL_RESPONSE_SLACK) <= 2


def test_fifo_crossing_and_free_delay():
    # A read must come a full rx_clk period (5.09 cycles) before the chip, and
    # each cycle of delay to the first freed z word costs a cycle of slack.
    timing = schedule.Timing(cells=3, schedule="follow", z_free_delay=0)
    assert timing.fifo_crossing == 6
    assert schedule.response_slack(timing, 6) == 542 + 5


def test_one_late_response_drops_the_next_slot():
    timing = schedule.Timing(cells=3, schedule="follow")
    _, _, slots = schedule.run_slots(timing, 4, [0, 1000, 0, 0])
    assert [slot.dropped for slot in slots] == [False, False, True, False]
    assert slots[1].late == 0 and slots[3].late == 0


def test_isolated_slot_latency():
    timing = schedule.Timing(cells=4)
    pass_cycles, backsub, slots = schedule.run_slots(timing, 1)
    slot = slots[0]
    assert slot.pass_start[0] == slot.response_done
    expected = slot.response_done + 2 * pass_cycles.total + backsub + timing.output_latency
    assert slot.last_symbol == expected


@pytest.mark.parametrize("cells", [2, 3, 4])
@pytest.mark.parametrize("depth", [1, 2, 4])
def test_hiding_never_costs(cells, depth):
    # the built line of engines, and the chained models among themselves
    for names in (("serial", "walk", "early", "follow"), ("chained", "retire", "parallel")):
        totals = [schedule.field_pass(schedule.Timing(cells=cells, depth=depth, schedule=name)).total
                  for name in names]
        assert totals == sorted(totals, reverse=True)


@pytest.mark.parametrize("cells", [2, 3, 4])
@pytest.mark.parametrize("name", schedule.SCHEDULES)
def test_streams_do_not_depend_on_the_schedule(cells, name):
    serial = schedule.field_pass(schedule.Timing(cells=cells, schedule="serial"))
    other = schedule.field_pass(schedule.Timing(cells=cells, schedule=name))
    assert other.streams == serial.streams
