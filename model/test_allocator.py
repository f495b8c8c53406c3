import random

import pytest

from .allocator import (PERMUTATIONS, PORTS, Allocator, contended_outputs, is_maximal,
                        wavefront)


def random_requests(rng, density):
    return [[rng.random() < density for _ in range(PORTS)] for _ in range(PORTS)]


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
    for _ in range(3000):
        request = random_requests(rng, density)
        match = allocator.match(request)

        outputs = [o for o in match if o is not None]
        assert len(outputs) == len(set(outputs))
        assert all(o is None or request[i][o] for i, o in enumerate(match))
        assert is_maximal(request, match)
        if brute_force_cover(request):
            assert all(o in outputs for o in contended_outputs(request))

        extras = allocator.extras(match, request)
        for o in range(PORTS):
            assert len(extras[o]) <= 1, f"output {o} has extras for inputs {extras[o]}"
            assert not extras[o] or o not in outputs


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
    match = Allocator().match(request)
    assert sorted(o for o in match if o is not None) == [2, 3, 4]
