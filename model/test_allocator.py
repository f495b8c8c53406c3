import random

import pytest

from .allocator import (COVER, PASS, PERMUTATIONS, PORTS, SEARCH_LENGTH, START_PERIOD, WAVEFRONT, Allocator,
                        contended_outputs, is_maximal, wavefront)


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


def first_cover(request, start, outputs, held=None):
    """Index of the first covering permutation from start, or None. With
    held, the permutation must also pass every output in outputs on."""
    for step in range(SEARCH_LENGTH):
        k = (start + step) % SEARCH_LENGTH
        perm = PERMUTATIONS[k]
        if held is not None and not passes(perm, outputs, held):
            continue
        if covers(request, perm, outputs):
            return k
    return None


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
    steps = {PASS: 0, COVER: 0, WAVEFRONT: 0}
    for phase in range(3000):
        request = random_requests(rng, density)
        fed = random_feeders(rng, request, density / 2)
        held = random_held(rng)
        match, extras, step = allocator.match(request, phase, fed, held)
        steps[step] += 1

        outputs = [o for o in match if o is not None]
        assert len(outputs) == len(set(outputs))
        assert all(o is None or request[i][o] for i, o in enumerate(match))
        assert is_maximal(request, match)
        check_extras(request, match, extras)

        # contended outputs are covered whenever a permutation covers them
        contended = contended_outputs(request, fed)
        if first_cover(request, 0, contended) is not None:
            assert set(contended) <= set(outputs)
            assert step != WAVEFRONT
        else:
            assert step == WAVEFRONT

        # and leave their holders whenever a cover can do that
        if first_cover(request, 0, contended, held) is not None:
            assert step == PASS
            assert not any(match[i] == held[i] and held[i] in contended for i in range(PORTS))
        else:
            assert step != PASS
    assert min(steps.values()) > 0, steps


def test_match_takes_the_first_cover_from_the_phase():
    # the permutation's requested pairs stay in the match, and only inputs
    # it leaves without a requested output are completed
    rng = random.Random(11)
    allocator = Allocator()
    for phase in range(2400):
        request = random_requests(rng, 0.4)
        fed = random_feeders(rng, request, 0.2)
        held = random_held(rng)
        match, _, step = allocator.match(request, phase, fed, held)
        if step == WAVEFRONT:
            continue
        contended = contended_outputs(request, fed)
        start = phase % START_PERIOD
        k = first_cover(request, start, contended, held if step == PASS else None)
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
    # every output is contended. Without a registered match the pass step
    # takes the permutation at the start (phase mod 119), and with one it takes the first
    # from there that moves every input to another output.
    request = [[True] * PORTS for _ in range(PORTS)]
    for phase in (0, 1, 23, 24, 118, 119, 120, 247, 599):
        start = phase % START_PERIOD
        match, extras, step = Allocator(pass_step=False).match(request, phase)
        assert step == COVER and tuple(match) == PERMUTATIONS[start]
        assert not any(extras)

        match, extras, step = Allocator().match(request, phase)
        assert step == PASS and tuple(match) == PERMUTATIONS[start]
        assert not any(extras)

        held = list(PERMUTATIONS[start])
        match, extras, step = Allocator().match(request, phase, held=held)
        expected = next(PERMUTATIONS[(start + k) % 120] for k in range(120)
                        if all(PERMUTATIONS[(start + k) % 120][i] != held[i] for i in range(PORTS)))
        assert step == PASS and tuple(match) == expected
        assert not any(extras)


def test_two_requesters_take_a_contended_output_in_turn():
    # N {E, S} and W {E} with the match fed back: E goes to N and W in
    # alternate cycles whatever the start, and N takes S while W has E
    request = [[False] * PORTS for _ in range(PORTS)]
    for i, o in ((0, 2), (0, 1), (3, 2)):
        request[i][o] = True
    allocator = Allocator()
    held = None
    owners = []
    for phase in range(3 * SEARCH_LENGTH):
        match, _, step = allocator.match(request, phase, held=held)
        assert step == PASS or held is None
        owners.append(match.index(2))
        if match[3] == 2:
            assert match[0] == 1
        held = match
    assert all(a != b for a, b in zip(owners, owners[1:]))


def test_pass_step_gives_way_to_the_cover():
    # W holds E and alone requests it, while N holds a tag for E whose
    # request is withheld: E is contended, no cover passes it on, and the
    # cover step leaves it with W
    request = [[False] * PORTS for _ in range(PORTS)]
    fed = [[False] * PORTS for _ in range(PORTS)]
    request[3][2] = fed[3][2] = fed[0][2] = True
    request[0][1] = fed[0][1] = True
    held = [None, None, None, 2, None]
    for phase in range(PORTS):
        match, _, step = Allocator().match(request, phase, fed, held)
        assert step == COVER and match[3] == 2 and match[0] == 1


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
