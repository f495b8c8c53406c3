from pathlib import Path

import pytest

from . import trace
from .allocator import COVER, GRANT, START_PERIOD, WAVEFRONT

VECTORS = Path(__file__).resolve().parent.parent / "tb" / "vectors"
FILES = ("_config.hex", "_stimulus.hex", "_expected.hex")


@pytest.fixture(scope="module", params=trace.PLANS, ids=[prefix for prefix, _ in trace.PLANS])
def plan(request):
    prefix, seed = request.param
    return prefix, seed, trace.run_plan(prefix, seed)


@pytest.fixture(scope="module")
def result():
    return trace.run(trace.SEED)


def test_committed_vectors_are_current(plan, tmp_path):
    prefix, seed, result = plan
    trace.write_files(result, tmp_path, seed, prefix)
    for suffix in FILES:
        name = prefix + suffix
        assert (tmp_path / name).read_text() == (VECTORS / name).read_text(), \
            f"{name} differs from the model, run 'make traces'"


def test_plan_reaches_every_input_and_output(plan):
    assert plan[2]["missing"] == []


def test_every_router_sees_each_search_step(plan):
    if plan[0] == trace.SEARCH_PLAN:
        pytest.skip("core inputs alone")
    if plan[0] == trace.COUNTDOWN_PLAN:
        pytest.skip("two tags per router")
    for router in plan[2]["cluster"].routers:
        for step in (GRANT, COVER, WAVEFRONT):
            assert router.decisions[step] > 0, (router.name, step)
        assert min(router.contended) > 0, router.name
        assert router.extra_sends > 0 and router.credit_stalls > 0 and router.full_cycles > 0
        assert router.drop_count > 0, router.name


def test_wrong_trace_differs_in_one_flit(result, tmp_path):
    trace.write_expected(result, tmp_path / "right.hex", trace.SEED)
    trace.write_expected(result, tmp_path / "wrong.hex", trace.SEED, skew=(200, trace.LINKS.index("mesh_e0")))
    right = (tmp_path / "right.hex").read_text().splitlines()[1:]
    wrong = (tmp_path / "wrong.hex").read_text().splitlines()[1:]
    assert len(right) == len(wrong) and len(set(right) ^ set(wrong)) == 2


def test_credit_counters_read_back(plan):
    prefix, _, result = plan
    checks = dict(result["checks"])
    routers = result["cluster"].routers
    counters = [(r, o, tag) for r in range(len(routers)) for o in range(trace.PORTS) for tag in range(trace.NUM_TAGS)]
    read = [(r, o, tag) for r, o, tag in counters if trace.credit_address(r, o, tag) in checks]
    for r, o, tag in read:
        assert checks[trace.credit_address(r, o, tag)] == routers[r].credit[o][tag], (r, o, tag)
    if prefix == trace.EVERY_COUNTER_PLAN:
        assert len(read) == len(counters)


def test_slot_plan_gives_every_input_two_broadcast_tags(plan):
    prefix, _, result = plan
    if prefix != trace.SLOT_PLAN:
        pytest.skip("random trees")
    assert trace.slot_shortfalls(result["route"]) == []


def test_search_plan_covers_at_every_start(plan):
    prefix, _, result = plan
    if prefix != trace.SEARCH_PLAN:
        pytest.skip("not the search plan")
    assert trace.search_shortfalls(result["route"]) == []
    for router in result["cluster"].routers:
        assert len(router.search_starts[GRANT]) == START_PERIOD, router.name
        assert not router.search_starts[COVER], router.name


def test_fanout_plan_gives_every_router_all_tags(plan):
    prefix, _, result = plan
    if prefix not in trace.FANOUT_PLANS:
        pytest.skip("not a fanout plan")
    assert trace.fanout_shortfalls(result["route"]) == []
    others = trace.known_inputs(prefix)
    repeated = [(r, p, tag) for (r, tag), (p, _, _) in result["route"].items() if (r, p, tag) in others]
    assert len(repeated) <= len(result["route"]) // 4, f"{len(repeated)} inputs of earlier plans"


def test_fanout_plan_reaches_decisive_terms(plan):
    prefix, _, result = plan
    if prefix not in trace.FANOUT_PLANS:
        pytest.skip("not a fanout plan")
    for router in result["cluster"].routers:
        for kind in ("lose", "gain-matched"):
            assert len(router.decisive[kind]) >= trace.FANOUT_TARGETS[kind], (router.name, kind)


def test_fanout_plan_turns_the_pick_at_every_input(plan):
    prefix, _, result = plan
    if prefix not in trace.FANOUT_PLANS:
        pytest.skip("not a fanout plan")
    for router in result["cluster"].routers:
        for p in range(trace.PORTS):
            assert len(router.turns[p]) >= trace.FANOUT_TARGETS["turns"], (router.name, p)
            assert router.crowded_picks[p] >= trace.FANOUT_TARGETS["crowded picks"], (router.name, p)


def test_fanout_plan_counts_down_small_counters(plan):
    prefix, _, result = plan
    if prefix not in trace.FANOUT_PLANS:
        pytest.skip("not a fanout plan")
    for router in result["cluster"].routers:
        assert len(router.countdowns) >= trace.FANOUT_TARGETS["countdowns"], router.name


def test_extras_plan_reaches_its_terms(plan):
    prefix, _, result = plan
    if prefix != trace.EXTRAS_PLAN:
        pytest.skip("not the extras plan")
    assert trace.extras_shortfalls(result["route"]) == []
    assert trace.extras_misses(result["cluster"]) == []


def test_countdown_plan_takes_last_credits_back_to_back(plan):
    prefix, _, result = plan
    if prefix != trace.COUNTDOWN_PLAN:
        pytest.skip("not the countdown plan")
    assert trace.countdown_misses(result["cluster"]) == []
