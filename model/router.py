"""Cycle-level model of one router: IR, WR, MA, RD and XB."""

from collections import deque, namedtuple

from .allocator import PORTS, Allocator

NORTH, SOUTH, EAST, WEST, CORE = range(PORTS)
PORT_NAMES = ("n", "s", "e", "w", "core")
QUEUE_DEPTH = 128
MAX_CREDIT = 128
NO_INPUT = 7

ERROR_TAG_DROP = 1
ERROR_FULL_DROP = 2

Flit = namedtuple("Flit", "control tag payload")
Read = namedtuple("Read", "tag control payload outputs")


class ModelError(AssertionError):
    """A rule of the router was broken inside the model."""


class Router:
    """One router with its registers. step() advances one clock cycle from
    the pins seen in that cycle; tx() and rx_credit() give the pins driven
    from the registers in the current cycle."""

    def __init__(self, num_tags=24, lookahead=True, cover_search=True,
                 single_owner=True, discard_while_enabled=False, cover_mode="contended",
                 name=""):
        self.name = name
        self.num_tags = num_tags
        self.lookahead = lookahead
        self.discard_while_enabled = discard_while_enabled
        self.allocator = Allocator(cover_search, single_owner, cover_mode)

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
        self.request = [[False] * PORTS for _ in range(PORTS)]
        self.read_reg = [None] * PORTS
        self.output_reg = [None] * PORTS
        self.credit_return_reg = [None] * PORTS
        self.credit_arrival_reg = [None] * PORTS
        self.pick_pointer = [0] * PORTS

        # status
        self.errors = 0
        self.drop_count = 0
        self.stale_picks = 0
        self.cycle = 0

    # Pins

    def tx(self):
        return list(self.output_reg)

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
        # Discard runs only while disabled, so a rising enable ends it.
        if level and not self.enable and not self.discard_while_enabled:
            self.discard_flag = [False] * self.num_tags
        self.enable = level

    def discard(self, tag):
        if self.enable or tag >= self.num_tags:
            return False
        self.discard_flag[tag] = True
        return True

    def discard_busy(self):
        return any(self.discard_flag)

    def reset(self):
        self.__init__(self.num_tags, self.lookahead, self.allocator.cover_search,
                      self.allocator.single_owner, self.discard_while_enabled,
                      self.allocator.cover_mode, self.name)

    # Tables

    def tags_of(self, input_port):
        return [t for t in range(self.num_tags) if self.accept[t] == input_port]

    def eligible(self, tag, output_port):
        return (self.enable and len(self.queue[tag]) >= 1
                and self.owed[tag] >> output_port & 1
                and self.credit[output_port][tag] >= 1)

    def requests(self, tag, output_port, reach, pickable):
        if not self.eligible(tag, output_port):
            return False
        if not self.lookahead or output_port not in reach or not pickable:
            return True

        # the pick now in RD may be this tag: ask only if it pops and the
        # next head still owes the output with a credit to spend
        if len(self.queue[tag]) < 2 or self.credit[output_port][tag] < 2:
            return False
        for x in range(PORTS):
            if self.owed[tag] >> x & 1:
                if x not in reach or self.credit[x][tag] < 1:
                    return False
        return True

    # One clock cycle

    def step(self, rx, tx_credit):
        extras = self.allocator.extras(self.match, self.request)
        reach = []
        for i in range(PORTS):
            if self.match[i] is None:
                reach.append(set())
            else:
                reach.append({self.match[i]} | {o for o in range(PORTS) if i in extras[o]})

        # RD picks from the registered match
        picks = [None] * PORTS
        for i in range(PORTS):
            o = self.match[i]
            if o is None or not self.enable:
                continue
            tags = self.tags_of(i)
            ready = [t for t in tags if self.eligible(t, o)]
            if not ready:
                self.stale_picks += 1
                continue
            after = [t for t in ready if t > self.pick_pointer[i]]
            u = after[0] if after else ready[0]
            outputs = {o} | {x for x in range(PORTS)
                             if i in extras[x] and x != o and self.eligible(u, x)}
            picks[i] = (u, outputs)

        # MA requests from the same registered state
        request = [[False] * PORTS for _ in range(PORTS)]
        for i in range(PORTS):
            for u in self.tags_of(i):
                if not self.queue[u]:
                    continue
                pickable = self.match[i] is not None and self.eligible(u, self.match[i])
                for o in range(PORTS):
                    if self.requests(u, o, reach[i], pickable):
                        request[i][o] = True
        match = self.allocator.match(request) if self.enable else [None] * PORTS

        # XB into the output registers
        output_next = [None] * PORTS
        for read in self.read_reg:
            if read is None:
                continue
            for o in read.outputs:
                if output_next[o] is not None:
                    raise ModelError(f"{self.name}: two flits on output {o} in cycle {self.cycle}")
                output_next[o] = Flit(read.control, read.tag, read.payload)

        # RD updates
        read_next = [None] * PORTS
        credit_return_next = [None] * PORTS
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
                self.credit[o][u] -= 1
            read_next[i] = Read(u, control, payload, frozenset(outputs))
            self.pick_pointer[i] = u
            if self.owed[u] == 0:
                self.queue[u].popleft()
                self.owed[u] = self.mask[u]
                credit_return_next[i] = u
                pops[i] += 1

        # discard pops, one per input and cycle
        if self.discard_while_enabled or not self.enable:
            for i in range(PORTS):
                for u in self.tags_of(i):
                    if self.discard_flag[u] and self.queue[u]:
                        if pops[i]:
                            raise ModelError(f"{self.name}: two pops at input {i} in cycle {self.cycle}")
                        self.queue[u].popleft()
                        self.owed[u] = self.mask[u]
                        credit_return_next[i] = u
                        pops[i] += 1
                        break
        for u in range(self.num_tags):
            if self.discard_flag[u] and not self.queue[u]:
                self.discard_flag[u] = False

        # arriving credits reach the counters one cycle after their register
        for o, tag in enumerate(self.credit_arrival_reg):
            if tag is None:
                continue
            if tag >= self.num_tags or self.credit[o][tag] >= self.credit_ceiling[o][tag]:
                raise ModelError(f"{self.name}: credit counter {o}/{tag} above its depth")
            self.credit[o][tag] += 1

        # WR
        for p, flit in enumerate(self.input_reg):
            if flit is None:
                continue
            t = flit.tag
            if t >= self.num_tags or self.accept[t] != p:
                self.errors |= ERROR_TAG_DROP
                self.drop_count = min(self.drop_count + 1, 0xFFFF)
            elif len(self.queue[t]) >= self.depth[t]:
                self.errors |= ERROR_FULL_DROP
                self.drop_count = min(self.drop_count + 1, 0xFFFF)
            else:
                if not self.queue[t]:
                    self.owed[t] = self.mask[t]
                self.queue[t].append((flit.control, flit.payload))

        # registers
        self.input_reg = list(rx)
        self.credit_arrival_reg = list(tx_credit)
        self.match = match
        self.request = request
        self.read_reg = read_next
        self.output_reg = output_next
        self.credit_return_reg = credit_return_next
        self.cycle += 1
