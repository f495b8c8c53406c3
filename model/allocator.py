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

GRANT, PASS, COVER, WAVEFRONT = "grant", "pass", "cover", "wavefront"

# Cycles in a row for which bound grants that the grant step could not keep
# keep their pointers. The cycle after them is armed.
HOLD_CYCLES = 3

# Longest turn, in cycles, and the number of unchanged cycles after which a
# turn lasts its armed cycle alone
ARMED_SPAN = 12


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


def find_permutation(request, start, outputs, held=None, allowed=None):
    """First permutation from start, cyclically, whose requested pairs take
    every output in outputs. With held, it gives none of them to the input
    that held[i] says holds it now. With allowed, every input's slot in it
    must be allowed[i][o]. Returns (index, match) or None."""
    for step in range(SEARCH_LENGTH):
        k = (start + step) % SEARCH_LENGTH
        perm = PERMUTATIONS[k]
        if held is not None and any(held[i] == perm[i] and perm[i] in outputs for i in range(PORTS)):
            continue
        if allowed is not None and not all(allowed[i][perm[i]] for i in range(PORTS)):
            continue
        owner = {perm[i]: i for i in range(PORTS)}
        if all(request[owner[o]][o] for o in outputs):
            return k, [perm[i] if request[i][perm[i]] else None for i in range(PORTS)]
    return None


def find_cover(request, start, outputs=None, held=None, allowed=None):
    if outputs is None:
        outputs = contended_outputs(request)
    return find_permutation(request, start, outputs, held, allowed)


def accepted_grants(fed, grant_pointer, accept_pointer):
    """Each output grants the first input from its grant pointer that fed
    it (fed holds the previous cycle's feeders), and each input accepts the
    first grant from its accept pointer. Returns {input: output}, whether
    or not the input requests the output."""
    grants = [set() for _ in range(PORTS)]
    for o in range(PORTS):
        feeders = {i for i in range(PORTS) if fed[i][o]}
        if feeders:
            grants[first_from(feeders, grant_pointer[o])].add(o)
    accepted = {}
    for i in range(PORTS):
        if grants[i]:
            accepted[i] = first_from(grants[i], accept_pointer[i])
    return accepted


def grant_slots(request, contended, bound):
    """Slots of a permutation that keeps every bound grant: an input with
    one takes exactly that output, no other input takes it, and every other
    slot holds a requested or uncontended output."""
    taken = set(bound.values())
    allowed = [[False] * PORTS for _ in range(PORTS)]
    for i in range(PORTS):
        for o in range(PORTS):
            if i in bound:
                allowed[i][o] = bound[i] == o
            else:
                allowed[i][o] = o not in taken and (bool(request[i][o]) or o not in contended)
    return allowed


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
    phase mod 5. The grant and accept pointers, and the feeders of the
    previous cycle, are the allocator's own registers.

    The armed cycle, the one after HOLD_CYCLES held cycles, starts the turn
    of the first input from the priority pointer that holds an accepted
    grant. Only that input's grant binds in the turn, and the other
    requested grants keep their pointers until their inputs get theirs. The
    turn (episode_age counts its cycles) ends when the grant step keeps the
    grant, after ARMED_SPAN cycles, or after its first cycle when the last
    ARMED_SPAN cycles were unchanged (quiet counts them): no request
    withheld, and the feeders and contended outputs those of the cycle
    before. Holders, where the router model passes them, are the inputs
    with a queued tag that owes the output, with or without credit, and an
    output is contended when two of them hold it.

    Variants for the model's tests: cover_search=False leaves only the
    wavefront, single_owner=False gives an unmatched output to every input
    that requests it, grant_step=False drops the search that keeps the
    accepted grants, pass_step=True (with grant_step=False) puts back the
    earlier rule's search for a cover that moves every contended output
    away from its holder, fed_contention=False counts only requests as
    feeders of an output, armed_cycle=False lets every held grant move
    on after HOLD_CYCLES cycles, as release 1.6 did, armed_span=1 ends
    every turn after its armed cycle, span_on_change=False lets every turn
    that keeps nothing run ARMED_SPAN cycles, and holder_contention=False
    counts only inputs with an eligible tag towards contention, as release
    1.7 did."""

    def __init__(self, cover_search=True, single_owner=True, grant_step=True, fed_contention=True,
                 pass_step=False, armed_cycle=True, armed_span=ARMED_SPAN,
                 span_on_change=True, holder_contention=False):
        self.cover_search = cover_search
        self.armed_cycle = armed_cycle
        self.single_owner = single_owner
        self.grant_step = grant_step
        self.pass_step = pass_step
        self.fed_contention = fed_contention
        self.armed_span = armed_span
        self.episode_age = 0
        self.span_on_change = span_on_change
        self.holder_contention = holder_contention
        self.quiet = 0
        self.changed = False
        self.request_before = [[False] * PORTS for _ in range(PORTS)]
        self.contended_before = []
        self.grant_pointer = [0] * PORTS
        self.accept_pointer = [0] * PORTS
        self.priority_pointer = 0
        self.bound = {}
        self.armed_input = None
        self.waiting = {}
        self.held = 0
        self.fed_before = [[False] * PORTS for _ in range(PORTS)]
        self.decisions = {GRANT: 0, PASS: 0, COVER: 0, WAVEFRONT: 0}

    def match(self, request, phase, fed=None, held=None, holders=None):
        """Returns (match, extras, step): match[i] is an output or None,
        extras[i] a set of outputs. fed[i][o] says that input i holds a tag
        eligible for o, withheld request or not, and held[i] is the output
        that input i is matched to now, or None. Call it once a cycle, with
        the requests of a disabled router all false."""
        start = phase % START_PERIOD
        turn = phase % PORTS
        extras = [set() for _ in range(PORTS)]
        if fed is None:
            fed = request
        contended = contended_outputs(request, fed if self.fed_contention else None)
        if self.holder_contention and holders is not None:
            contended = contended_outputs(request, holders)
        # grants go to the inputs that fed each output in the previous cycle,
        # and an accepted grant binds where the input requests the output
        accepted = {}
        if self.grant_step:
            accepted = accepted_grants(self.fed_before, self.grant_pointer, self.accept_pointer)
        # in an armed cycle only the grant of the input that the priority
        # pointer picks binds, and the others that are requested stay held
        self.armed_input = None
        if self.episode_age > 0:
            self.armed_input = self.priority_pointer
        elif self.armed_cycle and accepted and self.held == HOLD_CYCLES:
            self.armed_input = first_from(set(accepted), self.priority_pointer)
        waiting = {i: o for i, o in accepted.items() if request[i][o]}
        bound = waiting
        if self.armed_input is not None:
            bound = {i: o for i, o in waiting.items() if i == self.armed_input}
        self.bound = bound
        self.waiting = waiting
        withheld = any(fed[i][o] and not request[i][o] for i in range(PORTS) for o in range(PORTS))
        fed_now = [[bool(fed[i][o]) for o in range(PORTS)] for i in range(PORTS)]
        self.changed = fed_now != self.fed_before or withheld or contended != self.contended_before
        self.request_before = [[bool(request[i][o]) for o in range(PORTS)] for i in range(PORTS)]
        self.contended_before = contended
        self.fed_before = [[bool(fed[i][o]) for o in range(PORTS)] for i in range(PORTS)]

        if self.cover_search:
            found, step = None, None
            if self.grant_step:
                found = find_cover(request, start, contended,
                                   allowed=grant_slots(request, contended, bound))
                step = GRANT
            elif self.pass_step:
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
                self.move_pointers(accepted, bound, step)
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
        self.move_pointers(accepted, bound, WAVEFRONT)
        return match, extras, WAVEFRONT

    def move_pointers(self, accepted, bound, step):
        self.move_pointers_only(accepted, bound, step)
        self.quiet = 0 if self.changed else min(self.quiet + 1, self.armed_span)

    def move_pointers_only(self, accepted, bound, step):
        """Every accepted grant moves its output's and its input's pointer
        one place past it. Bound grants that the grant step could not keep
        stay where they are instead, for up to HOLD_CYCLES cycles in a row.
        A turn holds the requested grants of every input but its own, and
        its own grant while it goes on. When it ends, the priority pointer
        moves past its input."""
        if self.armed_input is not None:
            kept = bool(bound) and step == GRANT
            stood = not self.changed and self.quiet >= self.armed_span - 1
            extend = self.episode_age > 0 or not self.span_on_change or not stood
            if not kept and extend and self.episode_age + 1 < self.armed_span:
                self.episode_age += 1
                self.priority_pointer = self.armed_input
                for i, o in accepted.items():
                    if i == self.armed_input or i in self.waiting:
                        continue
                    self.grant_pointer[o] = (i + 1) % PORTS
                    self.accept_pointer[i] = (o + 1) % PORTS
                return
            self.episode_age = 0
            self.priority_pointer = (self.armed_input + 1) % PORTS
            self.held = 0
            for i, o in accepted.items():
                if i != self.armed_input and i in self.waiting:
                    continue
                self.grant_pointer[o] = (i + 1) % PORTS
                self.accept_pointer[i] = (o + 1) % PORTS
            return
        hold = bool(bound) and step != GRANT and self.held < HOLD_CYCLES
        self.held = self.held + 1 if hold else 0
        for i, o in accepted.items():
            if hold and i in bound:
                continue
            self.grant_pointer[o] = (i + 1) % PORTS
            self.accept_pointer[i] = (o + 1) % PORTS


def is_maximal(request, match):
    taken = {o for o in match if o is not None}
    return not any(request[i][o] and match[i] is None and o not in taken
                   for i in range(PORTS) for o in range(PORTS))


def cover_exists(request):
    return find_cover(request, 0) is not None
