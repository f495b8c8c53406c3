import random

import pytest

from . import measure
from .allocator import PERMUTATIONS
from .cluster import Cluster, RouterBench, router_index
from .router import CORE, EAST, NORTH, PORTS, SOUTH, WEST


# Credit loop and depth rule

def test_credit_loop_is_nine_cycles():
    assert measure.credit_loop_length() == 9


def test_lone_tag_needs_the_loop_length():
    assert measure.lone_tag_rate(8) < 1.0
    assert measure.lone_tag_rate(9) == 1.0


def test_two_tags_on_one_output_need_half_the_loop():
    assert measure.shared_output_rate(4) < 1.0
    assert measure.shared_output_rate(5) == 1.0


# Latency

def test_west_east_latency():
    assert measure.west_east_latency() == 20


def test_north_south_latency():
    assert [measure.north_south_latency(k) for k in range(4)] == [10] * 4


def test_core_latency_is_the_same_everywhere():
    assert [measure.core_latency(r) for r in range(8)] == [5] * 8


# Contended output rate

@pytest.mark.parametrize("backlog", [False, True])
@pytest.mark.parametrize("pattern", ["PATTERN_THREE_OUTPUTS", "PATTERN_R1"])
def test_contended_outputs_at_full_rate(pattern, backlog):
    rates = measure.pattern_rates(getattr(measure, pattern), backlog=backlog)
    assert all(rate == 1.0 for rate in rates.values()), rates


def test_every_output_backlogged():
    rates = measure.pattern_rates(measure.PATTERN_EVERY_OUTPUT, backlog=True)
    assert all(rate == 1.0 for rate in rates.values()), rates


def test_every_output_from_empty_queues():
    rates = measure.pattern_rates(measure.PATTERN_EVERY_OUTPUT)
    assert all(rate == 1.0 for rate in rates.values()), rates


def test_every_output_at_r0c0():
    rates = measure.corner_every_output_rates()
    assert all(rate == 1.0 for rate in rates.values()), rates


# The wavefront alone serves E and W in every cycle and core in three of
# five (0.6)
def test_plain_wavefront_idles_core_on_three_outputs():
    rates = measure.pattern_rates(measure.PATTERN_THREE_OUTPUTS, backlog=True, **measure.PLAIN_WAVEFRONT)
    assert rates == {EAST: 1.0, WEST: 1.0, CORE: 0.6}


# Grant step and withheld requests

def test_two_inputs_take_a_shared_output_in_turn():
    # N {E, S}, W {E}: the grant and accept pointers move past every
    # accepted grant, so N and W alternate on E and N takes S while W has E
    rates, waits = measure.pattern_waits(measure.PATTERN_STARVING, window=3000)
    assert rates == {EAST: 1.0}
    assert max(waits.values()) <= 2, waits


# The release 1.5 rule passes this one too, because its pass step moved E
# away from its holder in every cycle
@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="without the grant step tag 1 waits up to 96 cycles (E at 1.0)")
def test_two_inputs_take_a_shared_output_in_turn_without_the_grant_step():
    _, waits = measure.pattern_waits(measure.PATTERN_STARVING, window=3000, **measure.WITHOUT_GRANT_STEP)
    assert max(waits.values()) <= 2, waits


def test_withheld_request_keeps_its_output_contended():
    rates, _ = measure.pattern_waits(measure.PATTERN_WITHHELD, window=2000, backlog=False)
    assert rates == {WEST: 1.0}


def test_withheld_requests_on_two_outputs():
    rates, _ = measure.pattern_waits(measure.PATTERN_WITHHELD_TWICE, window=2000, backlog=False)
    assert rates == {WEST: 1.0, CORE: 1.0}


# N {E, S}, S {W}, W {W, core}, core {S, N} from empty queues: S is fed by
# N and core, and a request that one of them withholds leaves it to the other
REQUESTS_AS_FEEDERS = [(0, NORTH, 1 << EAST), (1, NORTH, 1 << SOUTH), (2, SOUTH, 1 << WEST),
                       (3, WEST, 1 << WEST), (4, WEST, 1 << CORE), (5, CORE, 1 << SOUTH),
                       (6, CORE, 1 << NORTH)]


def test_withheld_requests_keep_a_shared_output_busy():
    rates, _ = measure.pattern_waits(REQUESTS_AS_FEEDERS, window=2000, backlog=False)
    assert rates == {SOUTH: 1.0, WEST: 1.0}


# Under the release 1.5 rule S ran at 0.9775 here with requests alone
# counted as feeders. The grant step keeps S busy without the withheld
# requests.
def test_withheld_requests_keep_a_shared_output_busy_with_requests_as_feeders():
    rates, _ = measure.pattern_waits(REQUESTS_AS_FEEDERS, window=2000, backlog=False,
                                     fed_contention=False)
    assert rates == {SOUTH: 1.0, WEST: 1.0}


@pytest.mark.parametrize("sink_delay", [1, 4, 7])
def test_withheld_request_pattern_at_r0c0(sink_delay):
    rates = measure.corner_withheld_rates(sink_delay)
    assert rates["mesh_w0"] == 1.0, rates


# r1c0 and r0c1 split their contended outputs unevenly without the grant
# step, and r0c0's W can only pass on what arrives. The release 1.5 rule
# keeps mesh_w0 at 1.0 here.
@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="without the grant step mesh_w0 runs at 0.65 at all three delays")
@pytest.mark.parametrize("sink_delay", [1, 4, 7])
def test_withheld_request_pattern_at_r0c0_without_the_grant_step(sink_delay):
    rates = measure.corner_withheld_rates(sink_delay, **measure.WITHOUT_GRANT_STEP)
    assert rates["mesh_w0"] == 1.0, rates


# Cases of the grant step and the pick by output at r0c0

def check_three_requesters(**options):
    # Tag 5 waits up to 7 cycles, and tags 3 and 7 wait longest, 8 cycles.
    # Under the release 1.6 rule those were 6, 58 and 71.
    rates, waits, arrivals = measure.three_requesters(**options)
    assert all(arrivals.values()), arrivals
    assert waits[5] <= 7 and max(waits.values()) <= 8, waits
    assert rates[NORTH] == rates[EAST] == rates[WEST] == 1.0, rates


def test_three_requesters_of_one_output():
    check_three_requesters()


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="under the release 1.5 rule tag 5 (core to N) leaves three flits by cycle 50 "
                          "and none in the next 4,950")
def test_three_requesters_of_one_output_under_release_1_5():
    check_three_requesters(**measure.RELEASE_1_5)


def check_pick_of_one_input(**options):
    rates, waits, _ = measure.pick_of_one_input(**options)
    assert waits[0] <= 4 and waits[3] <= 4, waits
    assert all(waits[tag] <= 2 for tag in (1, 4, 5)), waits
    assert rates[NORTH] == rates[CORE] == 1.0, rates


def test_pick_of_one_input():
    check_pick_of_one_input()


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="under the release 1.5 rule tag 0 (W to N) leaves five flits by cycle 65 and none after")
def test_pick_of_one_input_under_release_1_5():
    check_pick_of_one_input(**measure.RELEASE_1_5)


@pytest.fixture(scope="module")
def paced_rates():
    return measure.in_parallel(measure.paced_sources, range(5))


@pytest.fixture(scope="module")
def paced_rates_under_release_1_5():
    return measure.in_parallel(measure.paced_sources, range(5), **measure.RELEASE_1_5)


def check_paced_sources(run):
    rates, _, _ = run
    assert rates[NORTH] == rates[SOUTH] == rates[EAST] == 1.0, rates


@pytest.mark.parametrize("skipped", range(5))
def test_paced_sources(paced_rates, skipped):
    check_paced_sources(paced_rates[skipped])


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="under the release 1.5 rule r0c0's E or N carries 0.855 to 0.864")
@pytest.mark.parametrize("skipped", range(5))
def test_paced_sources_under_release_1_5(paced_rates_under_release_1_5, skipped):
    check_paced_sources(paced_rates_under_release_1_5[skipped])


# Cases of the turn rule

# Longest wait of any tag on r0c3's outputs in the skipped-cycle case,
# over every skipped cycle and start
SKIPPED_CYCLE_WAIT = 10


@pytest.fixture(scope="module")
def skipped_cycle_runs():
    return measure.skipped_cycle_runs()


def check_skipped_cycle(waits, arrivals):
    assert all(arrivals.values()), arrivals
    assert max(waits.values()) <= SKIPPED_CYCLE_WAIT, waits


@pytest.mark.parametrize("skipped", range(5))
def test_skipped_cycle_at_r0c3(skipped_cycle_runs, skipped):
    for start in measure.SKIPPED_CYCLE_STARTS:
        check_skipped_cycle(*skipped_cycle_runs[skipped, start])


# The runs go one at a time and the test stops at the first miss
@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="under the release 1.7 rule tag 2 (E to core) stops after about 60 flits and "
                          "leaves none from cycle 300 in 9 of the 25 runs, the first with skipped cycle 0 "
                          "and start 0")
def test_skipped_cycle_at_r0c3_under_release_1_7():
    for skipped in range(5):
        for start in measure.SKIPPED_CYCLE_STARTS:
            check_skipped_cycle(*measure.skipped_cycle((skipped, start), **measure.RELEASE_1_7))


def check_shared_pair(**options):
    rates, _, arrivals = measure.shared_pair(**options)
    assert rates[WEST] == 1.0, (rates, arrivals)


# The release keeps release 1.7's contention, because counting holders
# without credit let a credit stall at one input block other inputs' tags
# (design review L3 and L4), so the shared pair is a listed miss. Counting
# holders, the model's holder_contention option, gives 1.0.
@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="listed miss: mesh_w0 carries 0.9, tag 0 at 0.5 and tag 4 at 0.4 (design review L2)")
def test_shared_pair_at_r0c0():
    check_shared_pair()


def test_shared_pair_at_r0c0_counting_holders():
    check_shared_pair(**measure.COUNTING_HOLDERS)


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="under the release 1.7 rule mesh_w0 carries 0.9, tag 0 at 0.5 and tag 4 at 0.4")
def test_shared_pair_at_r0c0_under_release_1_7():
    check_shared_pair(**measure.RELEASE_1_7)


# The paced-pair case at r0c3 (design review N1), at every position of the
# skipped cycle of each period, with credits back 1 and 4 cycles after
# their flits, which give the same figures. A cover gives N's and E's tags
# for core (1 and 6) the core output only around the skipped cycle, and
# they wait up to 39 and 26 cycles at period 13. At the longer periods
# E's turns end between two such cycles, so one of the two tags, mostly
# E's, leaves no flit from some positions. Core carries 1.0 and the other
# tags wait at most 6 cycles everywhere.
PACED_PAIR_UNSENT = {13: (0, 0), 24: (9, 0), 25: (9, 1), 30: (14, 0), 61: (23, 3)}


def paced_pair_wait_bound(period):
    return 3 * period


@pytest.fixture(scope="module")
def paced_pair_runs():
    return measure.paced_pair_runs()


def check_paced_pair(item, rates, waits, arrivals):
    assert all(arrivals.values()), (item, arrivals)
    assert max(waits.values()) <= paced_pair_wait_bound(item[0]), (item, waits)
    assert rates[CORE] == 1.0, (item, rates)


def paced_pair_period(period):
    if PACED_PAIR_UNSENT[period] == (0, 0):
        return period
    miss = pytest.mark.xfail(strict=True, raises=AssertionError,
                             reason=f"listed miss (design review N1): E's or N's tag for core leaves no flit "
                                    f"from some positions at period {period}")
    return pytest.param(period, marks=miss)


@pytest.mark.parametrize("delay", measure.PACED_PAIR_DELAYS)
@pytest.mark.parametrize("period", [paced_pair_period(period) for period in measure.PACED_PAIR_PERIODS])
def test_paced_pair_at_r0c3(paced_pair_runs, period, delay):
    for skipped in range(period):
        item = (period, skipped, delay)
        check_paced_pair(item, *paced_pair_runs[item])


@pytest.mark.parametrize("delay", measure.PACED_PAIR_DELAYS)
@pytest.mark.parametrize("period", measure.PACED_PAIR_PERIODS)
def test_paced_pair_at_r0c3_keeps_core_at_full_rate(paced_pair_runs, period, delay):
    unsent = [0, 0]
    for skipped in range(period):
        rates, waits, arrivals = paced_pair_runs[period, skipped, delay]
        assert rates[CORE] == 1.0, (skipped, rates)
        assert all(wait <= 6 for tag, wait in waits.items() if tag not in (1, 6)), (skipped, waits)
        unsent[0] += arrivals[6] == 0
        unsent[1] += arrivals[1] == 0
    assert tuple(unsent) == PACED_PAIR_UNSENT[period]


# Patterns A to C on one router, enabled after an idle start

# Longest wait of any tag over the starts. W's tag for E in pattern C
# waits up to 90 cycles (starts 4, 8, 40, 60 and 76) and leaves 170 to 192
# flits in the 3,000 cycles. Under the release 1.7 rule it waited up to 179
# cycles and left 113 to 133 flits.
IDLE_START_WAITS = {"A": 9, "B": 9, "C": 90}


@pytest.fixture(scope="module")
def idle_start_runs():
    return {name: measure.idle_start_runs(getattr(measure, f"PATTERN_{name}")) for name in IDLE_START_WAITS}


def check_idle_starts(runs, longest):
    for start, (waits, counts) in runs.items():
        assert all(counts.values()), (start, counts)
        assert max(waits.values()) <= longest, (start, waits)


@pytest.mark.parametrize("name", sorted(IDLE_START_WAITS))
def test_patterns_after_an_idle_start(idle_start_runs, name):
    check_idle_starts(idle_start_runs[name], IDLE_START_WAITS[name])


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="with only bound grants moving and no hold, core's tag for N in pattern A stops "
                          "after 5 to 10 flits and waits 2,918 to 2,938 cycles at every start")
def test_pattern_a_after_an_idle_start_with_bound_moves_only():
    runs = measure.idle_start_runs(measure.PATTERN_A, bound_moves_only=True)
    check_idle_starts(runs, IDLE_START_WAITS["A"])



# Design review H1: bound grants that never fit one cover with the other
# bound grants of their cycles. The queues fill while the router is
# disabled, and the enable rises `start` cycles later.
REVIEW_H1 = {
    "one phase in seven": ([(0, NORTH, 1 << CORE), (1, SOUTH, 1 << EAST), (2, SOUTH, 1 << CORE),
                            (3, EAST, 1 << NORTH), (4, WEST, 1 << NORTH), (5, CORE, 1 << NORTH),
                            (6, CORE, 1 << SOUTH), (7, CORE, 1 << EAST), (8, CORE, 1 << WEST)], 4),
    "every start": ([(0, NORTH, 1 << EAST), (1, NORTH, 1 << CORE), (2, SOUTH, 1 << WEST),
                     (3, EAST, 1 << NORTH), (4, EAST, 1 << EAST), (5, WEST, 1 << NORTH),
                     (6, WEST, 1 << SOUTH), (7, WEST, 1 << WEST), (8, WEST, 1 << CORE),
                     (9, CORE, 1 << NORTH), (10, CORE, 1 << SOUTH), (11, CORE, 1 << WEST)], 0),
}


def check_review_h1(name, **options):
    pattern, start = REVIEW_H1[name]
    bench = RouterBench(sink_delay=1, **options)
    for tag, input_port, mask in pattern:
        bench.add_tag(tag, input_port, mask, depth=16)
        bench.sources[input_port].stream(tag)
    bench.run(64 + start)
    bench.router.set_enable(True)
    first = bench.cycle
    bench.run(3000)
    sent = {flit.tag for sink in bench.sinks for cycle, flit in sink.received if cycle >= first + 100}
    pairs = covered_pairs(pattern)
    covered = {tag for tag, input_port, mask in pattern if (input_port, output_of(mask)) in pairs}
    assert covered <= sent, sorted(covered - sent)


@pytest.mark.parametrize("name", sorted(REVIEW_H1))
def test_review_h1_patterns_send_every_covered_tag(name):
    check_review_h1(name)


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="under the release 1.6 rule core's tag for N never leaves in either pattern, "
                          "nor W's tag for S in every start")
@pytest.mark.parametrize("name", sorted(REVIEW_H1))
def test_review_h1_patterns_send_every_covered_tag_under_release_1_6(name):
    check_review_h1(name, **measure.RELEASE_1_6)


# Forced wait: N {E, S, W}, W {S, W}, core {E}, backlogged. Every cover
# gives E to core, so N's tag for E never leaves (a wait of 3,001 cycles in
# the 3,000), and the armed cycles do not change that. S, E and W carry 1.0, and the other tags wait at most 10
# cycles (N's tag for S and W's tag for W). The release 1.6 rule leaves
# N's tag for E waiting as well.
def test_forced_wait_pattern_keeps_one_tag_waiting():
    rates, waits = measure.forced_wait()
    assert rates == {SOUTH: 1.0, EAST: 1.0, WEST: 1.0}, rates
    assert waits[0] == 3001, waits
    assert max(wait for tag, wait in waits.items() if tag != 0) <= 10, waits


# Random unicast patterns

SEARCH_ROUND = len(PERMUTATIONS)


def output_of(mask):
    return mask.bit_length() - 1


def feeds_in_one_cycle(pattern, outputs):
    """The first throughput condition: distinct inputs can feed the outputs."""
    feeds = {(input_port, output_of(mask)) for _, input_port, mask in pattern}
    return any(all((perm.index(o), o) in feeds for o in outputs) for perm in PERMUTATIONS)


def paired_outputs(pattern):
    """Whether every contended output has exactly two feeders and no input
    feeds two contended outputs."""
    contended = measure.contended_by_pattern(pattern)
    feeders = {o: {p for _, p, m in pattern if output_of(m) == o} for o in contended}
    fed_by = [{o for o in contended if p in feeders[o]} for p in range(PORTS)]
    return all(len(f) == 2 for f in feeders.values()) and all(len(o) <= 1 for o in fed_by)


def bounded_tags(pattern):
    """Tags of a pattern with paired outputs that wait at most two cycles
    for each tag of their input with the same output: those on a contended
    output, and those on the only uncontended output that their input
    feeds."""
    contended = measure.contended_by_pattern(pattern)
    uncontended = [set() for _ in range(PORTS)]
    for _, p, m in pattern:
        if output_of(m) not in contended:
            uncontended[p].add(output_of(m))
    return [tag for tag, p, m in pattern if output_of(m) in contended or len(uncontended[p]) == 1]


@pytest.fixture(scope="module")
def random_unicast_runs():
    """The first 300 draws from seed 2027 in which two inputs feed some
    output, each backlogged and measured over cycles 50 to 250 after the
    enable, in MODEL_PROCESSES processes."""
    rng = random.Random(2027)
    patterns = []
    while len(patterns) < 300:
        pattern = measure.random_unicast_pattern(rng)
        if measure.contended_by_pattern(pattern):
            patterns.append(pattern)
    runs = measure.pattern_waits_in_parallel(patterns, window=200, warmup=50)
    return [(pattern, *run) for pattern, run in zip(patterns, runs)]


def sharing(pattern, tag):
    _, input_port, mask = next(entry for entry in pattern if entry[0] == tag)
    return sum(1 for _, p, m in pattern if (p, m) == (input_port, mask))


def test_random_unicast_patterns(random_unicast_runs):
    # The heads are unicast and the queues 16 deep, so the rates are checked
    # wherever the contended outputs can be fed by distinct inputs
    checked = 0
    for pattern, rates, waits in random_unicast_runs:
        if feeds_in_one_cycle(pattern, measure.contended_by_pattern(pattern)):
            assert all(rate == 1.0 for rate in rates.values()), (pattern, rates)
        if paired_outputs(pattern):
            for tag in bounded_tags(pattern):
                assert waits[tag] <= 2 * sharing(pattern, tag), (pattern, waits)
                checked += 1
    assert checked > 500


# With three or more feeders of one output the release 1.5 rule left it to
# the rotating start which input other than the holder got it, and W's tag
# for W in N {core, W}, S {S}, E {N, W}, W {core, W}, core {W} waited 190
# cycles.
def test_random_unicast_patterns_starve_no_tag(random_unicast_runs):
    for pattern, _, waits in random_unicast_runs:
        for tag, wait in waits.items():
            assert wait <= sharing(pattern, tag) * SEARCH_ROUND, (pattern, waits)


# Long runs of patterns with up to three tags at each input

LONG_PATTERNS = 200
LONG_WINDOW = 3000

# A tag that some cover serves waits at most 45 cycles. That is the longest
# wait over the 1,600 patterns of seeds 1 to 4 (400 of each), reached by
# S's tag for core in draw 240 of seed 3: N {N, core, S}, S {core, core},
# E {N, W, N}, W {S, S, E}, core {core}. The test asserts that bound. The
# longest wait of the 200 patterns here is 37 cycles (N's tag for W, draw
# 179).
LONG_WAIT_BOUND = 45

# A pair that no covering permutation gives waits by design. Over the 1,600
# patterns 143 have one, and in 142 of them such a tag never leaves. The
# other, draw 18 of seed 1, has no cover at all, so the wavefront serves
# every tag. It is also the only pattern with a contended output below 1.0,
# and its contended outputs cannot be fed by distinct inputs in one cycle.
# Here 18 patterns have such a pair, and every one of them keeps its tag
# waiting for the whole window.
OUTSIDE_COVER_PATTERNS = 18
WAITING_PATTERNS = 18


def covered_pairs(pattern):
    """(input, output) pairs that some permutation covering every contended
    output gives, with the pattern's tags as the requests."""
    feeds = {(input_port, output_of(mask)) for _, input_port, mask in pattern}
    contended = measure.contended_by_pattern(pattern)
    pairs = set()
    for perm in PERMUTATIONS:
        if all((perm.index(o), o) in feeds for o in contended):
            pairs |= {(i, o) for i, o in enumerate(perm) if (i, o) in feeds}
    return pairs


def outside_every_cover(pattern):
    pairs = covered_pairs(pattern)
    return [tag for tag, input_port, mask in pattern if (input_port, output_of(mask)) not in pairs]


def long_unicast_patterns():
    return measure.long_unicast_patterns(4, LONG_PATTERNS)


@pytest.fixture(scope="module")
def long_unicast_runs():
    """The first 200 draws from seed 4 in which two inputs feed some output,
    each backlogged and measured over 3,000 cycles from 50 after the
    enable, in MODEL_PROCESSES processes."""
    patterns = long_unicast_patterns()
    runs = measure.pattern_waits_in_parallel(patterns, window=LONG_WINDOW, warmup=50)
    return [(pattern, *run) for pattern, run in zip(patterns, runs)]


def check_long_waits(pattern, waits):
    """Checks the waits of the tags that a cover serves and returns the
    tags outside every cover."""
    outside = outside_every_cover(pattern)
    for tag, wait in waits.items():
        if tag not in outside:
            assert wait <= LONG_WAIT_BOUND, (pattern, waits)
    return outside


# Every one of the 200 patterns here meets the throughput conditions
def test_random_unicast_patterns_over_long_runs(long_unicast_runs):
    checked = 0
    for pattern, rates, waits in long_unicast_runs:
        check_long_waits(pattern, waits)
        if feeds_in_one_cycle(pattern, measure.contended_by_pattern(pattern)):
            assert all(rate == 1.0 for rate in rates.values()), (pattern, rates)
            checked += 1
    assert checked == LONG_PATTERNS


def test_random_unicast_patterns_over_long_runs_keep_uncovered_tags_waiting(long_unicast_runs):
    outside = waiting = 0
    for pattern, _, waits in long_unicast_runs:
        tags = outside_every_cover(pattern)
        outside += bool(tags)
        waiting += any(waits[tag] == LONG_WINDOW + 1 for tag in tags)
    assert (outside, waiting) == (OUTSIDE_COVER_PATTERNS, WAITING_PATTERNS)


# The patterns run one at a time and the test stops at the first miss.
# Under the release 1.6 rule every tag that a cover serves leaves here as
# well, after up to 476 cycles (draw 188), so that rule has no xfail here.
@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="under the release 1.5 rule a covered tag waits longer than 45 cycles in 158 of "
                          "200 patterns, from draw 0, and never leaves in 91, from draw 2")
def test_random_unicast_patterns_over_long_runs_under_release_1_5():
    for pattern in long_unicast_patterns():
        _, waits = measure.pattern_waits(pattern, window=LONG_WINDOW, warmup=50, **measure.RELEASE_1_5)
        check_long_waits(pattern, waits)


# Random single-router patterns with paced sources. Each draw has a pair
# that no cover gives while every input holds a flit but that a cover gives
# while some input on the common skipped cycle holds none, so whether the
# pair is covered changes from cycle to cycle. A covered wait is one in
# which a cover gave the tag's pair in at least one of every 12 cycles.

PACED_SEED = 34
PACED_PATTERNS = 96
PACED_STARTS = (0, 7, 31)

# Longest covered wait over the 480 draws of the sweep in model.measure
# (seed 34, the same starts), reached by W's tag for N in draw 406 at
# start 31: N {S, core}, S {W, core, N}, E {N}, W {W, E, N},
# core {E, S, N}, with N and E paced and credits back after 4 cycles. No
# covered tag of the sweep is left without a flit. The longest covered
# wait here is 71 cycles (draw 82).
PACED_WAIT_BOUND = 125


def paced_patterns():
    return measure.random_paced_patterns(random.Random(PACED_SEED), PACED_PATTERNS)


@pytest.fixture(scope="module")
def paced_pattern_runs():
    """The first 96 draws from seed 34, each enabled after 0, 7 and 31 idle
    cycles and measured over cycles 300 to 3,000 after the enable, in
    MODEL_PROCESSES processes."""
    draws = paced_patterns()
    return list(zip(draws, measure.paced_pattern_runs(draws, PACED_STARTS)))


def check_covered_waits(draw, by_start):
    """Checks the covered waits of a draw at every start and returns the
    number of tags that had one."""
    covered = 0
    for start, waits in zip(PACED_STARTS, by_start):
        for tag, (_, _, wait, covers) in waits.items():
            assert wait <= PACED_WAIT_BOUND, (draw, start, tag, waits[tag])
            covered += covers > 0
    return covered


def test_skip_dependent_pair_of_the_r0c3_case():
    # the skipped-cycle case on one router: E's tag for core
    pattern = [(0, SOUTH, 1 << CORE), (1, SOUTH, 1 << CORE), (2, EAST, 1 << CORE), (3, EAST, 1 << EAST),
               (4, EAST, 1 << WEST), (5, WEST, 1 << NORTH), (6, CORE, 1 << EAST), (7, CORE, 1 << WEST)]
    pacing = [(0, 0), (5, 2), (0, 0), (0, 0), (5, 2)]
    assert measure.skip_dependent_pairs(pattern, pacing) == [(EAST, CORE)]


def test_random_paced_patterns(paced_pattern_runs):
    checked = sum(check_covered_waits(draw, by_start) for draw, by_start in paced_pattern_runs)
    assert checked > 3000


# The draws run eight at a time and the test stops at the first miss
@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="under the release 1.7 rule a covered tag waits longer than 125 cycles in 10 of the "
                          "96 draws, from draw 42, and leaves no flit in the window in draw 76")
def test_random_paced_patterns_under_release_1_7():
    draws = paced_patterns()
    for first in range(0, len(draws), 8):
        chunk = draws[first:first + 8]
        for draw, by_start in zip(chunk, measure.paced_pattern_runs(chunk, PACED_STARTS, **measure.RELEASE_1_7)):
            check_covered_waits(draw, by_start)


# Random single-router patterns with slow pacing: most sources skip one
# common cycle in a period of 13 to 61, some one cycle in a period of their
# own, over 10,000 cycles from 300 after the enable. A covered wait here has
# a cover of its pair in at least one of every 64 of its cycles. Over the
# first draws of seeds 1 to 400 a covered tag waits more than 500 cycles at
# 22 seeds, up to 8,917 (seed 166), and E's tag for W in N {W}, S {S, N},
# E {W, core}, W {W}, core {core, N, S} (seed 7) is never sent. A pair that
# a cover gives less often than once in 12 cycles has no bound
# (specification, Match), so these are listed misses.
SLOW_WAIT_BOUND = 500
SLOW_MISSES = (7, 9, 26, 112, 166, 181, 201, 208, 397)


def check_slow_paced(seed, waits):
    for tag, (_, _, wait, _) in waits.items():
        assert wait <= SLOW_WAIT_BOUND, (seed, tag, waits[tag])


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="listed miss: a covered tag waits 2,000 cycles or more, or is never sent (seed 7)")
@pytest.mark.parametrize("seed", SLOW_MISSES)
def test_random_slow_paced_pattern(seed):
    check_slow_paced(seed, measure.slow_paced_pattern_waits((measure.slow_paced_draw(seed), 0)))


# Credit stalls of design review L3 and L4 on one router, backlogged. The
# credits of the stalled tags stop 200 cycles after the enable, and the
# window is 2,300 cycles from 100 after that. Counting feeders, a stalled
# tag is not counted, so the stall leaves the other inputs alone.

def check_stall_l3(**options):
    # W {S, E} stalls, and core's tags for core and S each wait at most 2
    # cycles. Counting holders, S stays contended with core as its only
    # requester and every cover gives S to core.
    _, waits, flits = measure.credit_stall(measure.PATTERN_STALL_L3, **options)
    assert flits[2] and flits[3], flits
    assert max(waits[2], waits[3]) <= 2, waits


def test_credit_stall_leaves_the_other_input_moving():
    check_stall_l3()


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="counting holders, core's tag for the core output leaves no flit in the 2,300 cycles "
                          "and tag 3 sends 2,300")
def test_credit_stall_leaves_the_other_input_moving_counting_holders():
    check_stall_l3(**measure.COUNTING_HOLDERS)


def check_stall_l4(**options):
    # N {W, E} stalls, and S {core, W} and W {core, E} keep core at 1.0,
    # their tags waiting at most 2 cycles
    rates, waits, _ = measure.credit_stall(measure.PATTERN_STALL_L4, **options)
    assert rates[CORE] == 1.0, rates
    assert max(waits[tag] for tag in (2, 3, 4, 5)) <= 2, waits


def test_credit_stall_keeps_core_at_full_rate():
    check_stall_l4()


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="counting holders, E, W and core are contended with no cover, the wavefront decides "
                          "and core carries 0.6")
def test_credit_stall_keeps_core_at_full_rate_counting_holders():
    check_stall_l4(**measure.COUNTING_HOLDERS)


def check_shallow_pair(**options):
    # No stall, but N's tags have 1 to 4 entries downstream, so N feeds W
    # and E in bursts, one for each credit loop
    for delay in (1, 4, 7):
        for depth in range(1, 5):
            rates, _, _ = measure.credit_stall(measure.PATTERN_STALL_L4, delay=delay, stalled_depth=depth,
                                               stall=False, **options)
            assert rates[CORE] == 1.0, (delay, depth, rates)


def test_shallow_pair_keeps_core_at_full_rate():
    check_shallow_pair()


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="counting holders, core carries 0.67 to 0.96 in 10 of the 12 runs, the first at a "
                          "credit delay of 1 with 1 entry")
def test_shallow_pair_keeps_core_at_full_rate_counting_holders():
    check_shallow_pair(**measure.COUNTING_HOLDERS)


# Cluster traffic, recovery and conservation

def counters_full(cluster, paths):
    for tag, path, _ in paths:
        for r, _, o in path:
            router = cluster.routers[r]
            if router.credit[o][tag] != router.credit_ceiling[o][tag]:
                return False
    return True


def build_traffic(cluster, depth=8):
    paths = [
        (0, [(router_index(0, c), WEST, EAST) for c in range(4)], depth),
        (1, [(router_index(0, 1), NORTH, EAST), (router_index(0, 2), WEST, EAST),
             (router_index(0, 3), WEST, EAST)], depth),
        (2, [(router_index(0, 2), NORTH, SOUTH), (router_index(1, 2), NORTH, CORE)], depth),
        (3, [(router_index(1, 0), CORE, EAST), (router_index(1, 1), WEST, NORTH),
             (router_index(0, 1), SOUTH, CORE)], depth),
    ]
    for tag, path, depth in paths:
        cluster.connect(path, tag, depth=depth)
    return paths


def test_cluster_traffic_keeps_order_and_credits(router_options):
    rng = random.Random(5)
    cluster = Cluster(**router_options)
    paths = build_traffic(cluster)
    sources = {0: "mesh_w0", 1: "mesh_n1", 2: "mesh_n2", 3: "core4"}
    sinks = {0: "mesh_e0", 1: "mesh_e0", 2: "core6", 3: "core1"}
    cluster.enable()
    for cycle in range(3000):
        if cycle < 2000:
            for tag, name in sources.items():
                if rng.random() < 0.6:
                    cluster.sources[name].push(tag)
        cluster.step()

    for tag, name in sources.items():
        sent = [f.payload for _, f in cluster.sources[name].sent if f.tag == tag]
        seen = [f.payload for _, f in cluster.sinks[sinks[tag]].received if f.tag == tag]
        assert seen == sent
    assert cluster.empty() and counters_full(cluster, paths)
    assert not any(router.errors or router.stale_picks for router in cluster.routers)


def run_until(cluster, condition, limit=500):
    for _ in range(limit):
        if condition():
            return cluster.cycle
        cluster.step()
    raise AssertionError("condition never met")


def test_recovery_after_one_router_reset():
    cluster = Cluster()
    paths = build_traffic(cluster)
    cluster.enable()
    cluster.sources["mesh_w0"].stream(0)
    cluster.sources["mesh_n1"].stream(1)
    cluster.run(100)

    # r0c1 alone is reset in mid-traffic; its neighbours keep their counters
    middle = router_index(0, 1)
    cluster.routers[middle].reset()
    cluster.sources["mesh_w0"].stream(0, False)
    cluster.sources["mesh_n1"].stream(1, False)
    cluster.run(3)

    # disable, discard both sides of r0c1, wait for quiet
    cluster.enable(False)
    for r, tag in ((router_index(0, 0), 0), (router_index(0, 2), 0), (router_index(0, 2), 1)):
        assert cluster.discard(r, tag)
    quiet = [router_index(0, c) for c in range(3)]
    run_until(cluster, lambda: all(cluster.routers[r].empty() and not cluster.routers[r].discard_busy()
                                   for r in quiet))
    cluster.run(3)

    # reprogram r0c1 and every counter that feeds or leaves it
    for r in range(8):
        cluster.routers[r].errors = 0
    for tag, port, output_port in ((0, WEST, EAST), (1, NORTH, EAST), (3, SOUTH, CORE)):
        assert cluster.set_route(middle, tag, port, 1 << output_port, 8)
        assert cluster.set_credit(middle, output_port, tag, 8)
    assert cluster.set_credit(router_index(0, 0), EAST, 0, 8)
    cluster.sources["mesh_n1"].set_credit(1, 8)

    cluster.enable()
    cluster.sources["mesh_w0"].stream(0)
    cluster.sources["mesh_n1"].stream(1)
    cluster.run(300)
    cluster.sources["mesh_w0"].stream(0, False)
    cluster.sources["mesh_n1"].stream(1, False)
    cluster.run(100)
    assert cluster.empty() and counters_full(cluster, paths)
    assert not any(router.errors for router in cluster.routers)


def test_credit_lands_two_cycles_after_empty():
    # r0c1 holds four flits; its last discard pop empties it, and the credit
    # reaches r0c0's counter later
    cluster = Cluster()
    build_traffic(cluster)
    assert cluster.set_credit(router_index(0, 1), EAST, 0, 0)
    cluster.enable()
    for _ in range(4):
        cluster.sources["mesh_w0"].push(0)
    cluster.run(30)
    cluster.enable(False)
    assert len(cluster.routers[router_index(0, 1)].queue[0]) == 4
    assert cluster.discard(router_index(0, 1), 0)
    upstream = cluster.routers[router_index(0, 0)]
    empty_at = run_until(cluster, lambda: cluster.routers[router_index(0, 1)].empty())
    full_at = run_until(cluster, lambda: upstream.credit[EAST][0] == 8)
    assert full_at - empty_at == 2


def test_cluster_workload_at_full_rate():
    rates = measure.cluster_workload_rates()
    assert all(rate == 1.0 for rate in rates.values()), rates
