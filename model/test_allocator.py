import random

import pytest

from .allocator import (PERMUTATIONS, PORTS, WAVEFRONT, Allocator, contended_outputs,
                        is_maximal, requested_outputs, wavefront)


def random_requests(rng, density):
    return [[rng.random() < density for _ in range(PORTS)] for _ in range(PORTS)]


def brute_force_serve(request):
    requested = requested_outputs(request)
    return any(all(any(perm[i] == o and request[i][o] for i in range(PORTS)) for o in requested)
               for perm in PERMUTATIONS)


def brute_force_cover(request):
    contended = contended_outputs(request)
    for perm in PERMUTATIONS:
        if all(any(perm[i] == o and request[i][o] for i in range(PORTS)) for o in contended):
            return True
    return False


@pytest.mark.parametrize("density", [0.2, 0.4, 0.7])
def test_match_is_maximal_and_covers(density, router_options):
    rng = random.Random(7)
    allocator = Allocator(single_owner=router_options.get("single_owner", True))
    for phase in range(3000):
        request = random_requests(rng, density)
        match, extras, _ = allocator.match(request, phase)

        outputs = [o for o in match if o is not None]
        assert len(outputs) == len(set(outputs))
        assert all(o is None or request[i][o] for i, o in enumerate(match))
        assert is_maximal(request, match)
        if brute_force_cover(request):
            assert all(o in outputs for o in contended_outputs(request))
        if brute_force_serve(request):
            assert sorted(outputs) == requested_outputs(request)

        for o in range(PORTS):
            owners = {i for i in range(PORTS) if o in extras[i]}
            assert len(owners) <= 1, f"output {o} is an extra of inputs {owners}"
            assert not owners or o not in outputs
            assert all(request[i][o] for i in owners)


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
    # every input requests every output: each permutation serves, so the
    # match is the permutation at the phase
    request = [[True] * PORTS for _ in range(PORTS)]
    allocator = Allocator()
    for phase in (0, 1, 23, 24, 119, 120, 247):
        match, extras, _ = allocator.match(request, phase)
        assert tuple(match) == PERMUTATIONS[phase % 120]
        assert not any(extras)


def test_wavefront_decides_without_a_cover():
    # N and S request E, W and core: three contended outputs, two inputs
    request = [[False] * PORTS for _ in range(PORTS)]
    for i in (0, 1):
        for o in (2, 3, 4):
            request[i][o] = True
    for phase in range(PORTS):
        match, extras, step = Allocator().match(request, phase)
        assert step == WAVEFRONT
        assert match == wavefront(request, phase % PORTS)
        left = ({2, 3, 4} - set(match)).pop()
        assert [i for i in range(PORTS) if left in extras[i]] == [next(
            (phase + k) % PORTS for k in range(PORTS) if (phase + k) % PORTS in (0, 1))]
