"""Schedule model figures against hand counts and the testbench."""

import pytest

import schedule


def test_backsub_counts():
    timing = schedule.Timing()
    _, total = schedule.backsub_rows(timing)
    assert total == 8016 + 352 + timing.backsub_latency


# Cycles per engine state in the first field's pass of the workload run,
# counted in the simulator: (streams, loads, unloads)
BUILT_STATES = {3: (21000, 3818, 2142), 4: (14784, 3811, 2136)}
BUILT_PASS = {3: 28522, 4: 21992}


@pytest.mark.parametrize("cells", [3, 4])
def test_built_pass_follows_the_rtl(cells):
    cycles = schedule.field_pass(schedule.Timing(cells=cells))
    assert (cycles.streams, cycles.loads, cycles.unloads) == BUILT_STATES[cells]
    assert abs(cycles.total - BUILT_PASS[cells]) <= 2


def test_generator_stream_and_drain():
    timing = schedule.Timing(cells=4)
    cycles = schedule.field_pass(timing)
    assert cycles.streams == 8 * 744 + 16 * sum(
        54 - step - first for step in (1, 2, 3) for first in (0, 4, 8, 12))
    assert cycles.drains == 6 * 33 + 2 * (4 + 4 * 24 + 2) + 12 * 33


def test_bench_workload_at_four_cells():
    # the workload run measured 38,050, 38,615 and 39,180 cycles
    timing = schedule.Timing(cells=4, framing="bench")
    _, _, slots = schedule.run_slots(timing, 3)
    measured = [38050, 38615, 39180]
    assert all(abs(slot.latency - figure) <= 20 for slot, figure in zip(slots, measured))


def test_bench_workload_drops_the_second_slot_at_three_cells():
    timing = schedule.Timing(cells=3, framing="bench")
    _, _, slots = schedule.run_slots(timing, 3)
    assert abs(slots[0].latency - 51108) <= 20
    assert slots[1].dropped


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
    totals = [schedule.field_pass(schedule.Timing(cells=cells, depth=depth, schedule=name)).total
              for name in schedule.SCHEDULES]
    assert totals == sorted(totals, reverse=True)


@pytest.mark.parametrize("cells", [2, 3, 4])
@pytest.mark.parametrize("name", schedule.SCHEDULES)
def test_streams_do_not_depend_on_the_schedule(cells, name):
    built = schedule.field_pass(schedule.Timing(cells=cells))
    other = schedule.field_pass(schedule.Timing(cells=cells, schedule=name))
    assert other.streams == built.streams
