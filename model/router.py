"""Cycle-exact model of one router: IR, WR, MA, RD and XB, following the
interface specification, section Arbitration order."""

from collections import deque, namedtuple

from .allocator import PERMUTATIONS, PORTS, START_PERIOD, Allocator, contended_outputs

NORTH, SOUTH, EAST, WEST, CORE = range(PORTS)
PORT_NAMES = ("n", "s", "e", "w", "core")
QUEUE_DEPTH = 128
MAX_CREDIT = 128
NO_INPUT = 7
NUM_TAGS = 16

# Terms (input, tag, matched, extra) of the extras request rule whose
# change alone would lose or add the input's request for the extra
DECISIVE_KINDS = ("lose", "gain-matched", "gain-extra")

ERROR_TAG_DROP = 1
ERROR_FULL_DROP = 2

Flit = namedtuple("Flit", "control tag payload")
Read = namedtuple("Read", "tag control payload outputs")


class ModelError(AssertionError):
    """A rule of the router was broken inside the model."""


class Router:
    """One router with its registers. step() advances one clock cycle from
    the pins seen in that cycle; tx() and rx_credit() give the pins driven
    from the registers in the current cycle.

    phase is the number of cycles since the router left reset, which sets
    the match stage's rotation. lookahead=False drops the request rule's
    withholding, for the model's own tests."""

    def __init__(self, num_tags=NUM_TAGS, lookahead=True, cover_search=True,
                 single_owner=True, discard_while_enabled=False, grant_step=True,
                 fed_contention=True, pass_step=False, pick_by_output=True, armed_cycle=True, name="", phase=0,
                 **allocator_options):
        self.name = name
        self.num_tags = num_tags
        self.lookahead = lookahead
        self.discard_while_enabled = discard_while_enabled
        self.pick_by_output = pick_by_output
        self.allocator = Allocator(cover_search, single_owner, grant_step, fed_contention, pass_step, armed_cycle,
                                   **allocator_options)
        self.allocator_options = allocator_options
        self.phase = phase

        # route table
        self.accept = [NO_INPUT] * num_tags
        self.mask = [0] * num_tags
        self.depth = [0] * num_tags

        # per-tag queue state
        self.queue = [deque() for _ in range(num_tags)]
        self.owed = [0] * num_tags
        self.discard_flag = [False] * num_tags

        # credit tracker, with the value software wrote as its ceiling
        self.credit = [[0] * num_tags for _ in range(PORTS)]
        self.credit_ceiling = [[MAX_CREDIT] * num_tags for _ in range(PORTS)]

        # pipeline registers
        self.enable = False
        self.input_reg = [None] * PORTS
        self.match = [None] * PORTS
        self.extras = [set() for _ in range(PORTS)]
        # last tag picked by each input for each matched output
        self.last_pick = [[None] * PORTS for _ in range(PORTS)]
        self.read_reg = [None] * PORTS
        self.output_reg = [None] * PORTS
        self.output_data = [Flit(0, 0, 0)] * PORTS
        self.credit_return_reg = [None] * PORTS
        self.credit_arrival_reg = [None] * PORTS

        # status and statistics
        self.errors = 0
        self.drop_count = 0
        self.first_drop_tag = 0
        self.first_drop_input = 0
        self.errors_clear = False
        self.stale_picks = 0
        self.extra_sends = 0
        self.decisions = {"grant": 0, "pass": 0, "cover": 0, "wavefront": 0}
        self.search_starts = {"grant": set(), "pass": set(), "cover": set()}
        self.contended = [0] * PORTS
        self.credit_stalls = 0
        self.full_cycles = 0
        self.cycle = 0

        # coverage of the request rule for extras, the pick pointer and small counters
        self.decisive = {kind: set() for kind in DECISIVE_KINDS}
        self.turns = [set() for _ in range(PORTS)]
        self.crowded_picks = [0] * PORTS
        self.countdowns = set()
        self.spent_from_three = set()
        # picks in the cycle after one that spent a counter from 2 to 1
        self.last_credit_picks = set()
        self.spent_from_two = set()

    # Pins

    def tx(self):
        return list(self.output_reg)

    def tx_data(self):
        """Data pins, which keep the last flit sent while valid is 0."""
        return list(self.output_data)

    def rx_credit(self):
        return list(self.credit_return_reg)

    # Configuration

    def empty(self):
        return (all(not q for q in self.queue)
                and all(x is None for x in self.input_reg)
                and all(x is None for x in self.read_reg)
                and all(x is None for x in self.output_reg))

    def depth_error(self):
        for i in range(PORTS):
            if sum(self.depth[t] for t in range(self.num_tags) if self.accept[t] == i) > QUEUE_DEPTH:
                return True
        return False

    def set_route(self, tag, input_port, mask, depth):
        if self.enable or not self.empty() or depth > QUEUE_DEPTH or tag >= self.num_tags:
            return False
        self.accept[tag] = input_port
        self.mask[tag] = mask
        self.depth[tag] = depth

        # every queue restarts
        for t in range(self.num_tags):
            self.queue[t].clear()
            self.owed[t] = self.mask[t]
        return True

    def set_credit(self, output_port, tag, value):
        if self.enable or not self.empty() or value > MAX_CREDIT or tag >= self.num_tags:
            return False
        self.credit[output_port][tag] = value
        self.credit_ceiling[output_port][tag] = value
        return True

    def set_enable(self, level):
        # Discard flags clear at the end of the first enabled cycle (see step)
        self.enable = level

    def discard(self, tag):
        if self.enable or tag >= self.num_tags:
            return False
        self.discard_flag[tag] = True
        return True

    def discard_busy(self):
        return any(self.discard_flag)

    def clear_errors(self):
        """An accepted write to ERRORS, carried out in the next step. A drop
        in that same cycle is counted and recorded after the clear."""
        self.errors_clear = True

    def errors_register(self):
        return (self.drop_count << 16 | self.first_drop_input << 13
                | self.first_drop_tag << 8 | self.errors)

    def reset(self):
        self.__init__(self.num_tags, self.lookahead, self.allocator.cover_search,
                      self.allocator.single_owner, self.discard_while_enabled,
                      self.allocator.grant_step, self.allocator.fed_contention, self.allocator.pass_step,
                      self.pick_by_output, self.allocator.armed_cycle, self.name, **self.allocator_options)

    # Tables

    def tags_of(self, input_port):
        return [t for t in range(self.num_tags) if self.accept[t] == input_port]

    def eligible(self, tag, output_port):
        """Eligibility without the enable, as the registered flags hold it."""
        return (len(self.queue[tag]) >= 1 and not self.discard_flag[tag]
                and self.owed[tag] >> output_port & 1
                and self.credit[output_port][tag] >= 1)

    def safe(self, tag, output_port):
        return len(self.queue[tag]) >= 2 and self.credit[output_port][tag] >= 2

    def input_requests(self, i):
        """Outputs that input i requests in MA, from this cycle's state."""
        matched = self.match[i]
        reach = set() if matched is None else {matched} | self.extras[i]
        request = [False] * PORTS
        for u in self.tags_of(i):
            for o in range(PORTS):
                if not self.eligible(u, o):
                    continue
                if not self.lookahead or o not in reach:
                    request[o] = True
                elif o != matched:
                    request[o] |= not self.eligible(u, matched)
                else:
                    request[o] |= self.safe(u, o) and self.owed[u] == 1 << o
        return request

    def note_decisive_terms(self, i):
        matched = self.match[i]
        if matched is None or not self.extras[i]:
            return
        tags = self.tags_of(i)
        for o in self.extras[i]:
            givers = [u for u in tags if self.eligible(u, o) and not self.eligible(u, matched)]
            for u in tags:
                if any(v != u for v in givers):
                    continue
                for_extra = self.eligible(u, o)
                for_matched = self.eligible(u, matched)
                if for_extra and not for_matched:
                    kind = "lose"
                elif for_extra:
                    kind = "gain-matched"
                elif not for_matched:
                    kind = "gain-extra"
                else:
                    continue
                self.decisive[kind].add((i, u, matched, o))

    def drop(self, input_port, tag, kind):
        if not self.errors:
            self.first_drop_tag = tag
            self.first_drop_input = input_port
        self.errors |= kind
        self.drop_count = min(self.drop_count + 1, 0xFFFF)

    # One clock cycle

    def step(self, rx, tx_credit):
        # RD picks from the registered match
        picks = [None] * PORTS
        for i in range(PORTS):
            m = self.match[i]
            if m is None or not self.enable:
                continue
            ready = [t for t in self.tags_of(i) if self.eligible(t, m)]
            if not ready:
                self.stale_picks += 1
                continue
            pointer = m if self.pick_by_output else 0
            last = self.last_pick[i][pointer]
            after = [t for t in ready if last is not None and t > last]
            u = after[0] if after else ready[0]
            if u != ready[0]:
                self.turns[i].add((pointer, last))
            if len(ready) >= 3:
                self.crowded_picks[i] += 1
            outputs = {m} | {x for x in self.extras[i] if self.eligible(u, x)}
            picks[i] = (u, outputs)

        # MA requests from the same registered state
        if self.enable:
            request = [self.input_requests(i) for i in range(PORTS)]
            fed = [[any(self.eligible(u, o) for u in self.tags_of(i)) for o in range(PORTS)]
                   for i in range(PORTS)]
            for i in range(PORTS):
                self.note_decisive_terms(i)
        else:
            request = [[False] * PORTS for _ in range(PORTS)]
            fed = request
        holders = None
        if self.enable:
            holders = [[any(len(self.queue[u]) >= 1 and not self.discard_flag[u] and self.owed[u] >> o & 1
                            for u in self.tags_of(i)) for o in range(PORTS)] for i in range(PORTS)]
        match, extras, decision = self.allocator.match(request, self.phase, fed, self.match, holders)
        if any(any(row) for row in request):
            self.decisions[decision] += 1
            if decision in self.search_starts:
                self.search_starts[decision].add(self.phase % START_PERIOD)
            for o in contended_outputs(request, fed):
                self.contended[o] += 1

        # XB into the output registers
        output_next = [None] * PORTS
        for read in self.read_reg:
            if read is None:
                continue
            for o in read.outputs:
                if output_next[o] is not None:
                    raise ModelError(f"{self.name}: two flits on output {o} in cycle {self.cycle}")
                output_next[o] = Flit(read.control, read.tag, read.payload)

        # a queue counts as full by its state at the start of the cycle
        full = [len(self.queue[t]) >= self.depth[t] for t in range(self.num_tags)]
        flits = [len(q) for q in self.queue]
        occupied = [len(self.queue[t]) >= 1 for t in range(self.num_tags)]
        if any(full[t] and self.depth[t] > 0 for t in range(self.num_tags)):
            self.full_cycles += 1
        if any(occupied[t] and self.owed[t] >> o & 1 and self.credit[o][t] == 0
               for t in range(self.num_tags) for o in range(PORTS)):
            self.credit_stalls += 1

        # RD updates
        read_next = [None] * PORTS
        credit_return_next = [None] * PORTS
        spend = [[0] * self.num_tags for _ in range(PORTS)]
        pops = [0] * PORTS
        for i, pick in enumerate(picks):
            if pick is None:
                continue
            u, outputs = pick
            control, payload = self.queue[u][0]
            for o in outputs:
                if not self.owed[u] >> o & 1:
                    raise ModelError(f"{self.name}: tag {u} sent twice to output {o}")
                self.owed[u] &= ~(1 << o)
                spend[o][u] = 1
            if len(outputs) > 1:
                self.extra_sends += 1
            read_next[i] = Read(u, control, payload, frozenset(outputs))
            self.last_pick[i][self.match[i] if self.pick_by_output else 0] = u
            if self.owed[u] == 0:
                self.queue[u].popleft()
                self.owed[u] = self.mask[u]
                credit_return_next[i] = u
                pops[i] += 1

        # discard pops, the lowest flagged tag of each input
        if self.discard_while_enabled or not self.enable:
            for i in range(PORTS):
                for u in self.tags_of(i):
                    if self.discard_flag[u] and occupied[u]:
                        if pops[i]:
                            raise ModelError(f"{self.name}: two pops at input {i} in cycle {self.cycle}")
                        self.queue[u].popleft()
                        self.owed[u] = self.mask[u]
                        credit_return_next[i] = u
                        pops[i] += 1
                        break

        # credit returns registered in the last cycle, against this cycle's spends
        from_three = set()
        from_two = set()
        for o in range(PORTS):
            refill = self.credit_arrival_reg[o]
            if refill is not None and refill >= self.num_tags:
                refill = None
            for u in range(self.num_tags):
                change = (1 if refill == u else 0) - spend[o][u]
                if change > 0 and self.credit[o][u] >= self.credit_ceiling[o][u]:
                    raise ModelError(f"{self.name}: credit counter {o}/{u} above its depth")
                if change < 0 and flits[u] >= 2:
                    if self.credit[o][u] == 3:
                        from_three.add((o, u))
                    elif self.credit[o][u] == 2 and (o, u) in self.spent_from_three:
                        self.countdowns.add((o, u))
                    if self.credit[o][u] == 2:
                        from_two.add((o, u))
                if spend[o][u] and (o, u) in self.spent_from_two:
                    self.last_credit_picks.add((o, u))
                self.credit[o][u] += change
        self.spent_from_three = from_three
        self.spent_from_two = from_two

        # ERRORS write
        if self.errors_clear:
            self.errors = 0
            self.drop_count = 0
            self.first_drop_tag = 0
            self.first_drop_input = 0
            self.errors_clear = False

        # WR in port order, which records the lowest input of a cycle's drops
        pushed = [False] * self.num_tags
        for p, flit in enumerate(self.input_reg):
            if flit is None:
                continue
            t = flit.tag
            if t >= self.num_tags or self.accept[t] != p:
                self.drop(p, t, ERROR_TAG_DROP)
            elif full[t]:
                self.drop(p, t, ERROR_FULL_DROP)
            else:
                self.queue[t].append((flit.control, flit.payload))
                pushed[t] = True

        # a discard flag stays while the queue held a flit or took one
        for u in range(self.num_tags):
            if self.discard_flag[u]:
                self.discard_flag[u] = ((self.discard_while_enabled or not self.enable)
                                        and (occupied[u] or pushed[u]))

        # registers
        self.input_reg = list(rx)
        self.credit_arrival_reg = list(tx_credit)
        self.match = match
        self.extras = extras
        self.read_reg = read_next
        self.output_reg = output_next
        for o, flit in enumerate(output_next):
            if flit is not None:
                self.output_data[o] = flit
        self.credit_return_reg = credit_return_next
        self.cycle += 1
        self.phase += 1
