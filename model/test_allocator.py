import random
from functools import partial

import pytest

from .allocator import (ARMED_SPAN, COVER, GRANT, HOLD_CYCLES, PASS, PERMUTATIONS, PORTS, SEARCH_LENGTH,
                        START_PERIOD, WAVEFRONT, Allocator, contended_outputs, is_maximal, wavefront)

RELEASE_1_5 = {"grant_step": False, "pass_step": True, "holder_contention": False, "armed_span": 1}
RELEASE_1_6 = {"armed_cycle": False, "holder_contention": False, "armed_span": 1}
RELEASE_1_7 = {"holder_contention": False, "armed_span": 1}


def random_requests(rng, density):
    return [[rng.random() < density for _ in range(PORTS)] for _ in range(PORTS)]


def random_feeders(rng, request, density):
    """Every requester feeds its output; a withheld request adds a feeder."""
    return [[request[i][o] or rng.random() < density for o in range(PORTS)] for i in range(PORTS)]


def random_held(rng):
    """A registered match: distinct outputs, some inputs unmatched."""
    outputs = list(range(PORTS))
    rng.shuffle(outputs)
    return [o if rng.random() < 0.7 else None for o in outputs]


def covers(request, perm, outputs):
    return all(request[perm.index(o)][o] for o in outputs)


def passes(perm, outputs, held):
    return not any(held[i] == perm[i] and perm[i] in outputs for i in range(PORTS))


def keeps(perm, bound):
    return all(perm[i] == o for i, o in bound.items())


def first_cover(request, start, outputs, held=None, bound=None):
    """Index of the first covering permutation from start, or None. With
    held, the permutation must also pass every output in outputs on, and
    with bound it must give every bound input its output."""
    for step in range(SEARCH_LENGTH):
        k = (start + step) % SEARCH_LENGTH
        perm = PERMUTATIONS[k]
        if held is not None and not passes(perm, outputs, held):
            continue
        if bound is not None and not keeps(perm, bound):
            continue
        if covers(request, perm, outputs):
            return k
    return None


class Pointers:
    """The grant, accept and priority pointers, the hold count, the turn
    and the registered feeders, kept apart from the allocator's own.
    armed_span=1 gives the release 1.7 armed cycle."""

    def __init__(self, armed_span=ARMED_SPAN):
        self.grant = [0] * PORTS
        self.accept = [0] * PORTS
        self.priority = 0
        self.held = 0
        self.picked = None
        self.fed = [[False] * PORTS for _ in range(PORTS)]
        self.armed_span = armed_span
        self.turn = 0
        self.quiet = 0
        self.stood = False
        self.contended = []

    def grants(self, request, fed):
        """Accepted, waiting and bound grants {input: output} of this cycle,
        granted to the last cycle's feeders. A waiting grant is requested.
        In an armed cycle only the grant of the first input from the
        priority pointer that holds one can bind, and in the later cycles of
        a turn only that of the input the priority pointer stays on."""
        granted = [[] for _ in range(PORTS)]
        for o in range(PORTS):
            order = sorted(range(PORTS), key=lambda i: (i - self.grant[o]) % PORTS)
            feeders = [i for i in order if self.fed[i][o]]
            if feeders:
                granted[feeders[0]].append(o)
        accepted = {}
        for i in range(PORTS):
            if granted[i]:
                accepted[i] = min(granted[i], key=lambda o: (o - self.accept[i]) % PORTS)

        # A cycle counts as changed when the feeders or the contended
        # outputs differ from the last cycle's, or when a request is
        # withheld, since the requests are the feeders otherwise
        fed = [[bool(x) for x in row] for row in fed]
        contended = contended_outputs(request, fed)
        withheld = any(fed[i][o] and not request[i][o] for i in range(PORTS) for o in range(PORTS))
        changed = withheld or fed != self.fed or contended != self.contended
        self.stood = not changed and self.quiet >= self.armed_span - 1
        self.quiet = 0 if changed else min(self.quiet + 1, self.armed_span)
        self.fed = fed
        self.contended = contended

        self.picked = None
        if self.turn:
            self.picked = self.priority
        elif self.held == HOLD_CYCLES and accepted:
            self.picked = min(accepted, key=lambda i: (i - self.priority) % PORTS)
        waiting = {i: o for i, o in accepted.items() if request[i][o]}
        bound = {i: o for i, o in waiting.items() if self.picked in (None, i)}
        return accepted, waiting, bound

    def goes_on(self, bound, step):
        """Whether the turn of the picked input goes on into the next cycle."""
        if (bound and step == GRANT) or self.turn + 1 >= self.armed_span:
            return False
        return self.turn > 0 or not self.stood

    def move(self, accepted, waiting, bound, step):
        """Moves the pointers past every accepted grant but the held ones,
        and returns the inputs whose grants are held."""
        if self.picked is not None and self.goes_on(bound, step):
            self.turn += 1
            self.priority = self.picked
            kept = set(waiting) | {self.picked}
        elif self.picked is not None:
            self.turn = 0
            self.priority = (self.picked + 1) % PORTS
            self.held = 0
            kept = set(waiting) - {self.picked}
        elif bound and step != GRANT and self.held < HOLD_CYCLES:
            self.held += 1
            kept = set(bound)
        else:
            self.held = 0
            kept = set()
        for i, o in accepted.items():
            if i not in kept:
                self.grant[o] = (i + 1) % PORTS
                self.accept[i] = (o + 1) % PORTS
        return kept


def diagonal_match(request, turn, single_owner=True):
    """The wavefront: diagonal d offers input i the output (i - turn + d)
    mod 5, and an unmatched output goes to its first requester from the
    turn (to every requester without single_owner)."""
    match = [None] * PORTS
    for diagonal in range(PORTS):
        for i in range(PORTS):
            o = (i - turn + diagonal) % PORTS
            if request[i][o] and match[i] is None and o not in match:
                match[i] = o
    extras = [set() for _ in range(PORTS)]
    for o in range(PORTS):
        owners = [(turn + k) % PORTS for k in range(PORTS) if request[(turn + k) % PORTS][o]]
        if owners and o not in match:
            for i in owners if not single_owner else owners[:1]:
                extras[i].add(o)
    return match, extras


def check_extras(request, match, extras):
    outputs = {o for o in match if o is not None}
    for o in range(PORTS):
        owners = {i for i in range(PORTS) if o in extras[i]}
        assert len(owners) <= 1, f"output {o} is an extra of inputs {owners}"
        assert not owners or o not in outputs
        assert all(request[i][o] for i in owners)


def check_against_reference(allocator, density, single_owner=True, cycles=3000, armed_span=ARMED_SPAN):
    """Runs random requests through the allocator and checks every match
    and every pointer against the reference, whose turns last up to
    armed_span cycles. Returns the steps taken and the counts of the
    pointer events seen."""
    rng = random.Random(7)
    pointers = Pointers(armed_span)
    steps = {GRANT: 0, COVER: 0, WAVEFRONT: 0}
    events = {"hold": 0, "unbound": 0, "armed kept": 0, "armed not kept": 0, "armed withheld": 0,
              "armed holds another": 0, "armed moves an unrequested other": 0}
    if armed_span > 1:
        events.update({"turn goes on": 0, "turn kept after its first cycle": 0, "turn ends at its span": 0})
    for phase in range(cycles):
        # requests often stay for a few cycles, so that holds run to an
        # armed cycle
        if phase == 0 or rng.random() < 0.5:
            request = random_requests(rng, density)
            fed = random_feeders(rng, request, density / 2)
        match, extras, step = allocator.match(request, phase, fed, random_held(rng))
        steps[step] += 1

        outputs = [o for o in match if o is not None]
        assert len(outputs) == len(set(outputs))
        assert all(o is None or request[i][o] for i, o in enumerate(match))
        assert is_maximal(request, match), phase
        check_extras(request, match, extras)

        # grants, and the input picked in an armed cycle or a turn
        accepted, waiting, bound = pointers.grants(request, fed)
        assert allocator.armed_input == pointers.picked, phase
        assert allocator.waiting == waiting and allocator.bound == bound, phase

        # the bound grants stay whenever a cover keeps them all, and the
        # contended outputs are covered whenever a permutation covers them
        contended = contended_outputs(request, fed)
        covered = first_cover(request, 0, contended) is not None
        if first_cover(request, 0, contended, bound=bound) is not None:
            assert all(match[i] == o for i, o in bound.items()), (phase, bound, match)
            expected = GRANT
        elif covered:
            expected = COVER
        else:
            expected = WAVEFRONT
            assert (match, extras) == diagonal_match(request, phase % PORTS, single_owner), phase
        assert step == expected, (phase, bound, match)
        if covered:
            assert set(contended) <= set(outputs), phase

        # pointers
        turn = pointers.turn
        kept = pointers.move(accepted, waiting, bound, expected)
        assert allocator.held == pointers.held, phase
        assert allocator.grant_pointer == pointers.grant and allocator.accept_pointer == pointers.accept, phase
        assert allocator.priority_pointer == pointers.priority, phase

        picked = pointers.picked
        if picked is None:
            events["hold"] += bool(kept)
        elif picked not in waiting:
            events["armed withheld"] += 1
        else:
            events["armed kept" if expected == GRANT else "armed not kept"] += 1
        if picked is not None:
            events["armed holds another"] += bool(kept - {picked})
            events["armed moves an unrequested other"] += any(i != picked for i in accepted if i not in waiting)
        if picked is not None and armed_span > 1:
            events["turn goes on"] += pointers.turn > turn
            events["turn kept after its first cycle"] += turn > 0 and picked in bound and expected == GRANT
            events["turn ends at its span"] += turn == armed_span - 1
        events["unbound"] += len(accepted) - len(waiting)
    return steps, events


@pytest.mark.parametrize("density", [0.2, 0.4, 0.7])
def test_match_is_maximal_and_covers(density, router_options):
    single_owner = router_options.get("single_owner", True)
    steps, events = check_against_reference(Allocator(single_owner=single_owner), density, single_owner)
    assert min(steps.values()) > 0, steps
    # at density 0.7 some cover keeps the turn's grant within 12 cycles
    # every time, so no turn runs to its span there
    if density > 0.5:
        assert events.pop("turn ends at its span") == 0, events
    assert min(events.values()) > 0, events


@pytest.mark.parametrize("density", [0.2, 0.4, 0.7])
def test_match_is_maximal_and_covers_under_release_1_7(density):
    steps, events = check_against_reference(Allocator(**RELEASE_1_7), density, armed_span=1)
    assert min(steps.values()) > 0, steps
    assert min(events.values()) > 0, events


# Faults in the armed cycle and the turn that the reference must catch

class FixedPriorityPointer(Allocator):
    def move_pointers(self, accepted, bound, step):
        priority = self.priority_pointer
        super().move_pointers(accepted, bound, step)
        self.priority_pointer = priority


class ArmedCycleMovesEveryGrant(Allocator):
    def move_pointers(self, accepted, bound, step):
        waiting = self.waiting
        self.waiting = {}
        super().move_pointers(accepted, bound, step)
        self.waiting = waiting


class ArmedCycleHoldsThePickedGrant(Allocator):
    def move_pointers(self, accepted, bound, step):
        picked = self.armed_input
        output = self.waiting.get(picked)
        if output is not None:
            pointers = self.grant_pointer[output], self.accept_pointer[picked]
        super().move_pointers(accepted, bound, step)
        if output is not None:
            self.grant_pointer[output], self.accept_pointer[picked] = pointers


class LowestInputPicked(Allocator):
    def match(self, request, phase, fed=None, held=None):
        priority = self.priority_pointer
        self.priority_pointer = 0
        result = super().match(request, phase, fed, held)
        if self.armed_input is None:
            self.priority_pointer = priority
        return result


class TurnMovesThePriorityPointer(Allocator):
    def move_pointers(self, accepted, bound, step):
        super().move_pointers(accepted, bound, step)
        if self.episode_age > 0:
            self.priority_pointer = (self.armed_input + 1) % PORTS


class TurnMovesTheArmedGrant(Allocator):
    def move_pointers(self, accepted, bound, step):
        super().move_pointers(accepted, bound, step)
        output = accepted.get(self.armed_input)
        if self.episode_age > 0 and output is not None:
            self.grant_pointer[output] = (self.armed_input + 1) % PORTS
            self.accept_pointer[self.armed_input] = (output + 1) % PORTS


FAULTS = {
    "fixed priority pointer": FixedPriorityPointer,
    "armed cycle moves every grant": ArmedCycleMovesEveryGrant,
    "armed cycle holds the picked grant": ArmedCycleHoldsThePickedGrant,
    "lowest input picked": LowestInputPicked,
    "turn never goes on": partial(Allocator, armed_span=1),
    "turn of half the span": partial(Allocator, armed_span=ARMED_SPAN // 2),
    "turn moves the priority pointer": TurnMovesThePriorityPointer,
    "turn moves the armed grant": TurnMovesTheArmedGrant,
}


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_reference_catches_a_faulty_armed_cycle(fault):
    with pytest.raises(AssertionError):
        check_against_reference(FAULTS[fault](), 0.4)


def test_release_1_5_pass_step_moves_contended_outputs_on():
    rng = random.Random(7)
    allocator = Allocator(**RELEASE_1_5)
    steps = {PASS: 0, COVER: 0, WAVEFRONT: 0}
    for phase in range(3000):
        request = random_requests(rng, 0.4)
        fed = random_feeders(rng, request, 0.2)
        held = random_held(rng)
        match, _, step = allocator.match(request, phase, fed, held)
        steps[step] += 1
        assert allocator.bound == {} and allocator.held == 0

        contended = contended_outputs(request, fed)
        if first_cover(request, 0, contended, held) is not None:
            assert step == PASS
            assert not any(match[i] == held[i] and held[i] in contended for i in range(PORTS))
        else:
            assert step != PASS
    assert min(steps.values()) > 0, steps


@pytest.mark.parametrize("rule", ["grant", "release-1.5"])
def test_match_takes_the_first_cover_from_the_phase(rule):
    # the permutation's requested pairs stay in the match, and only inputs
    # it leaves without a requested output are completed
    rng = random.Random(11)
    allocator = Allocator() if rule == "grant" else Allocator(**RELEASE_1_5)
    pointers = Pointers()
    for phase in range(2400):
        request = random_requests(rng, 0.4)
        fed = random_feeders(rng, request, 0.2)
        held = random_held(rng)
        match, _, step = allocator.match(request, phase, fed, held)
        bound = {}
        if rule == "grant":
            accepted, waiting, bound = pointers.grants(request, fed)
            pointers.move(accepted, waiting, bound, step)
        if step == WAVEFRONT:
            continue
        contended = contended_outputs(request, fed)
        start = phase % START_PERIOD
        k = first_cover(request, start, contended, held if step == PASS else None,
                        bound if step == GRANT else None)
        perm = PERMUTATIONS[k]
        for i in range(PORTS):
            if request[i][perm[i]]:
                assert match[i] == perm[i], (phase, i)
            elif match[i] is not None:
                others = [j for j in range(PORTS) if j != i and request[j][match[i]]]
                assert not others and match[i] not in contended, (phase, i)


def test_contended_counts_withheld_requests():
    # W requests E, N holds a tag for E whose request is withheld
    request = [[False] * PORTS for _ in range(PORTS)]
    fed = [[False] * PORTS for _ in range(PORTS)]
    request[3][2] = fed[3][2] = fed[0][2] = True
    assert contended_outputs(request, fed) == [2]
    assert contended_outputs(request) == []

    # fed by two inputs but requested by none
    request[3][2] = False
    assert contended_outputs(request, fed) == []


def test_wavefront_is_maximal():
    rng = random.Random(3)
    for pointer in range(PORTS):
        for _ in range(500):
            request = random_requests(rng, 0.5)
            assert is_maximal(request, wavefront(request, pointer))


def test_three_output_pattern_has_a_cover():
    # N {W, core}, S {E, core}, core {W, E}
    request = [[False] * PORTS for _ in range(PORTS)]
    for i, o in ((0, 3), (0, 4), (1, 2), (1, 4), (4, 3), (4, 2)):
        request[i][o] = True
    match, _, _ = Allocator().match(request, 0)
    assert sorted(o for o in match if o is not None) == [2, 3, 4]


def test_search_starts_at_the_phase():
    # every input requests every output, so every permutation covers and
    # every output is contended. In the first cycle after reset no feeders
    # are registered and nothing is bound, so the grant step takes the
    # permutation at the start (phase mod 119), as the cover step does. With
    # every input registered as a feeder and N's accept pointer at the
    # output that the start gives N, N's bound pair agrees with the start.
    # The pass step of release 1.5 takes the first from there that moves
    # every input to another output.
    request = [[True] * PORTS for _ in range(PORTS)]
    for phase in (0, 1, 23, 24, 118, 119, 120, 247, 599):
        start = phase % START_PERIOD
        match, extras, step = Allocator(grant_step=False).match(request, phase)
        assert step == COVER and tuple(match) == PERMUTATIONS[start]
        assert not any(extras)

        match, extras, step = Allocator().match(request, phase)
        assert step == GRANT and tuple(match) == PERMUTATIONS[start]
        assert not any(extras)

        allocator = Allocator()
        allocator.fed_before = [row[:] for row in request]
        allocator.accept_pointer[0] = PERMUTATIONS[start][0]
        match, _, step = allocator.match(request, phase)
        assert allocator.bound == {0: PERMUTATIONS[start][0]}
        assert step == GRANT and tuple(match) == PERMUTATIONS[start]

        # from reset pointers N is bound to N, so the search runs on to block 0
        allocator = Allocator()
        allocator.fed_before = [row[:] for row in request]
        match, _, step = allocator.match(request, phase)
        expected = next(PERMUTATIONS[(start + k) % 120] for k in range(120)
                        if PERMUTATIONS[(start + k) % 120][0] == 0)
        assert step == GRANT and tuple(match) == expected

        held = list(PERMUTATIONS[start])
        match, extras, step = Allocator(**RELEASE_1_5).match(request, phase, held=held)
        expected = next(PERMUTATIONS[(start + k) % 120] for k in range(120)
                        if all(PERMUTATIONS[(start + k) % 120][i] != held[i] for i in range(PORTS)))
        assert step == PASS and tuple(match) == expected
        assert not any(extras)


def test_two_requesters_take_a_contended_output_in_turn():
    # N {E, S} and W {E}: E goes to N and W in alternate cycles whatever the
    # start, and N takes S while W has E. The first cycle after reset has no
    # registered feeders, so the alternation starts with the second.
    request = [[False] * PORTS for _ in range(PORTS)]
    for i, o in ((0, 2), (0, 1), (3, 2)):
        request[i][o] = True
    allocator = Allocator()
    owners = []
    for phase in range(3 * SEARCH_LENGTH):
        match, _, step = allocator.match(request, phase)
        assert step == GRANT
        owners.append(match.index(2))
        if match[3] == 2:
            assert match[0] == 1
    assert all(a != b for a, b in zip(owners[1:], owners[2:]))


def held_pair_requests():
    # N requests E and S, W requests E, and core holds a tag for S whose
    # request is withheld
    request = [[False] * PORTS for _ in range(PORTS)]
    fed = [[False] * PORTS for _ in range(PORTS)]
    request[0][2] = fed[0][2] = request[0][1] = fed[0][1] = True
    request[3][2] = fed[3][2] = True
    fed[4][1] = True
    return request, fed


def test_grant_step_gives_way_to_the_cover():
    # With N's accept pointer at E, N is bound to E, and no cover keeps that
    # pair, because W has nothing but E and S must go to N. The cover step
    # gives N the output S and W the output E, and the bound pair keeps its
    # pointers.
    request, fed = held_pair_requests()
    for phase in range(PORTS):
        allocator = Allocator()
        allocator.fed_before = [row[:] for row in fed]
        allocator.accept_pointer[0] = 2
        match, _, step = allocator.match(request, phase, fed)
        assert allocator.bound == {0: 2} and allocator.held == 1
        assert step == COVER and match[0] == 1 and match[3] == 2
        assert allocator.grant_pointer[2] == 0 and allocator.accept_pointer[0] == 2


def hold_three_cycles(allocator, request, fed, start):
    for cycle in range(HOLD_CYCLES):
        _, _, step = allocator.match(request, start + cycle, fed)
        assert step == COVER and allocator.bound == {0: 2} and allocator.held == cycle + 1
        assert allocator.grant_pointer[2] == 0 and allocator.accept_pointer[0] == 2
        assert allocator.armed_input is None


def held_pair_allocator(priority, **options):
    request, fed = held_pair_requests()
    allocator = Allocator(**options)
    allocator.fed_before = [row[:] for row in fed]
    allocator.accept_pointer[0] = 2
    allocator.priority_pointer = priority
    return allocator, request, fed


@pytest.mark.parametrize("priority", range(PORTS))
def test_held_pair_moves_on_in_the_armed_cycle_under_release_1_7(priority):
    # The same requests in every cycle. (N, E) stays bound and held while
    # the cover step decides. The fourth cycle is armed and N is the only
    # input with a grant, so the priority pointer picks it wherever it
    # stands. No cover keeps (N, E), so N takes S and W takes E as before,
    # and the pair's pointers move on. In the fifth cycle E grants W and S
    # grants N, which the grant step keeps.
    for start in range(PORTS):
        allocator, request, fed = held_pair_allocator(priority, **RELEASE_1_7)
        hold_three_cycles(allocator, request, fed, start)

        match, _, step = allocator.match(request, start + HOLD_CYCLES, fed)
        assert allocator.armed_input == 0 and allocator.bound == {0: 2}
        assert step == COVER and match[0] == 1 and match[3] == 2
        assert allocator.held == 0 and allocator.priority_pointer == 1
        assert allocator.grant_pointer[2] == 1 and allocator.accept_pointer[0] == 3

        match, _, step = allocator.match(request, start + HOLD_CYCLES + 1, fed)
        assert allocator.bound == {0: 1, 3: 2} and allocator.held == 0 and allocator.armed_input is None
        assert step == GRANT and match[0] == 1 and match[3] == 2


@pytest.mark.parametrize("priority", range(PORTS))
def test_held_pair_turn_runs_its_span(priority):
    # The same requests, but core's request for S is withheld in every
    # cycle and the requests have not stood for 12 cycles, so N's turn
    # goes on from the armed cycle. No cover keeps (N, E) in any of its 12
    # cycles. The priority pointer stays on N and the pair keeps its
    # pointers until the last cycle of the turn, which moves both.
    for start in range(PORTS):
        allocator, request, fed = held_pair_allocator(priority)
        hold_three_cycles(allocator, request, fed, start)

        for cycle in range(ARMED_SPAN):
            match, _, step = allocator.match(request, start + HOLD_CYCLES + cycle, fed)
            assert allocator.armed_input == 0 and allocator.bound == {0: 2}, cycle
            assert step == COVER and match[0] == 1 and match[3] == 2
            if cycle < ARMED_SPAN - 1:
                assert allocator.priority_pointer == 0, cycle
                assert allocator.grant_pointer[2] == 0 and allocator.accept_pointer[0] == 2, cycle
        assert allocator.held == 0 and allocator.priority_pointer == 1
        assert allocator.grant_pointer[2] == 1 and allocator.accept_pointer[0] == 3

        match, _, step = allocator.match(request, start + HOLD_CYCLES + ARMED_SPAN, fed)
        assert allocator.bound == {0: 1, 3: 2} and allocator.held == 0 and allocator.armed_input is None
        assert step == GRANT and match[0] == 1 and match[3] == 2


def test_held_pair_moves_after_three_cycles_under_release_1_6():
    # Without the armed cycle the fourth cycle moves the pointers of every
    # bound grant, and leaves the priority pointer alone
    request, fed = held_pair_requests()
    for start in range(PORTS):
        allocator = Allocator(**RELEASE_1_6)
        allocator.fed_before = [row[:] for row in fed]
        allocator.accept_pointer[0] = 2
        hold_three_cycles(allocator, request, fed, start)

        match, _, step = allocator.match(request, start + HOLD_CYCLES, fed)
        assert step == COVER and match[0] == 1 and match[3] == 2
        assert allocator.bound == {0: 2} and allocator.held == 0 and allocator.priority_pointer == 0
        assert allocator.grant_pointer[2] == 1 and allocator.accept_pointer[0] == 3

        match, _, step = allocator.match(request, start + HOLD_CYCLES + 1, fed)
        assert allocator.bound == {0: 1, 3: 2} and allocator.held == 0
        assert step == GRANT and match[0] == 1 and match[3] == 2


# N {E, S}, W {E}, S {N}, E {N, core}, and core and S hold tags for S and
# core whose requests are withheld. N's output grants E first, and N
# accepts E first. Only N requests S and only E requests core, so no cover
# keeps (N, E) or (E, N), and every cover gives N S, S N, E core and W E.
TWO_PAIRS = {0: 2, 2: 0}
TWO_PAIRS_MATCH = [1, 0, 4, 2, None]


def two_pairs_allocator(priority=0, **options):
    request = [[False] * PORTS for _ in range(PORTS)]
    fed = [[False] * PORTS for _ in range(PORTS)]
    for i, o in ((0, 2), (0, 1), (3, 2), (1, 0), (2, 0), (2, 4)):
        request[i][o] = fed[i][o] = True
    fed[4][1] = fed[1][4] = True
    allocator = Allocator(**options)
    allocator.fed_before = [row[:] for row in fed]
    allocator.grant_pointer[0] = 2
    allocator.accept_pointer[0] = 2
    allocator.priority_pointer = priority
    for cycle in range(HOLD_CYCLES):
        match, _, step = allocator.match(request, cycle, fed)
        assert allocator.waiting == allocator.bound == TWO_PAIRS and allocator.held == cycle + 1
        assert step == COVER and match == TWO_PAIRS_MATCH
    return allocator, request, fed


def pair_pointers(allocator, i):
    o = TWO_PAIRS[i]
    return allocator.grant_pointer[o], allocator.accept_pointer[i]


@pytest.mark.parametrize("priority", range(PORTS))
def test_armed_cycles_take_two_held_pairs_in_turn_under_release_1_7(priority):
    # Both pairs are held for three cycles. The armed cycle picks the first
    # of N and E from the priority pointer and moves that pair on, and the
    # other pair keeps its pointers. That one is held again and the next
    # armed cycle, four cycles later, picks it.
    first, second = sorted(TWO_PAIRS, key=lambda i: (i - priority) % PORTS)
    allocator, request, fed = two_pairs_allocator(priority, **RELEASE_1_7)
    before = pair_pointers(allocator, second)

    match, _, step = allocator.match(request, HOLD_CYCLES, fed)
    assert allocator.armed_input == first and allocator.bound == {first: TWO_PAIRS[first]}
    assert step == COVER and match == TWO_PAIRS_MATCH
    assert allocator.held == 0 and allocator.priority_pointer == first + 1
    assert pair_pointers(allocator, first) == (first + 1, TWO_PAIRS[first] + 1)
    assert pair_pointers(allocator, second) == before

    for cycle in range(HOLD_CYCLES + 1, 2 * HOLD_CYCLES + 1):
        allocator.match(request, cycle, fed)
        assert allocator.armed_input is None and allocator.held == cycle - HOLD_CYCLES
        assert allocator.waiting[second] == TWO_PAIRS[second]
        assert pair_pointers(allocator, second) == before

    match, _, step = allocator.match(request, 2 * HOLD_CYCLES + 1, fed)
    assert allocator.armed_input == second and allocator.bound == {second: TWO_PAIRS[second]}
    assert step == COVER and match == TWO_PAIRS_MATCH
    assert allocator.held == 0 and allocator.priority_pointer == second + 1
    assert pair_pointers(allocator, second) == (second + 1, TWO_PAIRS[second] + 1)


@pytest.mark.parametrize("priority", range(PORTS))
def test_turn_parks_the_pointers(priority):
    # The first of N and E from the priority pointer gets a turn of 12
    # cycles, in which the priority pointer stays on it and both pairs keep
    # their pointers. The last cycle of the turn moves the first pair on and
    # the priority pointer past it, and the other pair, still requested,
    # keeps its pointers through all of it.
    first, second = sorted(TWO_PAIRS, key=lambda i: (i - priority) % PORTS)
    allocator, request, fed = two_pairs_allocator(priority)
    before = {i: pair_pointers(allocator, i) for i in TWO_PAIRS}

    for cycle in range(HOLD_CYCLES, HOLD_CYCLES + ARMED_SPAN - 1):
        match, _, step = allocator.match(request, cycle, fed)
        assert allocator.armed_input == first and allocator.bound == {first: TWO_PAIRS[first]}, cycle
        assert step == COVER and match == TWO_PAIRS_MATCH
        assert allocator.priority_pointer == first, cycle
        assert {i: pair_pointers(allocator, i) for i in TWO_PAIRS} == before, cycle

    match, _, step = allocator.match(request, HOLD_CYCLES + ARMED_SPAN - 1, fed)
    assert allocator.armed_input == first and step == COVER and match == TWO_PAIRS_MATCH
    assert allocator.held == 0 and allocator.priority_pointer == first + 1
    assert pair_pointers(allocator, first) == (first + 1, TWO_PAIRS[first] + 1)
    assert pair_pointers(allocator, second) == before[second]


def test_turn_goes_on_until_a_cover_keeps_its_pair():
    # N's turn starts in the armed cycle and goes on while no cover keeps
    # (N, E). In its fourth cycle core requests S as well, a cover keeps
    # (N, E) with core on S, and the turn ends there.
    allocator, request, fed = two_pairs_allocator()
    before = pair_pointers(allocator, 2)
    for cycle in range(HOLD_CYCLES, HOLD_CYCLES + 3):
        match, _, step = allocator.match(request, cycle, fed)
        assert allocator.armed_input == 0 and step == COVER, cycle
        assert allocator.priority_pointer == 0 and pair_pointers(allocator, 0) == (0, 2), cycle

    request[4][1] = True
    match, _, step = allocator.match(request, HOLD_CYCLES + 3, fed)
    assert allocator.armed_input == 0 and allocator.bound == {0: 2}
    assert step == GRANT and match == [2, 0, 4, None, 1]
    assert allocator.held == 0 and allocator.priority_pointer == 1
    assert pair_pointers(allocator, 0) == (1, 3) and pair_pointers(allocator, 2) == before


def test_armed_pair_that_a_cover_keeps_is_kept():
    # In the armed cycle core requests S as well, so a cover keeps (N, E)
    # with core on S, and the grant step takes it. (E, N) is requested and
    # keeps its pointers.
    allocator, request, fed = two_pairs_allocator()
    before = pair_pointers(allocator, 2)
    request[4][1] = True
    match, _, step = allocator.match(request, HOLD_CYCLES, fed)
    assert allocator.armed_input == 0 and allocator.bound == {0: 2}
    assert step == GRANT and match == [2, 0, 4, None, 1]
    assert allocator.held == 0 and allocator.priority_pointer == 1
    assert pair_pointers(allocator, 0) == (1, 3) and pair_pointers(allocator, 2) == before


def test_withheld_armed_pair_moves_and_the_others_hold_under_release_1_7():
    # In the armed cycle N withholds its request for E, so nothing binds
    # and the grant step takes the cover. The pointers move past (N, E)
    # all the same, and (E, N), still requested, keeps its pointers.
    allocator, request, fed = two_pairs_allocator(**RELEASE_1_7)
    before = pair_pointers(allocator, 2)
    request[0][2] = False
    match, _, step = allocator.match(request, HOLD_CYCLES, fed)
    assert allocator.armed_input == 0 and allocator.bound == {} and allocator.waiting == {2: 0}
    assert step == GRANT and match == TWO_PAIRS_MATCH
    assert allocator.held == 0 and allocator.priority_pointer == 1
    assert pair_pointers(allocator, 0) == (1, 3) and pair_pointers(allocator, 2) == before


def test_turn_goes_on_over_a_withheld_armed_pair():
    # In the armed cycle N withholds its request for E, so nothing binds.
    # The requests changed, so N's turn goes on with both pairs' pointers
    # kept, and in the next cycle N's grant binds again.
    allocator, request, fed = two_pairs_allocator()
    before = {i: pair_pointers(allocator, i) for i in TWO_PAIRS}
    request[0][2] = False
    match, _, step = allocator.match(request, HOLD_CYCLES, fed)
    assert allocator.armed_input == 0 and allocator.bound == {} and allocator.waiting == {2: 0}
    assert step == GRANT and match == TWO_PAIRS_MATCH
    assert allocator.priority_pointer == 0 and {i: pair_pointers(allocator, i) for i in TWO_PAIRS} == before

    request[0][2] = True
    match, _, step = allocator.match(request, HOLD_CYCLES + 1, fed)
    assert allocator.armed_input == 0 and allocator.bound == {0: 2}
    assert step == COVER and allocator.priority_pointer == 0


def forced_wait_requests():
    # N {E, S, W}, W {S, W}, core {E}: every cover gives E to core, and no
    # request is withheld
    request = [[False] * PORTS for _ in range(PORTS)]
    for i, o in ((0, 2), (0, 1), (0, 3), (3, 1), (3, 3), (4, 2)):
        request[i][o] = True
    return request


def armed_turns(allocator, request, cycles):
    """Runs the same requests for `cycles` cycles from reset and returns
    the turns as (first cycle, input, length)."""
    turns = []
    for cycle in range(cycles):
        allocator.match(request, cycle)
        picked = allocator.armed_input
        if picked is None:
            continue
        if turns and turns[-1][2] is None:
            assert picked == turns[-1][1], cycle
        else:
            turns.append([cycle, picked, None])
        if allocator.priority_pointer != picked:
            turns[-1][2] = cycle - turns[-1][0] + 1
    return [tuple(turn) for turn in turns]


def test_turn_ends_after_one_cycle_on_standing_requests():
    # The requests appear in cycle 0 and stand from then on. N's grant for
    # E is held from cycle 2 and armed in cycle 5, before the requests have
    # stood for 12 cycles, so N's turn runs its 12 cycles. Every later turn
    # comes after 12 cycles of the same requests and lasts one cycle, as
    # the release 1.7 armed cycle did: W's grant for S is kept in its turn,
    # and N's grant for E, which no cover keeps, moves on at once.
    turns = armed_turns(Allocator(), forced_wait_requests(), 60)
    assert turns[0] == (5, 0, ARMED_SPAN)
    assert all(length == 1 for _, _, length in turns[1:]), turns
    assert {picked for _, picked, _ in turns[1:]} == {0, 3}, turns


def test_armed_cycle_lasts_one_cycle_under_release_1_7():
    turns = armed_turns(Allocator(**RELEASE_1_7), forced_wait_requests(), 60)
    assert turns[0] == (5, 0, 1)
    assert all(length == 1 for _, _, length in turns), turns


def test_contention_counts_a_holder_without_credit():
    # core requests S, E and W, W requests core, and E holds a tag for W
    # that has no credit, so E neither requests nor feeds W. Counting
    # holders, W is contended and every cover gives it to core. Counting
    # feeders, as release 1.7 did, nothing is contended and the search
    # start decides which of S, E and W core gets.
    request = [[False] * PORTS for _ in range(PORTS)]
    for i, o in ((4, 1), (4, 2), (4, 3), (3, 4)):
        request[i][o] = True
    holders = [row[:] for row in request]
    holders[2][3] = True
    assert contended_outputs(request, holders) == [3]
    assert contended_outputs(request, request) == []

    outputs = {True: set(), False: set()}
    for phase in range(START_PERIOD):
        for holder_contention in outputs:
            allocator = Allocator(holder_contention=holder_contention)
            match, _, _ = allocator.match(request, phase, request, holders=holders)
            outputs[holder_contention].add(match[4])
    assert outputs == {True: {3}, False: {1, 2, 3}}


def test_unrequested_grant_moves_its_pointers():
    # N holds a tag for E whose request is withheld, and W requests E. E
    # grants N, which accepts although it does not request E, so nothing is
    # bound and both pointers move past (N, E). In the next cycle E grants W.
    request = [[False] * PORTS for _ in range(PORTS)]
    fed = [[False] * PORTS for _ in range(PORTS)]
    fed[0][2] = True
    request[3][2] = fed[3][2] = True
    for phase in range(PORTS):
        allocator = Allocator()
        allocator.fed_before = [row[:] for row in fed]
        match, _, step = allocator.match(request, phase, fed)
        assert allocator.bound == {} and step == GRANT and match[3] == 2
        assert allocator.grant_pointer[2] == 1 and allocator.accept_pointer[0] == 3

        match, _, step = allocator.match(request, phase + 1, fed)
        assert allocator.bound == {3: 2} and step == GRANT and match[3] == 2
        assert allocator.grant_pointer[2] == 4 and allocator.accept_pointer[3] == 3


def test_wavefront_decides_without_a_cover():
    # N and S request E, W and core: three contended outputs, two inputs
    request = [[False] * PORTS for _ in range(PORTS)]
    for i in (0, 1):
        for o in (2, 3, 4):
            request[i][o] = True
    for phase in range(PORTS * PORTS):
        match, extras, step = Allocator().match(request, phase)
        assert step == WAVEFRONT
        assert match == wavefront(request, phase % PORTS)
        left = ({2, 3, 4} - set(match)).pop()
        assert [i for i in range(PORTS) if left in extras[i]] == [next(
            (phase + k) % PORTS for k in range(PORTS) if (phase + k) % PORTS in (0, 1))]
