"""Vectors of the testbench's trace run, from the cluster model."""

import argparse
import copy
import functools
import itertools
import random
import sys
from collections import deque
from pathlib import Path

from .cluster import COLUMNS, NUM_ROUTERS, Cluster, edge_name, neighbour
from .router import CORE, DECISIVE_KINDS, EAST, NORTH, NUM_TAGS, PORT_NAMES, PORTS, SOUTH, WEST, Flit

COMMAND = "make traces"
# Eight traffic plans, played one after the other with a core reset between
# them, under these file prefixes. The first two are random trees, and each
# reaches other corners of the match search; the second seed was chosen
# among four candidates (11 to 14) by which mutants of the sign-off's draws
# the trace run caught with it. The third is the slot plan (SLOT_PLAN), and
# its seed was chosen among five (20 to 24) in the same way. Both seeds were
# chosen under the release 1.6 match rule and are kept for releases 1.7
# and 1.8 without rerunning the mutants. The fourth is the search plan
# (SEARCH_PLAN), with the first seed from 1 up at which every router
# decides by the grant step at all 119 search starts and never by the
# cover step. The fifth and sixth are fanout plans (FANOUT_PLANS),
# each with the first seed from 1 up that meets FANOUT_TARGETS and the
# plan's own rules. The seventh is the extras plan (EXTRAS_PLAN), with the
# first seed from 1 up that meets its rules and makes every one of its fixed
# terms decisive. The eighth is the countdown plan (COUNTDOWN_PLAN), with
# the first seed from 1 up at which every router picks tag 1 with its last
# credit in the cycle after a pick with two.
PLANS = (("trace", 10), ("trace2", 13), ("trace3", 23), ("trace4", 1), ("trace5", 10), ("trace6", 12),
         ("trace7", 79), ("trace8", 2))
SEED = PLANS[0][1]

# Edge links in the testbench's numbering
LINKS = ([f"mesh_n{c}" for c in range(4)] + [f"mesh_s{c}" for c in range(4)]
         + ["mesh_e0", "mesh_e1", "mesh_w0", "mesh_w1"] + [f"core{r}" for r in range(8)])

# The match stage's rotation at trace cycle 0, counted from the routers'
# first cycle out of reset
START_PHASE = 0

OP_WRITE = 1
OP_CHECK = 2
OP_PHASE = 3
OP_LENGTH = 4

DEPTHS = (2, 3, 4, 5, 6, 8, 12)


def router_name(r):
    return f"r{r // COLUMNS}c{r % COLUMNS}"


def edge_ports(r):
    return [p for p in range(PORTS) if edge_name(r, p) is not None]


def feeders(route):
    """Inputs feeding each (router, output) under a plan."""
    fed = {(r, o): set() for r in range(NUM_ROUTERS) for o in range(PORTS)}
    for (r, tag), (p, mask, _) in route.items():
        for o in range(PORTS):
            if mask >> o & 1:
                fed[(r, o)].add(p)
    return fed


def plan_shortfalls(route):
    """What a plan lacks for the trace: an input without tags, an output fed
    from fewer than two inputs, a router without two inputs that share three
    outputs (where the wavefront can decide), or tag 15 never entering at N."""
    fed = feeders(route)
    missing = []
    for r in range(NUM_ROUTERS):
        inputs = {p for (q, _), (p, _, _) in route.items() if q == r}
        missing += [f"{router_name(r)} input {PORT_NAMES[p]}" for p in range(PORTS) if p not in inputs]
        missing += [f"{router_name(r)} output {PORT_NAMES[o]}" for o in range(PORTS) if len(fed[(r, o)]) < 2]
        outputs = {p: {o for o in range(PORTS) if p in fed[(r, o)]} for p in range(PORTS)}
        if not any(len(outputs[a] & outputs[b]) >= 3 for a in range(PORTS) for b in range(a + 1, PORTS)):
            missing.append(f"{router_name(r)} wavefront")
    if not any(tag == NUM_TAGS - 1 and p == 0 for (_, tag), (p, _, _) in route.items()):
        missing.append("tag 15 at N")
    return missing


# Slots that the random trees seldom fill: (tag, [(router, input, outputs)]),
# entered at the first router. Tag 13 leaves r1c1 and tag 1 leaves r0c2 to
# the west, tag 7 enters r0c3 where its queue fills behind a slow mesh_n3,
# tag 9 crosses r0c3 from S to W. At r0c0, tags 4, 5 and 1 give the N input
# three outputs, W among them; tag 1 goes to E, W and S, so that W is an
# extra output while N is matched to E. Its E copies are refused by r0c1,
# which takes tag 1 at E, and its S copies go on to r1c0's core, so that
# their credit returns often meet a spend at r0c0's S counter. Tag 10 is a multicast there to W, core and back to
# N, whose counter starts above 64 (EDGE_CREDIT_HIGH), so that W is often an
# extra output of N. Tag 6 enters r1c0 at S and goes N through r0c0, where
# input S then contends for N with tag 10. Tag 3 enters r1c3 at E and turns
# back at r1c2 towards r1c3 as well as going S and to the core: r1c3 takes
# tag 3 at E only, so it refuses each returned copy as a tag drop, and at
# r1c2 input E requests its own port. Tag 11 goes from r0c3's core to W, so
# that the core and tag 9 from S contend for W there.
DIRECTED = [
    (13, [(5, CORE, (WEST,)), (4, EAST, (CORE,))]),
    (1, [(2, CORE, (WEST,))]),
    (7, [(3, CORE, (NORTH,))]),
    (15, [(3, NORTH, (EAST,))]),
    (9, [(7, SOUTH, (NORTH,)), (3, SOUTH, (WEST,)), (2, EAST, (CORE,))]),
    (5, [(0, NORTH, (CORE, EAST))]),
    (1, [(0, NORTH, (EAST, WEST, SOUTH)), (1, WEST, (CORE, NORTH)), (4, NORTH, (CORE,))]),
    (6, [(4, SOUTH, (NORTH,)), (0, SOUTH, (NORTH,))]),
    (10, [(0, NORTH, (WEST, CORE, NORTH))]),
    (3, [(7, EAST, (WEST,)), (6, EAST, (EAST, SOUTH, CORE))]),
    (11, [(3, CORE, (WEST,)), (2, EAST, (CORE,))]),
]

# A copy that the next router refuses returns no credit, so its counter is
# written to the most it holds, and a tree with such a copy sends fewer
# flits than that in all.
REFUSED_CREDIT = 128
REFUSED_TREE_FLITS = 100

# Edge counters written above 64, so that their upper bits count down and up
# again. Every counter written above 64, these and the refused copies', is
# read back after the trace.
EDGE_CREDIT_HIGH = {("mesh_n0", 10): 90}

# Edge counters written at the least, so that they often reach 0 and 1
EDGE_CREDIT_LOW = {("mesh_e0", 15): 2}
HIGH_COUNTER = 64

# The second plan reads back every credit counter of every router, also the
# ones it never wrote, which the core reset before it must have left at 0.
# The first plan reads only those above HIGH_COUNTER. The 640 reads take
# 16 us of simulated time, and in both plans they would put the bench's
# runs well over their 40 s in all.
EVERY_COUNTER_PLAN = "trace2"

# The third plan places every tag at five routers, one for each input port,
# two tags at every input, and copies each of them to all five outputs. Its
# trees send up to REFUSED_TREE_FLITS each, since every tree has refused
# copies, and the tags that the core inputs take besides send a few flits.
SLOT_PLAN = "trace3"
SLOTS_PER_INPUT = 2
SLOT_FLITS = 100
LIGHT_FLITS = 6


# The fourth plan has only the core inputs send. Each takes one tag for
# each of its router's outputs, and a copy into a neighbour is refused
# there. No output is then contended, so the grant step decides in every
# cycle. It takes the first permutation from the search start that gives
# the core input the output of its bound grant, or the one at the start
# when the input has none. The core input gets the output that this
# permutation gives it, when it requests that one, else its first requested
# output from the turn, and its other requested outputs become extras. Its
# sources never idle, so that the tags stay backlogged past a whole search
# round.
SEARCH_PLAN = "trace4"
SEARCH_FLITS = 100
SEARCH_SPAN = 300


# The fanout plans give every router all 16 tags, three or four at each
# input, and copy every tag to all five outputs. Each tag enters at the
# edge inputs that take it and reaches every router, so that a copy into a
# neighbour goes on there when the neighbour takes the tag at the facing
# input and is refused otherwise. The queues hold 2 to 4 flits, so the
# counters of accepted copies hold 2 to 4 credits, and the edge counters
# fill to as many from the receivers.
FANOUT_PLANS = ("trace5", "trace6")
FANOUT_TAGS_PER_INPUT = (3, 4)
FANOUT_SPREAD = NUM_TAGS // 2
FANOUT_DEPTHS = (2, 3, 3, 4, 4)
FANOUT_FLITS = 60
FANOUT_SPAN = 600
FANOUT_MOVES = 20000

# What each fanout plan must reach at every router: decisive terms of the
# extras request rule by kind, pointer positions at which an input's
# round-robin pick differs from its lowest pickable tag, picks among three
# or more pickable tags at each input, and counters spent from 3 to 2 and
# from 2 to 1 in back-to-back cycles. The seed of each plan is the first
# from 1 up that reaches all of them.
FANOUT_TARGETS = {"lose": 160, "gain-matched": 250, "turns": 2, "crowded picks": 10, "countdowns": 3}


# The extras plan gives every router all 16 tags as the fanout plans do,
# but copies each tag to every output except one. While its input is
# matched to that output through another tag, the tag is eligible for its
# other outputs and not for the matched one, which is the second case of
# the request rule for extra outputs. Five tags are placed at terms that
# no earlier plan made decisive under the serving search, (router, tag) to
# (input, matched output left out, extra output), and must make them
# decisive; the others are drawn. Under the present match rule the fifth
# plan also makes r0c1's tag 11 term decisive. Every router must also reach
# EXTRAS_LOSE decisive lose terms.
EXTRAS_PLAN = "trace7"
EXTRAS_FIXED = {(4, 5): (SOUTH, EAST, NORTH), (3, 1): (CORE, EAST, WEST), (4, 4): (EAST, NORTH, SOUTH),
                (1, 11): (NORTH, CORE, NORTH), (3, 10): (CORE, WEST, NORTH)}
EXTRAS_FLITS = 30
EXTRAS_SPAN = 300
EXTRAS_LOSE = 90


# The countdown plan has two tags at each router, both sent back out of its
# mesh edge port: tag 1 from that port's input without pause, and tag 2
# from the core input now and then (COUNTDOWN_IDLE). Their counters at
# the edge output hold COUNTDOWN_CREDIT, filled by the receiver, so tag 1
# waits for credit and is often picked with 2 credits and again with its
# last one in the next cycle. Right after that pick it has to withhold its
# request (the third case of the request rule), and tag 2 gets the output.
COUNTDOWN_PLAN = "trace8"
COUNTDOWN_TAGS = (1, 2)
COUNTDOWN_CREDIT = 3
COUNTDOWN_DEPTH = 8
COUNTDOWN_IDLE = 0.7
COUNTDOWN_FLITS = 40
COUNTDOWN_SPAN = 200


@functools.lru_cache(maxsize=None)
def known_inputs(prefix):
    """(router, input, tag) of the plans before prefix."""
    known = set()
    for other, other_seed in PLANS:
        if other == prefix:
            break
        rng = random.Random(other_seed)
        if other == SLOT_PLAN:
            route = slot_plan(rng, known_inputs(SLOT_PLAN))[0]
        elif other == SEARCH_PLAN:
            route = search_plan(rng)[0]
        elif other in FANOUT_PLANS:
            route = fanout_plan(rng, known_inputs(other))[0]
        elif other == EXTRAS_PLAN:
            route = extras_plan(rng)[0]
        elif other == COUNTDOWN_PLAN:
            route = countdown_plan()[0]
        else:
            route = choose_plan(rng)[0]
        known.update((r, p, tag) for (r, tag), (p, _, _) in route.items())
    return frozenset(known)


def run_plan(prefix, seed):
    if prefix == COUNTDOWN_PLAN:
        return run(seed, flits_per_tag=COUNTDOWN_FLITS, overruns=0, bad_tags=0, span=COUNTDOWN_SPAN,
                   countdown=True)
    if prefix == EXTRAS_PLAN:
        return run(seed, flits_per_tag=EXTRAS_FLITS, overruns=4, bad_tags=4, span=EXTRAS_SPAN, extras=True)
    if prefix in FANOUT_PLANS:
        return run(seed, flits_per_tag=FANOUT_FLITS, overruns=8, bad_tags=8, span=FANOUT_SPAN, fanout=True,
                   known=known_inputs(prefix))
    if prefix == SEARCH_PLAN:
        return run(seed, flits_per_tag=SEARCH_FLITS, overruns=8, bad_tags=8, span=SEARCH_SPAN, search=True)
    if prefix == SLOT_PLAN:
        return run(seed, flits_per_tag=SLOT_FLITS, slots=True, known=known_inputs(prefix))
    return run(seed, every_counter=prefix == EVERY_COUNTER_PLAN)


def directed_trees(rng, route, entries):
    for tag, path in DIRECTED:
        first, port, _ = path[0]
        entries.append((edge_name(first, port), tag, None))
        for r, p, outputs in path:
            route[(r, tag)] = (p, sum(1 << o for o in outputs), rng.choice(DEPTHS))


# Outputs of a router's wavefront pair where the random choice would leave
# out an inner output: at r0c0 the edges alone (N, W and core) are three.
WAVEFRONT_OUTPUTS = {0: (EAST, WEST, CORE)}


def wavefront_pairs(rng, route, entries, reserved):
    """At each router, two multicast tags from two edge inputs to the same
    three outputs. While both heads wait and no third input asks for those
    outputs, no permutation covers them and the wavefront decides. An
    output into a neighbour continues there to the neighbour's core."""
    for r in rng.sample(range(NUM_ROUTERS), NUM_ROUTERS):
        inputs = rng.sample(edge_ports(r), 2)
        edges = [o for o in range(PORTS) if edge_name(r, o) is not None]
        inner = [o for o in range(PORTS) if edge_name(r, o) is None]
        outputs = (rng.sample(edges, min(3, len(edges)))
                   + rng.sample(inner, max(0, 3 - len(edges))))
        outputs = list(WAVEFRONT_OUTPUTS.get(r, outputs))
        onward = [neighbour(r, o)[0] for o in outputs if edge_name(r, o) is None]
        tags = [t for t in range(NUM_TAGS)
                if (r, t) not in route and all((n, t) not in route for n in onward)]
        if len(tags) < 2:
            continue
        mask = sum(1 << o for o in outputs)
        reserved.update((r, o) for o in outputs)
        for p, tag in zip(inputs, rng.sample(tags, 2)):
            route[(r, tag)] = (p, mask, rng.choice(DEPTHS))
            entries.append((edge_name(r, p), tag, r))
            for o in outputs:
                if edge_name(r, o) is None:
                    other, q = neighbour(r, o)
                    route[(other, tag)] = (q, 1 << CORE, rng.choice(DEPTHS))


def build_plan(rng, trees_per_tag=3, levels=4, exclusive=0.8):
    """Route trees, up to trees_per_tag for each tag, grown where outputs
    still lack a second feeding input. Returns {(router, tag): (input, mask,
    depth)} and, for each tree, its entry link, its tag and the router of its
    wavefront pair (or None)."""
    route = {}
    entries = []
    reserved = set()
    directed_trees(rng, route, entries)
    wavefront_pairs(rng, route, entries, reserved)
    for tag in rng.sample(range(NUM_TAGS), NUM_TAGS):
        for _ in range(trees_per_tag):
            starts = [(r, p) for r in range(NUM_ROUTERS) for p in edge_ports(r)
                      if (r, tag) not in route]
            if not starts:
                break
            r, p = rng.choice(starts)
            route[(r, tag)] = None
            entries.append((edge_name(r, p), tag, None))
            pending = deque([(r, p, 0)])
            while pending:
                r, p, level = pending.popleft()
                fed = feeders({k: v for k, v in route.items() if v is not None})
                candidates = []
                for o in range(PORTS):
                    if edge_name(r, o) is None:
                        other, _ = neighbour(r, o)
                        if level >= levels or (other, tag) in route:
                            continue
                    weight = 1 + 3 * (p not in fed[(r, o)]) * max(0, 2 - len(fed[(r, o)]))
                    if edge_name(r, o) is None and level < 2:
                        weight += 2
                    candidates.append((o, weight))
                open_outputs = [c for c in candidates
                                if (r, c[0]) not in reserved or rng.random() >= exclusive]
                candidates = open_outputs or candidates
                width = rng.choices((1, 2, 3), weights=(55, 30, 15))[0]
                mask = 0
                while candidates and width:
                    o = rng.choices([c[0] for c in candidates], weights=[c[1] for c in candidates])[0]
                    candidates = [c for c in candidates if c[0] != o]
                    width -= 1
                    mask |= 1 << o
                    if edge_name(r, o) is None:
                        other, q = neighbour(r, o)
                        route[(other, tag)] = None
                        pending.append((other, q, level + 1))
                route[(r, tag)] = (p, mask, rng.choice(DEPTHS))
    return route, entries


def feeder(r, p):
    """Router and output that drive input p of router r, or None at an edge."""
    if edge_name(r, p) is not None:
        return None
    return neighbour(r, p)


def slot_placements():
    """Ways to place one tag at five routers, one for each input port, where
    an inner input is fed by a neighbour that takes the tag at another
    input, and following the feeders always ends at an edge."""
    placements = []
    for routers in itertools.permutations(range(NUM_ROUTERS), PORTS):
        port_at = {r: p for p, r in enumerate(routers)}
        fed = True
        for p, r in enumerate(routers):
            up = feeder(r, p)
            if up is not None and port_at.get(up[0], up[1]) == up[1]:
                fed = False
        for p, r in enumerate(routers):
            seen = set()
            while fed and feeder(r, p) is not None:
                fed = r not in seen
                seen.add(r)
                r = feeder(r, p)[0]
                p = port_at[r]
        if fed:
            placements.append(routers)
    return placements


def place_slots(rng, placements, known=frozenset(), per_input=SLOTS_PER_INPUT):
    """One placement for each tag, so that every input of every router takes
    exactly per_input tags. Placements that give an input a tag it has in
    none of the known (router, input, tag) are tried first. Returns the
    placements in tag order."""
    inputs = [(r, p) for r in range(NUM_ROUTERS) for p in range(PORTS)]
    taken = {key: 0 for key in inputs}
    chosen = []

    def unseen(routers):
        return sum((r, p, len(chosen)) not in known for p, r in enumerate(routers))

    # fitting holds the placements, each with its inputs as bits, that fit
    # the inputs still open
    def search(fitting):
        if len(chosen) == NUM_TAGS:
            return True
        options = {key: 0 for key in inputs}
        for routers, _ in fitting:
            for p, r in enumerate(routers):
                options[(r, p)] += 1
        open_inputs = [key for key in inputs if taken[key] < per_input]
        key = min(open_inputs, key=lambda k: (options[k], rng.random()))
        candidates = [routers for routers, _ in fitting if routers[key[1]] == key[0]]
        rng.shuffle(candidates)
        candidates.sort(key=unseen, reverse=True)
        for routers in candidates[:6]:
            closed = 0
            for p, r in enumerate(routers):
                taken[(r, p)] += 1
                if taken[(r, p)] == per_input:
                    closed |= 1 << (PORTS * r + p)
            chosen.append(routers)
            if search([(other, mask) for other, mask in fitting if not mask & closed]):
                return True
            chosen.pop()
            for p, r in enumerate(routers):
                taken[(r, p)] -= 1
        return False

    start = [(routers, sum(1 << (PORTS * r + p) for p, r in enumerate(routers))) for routers in placements]
    assert search(start), "no placement of the slots"
    return chosen


def slot_plan(rng, known=frozenset()):
    """Every input of every router takes two tags, and every tag is taken
    at one router on each of the five input ports. Each of these tags goes
    to all five outputs, its own port included, so that every output is
    contended whenever two inputs hold flits, and copies into a router that
    takes the tag at another input are refused there. The core input also
    takes every tag that its router has left, for the router's edge
    outputs."""
    route = {}
    entries = []
    for tag, routers in enumerate(place_slots(rng, slot_placements(), known)):
        for p, r in enumerate(routers):
            route[(r, tag)] = (p, (1 << PORTS) - 1, rng.choice(DEPTHS))
            if feeder(r, p) is None:
                entries.append((edge_name(r, p), tag, None))
    light = set()
    for r in range(NUM_ROUTERS):
        edges = sum(1 << o for o in edge_ports(r))
        for tag in range(NUM_TAGS):
            if (r, tag) not in route:
                route[(r, tag)] = (CORE, edges, rng.choice(DEPTHS))
                entries.append((edge_name(r, CORE), tag, None))
                light.add((edge_name(r, CORE), tag))
    return route, entries, plan_shortfalls(route), light


def slot_shortfalls(route):
    """Where a slot plan breaks its rules: an input without exactly two tags
    for all five outputs, a tag not taken once at each input port, or an
    inner input whose tag the neighbour does not send to it."""
    missing = []
    every = (1 << PORTS) - 1
    for r in range(NUM_ROUTERS):
        for p in range(PORTS):
            count = sum(1 for (q, t), (i, mask, _) in route.items() if q == r and i == p and mask == every)
            if count != SLOTS_PER_INPUT:
                missing.append(f"{router_name(r)} input {PORT_NAMES[p]}: {count} tags for every output")
    for tag in range(NUM_TAGS):
        for p in range(PORTS):
            places = [r for (r, t), (i, mask, _) in route.items() if t == tag and i == p and mask == every]
            if len(places) != 1:
                missing.append(f"tag {tag} at input {PORT_NAMES[p]} of {len(places)} routers")
    for (r, tag), (p, mask, _) in route.items():
        up = feeder(r, p)
        if mask == every and up is not None and (up[0], tag) not in route:
            missing.append(f"{router_name(r)} input {PORT_NAMES[p]}: tag {tag} not sent")
        elif mask == every and up is not None and not route[(up[0], tag)][1] >> up[1] & 1:
            missing.append(f"{router_name(r)} input {PORT_NAMES[p]}: tag {tag} not sent")
    return missing


def search_plan(rng):
    """Five tags at the core input of each router r, tag (o + 5r) mod 16
    for output o, so that the eight core inputs hold 40 different pairs of
    tag and output."""
    route = {}
    entries = []
    for r in range(NUM_ROUTERS):
        for o in range(PORTS):
            tag = (o + PORTS * r) % NUM_TAGS
            route[(r, tag)] = (CORE, 1 << o, rng.choice(DEPTHS))
            entries.append((edge_name(r, CORE), tag, None))
    return route, entries, search_shortfalls(route)


def search_shortfalls(route):
    """A router whose core input lacks a tag of its own for an output."""
    missing = []
    for r in range(NUM_ROUTERS):
        masks = [mask for (q, _), (p, mask, _) in route.items() if q == r and p == CORE]
        missing += [f"{router_name(r)} core input: no tag for {PORT_NAMES[o]}"
                    for o in range(PORTS) if (1 << o) not in masks]
    return missing


def upstream_loops(port_of, tag):
    """Routers whose chain of feeders for tag runs in a circle."""
    looped = set()
    for r in range(NUM_ROUTERS):
        seen = set()
        at = r
        while feeder(at, port_of[at][tag]) is not None:
            if at in seen:
                looped.add(r)
                break
            seen.add(at)
            at = feeder(at, port_of[at][tag])[0]
    return looped


def fanout_plan(rng, known=frozenset()):
    """Every router takes all tags, FANOUT_TAGS_PER_INPUT at each input,
    with every input's tags FANOUT_SPREAD or more apart. Starting from a
    random assignment, swaps of two tags between inputs of one router
    remove feeder loops first and then inputs that the known (router,
    input, tag) already hold."""
    port_of = assign_inputs(rng, known)
    route = {}
    entries = []
    every = (1 << PORTS) - 1
    for r in range(NUM_ROUTERS):
        for tag in range(NUM_TAGS):
            p = port_of[r][tag]
            route[(r, tag)] = (p, every, rng.choice(FANOUT_DEPTHS))
            if feeder(r, p) is None:
                entries.append((edge_name(r, p), tag, None))
    return route, entries, plan_shortfalls(route) + fanout_shortfalls(route)


def assign_inputs(rng, known=frozenset(), fixed=None, cut=None):
    """Input of every (router, tag), FANOUT_TAGS_PER_INPUT at each input. The
    fixed {(router, tag): input} stay where they are, and cut(port_of, tag)
    counts inner inputs of tag that their feeder would not serve."""
    fixed = fixed or {}
    port_of = []
    for r in range(NUM_ROUTERS):
        sizes = [FANOUT_TAGS_PER_INPUT[0]] * PORTS
        for p in rng.sample(range(PORTS), NUM_TAGS - sum(sizes)):
            sizes[p] += 1
        ports = [p for p in range(PORTS) for _ in range(sizes[p])]
        rng.shuffle(ports)
        for (q, tag), p in fixed.items():
            if q == r and ports[tag] != p:
                other = next(t for t in range(NUM_TAGS) if ports[t] == p and (r, t) not in fixed)
                ports[tag], ports[other] = p, ports[tag]
        port_of.append(ports)

    def cost(tag):
        return (100 * len(upstream_loops(port_of, tag))
                + (100 * cut(port_of, tag) if cut else 0)
                + sum((r, port_of[r][tag], tag) in known for r in range(NUM_ROUTERS)))

    def spread(r, p):
        tags = [t for t in range(NUM_TAGS) if port_of[r][t] == p]
        return max(tags) - min(tags)

    costs = [cost(tag) for tag in range(NUM_TAGS)]
    for _ in range(FANOUT_MOVES):
        r = rng.randrange(NUM_ROUTERS)
        a, b = rng.sample(range(NUM_TAGS), 2)
        pa, pb = port_of[r][a], port_of[r][b]
        if pa == pb or (r, a) in fixed or (r, b) in fixed:
            continue
        narrow = min(spread(r, pa), spread(r, pb))
        port_of[r][a], port_of[r][b] = pb, pa
        new_a, new_b = cost(a), cost(b)
        wide = min(spread(r, pa), spread(r, pb)) >= min(narrow, FANOUT_SPREAD)
        if wide and new_a + new_b <= costs[a] + costs[b]:
            costs[a], costs[b] = new_a, new_b
        else:
            port_of[r][a], port_of[r][b] = pa, pb
    return port_of


def fanout_misses(cluster):
    """Where a run falls short of FANOUT_TARGETS."""
    misses = []
    for router in cluster.routers:
        for kind in ("lose", "gain-matched"):
            if len(router.decisive[kind]) < FANOUT_TARGETS[kind]:
                misses.append(f"{router.name}: {len(router.decisive[kind])} {kind} terms")
        for p in range(PORTS):
            if len(router.turns[p]) < FANOUT_TARGETS["turns"]:
                misses.append(f"{router.name} input {PORT_NAMES[p]}: turns at {len(router.turns[p])} positions")
            if router.crowded_picks[p] < FANOUT_TARGETS["crowded picks"]:
                misses.append(f"{router.name} input {PORT_NAMES[p]}: {router.crowded_picks[p]} crowded picks")
        if len(router.countdowns) < FANOUT_TARGETS["countdowns"]:
            misses.append(f"{router.name}: {len(router.countdowns)} countdowns")
    return misses


def fanout_shortfalls(route):
    """Where a fanout plan breaks its rules: a router without every tag, an
    input with too few or too many or with tags too close together, a tag
    not sent to all five outputs, or a feeder loop."""
    missing = []
    every = (1 << PORTS) - 1
    port_of = [[None] * NUM_TAGS for _ in range(NUM_ROUTERS)]
    for (r, tag), (p, mask, _) in route.items():
        port_of[r][tag] = p
        if mask != every:
            missing.append(f"{router_name(r)} tag {tag}: not copied to every output")
    for r in range(NUM_ROUTERS):
        if None in port_of[r]:
            missing.append(f"{router_name(r)}: not every tag")
            continue
        for p in range(PORTS):
            tags = [t for t in range(NUM_TAGS) if port_of[r][t] == p]
            if not FANOUT_TAGS_PER_INPUT[0] <= len(tags) <= FANOUT_TAGS_PER_INPUT[-1]:
                missing.append(f"{router_name(r)} input {PORT_NAMES[p]}: {len(tags)} tags")
            elif tags[-1] - tags[0] < FANOUT_SPREAD:
                missing.append(f"{router_name(r)} input {PORT_NAMES[p]}: tags {tags[0]} to {tags[-1]} only")
    if not missing:
        for tag in range(NUM_TAGS):
            missing += [f"{router_name(r)} tag {tag}: feeder loop" for r in sorted(upstream_loops(port_of, tag))]
    return missing


def extras_plan(rng):
    """Every router takes all tags as in a fanout plan, and each tag goes to
    every output but one: the one in EXTRAS_FIXED, else one drawn among
    those that feed no neighbour."""
    fixed = {key: p for key, (p, _, _) in EXTRAS_FIXED.items()}

    def cut(port_of, tag):
        starved = 0
        for (r, t), (_, left_out, _) in EXTRAS_FIXED.items():
            if t == tag and edge_name(r, left_out) is None:
                other, q = neighbour(r, left_out)
                starved += port_of[other][tag] == q
        return starved

    port_of = assign_inputs(rng, fixed=fixed, cut=cut)

    def feeds(r, tag, o):
        if edge_name(r, o) is not None:
            return False
        other, q = neighbour(r, o)
        return port_of[other][tag] == q

    route = {}
    entries = []
    every = (1 << PORTS) - 1
    for r in range(NUM_ROUTERS):
        for tag in range(NUM_TAGS):
            p = port_of[r][tag]
            if (r, tag) in EXTRAS_FIXED:
                left_out = EXTRAS_FIXED[(r, tag)][1]
            else:
                left_out = rng.choice([o for o in range(PORTS) if not feeds(r, tag, o)])
            route[(r, tag)] = (p, every & ~(1 << left_out), rng.choice(FANOUT_DEPTHS))
            if feeder(r, p) is None:
                entries.append((edge_name(r, p), tag, None))
    return route, entries, plan_shortfalls(route) + extras_shortfalls(route)


def mesh_port(r):
    return NORTH if edge_name(r, NORTH) is not None else SOUTH


def countdown_plan():
    """Tag 1 at each router's mesh edge input and tag 2 at its core input,
    both to the mesh edge output."""
    route = {}
    entries = []
    first, second = COUNTDOWN_TAGS
    for r in range(NUM_ROUTERS):
        port = mesh_port(r)
        route[(r, first)] = (port, 1 << port, COUNTDOWN_DEPTH)
        route[(r, second)] = (CORE, 1 << port, COUNTDOWN_DEPTH)
        entries.append((edge_name(r, port), first, None))
        entries.append((edge_name(r, CORE), second, None))
    return route, entries, []


def countdown_misses(cluster):
    """Routers at which tag 1 never took its last credit in the cycle after
    a pick with two."""
    tag = COUNTDOWN_TAGS[0]
    return [f"{router.name}: tag {tag} never picked with its last credit after a pick with two"
            for r, router in enumerate(cluster.routers) if (mesh_port(r), tag) not in router.last_credit_picks]


def extras_shortfalls(route):
    """Where an extras plan breaks its rules: a router without every tag, an
    inner input that its feeder does not serve, or a feeder loop."""
    missing = []
    port_of = [[None] * NUM_TAGS for _ in range(NUM_ROUTERS)]
    for (r, tag), (p, mask, _) in route.items():
        port_of[r][tag] = p
        up = feeder(r, p)
        if up is not None and not route[(up[0], tag)][1] >> up[1] & 1:
            missing.append(f"{router_name(r)} input {PORT_NAMES[p]}: tag {tag} not sent")
    for r in range(NUM_ROUTERS):
        if None in port_of[r]:
            missing.append(f"{router_name(r)}: not every tag")
    if not missing:
        for tag in range(NUM_TAGS):
            missing += [f"{router_name(r)} tag {tag}: feeder loop" for r in sorted(upstream_loops(port_of, tag))]
    return missing


def extras_misses(cluster):
    """Where a run falls short: a router with fewer than EXTRAS_LOSE decisive
    lose terms, or a fixed term never decisive."""
    misses = []
    for router in cluster.routers:
        if len(router.decisive["lose"]) < EXTRAS_LOSE:
            misses.append(f"{router.name}: {len(router.decisive['lose'])} lose terms")
    for (r, tag), (p, matched, extra) in EXTRAS_FIXED.items():
        if (p, tag, matched, extra) not in cluster.routers[r].decisive["lose"]:
            misses.append(f"{router_name(r)} input {PORT_NAMES[p]} tag {tag}: no lose term with "
                          f"{PORT_NAMES[matched]} matched and {PORT_NAMES[extra]} extra")
    return misses


def choose_plan(rng, tries=400):
    """The first plan without shortfalls, else the one with the fewest."""
    best = None
    for _ in range(tries):
        route, entries = build_plan(rng)
        missing = plan_shortfalls(route)
        if best is None or len(missing) < len(best[2]):
            best = (route, entries, missing)
        if not missing:
            break
    return best


def refuses_copy(route, r, tag, o):
    """Whether the router behind inner output o refuses tag's copies
    (it takes the tag at another input, or not at all)."""
    other, q = neighbour(r, o)
    return (other, tag) not in route or route[(other, tag)][0] != q


def counter_value(route, edge_credit, r, o, tag):
    """What the plan writes to CREDIT[o][tag] of router r: the sink's credit
    at an edge, the next router's depth inside, the most for refused copies."""
    name = edge_name(r, o)
    if name is not None:
        return edge_credit[(name, tag)]
    if refuses_copy(route, r, tag, o):
        return REFUSED_CREDIT
    return route[(neighbour(r, o)[0], tag)][2]


def credit_address(r, o, tag):
    return 0x1000 * (r + 1) + 0x400 + 0x80 * o + 4 * tag


def apb_writes(route, edge_credit, edges=True):
    writes = []
    for (r, tag), (p, mask, depth) in sorted(route.items()):
        writes.append((0x1000 * (r + 1) + 4 * tag, depth << 16 | mask << 8 | p))
    for (r, tag), (p, mask, depth) in sorted(route.items()):
        for o in range(PORTS):
            if not mask >> o & 1 or (not edges and edge_name(r, o) is not None):
                continue
            value = counter_value(route, edge_credit, r, o, tag)
            writes.append((credit_address(r, o, tag), value))
    writes.append((0x0000, 1))
    return writes


class Neighbour:
    """The far side of one edge link: a sender with its own counters and a
    receiver returning a credit per flit after a delay, with stalls."""

    def __init__(self, rng, name):
        self.rng = rng
        self.name = name
        self.credit = {}
        self.ceiling = {}
        self.budget = {}
        self.pointer = 0
        self.idle = rng.choice((0.0, 0.1, 0.3, 0.5))
        self.idle_choices = (0.0, 0.0, 0.1, 0.3, 0.6)
        self.delay = rng.randrange(1, 7)
        self.returns = deque()
        self.stalls = []

    def stalled(self, cycle):
        return any(first <= cycle < last for first, last in self.stalls)

    def send(self, cycle):
        if cycle % 400 == 0:
            self.idle = self.rng.choice(self.idle_choices)
        if self.rng.random() < self.idle:
            return None
        tags = sorted(self.budget)
        for step in range(len(tags)):
            tag = tags[(self.pointer + 1 + step) % len(tags)]
            if self.budget[tag] > 0 and self.credit[tag] > 0:
                self.pointer = tags.index(tag)
                self.budget[tag] -= 1
                self.credit[tag] -= 1
                return Flit(self.rng.randrange(2), tag, self.rng.getrandbits(32))
        return None

    def receive(self, cycle, flit):
        if flit is not None:
            self.returns.append((cycle + self.delay, flit.tag))

    def return_credit(self, cycle):
        if self.returns and self.returns[0][0] <= cycle and not self.stalled(cycle):
            return self.returns.popleft()[1]
        return None

    def take_credit(self, tag):
        if tag is None:
            return
        if self.credit[tag] >= self.ceiling[tag]:
            raise AssertionError(f"{self.name}: credit for tag {tag} above the queue's depth")
        self.credit[tag] += 1

    def quiet(self):
        return (not self.returns and all(self.credit[t] == self.ceiling[t] for t in self.credit)
                and all(b == 0 for b in self.budget.values()))


def full_drop_follows(cluster, name, flit, rx, credit):
    """Whether a flit sent now without credit is dropped as a full drop,
    tried on copies of the cluster."""
    r, _ = cluster.edges[name]
    drops = []
    # Another link's flit can be dropped by the same router in the same
    # cycle, so the count is compared with a copy that does not get the flit.
    for sent in (rx, dict(rx, **{name: flit})):
        trial = copy.deepcopy(cluster)
        trial.step_edges(sent, credit)
        trial.step_edges({}, {})
        drops.append(trial.routers[r].drop_count)
    return drops[1] == drops[0] + 1


def run(seed, flits_per_tag=180, overruns=100, bad_tags=80, span=3000, limit=30000, every_counter=False,
        slots=False, known=frozenset(), search=False, fanout=False, extras=False, countdown=False):
    rng = random.Random(seed)
    if slots:
        route, entries, missing, light = slot_plan(rng, known)
    elif countdown:
        route, entries, missing = countdown_plan()
        light = set()
    elif extras:
        route, entries, missing = extras_plan(rng)
        light = set()
    elif fanout:
        route, entries, missing = fanout_plan(rng, known)
        light = set()
    else:
        route, entries, missing = search_plan(rng) if search else choose_plan(rng)
        light = set()
    edge_credit = {}
    for (r, tag), (p, mask, depth) in route.items():
        for o in range(PORTS):
            if mask >> o & 1 and edge_name(r, o) is not None:
                edge_credit[(edge_name(r, o), tag)] = rng.choice(FANOUT_DEPTHS if fanout or extras
                                                                 else (2, 3, 4, 6, 8, 10))
                if countdown:
                    edge_credit[(edge_name(r, o), tag)] = COUNTDOWN_CREDIT
    if not fanout and not extras and not countdown:
        edge_credit.update(EDGE_CREDIT_HIGH)
        edge_credit.update(EDGE_CREDIT_LOW)

    # Edge counters that the plan leaves at 0 for the receivers to fill
    unwritten = slots or fanout or extras or countdown

    refusing_tags = {tag for (r, tag), (p, mask, depth) in route.items()
                     for o in range(PORTS) if mask >> o & 1 and edge_name(r, o) is None
                     and refuses_copy(route, r, tag, o)}
    cluster = Cluster(num_tags=NUM_TAGS, phase=START_PHASE)
    for (r, tag), (p, mask, depth) in sorted(route.items()):
        assert cluster.set_route(r, tag, p, mask, depth)
    neighbours = {name: Neighbour(rng, name) for name in LINKS}
    if search or countdown:
        for side in neighbours.values():
            side.idle_choices = (0.0,)
    if countdown:
        for r in range(NUM_ROUTERS):
            neighbours[edge_name(r, CORE)].idle_choices = (COUNTDOWN_IDLE,)
    for (r, tag), (p, mask, depth) in sorted(route.items()):
        for o in range(PORTS):
            if mask >> o & 1 and not (unwritten and edge_name(r, o) is not None):
                assert cluster.set_credit(r, o, tag, counter_value(route, edge_credit, r, o, tag))

    # The slot and fanout plans leave their edge counters at 0 and have the
    # receivers return their credits at the start, one a cycle on each link.
    if unwritten:
        for name in LINKS:
            r, o = cluster.edges[name]
            owed = {tag: edge_credit[(name, tag)] for tag in range(NUM_TAGS)
                    if (r, tag) in route and route[(r, tag)][1] >> o & 1}
            for k in range(max(owed.values(), default=0)):
                neighbours[name].returns.extend((0, tag) for tag, value in owed.items() if k < value)
    for name, tag, paired in entries:
        r, p = cluster.edges[name]
        depth = route[(r, tag)][2]
        neighbours[name].credit[tag] = depth
        neighbours[name].ceiling[tag] = depth
        neighbours[name].budget[tag] = 0 if paired is not None else flits_per_tag + rng.randrange(flits_per_tag)
        if tag in refusing_tags:
            neighbours[name].budget[tag] = min(neighbours[name].budget[tag], REFUSED_TREE_FLITS)
        if (name, tag) in light:
            neighbours[name].budget[tag] = LIGHT_FLITS + rng.randrange(LIGHT_FLITS)

    # the two multicast tags of each router's pair are sent in bursts, both in the same cycles
    bursts = {}
    for r in range(NUM_ROUTERS):
        pair = [(name, tag) for name, tag, paired in entries if paired == r]
        if len(pair) == 2:
            for first in range(rng.randrange(10, 40), span, rng.randrange(35, 60)):
                for k in range(rng.randrange(1, 4)):
                    bursts.setdefault(first + k, []).append(pair)
    for side in neighbours.values():
        for _ in range(rng.randrange(2, 5)):
            first = rng.randrange(50, span)
            side.stalls.append((first, first + rng.randrange(20, 120)))
    assert cluster.enable()

    # tags each edge port does not accept, for tag drops
    refused = {}
    for name, (r, p) in cluster.edges.items():
        refused[name] = [t for t in range(32) if t >= NUM_TAGS or route.get((r, t), (None,))[0] != p]
    bad_cycles = sorted(rng.sample(range(20, span), bad_tags))
    overrun_left = overruns
    overrun_count = {}

    stimulus, expected = [], []
    cycle = 0
    while True:
        pins = cluster.edge_outputs()
        rx, credit = {}, {}
        for name in LINKS:
            side = neighbours[name]
            flit, _, returned = pins[name]
            side.receive(cycle, flit)
            side.take_credit(returned)
            credit[name] = side.return_credit(cycle)
            rx[name] = side.send(cycle)
        for pair in bursts.pop(cycle, []):
            if all(neighbours[name].credit[tag] > 0 for name, tag in pair):
                for name, tag in pair:
                    if rx[name] is not None:
                        neighbours[name].budget[rx[name].tag] += 1
                        neighbours[name].credit[rx[name].tag] += 1
                    neighbours[name].credit[tag] -= 1
                    rx[name] = Flit(rng.randrange(2), tag, rng.getrandbits(32))
            else:
                bursts.setdefault(cycle + 1, []).append(pair)

        # a few flits outside the rules on idle links
        if bad_cycles and cycle >= bad_cycles[0]:
            name = rng.choice(LINKS)
            if rx[name] is None:
                rx[name] = Flit(rng.randrange(2), rng.choice(refused[name]), rng.getrandbits(32))
                bad_cycles.pop(0)
        if overrun_left and cycle % 7 == 3:
            choices = [(name, tag) for name in LINKS if rx[name] is None
                       for tag, value in neighbours[name].credit.items()
                       if value == 0 and neighbours[name].budget[tag] > 0]
            if choices:
                fewest = min(overrun_count.get(c, 0) for c in choices)
                name, tag = rng.choice([c for c in choices if overrun_count.get(c, 0) == fewest])
                flit = Flit(rng.randrange(2), tag, rng.getrandbits(32))
                overrun_count[(name, tag)] = overrun_count.get((name, tag), 0) + 1
                if full_drop_follows(cluster, name, flit, rx, credit):
                    rx[name] = flit
                    overrun_left -= 1

        stimulus.append({name: (rx[name], credit[name]) for name in LINKS})
        expected.append(pins)
        cluster.step_edges(rx, credit)
        cycle += 1
        if (cycle > 20 and not bursts and cluster.empty()
                and all(side.quiet() for side in neighbours.values())):
            break
        if cycle >= limit:
            raise AssertionError(f"traffic still running after {limit} cycles")

    # trailing cycles in which nothing may move
    for _ in range(8):
        stimulus.append({})
        expected.append(cluster.edge_outputs())
        cluster.step_edges({}, {})

    if every_counter:
        counters = [(r, o, tag) for r in range(NUM_ROUTERS) for o in range(PORTS) for tag in range(NUM_TAGS)]
    elif unwritten:
        counters = []
    else:
        counters = [(r, o, tag) for (r, tag), (p, mask, depth) in sorted(route.items()) for o in range(PORTS)
                    if mask >> o & 1 and counter_value(route, edge_credit, r, o, tag) > HIGH_COUNTER]
    checks = [(credit_address(r, o, tag), cluster.routers[r].credit[o][tag]) for r, o, tag in counters]
    for r, router in enumerate(cluster.routers):
        checks.append((0x1000 * (r + 1) + 0x804, router.errors_register()))
    checks.append((0x0004, 0x00000001 | sum(1 << (8 + r) for r, router in enumerate(cluster.routers)
                                            if router.errors)))
    return {
        "route": route, "entries": entries, "cluster": cluster,
        "writes": apb_writes(route, edge_credit, edges=not unwritten), "checks": checks,
        "stimulus": stimulus, "expected": expected,
        "overruns": overruns - overrun_left, "missing": missing,
    }


# One line per cycle and edge link with a flit or a credit on it. Fields
# are nibble-aligned so that the files read by eye: cycle, link, credit
# valid, credit tag, flit valid and the 38 flit bits. A link that is missing
# from a cycle is idle, and its tx data pins keep the last flit sent.
def word(cycle, link, credit_tag, flit):
    credit_valid = credit_tag is not None
    valid = flit is not None
    data = (flit.control << 37 | flit.tag << 32 | flit.payload) if valid else 0
    return (f"{cycle:04x}_{link:02x}_{int(credit_valid):x}_{credit_tag or 0:02x}"
            f"_{int(valid):x}_{data:010x}")


def header(what):
    return f"// {what}, generated by '{COMMAND}' (model/trace.py); do not edit\n"


def write_files(result, out, seed, prefix="trace"):
    out.mkdir(parents=True, exist_ok=True)
    with open(out / f"{prefix}_config.hex", "w") as f:
        f.write(header(f"Trace run, seed {seed}: APB writes (op 1), reads checked after the trace (op 2), "
                       f"start phase (op 3) and cycles (op 4) as {{op[3:0], address[15:0], data[31:0]}}"))
        for address, data in result["writes"]:
            f.write(f"{OP_WRITE:x}_{address:04x}_{data:08x}\n")
        for address, data in result["checks"]:
            f.write(f"{OP_CHECK:x}_{address:04x}_{data:08x}\n")
        f.write(f"{OP_PHASE:x}_0000_{START_PHASE:08x}\n")
        f.write(f"{OP_LENGTH:x}_0000_{len(result['stimulus']):08x}\n")
    with open(out / f"{prefix}_stimulus.hex", "w") as f:
        f.write(header(f"Trace run, seed {seed}: rx flits and tx credit returns at the edge links"))
        for cycle, links in enumerate(result["stimulus"]):
            for link, name in enumerate(LINKS):
                flit, credit = links.get(name, (None, None))
                if flit is not None or credit is not None:
                    f.write(word(cycle, link, credit, flit) + "\n")
    write_expected(result, out / f"{prefix}_expected.hex", seed)


def write_expected(result, path, seed, skew=None):
    """skew=(cycle, link) moves the first flit at or after that cycle on
    that link one cycle later, to give a wrong trace."""
    lines = []
    for cycle, pins in enumerate(result["expected"]):
        for link, name in enumerate(LINKS):
            flit, _, returned = pins[name]
            if flit is not None or returned is not None:
                lines.append([cycle, link, returned, flit])
    what = f"Trace run, seed {seed}: tx flits and rx credit returns at the edge links"
    if skew is not None:
        first, link = skew
        entry = next(e for e in lines if e[0] >= first and e[1] == link and e[3] is not None)
        entry[0] += 1
        what = f"Deliberately wrong trace: the {LINKS[link]} flit of cycle {entry[0] - 1} a cycle late"
        lines.sort(key=lambda e: (e[0], e[1]))
    with open(path, "w") as f:
        f.write(header(what))
        for cycle, link, returned, flit in lines:
            f.write(word(cycle, link, returned, flit) + "\n")


def summary(result):
    cluster = result["cluster"]
    lines = [f"{len(result['stimulus'])} cycles, {len(result['writes'])} APB writes, "
             f"{len(result['entries'])} route trees, {result['overruns']} overruns, "
             f"plan lacks: {', '.join(result['missing']) or 'nothing'}"]
    for r, router in enumerate(cluster.routers):
        inputs = sorted({p for (q, t), (p, _, _) in result["route"].items() if q == r})
        tags = sorted({t for (q, t) in result["route"] if q == r})
        lines.append(
            f"{router_name(r)}: {len(tags)} tags, inputs {','.join(PORT_NAMES[p] for p in inputs)}, "
            f"grant {router.decisions['grant']} cover {router.decisions['cover']} "
            f"wavefront {router.decisions['wavefront']}, contended "
            f"{'/'.join(str(c) for c in router.contended)}, extra sends {router.extra_sends}, "
            f"credit stalls {router.credit_stalls}, full {router.full_cycles}, drops {router.drop_count}, "
            f"decisive {'/'.join(str(len(router.decisive[kind])) for kind in DECISIVE_KINDS)}, "
            f"turns {'/'.join(str(len(turns)) for turns in router.turns)}, "
            f"crowded picks {'/'.join(str(count) for count in router.crowded_picks)}, "
            f"countdowns {len(router.countdowns)}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, nargs="*", help="seeds in place of the plans' own")
    parser.add_argument("--out", type=Path, default=Path("tb/vectors"))
    parser.add_argument("--wrong", type=Path, help="folder for a deliberately wrong expected trace of the first plan")
    args = parser.parse_args(argv)
    plans = PLANS if not args.seed else tuple(zip((p for p, _ in PLANS), args.seed))
    for index, (prefix, seed) in enumerate(plans):
        result = run_plan(prefix, seed)
        write_files(result, args.out, seed, prefix)
        if args.wrong is not None and index == 0:
            args.wrong.mkdir(parents=True, exist_ok=True)
            write_expected(result, args.wrong / "trace_expected.hex", seed, skew=(200, LINKS.index("mesh_e0")))
        print(f"{prefix}, seed {seed}: " + summary(result))
        if prefix in FANOUT_PLANS:
            print(f"{prefix} targets missed: {', '.join(fanout_misses(result['cluster'])) or 'none'}")
        if prefix == COUNTDOWN_PLAN:
            print(f"{prefix} targets missed: {', '.join(countdown_misses(result['cluster'])) or 'none'}")
        if prefix == EXTRAS_PLAN:
            misses = extras_misses(result["cluster"])
            print(f"{prefix} targets missed: {', '.join(misses) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
