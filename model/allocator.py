"""Match and extras of the router's MA stage, as in the interface
specification, section Arbitration order."""

from itertools import permutations

PORTS = 5

# PERMUTATIONS[k][i] is the output of input i in permutation k, in the
# hardware's order: block b = k // 24 holds the permutations giving input 0
# output b
PERMUTATIONS = list(permutations(range(PORTS)))
SEARCH_LENGTH = len(PERMUTATIONS)
# The start skips permutation 119, so that its period is odd
START_PERIOD = SEARCH_LENGTH - 1

PAIR, PASS, COVER, WAVEFRONT = "pair", "pass", "cover", "wavefront"


def requested_outputs(request):
    return [o for o in range(PORTS) if any(request[i][o] for i in range(PORTS))]


def contended_outputs(request, fed=None):
    """Outputs that are requested and fed by two or more inputs. fed[i][o]
    says that input i holds a tag eligible for o, whether or not its request
    is withheld; without it the requests stand for the feeders."""
    if fed is None:
        fed = request
    return [o for o in range(PORTS)
            if any(request[i][o] for i in range(PORTS))
            and sum(bool(fed[i][o]) for i in range(PORTS)) >= 2]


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


def find_permutation(request, start, outputs, held=None, pair=None):
    """First permutation from start, cyclically, whose requested pairs take
    every output in outputs, and which, when held is given, gives none of
    them to the input that held[i] says holds it now, and, when pair is
    given, which gives input pair[0] output pair[1]. Returns (index, match)
    or None."""
    for step in range(SEARCH_LENGTH):
        k = (start + step) % SEARCH_LENGTH
        perm = PERMUTATIONS[k]
        if held is not None and any(held[i] == perm[i] and perm[i] in outputs for i in range(PORTS)):
            continue
        if pair is not None and perm[pair[0]] != pair[1]:
            continue
        owner = {perm[i]: i for i in range(PORTS)}
        if all(request[owner[o]][o] for o in outputs):
            return k, [perm[i] if request[i][perm[i]] else None for i in range(PORTS)]
    return None


def find_cover(request, start, outputs=None, held=None, pair=None):
    if outputs is None:
        outputs = contended_outputs(request)
    return find_permutation(request, start, outputs, held, pair)


def turn_pair(phase):
    """The turn pair (input, output): the output is phase mod 5, and the
    input moves on each time the output wraps, so all 25 pairs come round
    in 25 cycles."""
    return (phase // PORTS) % PORTS, phase % PORTS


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
    reset; the search starts at permutation phase mod 119 and the turn is
    phase mod 5.

    Variants for the model's tests: cover_search=False leaves only the
    wavefront, single_owner=False gives an unmatched output to every input
    that requests it, pair_step=True adds a first search, which the router
    does not have, for a cover that gives the turn pair, pass_step=False
    drops the search for a cover that
    moves every contended output away from its holder, and
    fed_contention=False counts only requests as feeders of an output."""

    def __init__(self, cover_search=True, single_owner=True, pass_step=True, fed_contention=True,
                 pair_step=False):
        self.cover_search = cover_search
        self.single_owner = single_owner
        self.pass_step = pass_step
        self.pair_step = pair_step
        self.fed_contention = fed_contention
        self.decisions = {PAIR: 0, PASS: 0, COVER: 0, WAVEFRONT: 0}

    def match(self, request, phase, fed=None, held=None):
        """Returns (match, extras, step): match[i] is an output or None,
        extras[i] a set of outputs. fed[i][o] says that input i holds a tag
        eligible for o, withheld request or not, and held[i] is the output
        that input i is matched to now, or None."""
        start = phase % START_PERIOD
        turn = phase % PORTS
        extras = [set() for _ in range(PORTS)]
        contended = contended_outputs(request, fed if self.fed_contention else None)

        if self.cover_search:
            found, step = None, None
            pair_input, pair_output = turn_pair(phase)
            if self.pair_step and request[pair_input][pair_output]:
                found = find_cover(request, start, contended, pair=(pair_input, pair_output))
                step = PAIR
            if found is None and self.pass_step:
                found = find_cover(request, start, contended, held or [None] * PORTS)
                step = PASS
            if found is None:
                found = find_cover(request, start, contended)
                step = COVER
            if found is not None:
                match = found[1]
                for i in range(PORTS):
                    singles = single_outputs(request, i) - set(contended)
                    if match[i] is None:
                        match[i] = first_from(singles, turn)
                    extras[i] = singles - {match[i]}
                self.decisions[step] += 1
                return match, extras, step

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
