import random

import pytest

from .allocator import (COVER, GRANT, HOLD_CYCLES, PASS, PERMUTATIONS, PORTS, SEARCH_LENGTH, START_PERIOD,
                        WAVEFRONT, Allocator, contended_outputs, is_maximal, wavefront)

RELEASE_1_5 = {"grant_step": False, "pass_step": True}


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
    """The grant and accept pointers, the hold count and the registered
    feeders, kept apart from the allocator's own."""

    def __init__(self):
        self.grant = [0] * PORTS
        self.accept = [0] * PORTS
        self.held = 0
        self.fed = [[False] * PORTS for _ in range(PORTS)]

    def grants(self, request, fed):
        """Accepted and bound grants {input: output} of this cycle, granted
        to the last cycle's feeders."""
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
        self.fed = [list(row) for row in fed]
        return accepted, {i: o for i, o in accepted.items() if request[i][o]}

    def move(self, accepted, bound, step):
        hold = bool(bound) and step != GRANT and self.held < HOLD_CYCLES
        self.held = self.held + 1 if hold else 0
        for i, o in accepted.items():
            if not (hold and i in bound):
                self.grant[o] = (i + 1) % PORTS
                self.accept[i] = (o + 1) % PORTS
        return hold


def check_extras(request, match, extras):
    outputs = {o for o in match if o is not None}
    for o in range(PORTS):
        owners = {i for i in range(PORTS) if o in extras[i]}
        assert len(owners) <= 1, f"output {o} is an extra of inputs {owners}"
        assert not owners or o not in outputs
        assert all(request[i][o] for i in owners)


@pytest.mark.parametrize("density", [0.2, 0.4, 0.7])
def test_match_is_maximal_and_covers(density, router_options):
    rng = random.Random(7)
    allocator = Allocator(single_owner=router_options.get("single_owner", True))
    pointers = Pointers()
    steps = {GRANT: 0, COVER: 0, WAVEFRONT: 0}
    events = {"hold": 0, "unbound": 0}
    for phase in range(3000):
        request = random_requests(rng, density)
        fed = random_feeders(rng, request, density / 2)
        match, extras, step = allocator.match(request, phase, fed, random_held(rng))
        steps[step] += 1

        outputs = [o for o in match if o is not None]
        assert len(outputs) == len(set(outputs))
        assert all(o is None or request[i][o] for i, o in enumerate(match))
        assert is_maximal(request, match)
        check_extras(request, match, extras)

        # contended outputs are covered whenever a permutation covers them
        accepted, bound = pointers.grants(request, fed)
        contended = contended_outputs(request, fed)
        if first_cover(request, 0, contended) is not None:
            assert set(contended) <= set(outputs)
            expected = COVER
        else:
            expected = WAVEFRONT

        # and the bound pairs stay whenever a cover keeps them all
        if first_cover(request, 0, contended, bound=bound) is not None:
            assert all(match[i] == o for i, o in bound.items()), (phase, bound, match)
            expected = GRANT
        assert step == expected, (phase, bound, match)

        # every accepted grant moves both pointers, bound or not, unless the
        # bound ones are held
        hold = pointers.move(accepted, bound, expected)
        assert allocator.bound == bound, phase
        assert allocator.held == pointers.held, phase
        assert allocator.grant_pointer == pointers.grant and allocator.accept_pointer == pointers.accept, phase
        events["hold"] += hold
        events["unbound"] += len(accepted) - len(bound)
    assert min(steps.values()) > 0, steps
    assert events["hold"] and events["unbound"], events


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
            accepted, bound = pointers.grants(request, fed)
            pointers.move(accepted, bound, step)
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


def test_held_pair_moves_after_three_cycles():
    # The same requests in every cycle. (N, E) stays bound and held while
    # the cover step decides, its pointers move in the fourth cycle, and in
    # the fifth E grants W and S grants N, which the grant step keeps.
    request, fed = held_pair_requests()
    for start in range(PORTS):
        allocator = Allocator()
        allocator.fed_before = [row[:] for row in fed]
        allocator.accept_pointer[0] = 2
        for cycle in range(HOLD_CYCLES):
            _, _, step = allocator.match(request, start + cycle, fed)
            assert step == COVER and allocator.bound == {0: 2} and allocator.held == cycle + 1
            assert allocator.grant_pointer[2] == 0 and allocator.accept_pointer[0] == 2

        _, _, step = allocator.match(request, start + HOLD_CYCLES, fed)
        assert step == COVER and allocator.bound == {0: 2} and allocator.held == 0
        assert allocator.grant_pointer[2] == 1 and allocator.accept_pointer[0] == 3

        match, _, step = allocator.match(request, start + HOLD_CYCLES + 1, fed)
        assert allocator.bound == {0: 1, 3: 2} and allocator.held == 0
        assert step == GRANT and match[0] == 1 and match[3] == 2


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
