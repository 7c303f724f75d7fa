#!/usr/bin/env python3
# Octans reference model tests

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import octans_model as model
from octans_model import Chip, ModelError, Problem, load_stream, penalty, threshold

GREEDY = (0, 0)
ACCEPT_ALL = (65535, 20)


def must_fail(test):
    """Mark a test whose expectation is wrong on purpose, so that it has to fail."""
    test.must_fail = True
    try:
        import pytest
        return pytest.mark.xfail(strict=True, raises=AssertionError)(test)
    except ImportError:
        return test


def hand_problem(members, constraints, temperature, n=16, enable=0x01, knee=1000, costs=None,
                 state=None, seed=1):
    """Build a problem from {variable: {bank: (index, a)}} and {(bank, index): (e, w)}."""
    memberships = [[(0, 0)] * 8 for _ in range(n)]
    for variable, fields in members.items():
        for bank, field in fields.items():
            memberships[variable][bank] = field
    cost_list = [0] * n
    for variable, cost in (costs or {}).items():
        cost_list[variable] = cost
    return Problem(n=n, bank_enable=enable, knee=knee, seed=seed,
                   schedule=make_cases.schedule(*temperature), memberships=memberships,
                   costs=cost_list, constraints=dict(constraints), state=state or [0] * n)


def run(problem, chip=None, **options):
    chip = make_cases.prepare(problem, chip)
    trace = chip.start(keep_trace=True, **options)
    return chip, trace


def excess(chip, bank, index):
    return model.to_signed(chip.constraint_data(bank, index) >> 8, 24)


# Number formats and the random source

def test_log_table():
    assert model.LOG_TABLE[0] == 25552
    assert model.LOG_TABLE[128] == 2823
    assert model.LOG_TABLE[255] == 8
    assert min(model.LOG_TABLE) > 0


def test_xorshift_from_seed_one():
    assert model.xorshift(1) == 0x00042021
    assert model.xorshift(0x00042021) == 0x04080601
    assert model.xorshift(0x04080601) >> 24 == 157


def test_seed_zero_runs_as_one():
    problem = make_cases.greedy_problem()
    problem.seed = 0
    _, zero = run(problem)
    problem.seed = 1
    _, one = run(problem)
    assert [candidate.random for candidate in zero] == [candidate.random for candidate in one]


def test_penalty_segments():
    assert [penalty(e, 100) for e in (-5, 0, 50, 100, 101, 200)] == [0, 0, 50, 100, 104, 500]


def test_threshold():
    assert threshold(1000, 2, 255) == 7
    assert threshold(1000, 2, 0) == 24953
    assert threshold(0, 31, 0) == 0
    assert threshold(65535, 20, 255) == 2**25 - 1


def test_signature_of_two_flips():
    problem = hand_problem({}, {}, [(ACCEPT_ALL, 1)])
    chip, _ = run(problem, halt_after=2)
    assert chip.signature == 0x00004201
    chip, _ = run(hand_problem({}, {}, [(ACCEPT_ALL, 1)]), halt_after=0)
    assert chip.signature == 0


def test_signature_rotation():
    assert model.rotl32(0x203, 5) ^ (1 << 9 | 5) == 0x4265
    assert model.rotl32(0x80000000, 5) == 0x10


# Accept rule and the format extremes

def test_largest_energy_change_is_rejected():
    chip, trace = run(make_cases.extremes_problem(), halt_after=1)
    first = trace[0]
    assert first.variable == 0 and not first.flip_up
    assert all(change == 255 * 8192 for _, _, change in first.lanes.values())
    assert first.energy_change == 8 * 255 * 8192 + 32768 == 16744448
    assert first.threshold == 0 and not first.accepted


def test_largest_energy_change_accepted_when_hot():
    problem = make_cases.extremes_problem()
    problem.schedule = make_cases.schedule((ACCEPT_ALL, 1))
    _, trace = run(problem, halt_after=1)
    assert trace[0].accepted and trace[0].threshold == 2**25 - 1


def test_excess_reaches_top_of_range():
    limit = 2**23 - 2**20 - 1
    members = {variable: {0: (0, -2048)} for variable in range(512)}
    problem = hand_problem(members, {(0, 0): (limit, 1)}, [(ACCEPT_ALL, 1)], n=512, state=[1] * 512)
    chip, trace = run(problem)
    assert chip.accepts == 512
    assert excess(chip, 0, 0) == 2**23 - 1
    assert trace[-1].lanes[0][1] == 2**23 - 1 - 5 * 2048


def test_load_limit_is_held():
    problem = hand_problem({0: {0: (0, 1)}}, {(0, 0): (2**23 - 2**20, 1)}, [(GREEDY, 1)])
    try:
        problem.check()
    except ModelError:
        return
    raise AssertionError("an excess above the load limit was taken")


# Commit lag and forwarding

def test_penalty_sees_commits_five_back():
    members = {0: {0: (0, 10)}, 4: {0: (0, 10)}, 5: {0: (0, 10)}}
    problem = hand_problem(members, {(0, 0): (0, 1)}, [(ACCEPT_ALL, 1)], knee=15)
    chip, trace = run(problem)
    assert [trace[k].lanes[0][1] for k in (0, 4, 5)] == [0, 0, 10]
    assert [trace[k].energy_change for k in (0, 4, 5)] == [10, 10, 25]
    assert excess(chip, 0, 0) == 30


def test_rejected_candidate_passes_on_latest_commit():
    members = {0: {2: (40, 5)}, 1: {2: (40, 7)}, 7: {2: (40, -3)}}
    costs = {0: -100, 1: 30000}
    problem = hand_problem(members, {(2, 40): (100, 1)}, [(GREEDY, 1)], enable=0x04, costs=costs)
    chip, trace = run(problem)
    assert trace[0].accepted and trace[0].energy_change == -95
    assert not trace[1].accepted and trace[1].energy_change == 30007
    assert trace[7].lanes[2][1] == 105 and trace[7].accepted
    assert excess(chip, 2, 40) == 102
    assert chip.accepts == 15


def test_non_member_neither_reads_nor_writes():
    members = {0: {0: (0, 0)}, 6: {0: (0, 4)}}
    problem = hand_problem(members, {(0, 0): (50, 3)}, [(ACCEPT_ALL, 1)], costs={0: -1})
    chip, trace = run(problem)
    assert trace[0].accepted and trace[0].lanes == {} and trace[0].energy_change == -1
    assert trace[6].lanes[0][1] == 50
    assert chip.constraint_data(0, 0) == model.constraint_word(54, 3)


def test_unused_bank_adds_nothing():
    members = {3: {0: (0, 9), 1: (0, 100)}}
    constraints = {(0, 0): (0, 2), (1, 0): (500, 7)}
    problem = hand_problem(members, constraints, [(ACCEPT_ALL, 1)])
    chip, trace = run(problem)
    assert trace[3].energy_change == 18 and list(trace[3].lanes) == [0]
    assert chip.constraint_data(1, 0) == model.constraint_word(500, 7)


@must_fail
def test_negative_check_reject_passes_on_stale_excess():
    # Wrong on purpose: it expects the stale excess that the S7 rule prevents
    members = {0: {2: (40, 5)}, 1: {2: (40, 7)}, 7: {2: (40, -3)}}
    costs = {0: -100, 1: 30000}
    problem = hand_problem(members, {(2, 40): (100, 1)}, [(GREEDY, 1)], enable=0x04, costs=costs)
    chip, _ = run(problem)
    assert excess(chip, 2, 40) == 97


# Schedule, position and halt

def test_schedule_ends_at_zero_entry():
    problem = hand_problem({}, {}, [(GREEDY, 1), (GREEDY, 2)])
    chip, trace = run(problem)
    assert chip.candidates == 48
    assert [trace[k].entry for k in (15, 16, 47)] == [0, 1, 1]
    assert chip.position == 2 << 16


def test_schedule_of_sixteen_entries():
    problem = hand_problem({}, {}, [(GREEDY, 1)] * 16)
    chip, _ = run(problem)
    assert chip.candidates == 256 and chip.position == 0


def test_position_after_halt():
    problem = hand_problem({}, {}, [(GREEDY, 2), (GREEDY, 3)])
    chip, _ = run(problem, halt_after=16 * 3 + 5)
    assert chip.candidates == 53
    assert chip.position == 1 << 20 | 1 << 16 | 5


def test_halt_equals_prefix_of_full_run():
    problem = make_cases.halt_problem()
    snapshots = {}
    run(problem, observer=lambda chip, count: snapshots.update({count: (chip.signature, chip.accepts)}))
    for count in (1, 7, 9, 300, 2047):
        chip, _ = run(problem, halt_after=count)
        assert (chip.signature, chip.accepts) == snapshots[count]
        assert chip.candidates == count


# Load stream

def test_load_stream_round_trip():
    problem = make_cases.two_jobs_problems()[1]
    stream = load_stream(problem)
    assert stream[0] == (0x1000, 0) and stream[12 * problem.n] == (stream[12 * problem.n][0], 1)
    chip = make_cases.prepare(problem)
    for variable in range(problem.n):
        fields, cost = model.decode_record(chip.m0[variable], chip.m1[variable], chip.m2[variable])
        assert fields == problem.memberships[variable] and cost == problem.costs[variable]
    for (bank, index), value in problem.constraints.items():
        assert chip.constraint_data(bank, index) == model.constraint_word(*value)
    assert chip.x[:problem.n] == problem.state


def test_bad_packets_are_flagged():
    chip = Chip()
    chip.load([(0x2000, 1)])
    assert chip.packet_error
    chip = Chip()
    chip.load([(0x2005, 0), (0x1234, 1)])
    assert chip.packet_error and chip.banks[0][5] is None
    chip = Chip()
    chip.load([(0x4000, 0)])
    assert chip.packet_error


# Bench cases find the faults they were made for

class StaleLaneChip(Chip):
    """A chip whose disabled lanes keep adding their last product."""

    def energy_change(self, flip, cost, changes):
        disabled = 8 - bin(self.bank_enable).count("1")
        return super().energy_change(flip, cost, changes) + 5000 * disabled


def test_collisions_case_covers_every_pattern():
    problem = make_cases.collisions_problem()
    _, trace = run(problem)
    assert make_cases.collision_targets() <= make_cases.collision_coverage(problem, trace)
    accepts = sum(candidate.accepted for candidate in trace)
    assert 0.25 < accepts / len(trace) < 0.75


def test_s7_forward_case():
    chip, trace = run(make_cases.s7_forward_problem())
    assert [trace[k].accepted for k in (0, 1, 7)] == [True, False, True]
    assert all(seen == 499 for _, seen, _ in trace[7].lanes.values())
    assert all(excess(chip, bank, 0) == 498 for bank in range(8))
    assert chip.accepts == 15


def test_two_jobs_catch_stale_lanes():
    first, second = make_cases.two_jobs_problems()
    chip, trace = run(first)
    last = {bank: change for candidate in trace for bank, (_, _, change) in candidate.lanes.items()}
    assert all(last[bank] != 0 for bank in range(4, 8))
    good, _ = run(second, chip)

    first, second = make_cases.two_jobs_problems()
    chip, _ = run(first, StaleLaneChip())
    bad, _ = run(second, chip)
    assert bad.signature != good.signature


def test_two_jobs_catch_unloaded_state():
    first, second = make_cases.two_jobs_problems()
    chip, _ = run(first)
    good, _ = run(second, chip)

    first, second = make_cases.two_jobs_problems()
    chip, _ = run(first)
    stream = load_stream(second)
    ends = [position for position, (_, last) in enumerate(stream) if last]
    chip.load(stream[:ends[-2] + 1])
    for address, data in model.register_writes(second):
        chip.write_register(address, data)
    chip.start()
    assert chip.signature != good.signature


def test_extremes_catch_penalty_wrap():
    class WrappingChip(Chip):
        def lane_change(self, bank, index, coefficient, flip, recent):
            change, seen = super().lane_change(bank, index, coefficient, flip, recent)
            weight = self.constraint_data(bank, index) & 0xFF
            return weight * model.to_signed(change // weight, 14), seen

    good, _ = run(make_cases.extremes_problem())
    bad, _ = run(make_cases.extremes_problem(), WrappingChip())
    assert bad.signature != good.signature


def test_stored_cases_follow_the_model():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    path = os.path.join(folder, "workload.expect.hex")
    with open(path) as handle:
        lines = handle.read().split()
    assert lines[0] == "//"
    problem = make_cases.workload_problem()
    chip, _ = run(problem)
    assert f"1{model.REG_SIGNATURE:03x}{chip.signature:08x}" in lines
    assert f"1{model.REG_ACCEPTS:03x}{1984:08x}" in lines


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failures = 0
    for name, test in tests:
        expected_to_fail = getattr(test, "must_fail", False)
        try:
            test()
            outcome = "FAIL (passed, but must fail)" if expected_to_fail else "PASS"
        except AssertionError:
            outcome = "PASS (failed as it must)" if expected_to_fail else "FAIL"
            if not expected_to_fail:
                traceback.print_exc()
        except Exception:
            outcome = "ERROR"
            traceback.print_exc()
        failures += not outcome.startswith("PASS")
        print(f"{outcome:30s} {name}", flush=True)
    print(f"{len(tests) - failures} of {len(tests)} model tests pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
