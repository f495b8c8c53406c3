"""Match and extras of the router's MA stage."""

from itertools import permutations

PORTS = 5

# PERMUTATIONS[k][i] is the output of input i in permutation k
PERMUTATIONS = list(permutations(range(PORTS)))


def contended_outputs(request):
    return [o for o in range(PORTS)
            if sum(request[i][o] for i in range(PORTS)) >= 2]


def single_requester(request, o):
    owners = [i for i in range(PORTS) if request[i][o]]
    return owners[0] if len(owners) == 1 else None


def requested_outputs(request):
    return [o for o in range(PORTS) if any(request[i][o] for i in range(PORTS))]


def find_cover(request, start, outputs=None):
    """First permutation from start whose requested pairs cover every output
    in outputs (the contended ones by default), as (index, match) or None."""
    if outputs is None:
        outputs = contended_outputs(request)
    total = len(PERMUTATIONS)
    for step in range(total):
        k = (start + step) % total
        perm = PERMUTATIONS[k]
        owner = {perm[i]: i for i in range(PORTS)}
        if all(request[owner[o]][o] for o in outputs):
            match = [perm[i] if request[i][perm[i]] else None for i in range(PORTS)]
            return k, match
    return None


def find_largest_cover(request, start):
    """Among the permutations that cover every contended output, the first
    from start with the most requested pairs."""
    contended = contended_outputs(request)
    total = len(PERMUTATIONS)
    best = None
    for step in range(total):
        k = (start + step) % total
        perm = PERMUTATIONS[k]
        owner = {perm[i]: i for i in range(PORTS)}
        if not all(request[owner[o]][o] for o in contended):
            continue
        size = sum(request[i][perm[i]] for i in range(PORTS))
        if best is None or size > best[0]:
            match = [perm[i] if request[i][perm[i]] else None for i in range(PORTS)]
            best = (size, k, match)
    return None if best is None else best[1:]


def complete(request, match, pointer):
    taken = {o for o in match if o is not None}
    for step in range(PORTS):
        o = (pointer + step) % PORTS
        if o in taken:
            continue
        i = single_requester(request, o)
        if i is not None and match[i] is None:
            match[i] = o
            taken.add(o)
    return match


def wavefront(request, pointer):
    match = [None] * PORTS
    taken = set()
    for diagonal in range(PORTS):
        for i in range(PORTS):
            o = (i + diagonal + pointer) % PORTS
            if request[i][o] and match[i] is None and o not in taken:
                match[i] = o
                taken.add(o)
    return match


COVER_MODES = ("contended", "requested", "largest")


class Allocator:
    """Holds the rotating pointers of the match and the extras.

    cover_mode "contended" is the permutation search as specified. "requested"
    first looks for a permutation that serves every requested output, and
    "largest" takes the covering permutation with the most requested pairs.
    Both are candidate fixes for the idle outputs the first mode leaves."""

    def __init__(self, cover_search=True, single_owner=True, cover_mode="contended"):
        assert cover_mode in COVER_MODES
        self.cover_search = cover_search
        self.cover_mode = cover_mode
        self.single_owner = single_owner
        self.cover_pointer = 0
        self.complete_pointer = 0
        self.wave_pointer = 0
        self.extra_pointer = [0] * PORTS

    def match(self, request):
        found = None
        if self.cover_search:
            if self.cover_mode == "largest":
                found = find_largest_cover(request, self.cover_pointer)
            else:
                if self.cover_mode == "requested":
                    found = find_cover(request, self.cover_pointer, requested_outputs(request))
                if found is None:
                    found = find_cover(request, self.cover_pointer)
        if found is not None:
            k, match = found
            self.cover_pointer = (k + 1) % len(PERMUTATIONS)
            match = complete(request, match, self.complete_pointer)
            self.complete_pointer = (self.complete_pointer + 1) % PORTS
        else:
            match = wavefront(request, self.wave_pointer)
            self.wave_pointer = (self.wave_pointer + 1) % PORTS
        return match

    def extras(self, match, request):
        """Per output, the set of inputs that may also send there."""
        taken = {o for o in match if o is not None}
        extras = [set() for _ in range(PORTS)]
        for o in range(PORTS):
            if o in taken:
                continue
            owners = [(self.extra_pointer[o] + step) % PORTS for step in range(PORTS)]
            owners = [i for i in owners if request[i][o]]
            if not owners:
                continue
            if self.single_owner:
                extras[o].add(owners[0])
                self.extra_pointer[o] = (owners[0] + 1) % PORTS
            else:
                extras[o].update(owners)
        return extras


def is_maximal(request, match):
    taken = {o for o in match if o is not None}
    return not any(request[i][o] and match[i] is None and o not in taken
                   for i in range(PORTS) for o in range(PORTS))


def cover_exists(request):
    return find_cover(request, 0) is not None
