"""Figures from the reference model: credit loop, depth rule, latency, throughput."""

import os
import random
import sys
from functools import lru_cache, partial
from multiprocessing import Pool

from .allocator import PERMUTATIONS
from .cluster import Cluster, RouterBench, Sink, Source, router_index
from .router import CORE, EAST, NO_INPUT, NORTH, PORTS, SOUTH, WEST, ModelError

WARMUP = 200
WINDOW = 400

# match and pick variants
WITHOUT_GRANT_STEP = {"grant_step": False, "pass_step": False}
RELEASE_1_5 = {"grant_step": False, "pass_step": True, "pick_by_output": False,
               "holder_contention": False, "armed_span": 1}
RELEASE_1_6 = {"armed_cycle": False, "holder_contention": False, "armed_span": 1}
RELEASE_1_7 = {"holder_contention": False, "armed_span": 1}
# Holders without credit counted towards contention, as in the design
# review's copy of release 1.8
COUNTING_HOLDERS = {"holder_contention": True}
# Without the cover search the armed cycle moves only pointers, which the
# wavefront never reads, so turning it off as well changes no figure
PLAIN_WAVEFRONT = {"cover_search": False, "armed_cycle": False}


def _rate(sink, tags, first, last):
    hits = sum(1 for cycle, flit in sink.received
               if first <= cycle < last and flit.tag in tags)
    return hits / (last - first)


def _west_east_row(cluster, tag, depth):
    path = [(router_index(0, c), WEST, EAST) for c in range(4)]
    cluster.connect(path, tag, depth=depth)
    return path


# Credit loop and depth rule

def credit_loop_length():
    """Cycles between two spends of the same credit: router r0c0 sends a
    lone tag to r0c1 whose queue holds one entry."""
    cluster = Cluster()
    _west_east_row(cluster, 0, depth=16)
    assert cluster.routers[1].set_route(0, WEST, 1 << EAST, 1)
    assert cluster.set_credit(0, EAST, 0, 1)
    cluster.enable()
    cluster.sources["mesh_w0"].stream(0)

    seen = []
    for _ in range(WARMUP + WINDOW):
        flit = cluster.routers[0].tx()[EAST]
        if flit is not None and cluster.cycle >= WARMUP:
            seen.append(cluster.cycle)
        cluster.step()
    gaps = {b - a for a, b in zip(seen, seen[1:])}
    assert len(gaps) == 1, gaps
    return gaps.pop()


def lone_tag_rate(depth, **options):
    cluster = Cluster(**options)
    _west_east_row(cluster, 0, depth=16)
    assert cluster.routers[1].set_route(0, WEST, 1 << EAST, depth)
    assert cluster.set_credit(0, EAST, 0, depth)
    cluster.enable()
    cluster.sources["mesh_w0"].stream(0)
    cluster.run(WARMUP + WINDOW)
    return _rate(cluster.sinks["mesh_e0"], {0}, WARMUP, WARMUP + WINDOW)


def shared_output_rate(depth, **options):
    """Tag 0 from the west and tag 1 from the north share r0c1's east
    output. Each has `depth` entries at r0c2."""
    cluster = Cluster(**options)
    c0, c1, c2, c3 = (router_index(0, c) for c in range(4))
    cluster.connect([(c0, WEST, EAST), (c1, WEST, EAST), (c2, WEST, EAST), (c3, WEST, EAST)], 0)
    cluster.connect([(c1, NORTH, EAST), (c2, WEST, EAST), (c3, WEST, EAST)], 1)
    for tag in (0, 1):
        assert cluster.routers[c2].set_route(tag, WEST, 1 << EAST, depth)
        assert cluster.set_credit(c1, EAST, tag, depth)
    cluster.enable()
    cluster.sources["mesh_w0"].stream(0)
    cluster.sources["mesh_n1"].stream(1)
    cluster.run(WARMUP + WINDOW)
    return _rate(cluster.sinks["mesh_e0"], {0, 1}, WARMUP, WARMUP + WINDOW)


def minimum_depth(rate_function, limit=32, **options):
    for depth in range(1, limit + 1):
        if rate_function(depth, **options) >= 1.0:
            return depth
    return None


# Latency, pin to pin without contention

def _single_flit_latency(cluster, source_name, sink_name, tag):
    cluster.enable()
    cluster.sources[source_name].push(tag)
    cluster.run(60)
    (sent, flit), = cluster.sources[source_name].sent
    arrivals = [cycle for cycle, f in cluster.sinks[sink_name].received if f == flit]
    assert len(arrivals) == 1
    return arrivals[0] - sent


def west_east_latency():
    cluster = Cluster()
    _west_east_row(cluster, 0, depth=16)
    return _single_flit_latency(cluster, "mesh_w0", "mesh_e0", 0)


def north_south_latency(column):
    cluster = Cluster()
    top, bottom = router_index(0, column), router_index(1, column)
    cluster.connect([(top, NORTH, SOUTH), (bottom, NORTH, SOUTH)], 0)
    return _single_flit_latency(cluster, f"mesh_n{column}", f"mesh_s{column}", 0)


def core_latency(r):
    cluster = Cluster()
    cluster.connect([(r, CORE, CORE)], 0)
    return _single_flit_latency(cluster, f"core{r}", f"core{r}", 0)


# Contended output rate, one router with sources and sinks

def _pattern_bench(pattern, depth, backlog, options):
    bench = RouterBench(**options)
    for tag, input_port, mask in pattern:
        bench.add_tag(tag, input_port, mask, depth=depth)
        bench.sources[input_port].stream(tag)
    if backlog:
        bench.run(4 * depth)
    bench.router.set_enable(True)
    return bench


def contended_by_pattern(pattern):
    """Outputs that two or more inputs feed under the pattern."""
    feeders = [set() for _ in range(PORTS)]
    for _, input_port, mask in pattern:
        for o in range(PORTS):
            if mask >> o & 1:
                feeders[o].add(input_port)
    return [o for o in range(PORTS) if len(feeders[o]) >= 2]


def pattern_rates(pattern, depth=16, backlog=False, **options):
    """pattern: list of (tag, input, output mask). Returns the rate of every
    output that two or more inputs feed. With backlog the queues fill while
    the router is disabled; otherwise traffic starts into empty queues."""
    bench = _pattern_bench(pattern, depth, backlog, options)
    bench.run(WARMUP + WINDOW)
    return {o: _rate(bench.sinks[o], {t for t, _, _ in pattern}, WARMUP, WARMUP + WINDOW)
            for o in range(PORTS) if o in contended_by_pattern(pattern)}


def _waits(sends, tags, first, last):
    """sends: (cycle, tag) pairs. For each tag, the most cycles from one of
    its flits to the next within [first, last), with first - 1 and last
    counted as flits."""
    cycles = {tag: [first - 1] for tag in tags}
    for cycle, tag in sends:
        if first <= cycle < last and tag in cycles:
            cycles[tag].append(cycle)
    waits = {}
    for tag, seen in cycles.items():
        seen = sorted(seen) + [last]
        waits[tag] = max(b - a for a, b in zip(seen, seen[1:]))
    return waits


def longest_waits(bench, tags, first, last):
    """For each tag, the most cycles from one of its flits on the output
    pins to the next within [first, last). A tag that waits at most n means
    one flit in every n consecutive cycles."""
    sends = [(cycle, flit.tag) for sink in bench.sinks for cycle, flit in sink.received]
    return _waits(sends, tags, first, last)


def pattern_waits(pattern, window=WINDOW, warmup=WARMUP, depth=16, backlog=True, **options):
    """Rates of the outputs that two or more inputs feed and the longest
    wait of every tag, over `window` cycles from `warmup` cycles after the
    enable."""
    bench = _pattern_bench(pattern, depth, backlog, options)
    first = bench.cycle + warmup
    bench.run(warmup + window)
    tags = {t for t, _, _ in pattern}
    rates = {o: _rate(bench.sinks[o], tags, first, first + window) for o in contended_by_pattern(pattern)}
    return rates, longest_waits(bench, tags, first, first + window)


# two active tags from different inputs on every output, within the read ports
PATTERN_EVERY_OUTPUT = [(2 * i + k, i, 1 << ((i + 1 + k) % PORTS))
                        for i in range(PORTS) for k in range(2)]

# N feeds W and core, S feeds E and core, core feeds W and E
PATTERN_THREE_OUTPUTS = [
    (0, NORTH, 1 << WEST), (1, NORTH, 1 << CORE),
    (2, SOUTH, 1 << EAST), (3, SOUTH, 1 << CORE),
    (4, CORE, 1 << WEST), (5, CORE, 1 << EAST),
]

# N {a:E, c:S}, W {b:E, e:S}, core {d:S}
PATTERN_R1 = [
    (0, NORTH, 1 << EAST), (2, NORTH, 1 << SOUTH),
    (1, WEST, 1 << EAST), (4, WEST, 1 << SOUTH),
    (3, CORE, 1 << SOUTH),
]


# N {E, S} and W {E}: a match that serves every requested output never
# gives N the output E
PATTERN_STARVING = [(1, NORTH, 1 << EAST), (2, NORTH, 1 << SOUTH), (3, WEST, 1 << EAST)]

# S {E, W}, E {N, W}, N {core}. After E is matched to W with the last
# queued flit of tag 4, E withholds its request for W for a cycle, and W is
# fed by two inputs but requested by one.
PATTERN_WITHHELD = [
    (0, NORTH, 1 << CORE),
    (1, SOUTH, 1 << EAST), (2, SOUTH, 1 << WEST),
    (3, EAST, 1 << NORTH), (4, EAST, 1 << WEST),
]

# S {core, S}, E {W, core}, W {E}, core {N, W}. From empty queues the input
# matched to W or core often reads its last queued flit there and withholds
# its request for that output in the next cycle.
PATTERN_WITHHELD_TWICE = [
    (0, SOUTH, 1 << CORE), (1, SOUTH, 1 << SOUTH),
    (2, EAST, 1 << WEST), (3, EAST, 1 << CORE),
    (4, WEST, 1 << EAST),
    (5, CORE, 1 << NORTH), (6, CORE, 1 << WEST),
]


# Single-router patterns after an idle start, one unicast tag per listed
# output. A: E {W, N}, W {E, N}, core {W, E, N}
PATTERN_A = [
    (0, EAST, 1 << WEST), (1, EAST, 1 << NORTH),
    (2, WEST, 1 << EAST), (3, WEST, 1 << NORTH),
    (4, CORE, 1 << WEST), (5, CORE, 1 << EAST), (6, CORE, 1 << NORTH),
]

# B: N {E}, S {core, N, W}, E {S, W}, W {N}
PATTERN_B = [
    (0, NORTH, 1 << EAST),
    (1, SOUTH, 1 << CORE), (2, SOUTH, 1 << NORTH), (3, SOUTH, 1 << WEST),
    (4, EAST, 1 << SOUTH), (5, EAST, 1 << WEST),
    (6, WEST, 1 << NORTH),
]

# C: N {E}, S {E}, E {core, W}, W {E, core, S}, core {E, S, N}
PATTERN_C = [
    (0, NORTH, 1 << EAST),
    (1, SOUTH, 1 << EAST),
    (2, EAST, 1 << CORE), (3, EAST, 1 << WEST),
    (4, WEST, 1 << EAST), (5, WEST, 1 << CORE), (6, WEST, 1 << SOUTH),
    (7, CORE, 1 << EAST), (8, CORE, 1 << SOUTH), (9, CORE, 1 << NORTH),
]

IDLE_STARTS = range(0, 85, 4)

# N {E, S, W}, W {S, W}, core {E}. Every cover gives E to core, so N's tag
# for E is outside every cover.
PATTERN_FORCED_WAIT = [
    (0, NORTH, 1 << EAST), (1, NORTH, 1 << SOUTH), (2, NORTH, 1 << WEST),
    (3, WEST, 1 << SOUTH), (4, WEST, 1 << WEST),
    (5, CORE, 1 << EAST),
]


def forced_wait(**options):
    """Rates and longest waits of the forced-wait pattern, backlogged, with
    credits back in the cycle after each flit, over 3,000 cycles from 50
    after the enable."""
    return pattern_waits(PATTERN_FORCED_WAIT, window=3000, warmup=50, sink_delay=1, **options)


def move_bound_pointers_only(allocator):
    """Swaps in the pointer rule of the first grant step, under which only
    bound grants move their pointers and none is held."""
    def move_pointers(accepted, bound, step):
        for i, o in bound.items():
            allocator.grant_pointer[o] = (i + 1) % PORTS
            allocator.accept_pointer[i] = (o + 1) % PORTS
    allocator.move_pointers = move_pointers


def idle_start_waits(pattern, start, window=3000, bound_moves_only=False, **options):
    """The router idles for `start` cycles, then the enable rises and every
    source starts to stream. Over `window` cycles from the enable it returns
    the longest wait and the flit count of every tag."""
    bench = RouterBench(sink_delay=1, **options)
    if bound_moves_only:
        move_bound_pointers_only(bench.router.allocator)
    for tag, input_port, mask in pattern:
        bench.add_tag(tag, input_port, mask, depth=16)
    bench.run(start)

    bench.router.set_enable(True)
    for tag, input_port, _ in pattern:
        bench.sources[input_port].stream(tag)
    first = bench.cycle
    bench.run(window)
    tags = {t for t, _, _ in pattern}
    counts = {t: 0 for t in tags}
    for sink in bench.sinks:
        for cycle, flit in sink.received:
            if cycle >= first and flit.tag in tags:
                counts[flit.tag] += 1
    return longest_waits(bench, tags, first, first + window), counts


def idle_start_runs(pattern, processes=None, **options):
    """idle_start_waits at every start of IDLE_STARTS, by start."""
    runs = in_parallel(partial(idle_start_waits, pattern), IDLE_STARTS, processes, **options)
    return dict(zip(IDLE_STARTS, runs))


def idle_start_summary(pattern, **options):
    runs = idle_start_runs(pattern, **options).values()
    return {"longest_wait": max(max(waits.values()) for waits, _ in runs),
            "fewest_flits": min(min(counts.values()) for _, counts in runs)}


def in_parallel(function, items, processes=None, **options):
    """function(item, **options) for every item, in up to `processes`
    processes (MODEL_PROCESSES from the environment, else 4)."""
    if processes is None:
        processes = int(os.environ.get("MODEL_PROCESSES", "4"))
    if processes <= 1:
        return [function(item, **options) for item in items]
    with Pool(processes) as pool:
        return pool.map(partial(function, **options), items)


def pattern_waits_in_parallel(patterns, processes=None, **options):
    return in_parallel(pattern_waits, patterns, processes, **options)


def random_unicast_pattern(rng, per_input=2):
    """Up to per_input unicast tags at each input, each to an output drawn
    at random (its own port included)."""
    pattern = []
    for input_port in range(PORTS):
        for _ in range(rng.randrange(per_input + 1)):
            pattern.append((len(pattern), input_port, 1 << rng.randrange(PORTS)))
    return pattern


# Cluster workload: two active tags from different inputs on every core
# output and on both east edge outputs

def cluster_workload_rates(depth=16, **options):
    cluster = Cluster(**options)
    streams = []

    def add(tag, path, source, sink):
        cluster.connect(path, tag, depth=depth)
        streams.append((tag, source, sink))

    for r in range(8):
        row, column = divmod(r, 4)
        edge_port, edge = (NORTH, f"mesh_n{column}") if row == 0 else (SOUTH, f"mesh_s{column}")
        add(2 * r, [(r, CORE, CORE)], f"core{r}", f"core{r}")
        add(2 * r + 1, [(r, edge_port, CORE)], edge, f"core{r}")
    top = [router_index(0, c) for c in range(4)]
    bottom = [router_index(1, c) for c in range(4)]
    add(8, [(r, WEST, EAST) for r in top], "mesh_w0", "mesh_e0")
    add(9, [(bottom[3], EAST, NORTH), (top[3], SOUTH, EAST)], "mesh_e1", "mesh_e0")
    add(0, [(r, WEST, EAST) for r in bottom], "mesh_w1", "mesh_e1")
    add(1, [(top[3], NORTH, SOUTH), (bottom[3], NORTH, EAST)], "mesh_n3", "mesh_e1")

    cluster.enable()
    for tag, source, _ in streams:
        cluster.sources[source].stream(tag)
    cluster.run(WARMUP + WINDOW)

    rates = {}
    for sink in sorted({sink for _, _, sink in streams}):
        tags = {tag for tag, _, s in streams if s == sink}
        rates[sink] = _rate(cluster.sinks[sink], tags, WARMUP, WARMUP + WINDOW)
    return rates


# The every-output pattern at r0c0, with S and E fed and drained through
# r1c0 and r0c1

def corner_every_output_rates(depth=16, **options):
    cluster = Cluster(**options)
    corner, below, right = router_index(0, 0), router_index(1, 0), router_index(0, 1)
    entry = {NORTH: ("mesh_n0", []), WEST: ("mesh_w0", []), CORE: ("core0", []),
             SOUTH: ("mesh_s0", [(below, SOUTH, NORTH)]),
             EAST: ("mesh_n1", [(right, NORTH, WEST)])}
    leave = {NORTH: ("mesh_n0", []), WEST: ("mesh_w0", []), CORE: ("core0", []),
             SOUTH: ("mesh_s0", [(below, NORTH, SOUTH)]),
             EAST: ("mesh_e0", [(right, WEST, EAST), (router_index(0, 2), WEST, EAST),
                                (router_index(0, 3), WEST, EAST)])}
    tags = {}
    for tag, input_port, mask in PATTERN_EVERY_OUTPUT:
        output_port = mask.bit_length() - 1
        source, before = entry[input_port]
        sink, after = leave[output_port]
        cluster.connect(before + [(corner, input_port, output_port)] + after, tag, depth=depth)
        tags[tag] = (source, sink, output_port)
    cluster.enable()
    for tag, (source, _, _) in tags.items():
        cluster.sources[source].stream(tag)
    cluster.run(WARMUP + WINDOW)
    return {o: _rate(cluster.sinks[leave[o][0]], {t for t, v in tags.items() if v[2] == o},
                     WARMUP, WARMUP + WINDOW)
            for o in range(PORTS)}


# The withheld-request pattern at r0c0: S is fed by r1c0 (tag 1 from core4,
# tag 2 from mesh_s0) and E by r0c1 (tag 3 from core1, tag 4 from mesh_n1).
# Tag 1 goes on through r0c1 to core1, and the edge receivers hold 32
# entries.

def corner_withheld_rates(sink_delay=4, depth=16, **options):
    cluster = Cluster(sink_delay=sink_delay, **options)
    corner, below, right = router_index(0, 0), router_index(1, 0), router_index(0, 1)
    streams = {
        0: ("mesh_n0", [(corner, NORTH, CORE)], "core0"),
        1: ("core4", [(below, CORE, NORTH), (corner, SOUTH, EAST), (right, WEST, CORE)], "core1"),
        2: ("mesh_s0", [(below, SOUTH, NORTH), (corner, SOUTH, WEST)], "mesh_w0"),
        3: ("core1", [(right, CORE, WEST), (corner, EAST, NORTH)], "mesh_n0"),
        4: ("mesh_n1", [(right, NORTH, WEST), (corner, EAST, WEST)], "mesh_w0"),
    }
    for tag, (_, path, _) in streams.items():
        cluster.connect(path, tag, depth=depth, edge_depth=32)
    cluster.enable()
    for tag, (source, _, _) in streams.items():
        cluster.sources[source].stream(tag)
    cluster.run(WARMUP + WINDOW)
    sinks = sorted({sink for _, _, sink in streams.values()})
    return {sink: _rate(cluster.sinks[sink], {t for t, v in streams.items() if v[2] == sink},
                        WARMUP, WARMUP + WINDOW)
            for sink in sinks}


# Cases of the match and pick rules at r0c0. Every queue holds 16 entries,
# the edge receivers hold 32 per tag and return each credit in the cycle
# after its flit, and each source streams its tags in turn.

CORNER, BELOW, RIGHT = router_index(0, 0), router_index(1, 0), router_index(0, 1)

# N is requested by S, W and core, and core feeds N, E and W
CASE_THREE_REQUESTERS = {
    1: ("core4", [(BELOW, CORE, NORTH), (CORNER, SOUTH, NORTH)], "mesh_n0"),
    2: ("core1", [(RIGHT, CORE, WEST), (CORNER, EAST, WEST)], "mesh_w0"),
    3: ("mesh_w0", [(CORNER, WEST, NORTH)], "mesh_n0"),
    4: ("mesh_w0", [(CORNER, WEST, EAST), (RIGHT, WEST, CORE)], "core1"),
    5: ("core0", [(CORNER, CORE, NORTH)], "mesh_n0"),
    6: ("core0", [(CORNER, CORE, EAST), (RIGHT, WEST, NORTH)], "mesh_n1"),
    7: ("core0", [(CORNER, CORE, WEST)], "mesh_w0"),
}

# W holds tags 0 and 3 for N and tag 1 for core between them
CASE_PICK_OF_ONE_INPUT = {
    0: ("mesh_w0", [(CORNER, WEST, NORTH)], "mesh_n0"),
    1: ("mesh_w0", [(CORNER, WEST, CORE)], "core0"),
    3: ("mesh_w0", [(CORNER, WEST, NORTH)], "mesh_n0"),
    4: ("core4", [(BELOW, CORE, NORTH), (CORNER, SOUTH, NORTH)], "mesh_n0"),
    5: ("core1", [(RIGHT, CORE, WEST), (CORNER, EAST, CORE)], "core0"),
}

# core4 and core1 are the paced sources
CASE_PACED_SOURCES = {
    0: ("core4", [(BELOW, CORE, NORTH), (CORNER, SOUTH, EAST), (RIGHT, WEST, CORE)], "core1"),
    1: ("mesh_w0", [(CORNER, WEST, SOUTH), (BELOW, NORTH, CORE)], "core4"),
    2: ("core1", [(RIGHT, CORE, WEST), (CORNER, EAST, NORTH)], "mesh_n0"),
    3: ("core0", [(CORNER, CORE, NORTH)], "mesh_n0"),
    4: ("core0", [(CORNER, CORE, SOUTH), (BELOW, NORTH, SOUTH)], "mesh_s0"),
    5: ("core0", [(CORNER, CORE, EAST), (RIGHT, WEST, NORTH)], "mesh_n1"),
}


class PacedSource(Source):
    """A source that never sends in a cycle equal to `skipped` mod
    `period`, four cycles of every five by default."""

    def __init__(self, skipped, period=5, num_tags=32):
        super().__init__(num_tags)
        self.skipped = skipped
        self.period = period

    def drive(self, cycle):
        if cycle % self.period == self.skipped:
            return None
        return super().drive(cycle)


def skip_idle_routers(cluster):
    """Routers that take no tag never request or send, so their cycles are
    skipped to save time. A flit or credit arriving at one is an error."""
    for router in cluster.routers:
        if any(port != NO_INPUT for port in router.accept):
            continue

        def step(rx, tx_credit, router=router):
            if any(flit is not None for flit in rx) or any(tag is not None for tag in tx_credit):
                raise ModelError(f"{router.name}: traffic at a router without routes")
            router.cycle += 1
            router.phase += 1
        router.step = step


def corner_case(streams, warmup, window, fill=0, idle=0, paced=(), skipped=0, period=5, router=CORNER,
                edge_depths=None, sink_delay=1, sink_delays=None, **options):
    """Runs a case of the match and pick rules. The cluster idles for
    `idle` cycles, then the sources start, and the enable rises `fill`
    cycles later. Over `window` cycles from `warmup` cycles after the enable
    it returns the rate of every output of `router` (r0c0 by default), the
    longest wait of every tag on those outputs and the number of flits of
    every tag that reached its receiver. The paced sources skip the cycles
    equal to `skipped` mod `period`. edge_depths and sink_delays change the
    last counter of a tag and the credit delay of a receiver."""
    cluster = Cluster(sink_delay=sink_delay, **options)
    for name in paced:
        cluster.sources[name] = PacedSource(skipped, period)
    for name, delay in (sink_delays or {}).items():
        cluster.sinks[name] = Sink(delay)
    for tag, (_, path, _) in streams.items():
        cluster.connect(path, tag, depth=16, edge_depth=(edge_depths or {}).get(tag, 32))
    skip_idle_routers(cluster)
    cluster.run(idle)
    for tag, (source, _, _) in streams.items():
        cluster.sources[source].stream(tag)
    cluster.run(fill)
    cluster.enable()

    first = cluster.cycle + warmup
    last = first + window
    sends = []
    while cluster.cycle < last:
        if cluster.cycle >= first:
            sends += [(cluster.cycle, flit.tag, o) for o, flit in enumerate(cluster.routers[router].tx())
                      if flit is not None]
        cluster.step()
    rates = {o: sum(1 for _, _, p in sends if p == o) / window for o in range(PORTS)}
    waits = _waits([(cycle, tag) for cycle, tag, _ in sends], streams, first, last)
    arrivals = {tag: sum(1 for cycle, flit in cluster.sinks[sink].received
                         if first <= cycle < last and flit.tag == tag)
                for tag, (_, _, sink) in streams.items()}
    return rates, waits, arrivals


def three_requesters(**options):
    return corner_case(CASE_THREE_REQUESTERS, warmup=200, window=2000, **options)


def pick_of_one_input(**options):
    return corner_case(CASE_PICK_OF_ONE_INPUT, warmup=200, window=2000, **options)


def paced_sources(skipped, window=1000, **options):
    return corner_case(CASE_PACED_SOURCES, warmup=50, window=window, fill=200,
                       paced=("core4", "core1"), skipped=skipped, **options)


# Cases of the turn rule. At r0c3 E feeds core, E and W, core feeds E and
# W, and S feeds core, so a cover gives E its tag for core only in cycles
# in which core holds no flit. core7 and core3 skip the same cycle of every
# five, mesh_e0 and core2 send in every cycle, and every source starts with
# the enable.
EAST_CORNER, EAST_BELOW, EAST_LEFT = router_index(0, 3), router_index(1, 3), router_index(0, 2)

CASE_SKIPPED_CYCLE = {
    0: ("core7", [(EAST_BELOW, CORE, NORTH), (EAST_CORNER, SOUTH, CORE)], "core3"),
    1: ("core7", [(EAST_BELOW, CORE, NORTH), (EAST_CORNER, SOUTH, CORE)], "core3"),
    2: ("mesh_e0", [(EAST_CORNER, EAST, CORE)], "core3"),
    3: ("mesh_e0", [(EAST_CORNER, EAST, EAST)], "mesh_e0"),
    4: ("mesh_e0", [(EAST_CORNER, EAST, WEST), (EAST_LEFT, EAST, CORE)], "core2"),
    5: ("core2", [(EAST_LEFT, CORE, EAST), (EAST_CORNER, WEST, NORTH)], "mesh_n3"),
    6: ("core3", [(EAST_CORNER, CORE, EAST)], "mesh_e0"),
    7: ("core3", [(EAST_CORNER, CORE, WEST), (EAST_LEFT, EAST, NORTH)], "mesh_n2"),
}

SKIPPED_CYCLE_STARTS = range(5)


def skipped_cycle(item, window=2700, **options):
    """The skipped-cycle case for item = (skipped, start): core7 and core3
    skip the cycles equal to `skipped` mod 5, and the enable rises after
    `start` idle cycles. Returns the longest wait of every tag on r0c3's
    outputs and its flits at the receiver, over `window` cycles from 300
    after the enable."""
    skipped, start = item
    _, waits, arrivals = corner_case(CASE_SKIPPED_CYCLE, warmup=300, window=window, idle=start,
                                     paced=("core7", "core3"), skipped=skipped, router=EAST_CORNER,
                                     **options)
    return waits, arrivals


def skipped_cycle_runs(processes=None, **options):
    """skipped_cycle for every skipped cycle and every start of
    SKIPPED_CYCLE_STARTS, by (skipped, start)."""
    items = [(skipped, start) for skipped in range(5) for start in SKIPPED_CYCLE_STARTS]
    return dict(zip(items, in_parallel(skipped_cycle, items, processes, **options)))


def skipped_cycle_summary(**options):
    runs = skipped_cycle_runs(**options).values()
    return {"runs": len(runs),
            "tag_2_unsent": sum(1 for _, arrivals in runs if arrivals[2] == 0),
            "fewest_flits": min(min(arrivals.values()) for _, arrivals in runs),
            "longest_wait": max(max(waits.values()) for waits, _ in runs)}


# At r0c0 E's tag 0 and core's tag 4 share W, and core alone feeds S and E.
# The receiver behind mesh_w0 returns each credit 4 cycles after its flit,
# a 9-cycle loop, and r0c0 holds 5 credits of each tag for it, so tag 0
# waits for credit in some cycles.
CASE_SHARED_PAIR = {
    0: ("core1", [(RIGHT, CORE, WEST), (CORNER, EAST, WEST)], "mesh_w0"),
    1: ("mesh_w0", [(CORNER, WEST, CORE)], "core0"),
    2: ("core0", [(CORNER, CORE, SOUTH), (BELOW, NORTH, CORE)], "core4"),
    3: ("core0", [(CORNER, CORE, EAST), (RIGHT, WEST, NORTH)], "mesh_n1"),
    4: ("core0", [(CORNER, CORE, WEST)], "mesh_w0"),
}

SHARED_PAIR_WINDOW = 4000


def shared_pair(**options):
    """The shared-pair case, filled for 200 cycles while disabled, over
    4,000 cycles from 300 after the enable. Returns the rates of r0c0's
    outputs (W drives mesh_w0), the longest waits and the flits of every
    tag at its receiver."""
    return corner_case(CASE_SHARED_PAIR, warmup=300, window=SHARED_PAIR_WINDOW, fill=200,
                       edge_depths={0: 5, 4: 5}, sink_delays={"mesh_w0": 4}, **options)


def shared_pair_summary(**options):
    rates, _, arrivals = shared_pair(**options)
    return {"mesh_w0": rates[WEST],
            "tag_0": arrivals[0] / SHARED_PAIR_WINDOW, "tag_4": arrivals[4] / SHARED_PAIR_WINDOW}


# At r0c3 N {N, core, E} and E {E, N, core} share three outputs, and S
# feeds core as well. While S holds a flit every cover gives it core, so N
# and E get core only around the cycle that mesh_n3 and core3 both skip,
# one in every `period`. core7 and mesh_e0 send in every cycle.
CASE_PACED_PAIR = {
    0: ("mesh_n3", [(EAST_CORNER, NORTH, NORTH)], "mesh_n3"),
    1: ("mesh_n3", [(EAST_CORNER, NORTH, CORE)], "core3"),
    2: ("mesh_n3", [(EAST_CORNER, NORTH, EAST)], "mesh_e0"),
    3: ("core7", [(EAST_BELOW, CORE, NORTH), (EAST_CORNER, SOUTH, CORE)], "core3"),
    4: ("mesh_e0", [(EAST_CORNER, EAST, EAST)], "mesh_e0"),
    5: ("mesh_e0", [(EAST_CORNER, EAST, NORTH)], "mesh_n3"),
    6: ("mesh_e0", [(EAST_CORNER, EAST, CORE)], "core3"),
    7: ("core3", [(EAST_CORNER, CORE, SOUTH), (EAST_BELOW, NORTH, CORE)], "core7"),
}

PACED_PAIR_PERIODS = (13, 24, 25, 30, 61)
PACED_PAIR_DELAYS = (1, 4)
PACED_PAIR_WINDOW = 4000


def paced_pair(item, **options):
    """The paced-pair case for item = (period, skipped, delay): mesh_n3 and
    core3 skip the cycles equal to `skipped` mod `period`, and the edge
    receivers return each credit `delay` cycles after its flit. The sources
    start with the enable. Returns r0c3's rates, the longest waits of the
    tags on its outputs and their flits at the receivers, over 4,000 cycles
    from 300 after the enable."""
    period, skipped, delay = item
    return corner_case(CASE_PACED_PAIR, warmup=300, window=PACED_PAIR_WINDOW, paced=("mesh_n3", "core3"),
                       skipped=skipped, period=period, router=EAST_CORNER, sink_delay=delay, **options)


def paced_pair_items(periods=PACED_PAIR_PERIODS, delays=PACED_PAIR_DELAYS):
    """Every position of the skipped cycle of every period, at each delay."""
    return [(period, skipped, delay) for delay in delays for period in periods for skipped in range(period)]


def paced_pair_runs(items=None, processes=None, **options):
    items = paced_pair_items() if items is None else items
    return dict(zip(items, in_parallel(paced_pair, items, processes, **options)))


def paced_pair_summary(**options):
    """For each (period, delay), the longest wait of every tag over the
    skip positions, the positions that leave it without a flit and the
    lowest rate of r0c3's core output."""
    summary = {}
    for (period, _, delay), (rates, waits, arrivals) in paced_pair_runs(**options).items():
        entry = summary.setdefault((period, delay), {"waits": {}, "unsent": {}, "core": 1.0})
        for tag in CASE_PACED_PAIR:
            entry["waits"][tag] = max(entry["waits"].get(tag, 0), waits[tag])
            entry["unsent"][tag] = entry["unsent"].get(tag, 0) + (arrivals[tag] == 0)
        entry["core"] = min(entry["core"], rates[CORE])
    return summary


# Random single-router patterns with paced sources

# A wait counts as covered when a cover gave the tag's pair in at least one
# of every COVER_SHARE of its cycles
COVER_SHARE = 12
PACED_WINDOW = 2700
PACED_WARMUP = 300


@lru_cache(maxsize=1 << 16)
def _cover_pairs(request, contended):
    pairs = set()
    for perm in PERMUTATIONS:
        if all(request[perm.index(o)][o] for o in contended):
            pairs |= {(i, o) for i, o in enumerate(perm) if request[i][o]}
    return frozenset(pairs)


def cover_pairs(request, contended):
    """(input, output) pairs that some permutation covering the contended
    outputs gives under these requests."""
    return _cover_pairs(tuple(tuple(bool(x) for x in row) for row in request), tuple(contended))


def feed_cover_pairs(feeds):
    """cover_pairs with a set of (input, output) feeds as the requests, and
    the outputs that two or more inputs feed as the contended ones."""
    request = [[(i, o) in feeds for o in range(PORTS)] for i in range(PORTS)]
    contended = [o for o in range(PORTS) if sum(request[i][o] for i in range(PORTS)) >= 2]
    return cover_pairs(request, contended)


def random_paced_pattern(rng, periods=(5,), own_periods=(3, 4, 6, 7)):
    """One to three unicast tags at every input, mostly to distinct outputs,
    and a pacing (period, skipped) for every source, (0, 0) for one that
    sends in every cycle. Most inputs with one or two tags skip one common
    cycle of every period, five by default, as do some with three, and a
    few sources have a period of 3, 4, 6 or 7 of their own. Returns
    (pattern, pacing, credit delay of the sinks) and the common period."""
    pattern, counts = [], []
    for input_port in range(PORTS):
        count = rng.choice((1, 2, 2, 3, 3))
        if rng.random() < 0.8:
            outputs = rng.sample(range(PORTS), count)
        else:
            outputs = [rng.randrange(PORTS) for _ in range(count)]
        pattern += [(len(pattern) + k, input_port, 1 << o) for k, o in enumerate(outputs)]
        counts.append(count)
    common_period = periods[0] if len(periods) == 1 else rng.choice(periods)
    common = rng.randrange(common_period)
    others = [period for period in own_periods if period != common_period]
    pacing = []
    for count in counts:
        share = 0.75 if count <= 2 else 0.3
        draw = rng.random()
        if draw < share:
            pacing.append((common_period, common))
        elif draw < share + 0.1:
            period = rng.choice(others)
            pacing.append((period, rng.randrange(period)))
        else:
            pacing.append((0, 0))
    return (pattern, pacing, rng.choice((1, 4))), common_period


def skip_dependent_pairs(pattern, pacing, period=5):
    """Pairs outside every cover of the pattern that a cover gives while
    one input on the common skipped cycle, one in every `period`, with at
    most two tags, holds nothing. The pair's own input sends on another
    rhythm."""
    feeds = {(input_port, mask.bit_length() - 1) for _, input_port, mask in pattern}
    given = feed_cover_pairs(feeds)
    counts = [sum(1 for _, p, _ in pattern if p == input_port) for input_port in range(PORTS)]
    pairs = set()
    for idle in range(PORTS):
        if pacing[idle][0] != period or counts[idle] > 2:
            continue
        rest = {(i, o) for i, o in feeds if i != idle}
        pairs |= {(i, o) for i, o in feed_cover_pairs(rest) - given if pacing[i][0] != period}
    return sorted(pairs & feeds)


def random_paced_patterns(rng, count, **periods):
    """The first `count` draws of random_paced_pattern that have a
    skip-dependent pair."""
    draws = []
    while len(draws) < count:
        draw, period = random_paced_pattern(rng, **periods)
        if skip_dependent_pairs(draw[0], draw[1], period):
            draws.append(draw)
    return draws


# Slow pacing: the common skip and the sources' own come once in 13 to 61
# cycles, more rarely than a turn of release 1.8 lasts. A covered wait here
# has a cover of its pair in at least one of every 64 of its cycles.
SLOW_PERIODS = tuple(range(13, 62))
SLOW_WINDOW = 10000
SLOW_SHARE = 64


def random_slow_paced_patterns(rng, count):
    return random_paced_patterns(rng, count, periods=SLOW_PERIODS, own_periods=SLOW_PERIODS)


def slow_paced_pattern_waits(item, **options):
    """paced_pattern_waits over 10,000 cycles from 300 after the enable,
    with covered waits counted at one cover in 64 cycles."""
    return paced_pattern_waits(item, window=SLOW_WINDOW, share=SLOW_SHARE, **options)


def paced_pattern_waits(item, window=PACED_WINDOW, warmup=PACED_WARMUP, share=COVER_SHARE, **options):
    """Runs item = ((pattern, pacing, credit delay), start) on one router
    with queues of 16 and sinks of 32 entries per tag. The enable rises
    after `start` idle cycles, and the sources start with it. For every
    tag it returns (wait, covers, covered wait, its covers): its longest
    wait over `window` cycles from `warmup` after the enable, counted as in
    longest_waits, the cycles of that wait in which the tag held a flit and
    a cover of the match stage's requests gave its pair, and the same for
    its longest covered wait, one with a cover in at least one of every
    `share` of its cycles, (0, 0) if none."""
    (pattern, pacing, delay), start = item
    bench = RouterBench(sink_delay=delay, **options)
    for port, (period, skipped) in enumerate(pacing):
        if period:
            bench.sources[port] = PacedSource(skipped, period, bench.router.num_tags)
    for tag, input_port, mask in pattern:
        bench.add_tag(tag, input_port, mask, depth=16, sink_depth=32)
    bench.run(start)
    bench.router.set_enable(True)
    for tag, input_port, _ in pattern:
        bench.sources[input_port].stream(tag)

    # the cover check reads back the requests and the contended outputs
    # that the allocator keeps from its last cycle
    pairs = {tag: (input_port, mask.bit_length() - 1) for tag, input_port, mask in pattern}
    covered = {tag: [] for tag in pairs}
    first = bench.cycle
    last = first + warmup + window
    while bench.cycle < last:
        queued = {tag for tag in pairs if bench.router.queue[tag]}
        bench.step()
        allocator = bench.router.allocator
        given = cover_pairs(allocator.request_before, allocator.contended_before)
        for tag, pair in pairs.items():
            covered[tag].append(tag in queued and pair in given)

    sends = {tag: [first + warmup - 1] for tag in pairs}
    for sink in bench.sinks:
        for cycle, flit in sink.received:
            if cycle >= first + warmup:
                sends[flit.tag].append(cycle)
    waits = {}
    for tag, seen in sends.items():
        seen = sorted(seen) + [last]
        gaps = [(b - a, sum(covered[tag][a - first:b - first])) for a, b in zip(seen, seen[1:])]
        longest = max(gaps)
        longest_covered = max((gap for gap in gaps if gap[1] * share >= gap[0]), default=(0, 0))
        waits[tag] = longest + longest_covered
    return waits


def paced_pattern_runs(draws, starts, processes=None, **options):
    """paced_pattern_waits for every draw at every start, as a list by draw
    of lists by start."""
    items = [(draw, start) for draw in draws for start in starts]
    runs = in_parallel(paced_pattern_waits, items, processes, **options)
    return [runs[k:k + len(starts)] for k in range(0, len(runs), len(starts))]


PACED_SWEEP = {"seed": 34, "count": 480, "starts": (0, 7, 31)}


def paced_pattern_sweep(seed, count, starts, **options):
    """Longest covered wait over `count` draws from `seed`, with the draw,
    start and tag that reach it, and the number of draws with a covered tag
    that left no flit in the window."""
    draws = random_paced_patterns(random.Random(seed), count)
    runs = paced_pattern_runs(draws, starts, **options)
    unsent = 0
    longest = (0, 0, 0, starts[0], draws[0][0][0][0])
    for k, by_start in enumerate(runs):
        unsent += any(entry[2] > PACED_WINDOW for waits in by_start for entry in waits.values())
        for start, waits in zip(starts, by_start):
            for tag, (_, _, wait, covers) in waits.items():
                longest = max(longest, (wait, covers, k, start, tag))
    wait, covers, k, start, tag = longest
    return {"draws": count, "runs": count * len(starts), "unsent": unsent,
            "longest_covered_wait": wait, "its_covers": covers, "draw": k, "start": start, "tag": tag,
            "pattern": draws[k]}


# Credit stalls (design review L3 and L4). The receivers of some tags stop
# returning their credits, and the stall lasts to the end of the run.

class StalledSink(Sink):
    """A receiver that keeps the credits of `tags` for every flit from
    cycle `first` on."""

    def __init__(self, delay, tags, first):
        super().__init__(delay)
        self.tags = set(tags)
        self.first = first

    def accept(self, cycle, flit):
        if flit is not None and flit.tag in self.tags and cycle >= self.first:
            self.received.append((cycle, flit))
            return
        super().accept(cycle, flit)


# L3: W {S, E} stalls, core {core, S}. Counting holders, S stays contended
# with core as its only requester, and every cover gives S to core.
PATTERN_STALL_L3 = [(0, WEST, 1 << SOUTH), (1, WEST, 1 << EAST), (2, CORE, 1 << CORE), (3, CORE, 1 << SOUTH)]

# L4: N {W, E} stalls, S {core, W}, W {core, E}. Counting holders, E, W and
# core are contended and no cover exists.
PATTERN_STALL_L4 = [(0, NORTH, 1 << WEST), (1, NORTH, 1 << EAST), (2, SOUTH, 1 << CORE), (3, SOUTH, 1 << WEST),
                    (4, WEST, 1 << CORE), (5, WEST, 1 << EAST)]

STALLED_TAGS = (0, 1)
STALL_START = 200
STALL_WINDOW = 2300


def credit_stall(pattern, stalled=STALLED_TAGS, delay=4, stalled_depth=16, stall=True, **options):
    """Runs a pattern on one router, backlogged, with receivers that return
    each credit `delay` cycles after its flit and hold 16 entries for each
    tag, `stalled_depth` for the stalled tags. With `stall`, the credits of
    the stalled tags stop 200 cycles after the enable. Over 2,300 cycles
    from 100 after the stall starts it returns the rate of every output,
    the longest wait of every tag and its flits."""
    bench = RouterBench(sink_delay=delay, **options)
    for tag, input_port, mask in pattern:
        bench.add_tag(tag, input_port, mask, depth=16, sink_depth=stalled_depth if tag in stalled else 16)
        bench.sources[input_port].stream(tag)
    bench.run(64)
    if stall:
        for o in {mask.bit_length() - 1 for tag, _, mask in pattern if tag in stalled}:
            bench.sinks[o] = StalledSink(delay, stalled, bench.cycle + STALL_START)
    bench.router.set_enable(True)
    first = bench.cycle + STALL_START + 100
    last = first + STALL_WINDOW
    bench.run(last - bench.cycle)
    tags = {tag for tag, _, _ in pattern}
    rates = {o: _rate(bench.sinks[o], tags, first, last) for o in range(PORTS)}
    flits = {tag: sum(1 for sink in bench.sinks for cycle, flit in sink.received
                      if first <= cycle < last and flit.tag == tag) for tag in tags}
    return rates, longest_waits(bench, tags, first, last), flits


# Long random patterns: up to three backlogged unicast tags at each input

LONG_SEEDS = (1, 2, 3, 4)
LONG_DRAWS = 400
LONG_WINDOW = 3000


def long_unicast_patterns(seed, count=LONG_DRAWS):
    """The first `count` draws from `seed` in which two inputs feed some
    output."""
    rng = random.Random(seed)
    patterns = []
    while len(patterns) < count:
        pattern = random_unicast_pattern(rng, per_input=3)
        if contended_by_pattern(pattern):
            patterns.append(pattern)
    return patterns


def pattern_feeds(pattern):
    return {(input_port, mask.bit_length() - 1) for _, input_port, mask in pattern}


def distinct_feeders(pattern):
    """Whether distinct inputs can feed the contended outputs in one cycle."""
    feeds = pattern_feeds(pattern)
    return any(all((perm.index(o), o) in feeds for o in contended_by_pattern(pattern)) for perm in PERMUTATIONS)


def long_random_sweep(seeds=LONG_SEEDS, count=LONG_DRAWS, **options):
    """Longest wait of a tag that some cover serves over the long random
    patterns of every seed, with the seed, draw and tag that reach it, the
    covered tags left unsent, the patterns with a pair outside every cover
    and those that keep such a tag waiting for the whole window, and the
    lowest contended rate of the patterns that distinct inputs can feed."""
    draws = [(seed, k, pattern) for seed in seeds for k, pattern in enumerate(long_unicast_patterns(seed, count))]
    runs = pattern_waits_in_parallel([pattern for _, _, pattern in draws], window=LONG_WINDOW, warmup=50,
                                     **options)
    longest = (0, None, None, None)
    unsent = outside = waiting = 0
    lowest = 1.0
    for (seed, k, pattern), (rates, waits) in zip(draws, runs):
        given = feed_cover_pairs(pattern_feeds(pattern))
        uncovered = [tag for tag, p, mask in pattern if (p, mask.bit_length() - 1) not in given]
        outside += bool(uncovered)
        waiting += any(waits[tag] == LONG_WINDOW + 1 for tag in uncovered)
        for tag, wait in waits.items():
            if tag not in uncovered:
                longest = max(longest, (wait, seed, k, tag))
                unsent += wait > LONG_WINDOW
        if distinct_feeders(pattern):
            lowest = min([lowest, *rates.values()])
    wait, seed, k, tag = longest
    return {"patterns": len(draws), "longest_covered_wait": wait, "seed": seed, "draw": k, "tag": tag,
            "covered_unsent": unsent, "outside_every_cover": outside, "kept_waiting": waiting,
            "lowest_rate": lowest}


SLOW_SEEDS = range(1, 401)


def slow_paced_draw(seed):
    return random_slow_paced_patterns(random.Random(seed), 1)[0]


def slow_paced_sweep(seeds=SLOW_SEEDS, **options):
    """Longest covered wait over the first slow paced draw of every seed,
    enabled after no idle cycles, with its seed and tag, and the seeds that
    leave a covered tag unsent."""
    runs = in_parallel(slow_paced_pattern_waits, [(slow_paced_draw(seed), 0) for seed in seeds], **options)
    longest = (0, None, None)
    unsent = []
    for seed, waits in zip(seeds, runs):
        for tag, (_, _, wait, _) in waits.items():
            longest = max(longest, (wait, seed, tag))
        if any(entry[2] > SLOW_WINDOW for entry in waits.values()):
            unsent.append(seed)
    return {"draws": len(seeds), "longest_covered_wait": longest[0], "seed": longest[1], "tag": longest[2],
            "unsent": unsent}


def figures():
    result = {
        "credit_loop": credit_loop_length(),
        "lone_tag_depth": minimum_depth(lone_tag_rate),
        "shared_output_depth": minimum_depth(shared_output_rate),
        "shared_output_rates": {depth: shared_output_rate(depth) for depth in range(1, 5)},
        "west_east_latency": west_east_latency(),
        "north_south_latency": max(north_south_latency(k) for k in range(4)),
    }
    cores = [core_latency(r) for r in range(8)]
    result["core_latency"] = max(cores)
    result["core_latency_spread"] = max(cores) - min(cores)
    patterns = (("every_output", PATTERN_EVERY_OUTPUT),
                ("three_outputs", PATTERN_THREE_OUTPUTS),
                ("r1", PATTERN_R1))
    for name, pattern in patterns:
        result[f"rate_{name}_empty"] = pattern_rates(pattern)
        result[f"rate_{name}_backlog"] = pattern_rates(pattern, backlog=True)
    result["starving_backlog"] = pattern_waits(PATTERN_STARVING, window=3000)
    result["starving_backlog_without_grant_step"] = pattern_waits(PATTERN_STARVING, window=3000,
                                                                  **WITHOUT_GRANT_STEP)
    for name, pattern in (("withheld", PATTERN_WITHHELD), ("withheld_twice", PATTERN_WITHHELD_TWICE)):
        result[f"{name}_empty"] = pattern_waits(pattern, window=2000, backlog=False)
        result[f"{name}_empty_requests_as_feeders"] = pattern_waits(pattern, window=2000, backlog=False,
                                                                    fed_contention=False)
    result["corner_withheld"] = {delay: corner_withheld_rates(delay) for delay in (1, 4, 7)}
    result["corner_withheld_without_grant_step"] = {
        delay: corner_withheld_rates(delay, **WITHOUT_GRANT_STEP) for delay in (1, 4, 7)}
    for name, case in (("three_requesters", three_requesters), ("pick_of_one_input", pick_of_one_input)):
        result[name] = case()
        result[f"{name}_release_1_5"] = case(**RELEASE_1_5)
    result["paced_sources"] = {skipped: paced_sources(skipped)[0] for skipped in range(5)}
    result["paced_sources_release_1_5"] = {skipped: paced_sources(skipped, **RELEASE_1_5)[0]
                                           for skipped in range(5)}
    for name, pattern in (("a", PATTERN_A), ("b", PATTERN_B), ("c", PATTERN_C)):
        result[f"idle_start_{name}"] = idle_start_summary(pattern)
    result["idle_start_a_bound_moves_only"] = idle_start_summary(PATTERN_A, bound_moves_only=True)
    result["forced_wait"] = forced_wait()
    result["forced_wait_release_1_6"] = forced_wait(**RELEASE_1_6)
    result["skipped_cycle"] = skipped_cycle_summary()
    result["skipped_cycle_release_1_7"] = skipped_cycle_summary(**RELEASE_1_7)
    result["shared_pair"] = shared_pair_summary()
    result["shared_pair_release_1_7"] = shared_pair_summary(**RELEASE_1_7)
    for name, pattern in (("l3", PATTERN_STALL_L3), ("l4", PATTERN_STALL_L4)):
        result[f"credit_stall_{name}"] = credit_stall(pattern)
        result[f"credit_stall_{name}_counting_holders"] = credit_stall(pattern, **COUNTING_HOLDERS)
    result["rate_three_outputs_backlog_wavefront"] = pattern_rates(
        PATTERN_THREE_OUTPUTS, backlog=True, **PLAIN_WAVEFRONT)
    result["corner_every_output_empty"] = corner_every_output_rates()
    result["cluster_workload_minimum"] = min(cluster_workload_rates().values())
    return result


# The sweeps take 5 to 40 minutes each in four processes, so they run only
# when asked for
SWEEPS = {
    "paced-sweep": (partial(paced_pattern_sweep, **PACED_SWEEP), ("release_1_8", {}), ("release_1_7", RELEASE_1_7)),
    "paced-pair": (paced_pair_summary, ("release_1_8", {})),
    "slow-sweep": (slow_paced_sweep, ("release_1_8", {})),
    "long-random": (long_random_sweep, ("release_1_8", {})),
}

if __name__ == "__main__":
    if sys.argv[1:2] and sys.argv[1] in SWEEPS:
        sweep, *rules = SWEEPS[sys.argv[1]]
        for name, options in rules:
            print(f"{sys.argv[1]} {name} {sweep(**options)}", flush=True)
    else:
        for key, value in figures().items():
            print(f"{key} {value}", flush=True)
