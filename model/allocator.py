"""Match and extras of the router's MA stage, as in the interface
specification, section Arbitration order."""

from itertools import permutations

PORTS = 5

# PERMUTATIONS[k][i] is the output of input i in permutation k, in the
# hardware's order: block b = k // 24 holds the permutations giving input 0
# output b
PERMUTATIONS = list(permutations(range(PORTS)))
SEARCH_LENGTH = len(PERMUTATIONS)

SERVE, COVER, WAVEFRONT = "serve", "cover", "wavefront"


def requested_outputs(request):
    return [o for o in range(PORTS) if any(request[i][o] for i in range(PORTS))]


def contended_outputs(request):
    return [o for o in range(PORTS)
            if sum(request[i][o] for i in range(PORTS)) >= 2]


def single_outputs(request, i):
    """Outputs that input i alone requests."""
    return {o for o in range(PORTS)
            if request[i][o] and not any(request[j][o] for j in range(PORTS) if j != i)}


def first_from(candidates, start):
    for step in range(PORTS):
        x = (start + step) % PORTS
        if x in candidates:
            return x
    return None


def find_permutation(request, start, outputs):
    """First permutation from start, cyclically, whose requested pairs take
    every output in outputs. Returns (index, match) or None."""
    for step in range(SEARCH_LENGTH):
        k = (start + step) % SEARCH_LENGTH
        perm = PERMUTATIONS[k]
        owner = {perm[i]: i for i in range(PORTS)}
        if all(request[owner[o]][o] for o in outputs):
            return k, [perm[i] if request[i][perm[i]] else None for i in range(PORTS)]
    return None


def find_cover(request, start, outputs=None):
    if outputs is None:
        outputs = contended_outputs(request)
    return find_permutation(request, start, outputs)


def wavefront(request, turn):
    """Diagonal d gives input i output (i - turn + d) mod 5."""
    match = [None] * PORTS
    taken = set()
    for diagonal in range(PORTS):
        for i in range(PORTS):
            o = (i - turn + diagonal) % PORTS
            if request[i][o] and match[i] is None and o not in taken:
                match[i] = o
                taken.add(o)
    return match


class Allocator:
    """The match stage's search. phase counts the router's cycles from
    reset; the search starts at permutation phase mod 120 and the turn is
    phase mod 5.

    Variants for the model's tests: cover_mode "contended" drops the search
    for a permutation serving every requested output, cover_search=False
    leaves only the wavefront, and single_owner=False gives an unmatched
    output to every input that requests it."""

    def __init__(self, cover_search=True, single_owner=True, cover_mode="requested"):
        assert cover_mode in ("requested", "contended")
        self.cover_search = cover_search
        self.cover_mode = cover_mode
        self.single_owner = single_owner
        self.decisions = {SERVE: 0, COVER: 0, WAVEFRONT: 0}

    def match(self, request, phase):
        """Returns (match, extras, step): match[i] is an output or None,
        extras[i] a set of outputs."""
        start = phase % SEARCH_LENGTH
        turn = phase % PORTS
        extras = [set() for _ in range(PORTS)]

        if self.cover_search and self.cover_mode == "requested":
            found = find_permutation(request, start, requested_outputs(request))
            if found is not None:
                self.decisions[SERVE] += 1
                return found[1], extras, SERVE

        if self.cover_search:
            found = find_cover(request, start)
            if found is not None:
                match = found[1]
                for i in range(PORTS):
                    singles = single_outputs(request, i)
                    if match[i] is None:
                        match[i] = first_from(singles, turn)
                    extras[i] = singles - {match[i]}
                self.decisions[COVER] += 1
                return match, extras, COVER

        match = wavefront(request, turn)
        taken = {o for o in match if o is not None}
        for o in range(PORTS):
            if o in taken:
                continue
            owners = {i for i in range(PORTS) if request[i][o]}
            if not owners:
                continue
            if self.single_owner:
                extras[first_from(owners, turn)].add(o)
            else:
                for i in owners:
                    extras[i].add(o)
        self.decisions[WAVEFRONT] += 1
        return match, extras, WAVEFRONT


def is_maximal(request, match):
    taken = {o for o in match if o is not None}
    return not any(request[i][o] and match[i] is None and o not in taken
                   for i in range(PORTS) for o in range(PORTS))


def cover_exists(request):
    return find_cover(request, 0) is not None
