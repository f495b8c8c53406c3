"""Eight routers in two rows of four, with edge sources and sinks."""

from collections import deque
from itertools import count

from .router import CORE, EAST, NORTH, NUM_TAGS, PORTS, SOUTH, WEST, Flit, ModelError, Router

ROWS = 2
COLUMNS = 4
NUM_ROUTERS = ROWS * COLUMNS

_payloads = count()


class Source:
    """Sender outside the cluster, with its own counters toward the queues
    of the router port it drives."""

    def __init__(self, num_tags=32):
        self.credit = [0] * num_tags
        self.credit_ceiling = [0] * num_tags
        self.pending = [deque() for _ in range(num_tags)]
        self.streaming = [False] * num_tags
        self.pointer = 0
        self.sent = []

    def set_credit(self, tag, value):
        self.credit[tag] = value
        self.credit_ceiling[tag] = value

    def push(self, tag, payload=None, control=0):
        payload = next(_payloads) if payload is None else payload
        self.pending[tag].append(Flit(control, tag, payload))

    def stream(self, tag, on=True):
        self.streaming[tag] = on

    def drive(self, cycle):
        total = len(self.credit)
        for step in range(total):
            t = (self.pointer + 1 + step) % total
            if self.credit[t] < 1:
                continue
            if not self.pending[t] and self.streaming[t]:
                self.push(t)
            if not self.pending[t]:
                continue
            flit = self.pending[t].popleft()
            self.credit[t] -= 1
            self.pointer = t
            self.sent.append((cycle, flit))
            return flit
        return None

    def take_credit(self, tag):
        if tag is None:
            return
        if self.credit[tag] >= self.credit_ceiling[tag]:
            raise ModelError(f"source counter for tag {tag} above its depth")
        self.credit[tag] += 1


class Sink:
    """Receiver outside the cluster. It pops every flit at once and returns
    the credit `delay` cycles after the flit was on the pins, as a router's
    RD would (four cycles)."""

    def __init__(self, delay=4):
        self.delay = delay
        self.received = []
        self.returns = deque()

    def accept(self, cycle, flit):
        if flit is None:
            return
        self.received.append((cycle, flit))
        self.returns.append((cycle + self.delay, flit.tag))

    def drive(self, cycle):
        if self.returns and self.returns[0][0] <= cycle:
            return self.returns.popleft()[1]
        return None


def router_index(row, column):
    return row * COLUMNS + column


def edge_name(r, port):
    row, column = divmod(r, COLUMNS)
    if port == CORE:
        return f"core{r}"
    if port == NORTH and row == 0:
        return f"mesh_n{column}"
    if port == SOUTH and row == ROWS - 1:
        return f"mesh_s{column}"
    if port == WEST and column == 0:
        return f"mesh_w{row}"
    if port == EAST and column == COLUMNS - 1:
        return f"mesh_e{row}"
    return None


def neighbour(r, port):
    row, column = divmod(r, COLUMNS)
    if port == NORTH:
        return router_index(row - 1, column), SOUTH
    if port == SOUTH:
        return router_index(row + 1, column), NORTH
    if port == EAST:
        return router_index(row, column + 1), WEST
    if port == WEST:
        return router_index(row, column - 1), EAST
    raise ValueError(port)


class Cluster:
    def __init__(self, num_tags=NUM_TAGS, sink_delay=4, **router_options):
        self.num_tags = num_tags
        self.routers = [Router(num_tags, name=f"r{r // COLUMNS}c{r % COLUMNS}", **router_options)
                        for r in range(NUM_ROUTERS)]
        self.sources = {}
        self.sinks = {}
        self.edges = {}
        for r in range(NUM_ROUTERS):
            for p in range(PORTS):
                name = edge_name(r, p)
                if name is not None:
                    self.edges[name] = (r, p)
                    self.sources[name] = Source(32)
                    self.sinks[name] = Sink(sink_delay)
        self.cycle = 0

    # Configuration, as software sees it

    def set_route(self, r, tag, input_port, mask, depth):
        return self.routers[r].set_route(tag, input_port, mask, depth)

    def set_credit(self, r, output_port, tag, value):
        return self.routers[r].set_credit(output_port, tag, value)

    def discard(self, r, tag):
        return self.routers[r].discard(tag)

    def enable(self, level=True):
        if level and any(router.depth_error() for router in self.routers):
            return False
        for router in self.routers:
            router.set_enable(level)
        return True

    def empty(self):
        return all(router.empty() for router in self.routers)

    def connect(self, path, tag, depth=16, edge_depth=16):
        """Route a unicast tag along path, a list of (router, input, output).
        Queues get `depth`, the first edge source and the last counter get
        `edge_depth`."""
        first_router, first_input, _ = path[0]
        self.sources[edge_name(first_router, first_input)].set_credit(tag, depth)
        for k, (r, input_port, output_port) in enumerate(path):
            assert self.set_route(r, tag, input_port, 1 << output_port, depth)
            last = k == len(path) - 1
            assert self.set_credit(r, output_port, tag, edge_depth if last else depth)

    # One cycle

    def edge_outputs(self):
        """What the cluster drives at each edge port in this cycle, as
        (flit or None, data pins, returned credit's tag or None)."""
        pins = {}
        for name, (r, p) in self.edges.items():
            router = self.routers[r]
            pins[name] = (router.tx()[p], router.tx_data()[p], router.rx_credit()[p])
        return pins

    def step_edges(self, rx, credit):
        """One cycle, with the flits and credit returns that the neighbours
        drive at the edge ports, by edge name (missing names are idle)."""
        tx = [router.tx() for router in self.routers]
        credit_back = [router.rx_credit() for router in self.routers]
        rx_in = [[None] * PORTS for _ in self.routers]
        credit_in = [[None] * PORTS for _ in self.routers]
        for r in range(NUM_ROUTERS):
            for p in range(PORTS):
                name = edge_name(r, p)
                if name is None:
                    other, q = neighbour(r, p)
                    rx_in[r][p] = tx[other][q]
                    credit_in[r][p] = credit_back[other][q]
                else:
                    rx_in[r][p] = rx.get(name)
                    credit_in[r][p] = credit.get(name)
        for r, router in enumerate(self.routers):
            router.step(rx_in[r], credit_in[r])
        self.cycle += 1

    def step(self):
        rx, credit = {}, {}
        for name, (flit, _, returned) in self.edge_outputs().items():
            rx[name] = self.sources[name].drive(self.cycle)
            credit[name] = self.sinks[name].drive(self.cycle)
            self.sinks[name].accept(self.cycle, flit)
            self.sources[name].take_credit(returned)
        self.step_edges(rx, credit)

    def run(self, cycles):
        for _ in range(cycles):
            self.step()


class RouterBench:
    """One router with a source and a sink on each of its five ports."""

    def __init__(self, num_tags=NUM_TAGS, sink_delay=4, **router_options):
        self.router = Router(num_tags, name="bench", **router_options)
        self.sources = [Source(num_tags) for _ in range(PORTS)]
        self.sinks = [Sink(sink_delay) for _ in range(PORTS)]
        self.cycle = 0

    def add_tag(self, tag, input_port, mask, depth=16, sink_depth=16):
        assert self.router.set_route(tag, input_port, mask, depth)
        self.sources[input_port].set_credit(tag, depth)
        for o in range(PORTS):
            if mask >> o & 1:
                assert self.router.set_credit(o, tag, sink_depth)

    def step(self):
        tx = self.router.tx()
        credit_back = self.router.rx_credit()
        rx = [source.drive(self.cycle) for source in self.sources]
        credit_in = [sink.drive(self.cycle) for sink in self.sinks]
        for p in range(PORTS):
            self.sinks[p].accept(self.cycle, tx[p])
            self.sources[p].take_credit(credit_back[p])
        self.router.step(rx, credit_in)
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
