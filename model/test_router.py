import random
from collections import defaultdict

import pytest

from .cluster import RouterBench
from .router import CORE, EAST, NORTH, NUM_TAGS, PORTS, SOUTH, WEST, ModelError


def check_scoreboard(bench, masks):
    sent = defaultdict(list)
    for source in bench.sources:
        for _, flit in source.sent:
            sent[flit.tag].append(flit.payload)
    for o, sink in enumerate(bench.sinks):
        seen = defaultdict(list)
        for _, flit in sink.received:
            assert masks[flit.tag] >> o & 1, f"tag {flit.tag} on output {o} outside its mask"
            seen[flit.tag].append(flit.payload)
        for tag, mask in masks.items():
            if mask >> o & 1:
                assert seen[tag] == sent[tag], f"tag {tag} on output {o}: lost, repeated or out of order"


def check_quiet(bench, depths, masks):
    router = bench.router
    assert router.empty()
    for o in range(PORTS):
        for t, mask in masks.items():
            if mask >> o & 1:
                assert router.credit[o][t] == router.credit_ceiling[o][t]
    for p, source in enumerate(bench.sources):
        for t, depth in depths.items():
            if router.accept[t] == p:
                assert source.credit[t] == depth


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_multicast(seed, router_options):
    rng = random.Random(seed)
    bench = RouterBench(**router_options)
    masks, depths = {}, {}
    for tag in range(NUM_TAGS):
        input_port = tag % PORTS
        masks[tag] = rng.randrange(1, 1 << PORTS)
        depths[tag] = rng.randrange(1, 12)
        bench.add_tag(tag, input_port, masks[tag], depth=depths[tag], sink_depth=rng.randrange(1, 12))
        for _ in range(rng.randrange(5, 40)):
            bench.sources[input_port].push(tag)
    bench.router.set_enable(True)

    for cycle in range(4000):
        if cycle % 97 == 50:
            bench.router.set_enable(False)
        if cycle % 97 == 60:
            bench.router.set_enable(True)
        bench.step()

    check_scoreboard(bench, masks)
    check_quiet(bench, depths, masks)
    assert bench.router.errors == 0
    assert bench.router.stale_picks == 0


def test_lone_flits_are_sent_once(router_options):
    # one flit, then two back to back, of a tag with one entry left each time
    bench = RouterBench(**router_options)
    bench.add_tag(0, NORTH, 1 << EAST, depth=4)
    bench.router.set_enable(True)
    bench.sources[NORTH].push(0)
    bench.run(20)
    bench.sources[NORTH].push(0)
    bench.sources[NORTH].push(0)
    bench.run(20)
    check_scoreboard(bench, {0: 1 << EAST})
    assert len(bench.sinks[EAST].received) == 3
    assert bench.router.stale_picks == 0


def test_multicast_heads_share_a_free_output(router_options):
    # N and S both owe E, W and core: no match covers all three, so one of
    # them is left for the extras and both heads owe it
    bench = RouterBench(**router_options)
    every = (1 << EAST) | (1 << WEST) | (1 << CORE)
    bench.add_tag(0, NORTH, every)
    bench.add_tag(1, SOUTH, every)
    for _ in range(20):
        bench.sources[NORTH].push(0)
        bench.sources[SOUTH].push(1)
    bench.router.set_enable(True)
    bench.run(200)
    check_scoreboard(bench, {0: every, 1: every})


def test_delivery_pins_five_cycles(router_options):
    bench = RouterBench(**router_options)
    bench.add_tag(3, WEST, 1 << SOUTH)
    bench.router.set_enable(True)
    bench.sources[WEST].push(3)
    bench.run(12)
    (sent, _), = bench.sources[WEST].sent
    (seen, _), = bench.sinks[SOUTH].received
    assert seen - sent == 5


def test_drops_set_errors():
    bench = RouterBench()
    bench.add_tag(0, NORTH, 1 << EAST, depth=2)
    bench.sources[SOUTH].set_credit(0, 1)
    bench.sources[SOUTH].push(0)
    bench.run(5)
    assert bench.router.errors & 1 and bench.router.drop_count == 1


def test_discard_returns_credits():
    bench = RouterBench()
    bench.add_tag(0, NORTH, 1 << EAST, depth=4)
    for _ in range(4):
        bench.sources[NORTH].push(0)
    bench.run(10)
    assert len(bench.router.queue[0]) == 4 and bench.sources[NORTH].credit[0] == 0

    assert bench.router.discard(0)
    bench.run(10)
    assert bench.router.empty() and not bench.router.discard_busy()
    assert bench.sources[NORTH].credit[0] == 4
    assert not bench.sinks[EAST].received


def discard_then_enable(**options):
    # tags 0 and 1 share input N; tag 0 is discarded and the enable rises
    # while its flag is still set
    bench = RouterBench(**options)
    bench.add_tag(0, NORTH, 1 << EAST, depth=8)
    bench.add_tag(1, NORTH, 1 << EAST, depth=8)
    for _ in range(8):
        bench.sources[NORTH].push(0)
        bench.sources[NORTH].push(1)
    bench.run(30)
    assert bench.router.discard(0)
    bench.run(2)
    bench.router.set_enable(True)
    bench.run(100)
    return bench


def test_discard_stops_at_enable():
    bench = discard_then_enable()
    assert bench.router.empty()
    received = [flit.tag for _, flit in bench.sinks[EAST].received]
    assert received.count(1) == 8 and received.count(0) == 6


def test_discard_running_while_enabled_is_caught():
    with pytest.raises(ModelError):
        discard_then_enable(discard_while_enabled=True)
