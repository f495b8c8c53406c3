import random
from collections import defaultdict

import pytest

from .cluster import RouterBench
from .router import CORE, EAST, NORTH, NUM_TAGS, PORTS, SOUTH, WEST, Flit, ModelError, Router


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


# First drop in ERRORS

def errors_router():
    # tag 2 at W, one entry, held while disabled
    router = Router()
    assert router.set_route(2, WEST, 1 << CORE, 1)
    return router


def arrive(router, flits, clear=False):
    """Flits {input: tag} on the pins in one cycle, then the cycle of their
    WR, in which an ERRORS write lands when clear is set."""
    rx = [None] * PORTS
    for port, tag in flits.items():
        rx[port] = Flit(0, tag, 0)
    router.step(rx, [None] * PORTS)
    if clear:
        router.clear_errors()
    router.step([None] * PORTS, [None] * PORTS)


def errors_word(count, input_port, tag, flags):
    return count << 16 | input_port << 13 | tag << 8 | flags


@pytest.mark.parametrize("input_port", range(PORTS))
def test_first_tag_drop_at_each_input(input_port):
    router = errors_router()
    arrive(router, {input_port: 9 + input_port})
    assert router.errors_register() == errors_word(1, input_port, 9 + input_port, 1)


@pytest.mark.parametrize("input_port", range(PORTS))
def test_first_full_drop_at_each_input(input_port):
    router = Router()
    assert router.set_route(13, input_port, 1 << CORE, 1)
    arrive(router, {input_port: 13})
    assert router.errors_register() == 0
    arrive(router, {input_port: 13})
    assert router.errors_register() == errors_word(1, input_port, 13, 2)


def test_tag_at_or_above_the_tag_count_is_recorded_as_sent():
    # the specification's example: tag 30 at W, then a full drop of tag 4 at N
    router = Router()
    assert router.set_route(4, NORTH, 1 << CORE, 1)
    arrive(router, {NORTH: 4})
    arrive(router, {WEST: 30})
    arrive(router, {NORTH: 4})
    assert router.errors_register() == 0x0002_7E03


def test_lowest_input_wins_in_one_cycle():
    router = errors_router()
    arrive(router, {WEST: 2})
    arrive(router, {CORE: 7, WEST: 2, SOUTH: 11, EAST: 12})
    assert router.errors_register() == errors_word(4, SOUTH, 11, 3)

    # a full drop below a tag drop
    router = errors_router()
    arrive(router, {WEST: 2})
    arrive(router, {CORE: 7, WEST: 2})
    assert router.errors_register() == errors_word(2, WEST, 2, 3)


def test_later_drop_does_not_overwrite():
    router = errors_router()
    arrive(router, {EAST: 5})
    arrive(router, {WEST: 2})
    arrive(router, {NORTH: 6, WEST: 2})
    assert router.errors_register() == errors_word(3, EAST, 5, 3)


def test_clear_in_the_cycle_of_a_drop():
    router = errors_router()
    arrive(router, {NORTH: 6})
    arrive(router, {CORE: 17}, clear=True)
    assert router.errors_register() == errors_word(1, CORE, 17, 1)


def test_clear_with_no_drop_pending():
    router = errors_router()
    arrive(router, {SOUTH: 1})
    arrive(router, {}, clear=True)
    assert router.errors_register() == 0
    arrive(router, {WEST: 2})
    arrive(router, {WEST: 2})
    assert router.errors_register() == errors_word(1, WEST, 2, 2)


def test_reset_clears_the_capture():
    router = errors_router()
    arrive(router, {EAST: 31})
    assert router.errors_register() == errors_word(1, EAST, 31, 1)
    router.reset()
    assert router.errors_register() == 0
    arrive(router, {CORE: 3})
    assert router.errors_register() == errors_word(1, CORE, 3, 1)
