==========================
Zermatt-RTR specification
==========================

Zermatt-RTR is one cluster of the wafer's tagged-channel mesh. It contains
eight identical routers in two rows of four and a thin top level that holds
the APB slave, the distribution of configuration to the routers and the
wiring between the routers and the cluster's edges. It is built in ASAP7 and
runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). The requirements are
those of the Zermatt-RTR partition hand-off sheet, which this specification
follows without relaxing any of them. Ports, registers and access rules are
given in the Zermatt-RTR interface specification, and chip-level notes in the
Zermatt-RTR integration notes.


Cluster overview
================

The top level is the module ``zrtr_cluster`` and each router is an instance
of ``zrtr_router`` named ``u_router_r<row>c<col>``. Row 0 is the north row and
column 0 the west column, and router ``r<row>c<col>`` has the index
``4*row + col``.

Every router has five ports, named N, S, E, W and core. Neighbouring routers
are joined by plain wires, E of ``r<row>c<col>`` to W of ``r<row>c<col+1>``
and S of ``r0c<k>`` to N of ``r1c<k>``. The remaining ports are the cluster's
ports.

.. list-table:: Cluster link ports
   :header-rows: 1

   * - cluster port
     - router port
   * - ``mesh_n0`` to ``mesh_n3``
     - N of ``r0c0`` to ``r0c3``
   * - ``mesh_s0`` to ``mesh_s3``
     - S of ``r1c0`` to ``r1c3``
   * - ``mesh_w0``, ``mesh_w1``
     - W of ``r0c0``, ``r1c0``
   * - ``mesh_e0``, ``mesh_e1``
     - E of ``r0c3``, ``r1c3``
   * - ``core<k>``, k = 0 to 7
     - core of router row k/4, column k%4

A flit entering the cluster is handled by one router after another. Each
router looks at the flit's channel tag alone. The route table of the router
says which input accepts the tag and to which outputs the tag is copied, so a
tag follows a fixed path (a tree for multicast) that software sets up. The
fabric is credit based. A flit leaves an output only when the queue it goes
to has room, so no flit is dropped in normal operation and one tag cannot
block another.


Flits and credits
=================

A flit is ``valid`` with 38 bits of data. A credit return is ``valid`` with a
tag. Each link carries flits one way and credit returns the other way, and
each direction of a port has one such pair.

.. list-table:: Flit format
   :header-rows: 1

   * - bits
     - field
   * - 37
     - control, carried through unchanged
   * - 36:32
     - channel tag
   * - 31:0
     - payload

The number of tags is the parameter ``NUM_TAGS``. The hand-off sheet plans 24
and accepts 16 to 32 after trial synthesis. Trial synthesis of the router at
the slow corner gave about 21,400 cells at 16 tags, 29,800 at 24 and 35,400
at 32, so ``NUM_TAGS`` is 16, the value nearest the estimate of 20,000 cells
per router. It takes one value for all eight routers. After the timing work
the router synthesizes to about 23,600 cells at 16 tags.
Tags from ``NUM_TAGS`` to 31 fit in the tag field but are invalid.

A sender keeps one counter for each of its outputs and each tag. It may send a
flit of tag t on output o only while the counter for (o, t) is above zero.
Sending takes one credit and each credit return for t on o gives one back.
There is no ready or grant signal on the link.


Router
======

Pipeline
--------

A flit takes five cycles through a router when nothing contends. If it is on
a router's input pins in cycle c, it is on the output pins in cycle c+5.

.. list-table:: Router pipeline
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - IR
     - c
     - Input register beside the port's pins captures the flit.
   * - WR
     - c+1
     - Tag check, SRAM write at the tag's tail, tail and count update, or a drop.
   * - MA
     - c+2
     - Request matrix from registered state, match of inputs to outputs, registered.
   * - RD
     - c+3
     - Each matched input picks one tag, re-checks it, reads the head entry and
       updates owed outputs, credits, head and count. A pop registers a credit return.
   * - XB
     - c+4
     - SRAM read data and the picked tag pass the 5x5 multicast crossbar into the
       output registers, which drive the pins in cycle c+5.

Allocation is split over MA and RD because a 24-way tag pick, a 5-way grant
and the credit update do not fit one cycle at SS. The cell delays of that loop
are estimated at 0.85 to 1.05 ns with LVT cells, plus 50 to 60 ps of wire, against
about 920 ps left after uncertainty and derating. The first synthesis times
MA and RD alone at SS, with wire estimates, before the rest of the router is
laid out.

Every output is driven from a register, and every input is captured by a
register beside its pins. An arriving credit return is registered beside its
pins and updates the counter one cycle later.

Queues
------

Each input owns one 128x64 two-port SRAM (``fakeregfile_128x64``, one read and
one write port, each clocked from ``clk`` through a clock gate of its own). It
holds the queues of the tags that input accepts. A queue holds one tag only,
so the tag is not stored, and each entry keeps 33 bits (control and
payload). The upper 31 bits of each word are
unused and masked on write.

The queues of one input are laid out one after the other in tag order. The
router derives each base from the depths in the route table, so two queues
cannot overlap. For example, if input W accepts tags 2, 5 and 9 with
depths 16, 32 and 8, they occupy entries 0 to 15, 16 to 47 and 48 to 55, and
entries 56 to 127 stay unused. A tag that no input accepts takes no entries.
If the depths of one input add up to more than 128, the router raises a depth
error and the cluster refuses to be enabled.

A read issued in RD is registered inside the macro, and its data drives the
crossbar in XB. The read and write ports are independent, so an entry written
in WR can be read in the RD of a later cycle.

The SRAM's view charges the same internal energy on every edge of ``wclk``
and ``rclk``, whatever ``wen_in`` and ``ren_in`` are, so an idle port costs
as much as a busy one. Each port's clock is therefore gated by its own
enable. The write clock runs in the cycles in which the input register
pushes a flit into one of the input's queues (WR), and the read clock in the
cycles in which the input's tag pick chooses a tag (RD). The same enables
still drive ``wen_in`` and ``ren_in``, so the SRAM loses only edges at which
it did nothing. An input that receives nothing, such as a core input in most
workloads, clocks neither port.

The two ports now take their edges from two gates, and the view does not say
which edge comes first when a read and a write of one entry fall in one
cycle. Flow control never lets that happen. A queue's tail meets its head
only when the queue is empty, and then nothing is read, or when it is full,
and then the input refuses the write and drops the flit. The project's
``sram-duty`` check asserts in the sustained workload that no cycle enables
both ports at one address.

Per-tag state
-------------

A tag is accepted by one input only, so its queue state is kept once per tag
rather than once per input and tag.

.. list-table:: State per tag
   :header-rows: 1

   * - state
     - bits
     - meaning
   * - route input
     - 3
     - input that accepts the tag (0 N, 1 S, 2 E, 3 W, 4 core, other values none)
   * - route mask
     - 5
     - outputs the tag is copied to (bit 0 N to bit 4 core)
   * - depth
     - 8
     - queue size, 0 to 128
   * - base
     - 7
     - first entry of the queue, derived from the depths
   * - head, tail
     - 7 each
     - SRAM addresses inside the tag's region
   * - count
     - 8
     - flits queued, 0 to 128
   * - owed
     - 5
     - outputs the head flit has still to be sent to
   * - discard
     - 1
     - the queue is being emptied (see `Discarding a tag`_)

The owed bits are loaded from the route mask whenever an entry becomes the
head. The head stays in the queue until the last owed output has taken it,
and is then popped.

Credit tracker
--------------

The credit tracker holds one counter for each output and each tag, from 0 to
128, so five times ``NUM_TAGS`` counters in all. Software writes every counter
while the fabric is quiet, with the depth of the queue that the output feeds.
Inside the cluster that is the next router's depth for the tag. At the
cluster's edge it is the depth of the neighbouring cluster's queue for the
tag, or the size of the core's buffer for it.

From then on only traffic changes a counter. A flit sent takes one credit and
each credit return adds one, whatever the enable and whatever else happens in
that cycle. A flit and a credit return for the same counter in one cycle
leave it unchanged. No credit is granted in-band at enable or anywhere else,
because a grant on enable loses or doubles credits when one cluster is
disabled alone and cores have no enable at all.

A pop returns one credit of its tag upstream, on the credit return of the
input that accepts the tag, in the cycle after the pop. An input pops at most
one entry a cycle, so credit returns do not queue.

Allocation
----------

Eligibility
^^^^^^^^^^^

Tag u at input i is eligible for output o when u has at least one flit, its
discard flag is clear, the head of u still owes o, and the counter for
(o, u) is at least 1. The enable is not part of eligibility. It gates the
requests and the picks, so a disabled router requests nothing.

Requests in MA
^^^^^^^^^^^^^^

MA builds a 5x5 request matrix, input by output, from registered state only.
This keeps RD's pick out of MA's logic, so the two stay in separate cycles.
The catch is that the pick in RD during the same cycle can spend the last
credit or pop the last flit of a tag that MA sees as eligible. MA therefore
withholds any request that this pick could make stale.

Let S\ :sub:`i` be the outputs that input i may send to in the current RD
cycle: its registered matched output and its extra outputs (see `Multicast
extras`_). Both come from registers, so MA knows them without waiting for the
pick. Tag u at input i requests output o when u is eligible for o and one of
the following holds.

* Output o is not in S\ :sub:`i`. The pick now in RD cannot send u to o, so it
  cannot spend u's credit at o or clear the owed bit. Because u still owes o,
  its head is not popped either.
* Output o is in S\ :sub:`i`, and u is not eligible for i's matched output, so
  u cannot be picked now.
* Output o is i's matched output and u could be picked now, but u has at
  least two flits, the counter for (o, u) is at least 2, and o is the only
  output that u still owes. A pick of u then sends the head to o and pops it,
  and the next head owes o again with a credit left.

A tag that could be picked now never requests i's extra outputs, because the
pick may send its head there and clear the owed bit. This is stricter than
necessary for a multicast head whose extras would complete it, and such a
head may wait a cycle. A unicast tag owes a single output, so for unicast
traffic the rule withholds only what the pick can really make stale.

Input i requests o when any of its tags does. The rule is conservative, and a
withheld request costs at most a cycle. In a steady stream with at least two
flits queued and two credits in hand nothing is withheld. For example, if tag
X at input N has one flit left for E and N is matched to E now, MA does not
request E for X in the same cycle, because the RD pick will pop that flit.

Match
^^^^^

An output is requested when at least one input requests it. It is
contended when it is requested and two or more inputs hold tags eligible
for it, counting tags whose requests the rule above withholds.

Before the search, each output grants one of the inputs that fed it in the
previous cycle, the first from the output's grant pointer, and each input
accepts one of the grants it got, the first from its accept pointer. An
accepted grant binds the search when the input requests that output in the
current cycle. For every accepted grant the output's pointer moves to the
input after the one it granted and the input's pointer to the output after
the one it accepted, whether or not it binds and whether or not the match
keeps the pair. There are two exceptions. In a cycle in which the first
step below finds nothing, the binding grants keep their pointers, for up to
three such cycles in a row. Without this a withheld request can fall into
step with the pointers and block the same pair at each of its turns. The
second exception is the turn below. The grants use
the registered feeders of the previous cycle, so that the grant and accept
logic runs beside the request logic rather than behind it. In the
synthesized netlist, before repair, MA's worst path still runs through it,
from a grant pointer to the registered extras.

The cycle after three held cycles is armed and starts a turn. In a turn
only one accepted grant can bind, that of the first input from a priority
pointer that holds an accepted grant in the armed cycle, while the other
grants that their inputs request keep their pointers. The turn ends when
the first step below keeps that grant, and after 12 cycles in any case.
It also ends after its first cycle when the last 12 cycles, the armed one
included, were unchanged. A cycle is unchanged when no request is withheld
in it and its feeders and contended outputs are those of the cycle before,
so twelve unchanged cycles have the same requests and contention, and a
pair that no cover gives in the armed cycle had none in any of them. While
the turn goes on, the priority pointer stays on its input and the input's
grant keeps its pointers. When it ends, that grant moves its pointers
whether or not the match kept it, and the priority pointer moves past the
input. A held grant therefore waits for its own input's turn instead of
moving on unmatched.

MA then searches the 120 permutations of five inputs onto five outputs, in
an order that rotates every cycle, in three steps.

#. MA takes the first permutation that gives every bound input the output
   it accepted, gives no bound output to another input, and gives every
   contended output to an input that requests it.
#. Failing that, MA takes the first permutation whose requested pairs cover
   every contended output.
#. Failing both, MA falls back to a 5x5 wavefront allocator with rotating
   priority.

After either search the match is the permutation's requested pairs,
completed by giving each output still free to its single requester when
that input is free as well (rotating priority when one input could take
several).

Contention counts withheld requests because the request rule hides a
feeder for exactly the cycle in which the output most needs a second one.
Take tag 0 from N to core, tags 1 and 2 from S to E and W, and tags 3 and 4
from E to N and W, all unicast and backlogged. When input E is matched to W
with one flit of tag 4 queued, E withholds its request for W in the next
cycle, so the requests are N {core}, S {E, W} and E {N}. Counted by
requests alone, W has one requester and S may take E instead, leaving W
idle. Counted by feeders, W is contended, S is matched to W, and W runs at
one flit a cycle.

A tag that waits for a credit is not counted. Counting it would keep two
sharers of an output at full rate through each other's credit waits, but
a credit stall at one input would then keep the output contended for as
long as it lasts, every cover would give the output to the other sharer,
and that input's tags for other outputs would wait as long (design review
L3).

The grants give every requester of an output its turn. An output keeps
granting the same feeder until that grant moves, and an input's accept
pointer passes each output that grants it. A grant that the first step
keeps moves at once. One that it cannot keep, because no cover keeps all
the binding grants of the cycle, is held, and in the turn that follows one
input binds alone. An input that holds a grant gets its turn within five
turns, since the priority pointer moves towards it with each, and its
grant then moves, kept if some cover gives the pair during the turn. Each feeder holds
the output's grant in turn, but its share of the cycles is not fixed,
because the search order decides where the binding grants of a cycle
conflict. With S {N}, E {W}, W {N, E} and core {N, E, W}, all backlogged at
router r0c0, the reference model sends every tag, core's tag for N at least
once in every 7 cycles and W's tag for N at least once in every 8, while
N, E and W carry a flit in every cycle.

This bounds the wait in two ways. While every request stands and none is
withheld, each turn lasts one cycle from 12 cycles after the last change.
An input's grant then moves within 20 cycles (five turns, one in every four
cycles), its accept pointer reaches an output that keeps granting it within
five such moves, and the output's grant reaches it within five feeders. A
pair that some cover gives is therefore matched within 500 cycles, and a
tag within 500 cycles for each tag that its input holds for the same
output. Where the requests come and go, as with withheld requests, sources
that skip cycles or credits that come back late, a turn goes on until a
cover keeps its pair, for up to 12 cycles. A pair that some cover gives in
at least one of any 12 consecutive cycles while its input requests it is
then kept in its input's turn, in the armed cycle itself when the requests
have stood for 12 cycles and later in the turn when they have not. Each
turn of another input takes at most 15 cycles with the held cycles before
it, so an input's grant moves within 75 cycles, and such a pair is matched
within 1,875 cycles.

The reference model measures the waits. Over 1,600 random patterns with up
to three backlogged unicast tags at each input, every tag that some cover
serves leaves, the longest wait being 45 cycles, and the backlogged
patterns of the design review that release 1.6 starved (H1) send every such
tag (*Protocol and reference models*, *Starving tags, hidden contention and
the grant step*). With N {E}, S {E}, E {core, W}, W {E, core, S} and
core {E, S, N}, W's tag for E waits at most 90 cycles. At router r0c3, with
S {core, core} and core {E, W} fed by sources that skip the same cycle in
every five, E {core, E, W} and W {N}, every tag waits at most 10 cycles
at each position of the skipped cycle, from each of the 25 starts tried in
the cluster and the 50 tried on one router. Over 480 random single-router
patterns with one to three tags at each input, most sources skipping the
same cycle in every five and some skipping one in 3, 4, 6 or 7, credits
back 1 or 4 cycles after their flits and three starts each, no tag whose
pair a cover gave in at least one of every 12 cycles of its wait was left
unsent, the longest such wait being 125 cycles. The bound says
nothing of a pair that the traffic leaves a cover more rarely, and such a
pair can wait for as long as the traffic lasts. At r0c3, with N {N, core,
E}, S {core}, E {E, N, core} and core {S}, and N and core fed by sources
that skip the same cycle in every P cycles, a cover gives core to N or to
E only in the cycle after the skip. N's turn mostly takes that cycle, and
E's turns of 12 cycles end between two such cycles, so over 4,000 cycles a
tag for core, mostly E's, is never sent from 9 of the 24 positions of the
skipped cycle at P = 24, 10 of 25 at P = 25, 14 of 30 at P = 30 and 26 of
61 at P = 61 (design review L5 and N1). This is an open fault of the turn.

A pair that no covering permutation can give waits by design. With N
requesting E, S and W, input W requesting S and W, and core requesting E,
every cover gives E to core and S and W to N and W, so N's tag for E waits
as long as core keeps E busy. Giving it E would idle S or W, and the
throughput rule of the next section comes first. The grant is still bound
in its input's turn, which lasts one cycle while the requests stand, and is
then passed on, so the other requesters keep theirs.

The start runs over 119 of the permutations, an odd period, so that a match
that repeats every other cycle still meets every start.

Every step gives a maximal match. The cover of the contended outputs matters
where a maximal match alone leaves a contended output idle. Take input N
requesting W and core, S requesting E and core, and core requesting W and E.
The match N to W, S to E is maximal, yet the core output, requested by two
inputs, stays idle. The search finds N to core, S to E, core to W instead, and all
three outputs are busy.

MA registers the matched output of each input (one-hot or none) together
with the extra outputs described next.

Multicast extras
^^^^^^^^^^^^^^^^

Each output left unmatched is given to at most one of the inputs that
requested it, with rotating priority, as an extra output of that input. The
extras are chosen in MA together with the match and registered with it. An
output therefore receives at most one flit a cycle, even when the
heads of two inputs both owe it.

Pick in RD
^^^^^^^^^^

An input matched to output m picks one tag round-robin among its tags that
are eligible for m in the current registered state, starting after the last
tag it picked for m. Each input keeps one such pointer for each output, so a
pick for one output never moves the turn of another, and a tag that stays
eligible for m is picked within as many of the input's picks for m as it has
tags eligible for m. The head of that tag is
read and sent to m, and also to every extra output of the input that the head
still owes and that has a credit for the tag. The owed bits of those outputs
are cleared and their counters decremented. If no owed bit is left, the head
is popped. Then the count drops by one, the head advances (wrapping inside
the tag's region), the owed bits reload from the route mask, and one credit
is returned upstream in the next cycle.

RD re-checks its pick against the current state. With the request rule above
the re-check always finds an eligible tag, but it stays in RD anyway, and a
pick that finds none becomes an empty cycle that sends nothing.

Ordering
--------

Flits of one tag leave every output in the order in which they arrived. The
order between different tags is free. A multicast flit may leave its outputs
in different cycles, and the next flit of its tag leaves no output before
the head has been sent to all the outputs it owes.

Drops
-----

A flit is dropped in WR when its tag is ``NUM_TAGS`` or above, when the
arriving input does not accept its tag, or when the tag's queue is full
(count equal to depth, which includes depth 0). A dropped flit is not
written and returns no credit. It sets a sticky bit in the router's error
register, a tag drop or a full drop, and adds one to a drop count that
saturates at 65,535. A full drop means that the sender overran its credits,
so it points at wrong counter settings.

From release 1.4 the error register also holds the tag field and the input
of the first flit dropped since reset or since software last cleared the
register, so that bring-up software can tell which link and tag overran.
When several inputs drop in one cycle, the lowest-numbered input (N before
S, E, W and core) is recorded. The capture registers sit in the
configuration unit on the ungated ``clk`` branch of the drop flags, and take
the drop lines and the input registers' tag fields, both at the end of WR.


Credit loop and queue depths
============================

The credit loop is the time from a credit being spent to that credit being
spent again. Walking the pipeline for a flit sent from one router to the next
with nothing contending gives the following, with the upstream RD in cycle r.

.. list-table:: Credit loop between two routers
   :header-rows: 1

   * - cycle
     - event
   * - r
     - upstream RD picks the flit and spends the credit
   * - r+1
     - upstream XB, output register loaded
   * - r+2
     - flit on the link, downstream IR
   * - r+3
     - downstream WR
   * - r+4
     - downstream MA
   * - r+5
     - downstream RD pops the flit, credit return registered
   * - r+6
     - credit on the link, upstream credit register
   * - r+7
     - upstream counter updated
   * - r+8
     - upstream MA sees the credit
   * - r+9
     - upstream RD spends it again

The loop is therefore 9 cycles, which the reference model measured. A tag
sending one flit a cycle has a flit on every step of the loop, so a lone tag at
full rate needs a downstream depth of at least 9. A smaller depth D lowers its
rate to D/9 flits a cycle, and the model measured 0.67, 0.78 and 0.89 at
depths 6, 7 and 8. Two tags from different inputs that share an output each
need about half the loop, because each sends every other cycle. The model
measured full rate on the output at 5 entries each, and 0.67 and 0.78 at 3
and 4, for tag 0 from ``mesh_w0`` and tag 1 from ``mesh_n1`` sharing the E
output of r0c1 and both going on east to ``mesh_e0``. Below 5 entries the
rate depends on the pattern. Half the loop is enough only where the match
really alternates between the two tags' inputs, and the grants need not
alternate: at router r0c0, with tag 0 from E and tag 4 from core sharing W
and core also feeding S and E, they give W to E in two cycles of three,
and with 5 entries each W carries 0.90 flits a cycle (design review L2). A tag that may have to carry its output alone,
as in the forced wait of `Match`_, needs the lone tag's 9 entries. Depths
below these figures are legal and only lower the rate.

The same rule applies at the cluster's edges with the neighbour's loop,
which this cluster does not control. A multicast head stays until its last
owed output has taken it, so its credit returns, and the loop of its tag,
stretch by the time it waits.

With all 16 tags on one input each can get 8 entries, one short of a lone
tag's 9. Routes that carry a tag at full rate alone must therefore get larger
queues at the expense of quieter tags on the same input.


Throughput
==========

Each router forwards one flit a cycle on every output fed by two or more
active tags from different inputs, under these conditions:

* The k contended outputs of a router can be fed by k different inputs in
  the same cycle. Each input reads one flit a cycle, so a demand that needs
  one input to feed two contended outputs at once cannot be met. For example,
  if inputs N and W each hold tags for E, S and core, three flits a cycle are
  asked of two read ports.
* The heads of the tags concerned are unicast. A multicast head holds its tag
  until all its outputs have taken it.
* The queues are deep enough for the credit loop, as given above, the
  downstream side returns credits at the rate it receives flits, and the
  tags concerned keep flits queued.

MA's guarantee holds for each cycle's request matrix. It gives every
contended output to one of its requesters whenever some permutation does.
An output stays contended while two inputs hold eligible tags for it, also
in a cycle in which one of them withholds its request, so a cover keeps it
busy after a feeder's last queued flit is read. Where no cover exists the
wavefront decides, and a contended output can be idle in that cycle. The
grants keep such cycles from recurring where the other feeders can queue.
Over the 1,600 random patterns of `Match`_, every contended output carried
1.0 in every pattern that meets these conditions.
With sources that send 4 flits in 5 cycles, tags from S to E and from E to
N, core's tags for N, S and E and W's tag for S, core gets its turn on each
of the three outputs, the tags from S and E build up queues, and every
fifth cycle, in which their sources skip, is still covered. With the match
rule above, the reference model measured 1.0 on every contended output of
the patterns it ran: the three-output pattern and the design review's R1
pattern, from empty queues and backlogged, two tags from different inputs
on every output of one router, from empty queues, backlogged and at router
r0c0 of the cluster, the pattern of `Match`_ with two tags on W, alone and
fed through r1c0 and r0c1, the three requesters of N of `Match`_ and the
pattern above at router r0c0, and the cluster workload. The sustained workload
of the testbench stays inside these conditions and reports the lowest rate
over the contended outputs.


Configuration
=============

Enable and the quiet fabric
---------------------------

The cluster has one enable bit, in the control register. It reaches all eight
routers in the same cycle. While it is 0 a router still accepts arriving
flits into their queues, because their senders held credits for them, but it
sends none. Credit returns are still counted.

Route table and credit counter writes are accepted only while the enable is 0
and the router's queues and pipeline are empty. A write at any other time is
refused and changes nothing. After each route table write the router
recomputes every base and resets the head, tail and count of every queue
before it answers, so a change of depth cannot leave a pointer inside
another tag's region.

Software brings the fabric up in this order: route tables and depths in every
router, then the credit counters at every output, then the enable. After a
core reset this includes the counters that the neighbouring clusters keep for
this cluster's queues. Writes must happen while the fabric is quiet, which
means that no router or core that can send to the router concerned is
enabled with credits toward it, and that all credit returns toward it have
arrived. A counter also stands for the queue at the far end of its output,
and the router cannot see that queue. The interface specification, section
*Access rules*, gives what software checks before a CREDIT write.

Discarding a tag
----------------

When one cluster is reset alone, its neighbours' counters toward it no longer
match its empty queues. They can only be rewritten while the neighbour is
disabled and empty, and a disabled neighbour cannot empty its queues by
sending. The discard register solves this. While the enable is 0, writing tag
t to it sets the discard flag of t. In every cycle in which the flag is set,
the enable is 0 and t has flits, the router pops the head of t without
sending it, and returns one credit of t upstream on the credit return of the
accepting input in the next cycle, just like a normal pop. Flits of t that
arrive meanwhile are popped too. A tag whose flag is set is never eligible
for sending. The write answers at once, and bit 2 of the router's STATUS
(discard busy) is set while any flag is set.

The flag clears when the count reaches zero with no flit arriving in that
cycle, or in the first cycle with the enable at 1. The flits still queued
are then sent normally. Discard pops therefore happen only in cycles in
which the router sends nothing, so they never meet an RD pick. An earlier
rule let a discard run on after the enable rose. The allocation model then
found a pick made stale by a discard pop, and a discard pop beside an RD pop
at one input, which needs two credit returns on one port in one cycle.

Several tags can be discarded at the same time. An input pops at most one
entry a cycle, so discarded tags of one input take turns, in an order that
is free. Software stops the senders first, because every discarded flit
returns a credit and would let a busy sender refill the queue. It also keeps
the enable at 0 until discard busy has cleared, because the enable ends every
discard. The integration notes give the full recovery sequence.


Top level
=========

APB slave and crossing
----------------------

The APB slave sits in the west strip in the ``apb_pclk`` domain. Each access
crosses to the ``clk`` domain through a four-phase request and acknowledge
handshake with two-flop synchronizers. Address, direction and write data are
held stable from the request until the acknowledge returns, and the answer is
held the same way in the other direction. Only the 21 write-data bits that
some register holds (23:16 and 12:0) are captured and carried on to the
routers, whose ``cfg_write_data`` bits 31:24 and 15:13 are tied to 0 at the
top. Flops for the other 11 bits would serve nothing, because no router or
top register reads them.

The APB half is reset by ``apb_presetn`` through its own synchronizer, and
it never abandons a request. The core half is reset by ``apb_presetn``
synchronized to ``clk``, not by ``rst_n``, so it answers every request, even
one that arrives while the core logic is in reset. Its answer carries an
error bit, which drives ``apb_pslverr``, when the core logic is in reset at
any cycle of the access. An access answered with an error changes nothing.

Each synchronizer drives one plain flop in its own clock, and every register
of its half takes the reset from that flop. Both synchronizers assert at
once when ``apb_presetn`` falls, and the flop passes the assertion on at the
next rising edge, so all registers of a half enter reset together on the
second edge after the fall. On release the synchronizer's second stage sets
on the second rising edge after ``apb_presetn`` rises and the flop on the
third. The APB half therefore takes a transfer from the fourth ``apb_pclk``
edge after the release, and a transfer whose first cycle ends on the second
or third edge takes two cycles or one cycle more than usual. The core half starts
an access on the third ``clk`` edge after A. Because it enters reset on the
second ``clk`` edge after ``apb_presetn`` falls, an access is carried out
only if the core half started it on or before the first edge after the
fall, and then it is carried out whole. For example, a CTRL write is dropped
when ``apb_presetn`` falls between the first and second ``clk`` edges after
A, and carried out when it falls between the second and third.

Configuration pipeline
----------------------

The core half decodes the address and either answers from the top's
registers or sends the access to one router. Router accesses travel through a
pipeline of three register stages, along the horizontal channel and then down
the vertical channels, to every router's ``cfg_`` pins, with the same depth
for every router. The answer, and each router's empty, error and depth error
levels, return through three stages as well. The enable travels with the
requests through the same stages, so it reaches all routers in the same cycle
and cannot overtake an access that was issued before it. The core half sends
one access at a time and waits for its answer before the next.

Reset pipeline
--------------

``rst_n`` is synchronized once in the west strip, with asynchronous assertion
and synchronous release. Three plain register stages then carry it to every
router and every core register at the top, with the same depth everywhere.
Each router registers it once more inside and drives its reset tree from that
local register. All eight routers therefore enter and leave reset in the same
cycle, one cycle after the top's core registers. Inside both levels the reset
is synchronous, because the ASAP7 scan flops have no asynchronous reset. Only
the flops of the reset synchronizers use an asynchronous reset.

With F1 the first rising ``clk`` edge after ``rst_n`` rises (as in the
Zermatt-RTR interface specification, section *Internal timing of rst_n*), the
synchronizer's second stage sets on F2 and the three stages follow on F3 to
F5. The top's core registers run normally from F6 and the routers from F7. The
first flit that a router takes is therefore the one sampled at its input pins
on F7, and right after the reset it is counted as a tag drop. A flit sampled
on F6 is ignored and not counted. A top register access is decided on the
fourth ``clk`` edge after A, the ``apb_pclk`` edge that ends its first cycle,
so it is carried out when that edge is F6 and refused when it is F5.

After a core reset the route tables and credit counters are zero, every
tag's input is none, the queues are empty and the enable is 0. Software
programs the cluster again, together with the counters that the neighbours
hold for this cluster's queues. The interface specification gives the
reset lengths and the behaviour of every port around each reset edge.

Links and latencies
-------------------

The top adds no register on any link. Router-to-router links cross a 12 um
channel directly, and the cluster's ports are joined to the outer routers
through buffers in the edge strips. A core port's flit is captured in its
router's input register one cycle after it is on the pin, and the output
register drives the pin directly, for all eight routers alike.

.. list-table:: Latencies without contention
   :header-rows: 1

   * - path
     - planned
     - limit
   * - ``mesh_w<k>`` to ``mesh_e<k>``, four routers
     - 20 cycles
     - 21
   * - ``mesh_n<k>`` to ``mesh_s<k>``, two routers
     - 10 cycles
     - 11
   * - core pin to input register, all routers
     - 1 cycle
     - 3, identical
   * - output register to core pin, all routers
     - 0 cycles
     - 3, identical
   * - core in to core out through one router
     - 5 cycles, spread 0
     -

The mesh paths leave one cycle of margin, so no stage and no link station can
be added on them.


Floorplan
=========

Router
------

The router's outline was fixed at RTL freeze from 54% utilization. The planned
router has 17,000 to 20,000 cells at 24 tags. We assume an average cell area
of about 0.15 um\ :sup:`2`. That figure rests on the library (a scan flop is
0.36 um\ :sup:`2` and a two-input gate about 0.06 um\ :sup:`2`) and on an
estimate of about 2,900 flops in the router, most of them in the credit
counters, the per-tag state and the route table.

.. list-table:: Router outline
   :header-rows: 1

   * - item
     - value
   * - cells at 0.15 um\ :sup:`2`
     - 2,550 to 3,000 um\ :sup:`2`
   * - five SRAMs of 8.36 x 33.6 um
     - 1,404 um\ :sup:`2`
   * - total placed area
     - 3,954 to 4,404 um\ :sup:`2`
   * - outline at 54%
     - 7,323 to 8,156 um\ :sup:`2` (86 to 90 um square)
   * - chosen outline
     - 90 x 90 um (8,100 um\ :sup:`2`)

The final size came from the synthesized area at RTL freeze. The floorplan
script then sized the core to 54% utilization from the netlist's cell area
plus the SRAMs, rounded up to whole sites and rows, and added a 1.08 um
margin on each side. The scan flops, timing repair and the clock tree are
added later, and they bring the placed utilization to 65%. The router as
signed off at RTL freeze measures as follows.

.. list-table:: Router outline as built
   :header-rows: 1

   * - item
     - value
   * - die
     - 90.558 x 90.72 um (8,215 um\ :sup:`2`)
   * - core
     - 88.398 x 88.56 um (7,829 um\ :sup:`2`)
   * - standard cells
     - 3,649 um\ :sup:`2`
   * - five SRAMs
     - 1,404 um\ :sup:`2`
   * - placed utilization
     - 65%

At 54% the core holds about 4,230 um\ :sup:`2`, so the synthesized cells
took about 2,800 um\ :sup:`2`, inside the estimate above. The average cell
area was the main uncertainty. At 0.3 um\ :sup:`2` a cell, 20,000 cells would
have needed 13,700 um\ :sup:`2` (117 um square) and the cluster would have
grown to about 530 x 262 um.

The cluster and chip integration were given this outline and the pins of
release 1.1, so both are now fixed. The router's settings hold the die as
90.558 x 90.72 um, and the core inside the same 1.08 um margin is
88.398 x 88.56 um, which is 1,637 sites of 0.054 um by 328 rows of 0.27 um.
A change of the netlist no longer moves the outline. The floorplan prints
the synthesized netlist's share of the core against it, and the floorplan
check holds that share within 1.5 points of 54% (release 1.2 has 53.5% and
release 1.5 54.3%). The grant round and the pick pointers of release 1.6
take it to 56.0%, so that check fails for release 1.6. The outline stays as
fixed at RTL freeze, and the layout places, routes and signs off in it. Every signal pin is placed where release 1.1 has
it, from a pin-placement script that ``flow/scripts/pin_placement.py``
wrote from that layout. The router's abstract (LEF) is written with
whole-layer obstructions, so it depends only on the outline and the pins.
It is committed, and the sign-off compares each build's abstract with it.

The N pins are on the north edge, the S and core pins on the south edge, and
the E and W pins on their sides. ``clk``, ``rst_n``, the ``cfg_`` pins and
the scan pins are on the west edge next to the W port. The allocator and
crossbar sit in a centre column, and the input and output registers beside
their pins.

Every SRAM stays upright, in R0 or MY. Its signal pins lie on M4 along its
left edge and its supply rails run horizontally on M4. Turned by 90 degrees,
the pins would lie on a horizontal edge and the rails would run parallel to
the M5 straps, which could then not join them. Each SRAM turns its pin edge
toward the logic, so the macros west of the centre column are placed MY and
those east of it R0.

.. list-table:: Router SRAM placement
   :header-rows: 1

   * - SRAM
     - place
     - orientation
   * - W
     - south-west corner, at the west edge
     - MY
   * - E
     - north-east corner, at the east edge
     - R0
   * - N
     - north band, west of the centre column
     - MY
   * - S
     - south band, east of the centre column
     - R0
   * - core
     - south band, east of the S SRAM across a 4.32 um channel
     - R0

The first arrangement had the N and S SRAMs both west of the centre column.
It failed global routing, with 807 nets to pass over 539 tracks, so the S
and core SRAMs were moved east of the column.

Cluster
-------

The cluster's width and height follow from the router outline, the 12 um
channels and the edge strips.

.. list-table:: Cluster outline
   :header-rows: 1

   * - direction
     - parts
     - size
   * - west to east
     - 20 um west strip, 4 routers of 90 um, 3 channels of 12 um, 6 um east strip
     - 422 um
   * - north to south
     - 6 um north strip, 2 routers of 90 um, 1 channel of 12 um, 10 um south strip
     - 208 um

The plan gives 422 x 208 um (87,776 um\ :sup:`2`). The routers came out
slightly larger than 90 um, and the floorplan script places each router on a
grid shared by the sites, rows and routing tracks. The cluster as built
measures as follows, still a ratio of 2.03.

.. list-table:: Cluster outline as built
   :header-rows: 1

   * - item
     - value
   * - die
     - 424.1 x 209.3 um (88,735 um\ :sup:`2`)
   * - core
     - 87,372 um\ :sup:`2`
   * - router columns 0 to 3
     - x = 20.3, 122.7, 225.1 and 327.5 um
   * - router rows 0 and 1
     - y = 112.3 and 10.8 um
   * - channels
     - 11.2 um between columns, 11.1 um between rows

The west strip holds the APB slave, the clock entry and the roots of the
reset and configuration pipelines. The north and east strips hold the port
buffers of their mesh links. The south strip is wider because it buffers
270 signals a column (two core ports and one mesh port) and drives the top
row's core ports. The channels carry the configuration and reset stages and
the router-to-router links.

.. list-table:: Cluster pins by edge
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``mesh_n0`` to ``mesh_n3`` above router columns 0 to 3
   * - south
     - for column k: ``core<k>``, ``core<k+4>`` and ``mesh_s<k>``
   * - east
     - ``mesh_e0`` (row 0), ``mesh_e1`` (row 1)
   * - west
     - ``mesh_w0``, ``mesh_w1``, APB, clocks, resets, scan

Release 1.2 placed these pins with the pin placer, and release 1.3 holds
them there. The cluster's floorplan places every signal pin from a
pin-placement script that ``flow/scripts/pin_placement.py`` wrote from the
release 1.2 layout, and stops if an east or west mesh pin is off the
abutment rule (each east pin at the height of its router's own east pin,
and the west pin that it meets in the neighbour at the same height). The
cluster's abstract is committed, and the sign-off compares each build's
abstract with it, as for the router. A netlist change therefore no longer
moves a cluster pin.

The top row's core ports reach the south edge over the bottom row, on M7
above the bottom routers, driven from buffers in the south strip. That wire
costs slack and no cycle, so the core latency stays the same in both rows
(see `Bus plan`_).

Bus plan
--------

Every long bus of the cluster is a plain wire with repeaters, and no link
carries a register station. The mesh paths leave one cycle of margin (20 of
21 cycles from west to east, 10 of 11 from north to south). A flit from
``mesh_w0`` to ``mesh_e0`` crosses five top-level wires, the two edge links
and three links along the row, and a station costs a cycle on each of them,
so the edge links and the links between routers have none. The core ports
would have room for a station within their limit of 3 cycles, but both rows
must show the same count, and the top row's crossing of row 1 fits the cycle
without one. The configuration and reset pipelines have three register
stages each. They exist to give every router the same depth, not to shorten
a wire, and the table shows where the stage next to the routers was placed.

The routers carry no feedthrough. Their abstract blocks M1 to M5, so every
top-level wire over a router runs on M6 or M7, and the column *over routers*
gives the share of each group's wire that does. The links along the rows
cross the 11.2 um channels between columns and the links between the rows
the 11.1 um channel between the rows. The clock tree stays in the strips and
channels.

The top-row core ports ``core0`` to ``core3`` take the same cycles as the
bottom row's. Both rows have no station, so a flit on a core pin is captured
in its router's input register one cycle later and the output register
drives the pin directly. The project's check ``port-latency`` measures 1 and
0 cycles for all eight routers (README, *Targets and results*), and the
sign-off bench (``test=latency``) and ``make latency`` measured a core
latency spread of 0 cycles in the release sign-off run. The longer wire of the top row shows only
as less setup slack than the bottom row's.

Repeater spacing
^^^^^^^^^^^^^^^^

We size the longest unrepeated run of each group from the kit's wire RC and
the drive of the repeater that the group uses most, both at SS. A run must
meet two bounds. Its far-end slew, taken as the repeater's own transition at
the full load combined with 2.2 times the wire's distributed RC, stays within
the kit's limit of 320 ps (60 ps on the clock tree). The delay that the wire
adds to the repeater's own stays within the share of the cycle that the
router port budgets leave to the top on that path.

.. list-table:: Share of the cycle for the top's wire
   :header-rows: 1

   * - bus group
     - share
     - derivation
   * - core ports
     - 170 ps
     - core port budget of 620 ps less the 450 ps outside the cluster
   * - north and south mesh links
     - 30 ps
     - the strip buffer and its wire
   * - east and west mesh links
     - 200 ps
     - E and W port budget of 600 ps less the 400 ps outside
   * - links along the rows
     - 170 ps
     - 1,000 ps less 400 ps inside each router and 30 ps of uncertainty
   * - links between the rows
     - 330 ps
     - 1,000 ps less 320 ps inside each router and 30 ps of uncertainty
   * - configuration and reset
     - 500 ps
     - the budget of the routers' ``cfg_`` and ``rst_n`` pins
   * - scan chains and ``scan_en``
     - 5 ns
     - the ``shift`` budget

For example, the kit gives M7 12.5 ohm/um and 0.147 fF/um. A BUFx2 at SS
(0.51 fF of input and about 3.1 kohm of drive) that drives 115 um of M7 sees
17.4 fF and 12.9 ps of wire RC. The far end gets about 131 ps of slew, and the
wire adds about 61 ps to the buffer's own 37 ps. The slew limit is reached at
about 265 um, where the added delay also comes close to the 170 ps share. One
buffer in the south strip therefore drives a top-row core port across the
whole of row 1, and no repeater is needed over the routers.

Measured bus groups
^^^^^^^^^^^^^^^^^^^

The table below is written by ``make bus-plan`` and pasted here by it. The
script traces every signal of a group in the routed DEF from its driver (a
port, a router pin or a register) through buffers and inverters to its load.
The wire per path adds the routed length of every net on the path, with all
branches of a fan-out net, and the repeaters per path count its buffers and
inverters. The longest run is the longest path from a driver along its net's
routed tree, on the layer that carries most of that net, next to the run
allowed for the group's repeater by the bounds above. The slack columns give
the worst path through any router pin of the group in flat sessions that
read both netlists, the top's SPEF and the router's SPEF for each of the
eight copies, with the constraints of the flat timing check. They are setup
at SS and hold at FF in ``func``, and in ``shift`` for the scan groups. For the
clock the table gives the arrival and slew at the first loads inside the
routers. ``scan_en`` is held by case analysis in both modes, so its row is
timed with that case analysis lifted.

The figures below come from the layouts of the release sign-off run. Every
group meets setup and hold, and so does every flat timing session. The
north and south mesh links have the least setup slack, because their
outside budget of 650 ps leaves the routers 300 ps.

.. begin generated bus-plan

Generated by ``make bus-plan`` (``checks/bus_plan.py`` and ``checks/bus_plan.tcl``) from ``6_final.def`` (sha256 16471311) and the flat sessions ``func_ss func_ff shift_ss shift_ff``. Do not edit by hand.

.. list-table:: Bus groups of the routed cluster
   :header-rows: 1

   * - bus group
     - signals (drivers)
     - from and to
     - wire per path (um)
     - layers
     - stations
     - repeaters per path
     - longest run (um)
     - over routers
     - setup SS (ps)
     - hold FF (ps)
   * - top-row core ports
     - ``core0`` to ``core3`` (360)
     - south edge pins to core of ``r0c0`` to ``r0c3``, across row 1
     - 112 to 216
     - M7 68%, M4 10%, M3 7%, M5 6%
     - none
     - 2 to 6
     - 121 on M7, 265 allowed with ``BUFx2``
     - 63%
     - +36.6
     - +45.0
   * - bottom-row core ports
     - ``core4`` to ``core7`` (360)
     - south edge pins to core of ``r1c0`` to ``r1c3``
     - 11 to 16
     - M5 45%, M3 41%, M4 8%, M2 5%
     - none
     - 1 to 3
     - 13 on M5, 214 allowed with ``BUFx2``
     - 0%
     - +118.6
     - +15.0
   * - north mesh links
     - ``mesh_n0`` to ``mesh_n3`` (360)
     - north edge pins to N of ``r0c0`` to ``r0c3``
     - 6 to 9
     - M5 59%, M3 35%
     - none
     - 1 to 3
     - 6 on M3, 53 allowed with ``BUFx2``
     - 0%
     - +33.5
     - +15.4
   * - south mesh links
     - ``mesh_s0`` to ``mesh_s3`` (360)
     - S of ``r1c0`` to ``r1c3`` to south edge pins
     - 11 to 22
     - M5 39%, M3 24%, M7 14%, M4 12%, M6 8%
     - none
     - 1 to 3
     - 20 on M6, 53 allowed with ``BUFx2``
     - 1%
     - +23.0
     - +11.4
   * - east and west mesh links
     - ``mesh_w0``, ``mesh_w1``, ``mesh_e0``, ``mesh_e1`` (360)
     - side strip pins to W of column 0 and E of column 3
     - 5 to 57
     - M4 36%, M2 33%, M3 18%, M5 9%
     - none
     - 1 to 4
     - 40 on M3, 192 allowed with ``BUFx2``
     - 0%
     - +192.5
     - +11.2
   * - links along the rows
     - six E to W links (540)
     - E of ``r<row>c<k>`` to W of ``r<row>c<k+1>``
     - 12 to 49
     - M4 33%, M3 21%, M5 19%, M2 14%, M6 9%
     - none
     - 0 to 3
     - 37 on M5, 252 allowed with ``BUFx3``
     - 1%
     - +460.3
     - +63.1
   * - links between the rows
     - four S to N links (360)
     - S of ``r0c<k>`` to N of ``r1c<k>``
     - 11 to 36
     - M5 43%, M4 19%, M6 19%, M7 11%, M3 7%
     - none
     - 0 to 1
     - 36 on M4, 233 allowed with ``BUFx3``
     - 4%
     - +512.7
     - +78.9
   * - configuration requests
     - ``cfg_valid``, ``cfg_write``, ``cfg_address``, ``cfg_write_data``, ``cfg_enable`` (41, 104 tied)
     - last request stage of the configuration pipeline to ``cfg_`` inputs of all routers
     - 82 to 420
     - M6 71%, M5 7%, M3 7%, M2 6%
     - 3 stages, the one at the routers placed at x 16 to 85, y 99 to 110
     - 2 to 13
     - 120 on M6, 230 allowed with ``BUFx2``
     - 69%
     - +188.8
     - +89.5
   * - configuration responses
     - ``cfg_response_*``, ``cfg_read_data``, ``cfg_empty``, ``cfg_error``, ``cfg_depth_error`` (296)
     - ``cfg_`` outputs of all routers to the first response stage
     - 54 to 345
     - M6 28%, M4 20%, M2 20%, M3 13%, M5 13%, M7 6%
     - 3 stages, the one at the routers placed at x 22 to 86, y 103 to 111
     - 0 to 10
     - 116 on M6, 230 allowed with ``BUFx2``
     - 23%
     - +174.4
     - +63.5
   * - core reset
     - ``rst_n`` of the routers (1)
     - last stage of the reset pipeline to ``rst_n`` of all routers
     - 101 to 360
     - M6 42%, M3 16%, M7 15%, M5 11%, M4 9%, M2 7%
     - 3 stages, the one at the routers placed at x 49, y 105
     - 4 to 12
     - 92 on M6, 264 allowed with ``BUFx2``
     - 24%
     - +182.9
     - +129.1
   * - router scan chains
     - ``scan_in[15:0]``, ``scan_out[15:0]`` (32)
     - west edge pins to ``scan_in`` and from ``scan_out`` of all routers
     - 20 to 379
     - M6 66%, M4 19%, M2 6%
     - none
     - 1 to 8
     - 104 on M6, 230 allowed with ``BUFx2``
     - 43%
     - +4526.1 (shift)
     - +10.4 (shift)
   * - scan enable
     - ``scan_en`` (1)
     - west edge pin to ``scan_en`` of all routers
     - 78 to 498
     - M6 44%, M3 14%, M4 14%, M2 12%, M5 10%, M7 6%
     - none
     - 2 to 15
     - 96 on M6, 291 allowed with ``BUFx3``
     - 44%
     - +2833.6, slew 132 (shift)
     - +52.4, slew 88 (shift)
   * - core clock
     - ``clk`` (1)
     - west edge pin to ``clk`` of all routers
     - 555 to 564
     - M6 53%, M7 42%
     - none
     - 6
     - 107 on M6, 135 allowed with ``BUFx12f``
     - 0%
     - arrival 214 to 219, slew 9
     - arrival 113 to 115, slew 5

.. end generated bus-plan

Layers
------

The routers use M1 to M5 and have their supply pins on M5. The top routes
signals on M1 to M7 in its strips and channels and on M6 and M7 over the
routers. M8 and M9 carry power.


Clocks, modes and test
======================

``clk`` is the 1.0 ns core clock and ``apb_pclk`` the 10 ns APB clock, and
the two are asynchronous. One clock tree enters on the west edge and drives
the top's registers and the eight routers' ``clk`` pins. It is balanced
against the routers' internal insertion delay, taken from their timing views,
and then evened out at the router pins, as the next subsection describes.
``apb_pclk`` drives only the APB half in the west strip.

There are two modes: ``func``, and ``shift`` with both clocks at 10 ns and
``scan_en`` at 1. Every flop is on a scan chain except those of the reset
synchronizers. Each router has two chains and the top two more, one in each
clock domain, which gives 18 chains at the cluster's pins. A chain stays in
one clock domain and never ends on the first stage of a synchronizer.

Every register group with an enable is clocked through the clock gate wrapper
``zrtr_icg``, built on ``ICGx1`` with its test enable on ``scan_en``. Every
gate's enable includes the reset, so a synchronous reset also reaches the
registers behind closed gates.

The queue SRAMs' write and read clocks go through the same wrapper, with the
exact write and read enables (Queues) and the test enable on ``scan_en``.
Their enables need not include the reset, because the SRAM is not reset and
its enable pins carry the same enables. Scan shift opens both gates, as it
opens every other gate, so the SRAMs are clocked in every shift cycle with
whatever enables the shifted state gives, exactly as with free clocks.

The read enable comes out of the tag-pick loop next to the SRAM read, which
is the router's slowest logic, and the gate sees the clock earlier than the
SRAM pin behind it. It still meets the gate's setup at SS with the derates
and propagated clocks, with at least 173 ps of slack on the routed layout
(gate setup 86 ps), so no earlier enable was needed. Each gate is an ``ICGx8DC``, since an ``ICGx1`` gave a 200 ps edge into
the SRAM's 25 fF clock pin, and is fixed by the floorplan in the first free
sites outside its SRAM's keep-out, facing the clock pins, so that the gated
clock wire is a few microns long. After the register tree is built,
an SRAM's two gates hang on the net that feeds the nearest ungated register
leaf buffer, where a leaf buffer would hang, so the gate's delay takes the
place of a leaf buffer's and the SRAM pins are clocked with the registers
around them.

At most 25% of the cells may be SLVT, because of the wafer's leakage budget.
LVT is not restricted.

Clock hand-off between the levels
---------------------------------

Each level is signed off with the other as an assumption, so the two must
agree on what crosses at a router's ``clk`` pin. The tree builder balances a
router pin by the latest register of the router's timing model, which left
the routers' mean register clock about 40 ps ahead of the top's registers at
SS, and left the eight pins 14 ps apart. After the tree is built, the top
therefore puts a delay cell and a ``BUFx12f`` driver beside every router pin
and sizes the delay cell so that each pin arrives 40 ps after the pins' old
mean. The driver keeps the edge sharp, because a slow edge at the pin also
delays the router's own tree.

.. list-table:: What each level assumes of the other at a router's ``clk`` pin
   :header-rows: 1

   * - item
     - router assumes
     - cluster delivers (flat timing)
   * - edge at the pin
     - a ``BUFx4`` driver with a 20 ps input edge on ``clk``, in both modes,
       which gives about 35 ps at the pin
     - at most 15.2 ps at SS and 8.0 ps at FF
   * - latency at the pin
     - none of its own, since its timing model gives its inner insertion
       delay against the pin's edge
     - 225.6 to 229.9 ps at SS, 139.3 to 141.5 ps at FF (late arrival)
   * - skew between routers
     - 15 ps, the hold that mesh outputs keep past the mean clock edge
       (``-min -15`` on ``n_*``, ``s_*``, ``e_*`` and ``w_*``)
     - 4.3 ps at SS, 2.2 ps at FF (spread of late arrival)
   * - derates and uncertainty
     - 5% on cells and nets, 10% on the queue SRAM's cell delays, 30 ps setup
       and 10 ps hold uncertainty
     - the same, since flat timing sources the router's library-cell derates
       and both levels set the same uncertainty
   * - ``scan_en``
     - held at 0 in ``func`` and 1 in ``shift``
     - the same value reaches every router, which flat timing checks

The router's sign-off asks for a driving cell on every port, clocks
included, so the edge is given as a ``BUFx4`` driver whose own input edge
is 20 ps. Into the router's clock net that driver makes an edge of about
35 ps at SS, slower than any that the cluster delivers. Flat timing fails
when a router pin gets an edge slower than the driver's 20 ps input edge.

Every router input keeps a minimum delay of 0, and each mesh output holds
for 15 ps after the mean edge. On a link between two routers the far end can
then be clocked up to 15 ps later than the near end before hold is at risk.
For example, with the figures above a link sees at most 2.2 ps of skew at
FF, and its flat hold slack is about 70 ps, since the output register's
clock-to-output delay comes on top of the budget.

The top's own timing counts its port budgets from the mean of the top's
registers, while flat timing counts them from the mean over every register,
the routers' included. The two means must therefore stay close, which is
what the 40 ps lead at the router pins does. The registers that the top
clocks straight from an input port get 30 ps more hold uncertainty during
the top's hold repair for the rest of that difference.

Flat timing runs in the layout tool's timer, which slows a gate whose inputs
switch within one window. The sign-off timer does not, so a path inside a
router can read up to 30 ps worse in flat timing than in the router's own
sign-off, and in one copy only. The check is kept on the stricter timer.

These figures come from the flat timing check (``make flat-timing``) on the
layout of this change, as the run record *Flat timing across both levels*
gives them.


Power and IR drop
=================

The plan put a router at about 20 mW, of which about 15 mW is SRAM, and the
cluster at about 165 mW. The sign-off takes each queue SRAM at its view's
own power and adds the requirements' 3 mW per SRAM for IR analysis on top.
The view charges the same energy on every edge of each clock pin, 5.38 mW
for a free-running SRAM, so with free clocks (release 1.1) a router drew
45.3 mW in the sustained workload, 42.6 mW of it in the five SRAMs. Run
record *Router power by group* then looked only at the register clocks,
under 2 mW, and made no RTL change for power. It missed the SRAM clocks,
which release 1.2 gates with each port's enable (Queues). In the same
workload, where the sign-off's router has three busy inputs, each writing
and reading 13.8% of the run, and two idle ones, an SRAM now draws 0.88 mW
busy and 0.13 mW idle, and the router 20.6 mW. The cluster counts each
router at that figure and draws 167 mW, 1.9 W/mm\ :sup:`2` on average
(run record *Queue SRAM clock gating*). Both grids below were sized for the
release 1.1 figures and are unchanged, so they hold more margin now. A
workload that kept every input of every router busy would clock all ten
SRAM ports, and the grids are sized for that case.

The 20.6 mW is averaged over the whole 8,710 ns workload run, and the
release goal of at most 36 mW is judged on that figure. Most of the run is
configuration and draining. Over the run's 1,000-cycle rate window alone
(6,729.5 to 7,729.5 ns), where the three busy inputs write and read in every
cycle and the other two in none, the router draws 38.0 mW, 16.7 mW of it in
the three busy SRAMs (5.58 mW each) and 0.26 mW in the two idle ones. That
figure is an estimate from an analysis-only configuration
(``signoff/router_window.toml``) on the typical-only SRAM view (run record
*Cluster pins held, DRC windows and fresh mutant draws*).

The static IR-drop limit is 2% per rail. The two levels' drops add, so it is
shared as 0.4% inside a router and 1.6% in the top. At the typical 0.7 V that is
about 2.8 mV and 11.2 mV.

The routers carry M1 and M2 rails and M5 straps, with macro grids joining the
SRAMs' M4 rails. The top carries an M8 and M9 mesh fed from bumps on a 40 um
pitch for each rail, 105 bumps per rail over the cluster. Each bump is
modelled as M9 sources spread over its pad. M7 straps and an M6 band over
every router's supply pins carry the current down to the routers' M5 pins,
and via stacks to the channel grids. A 50 um pitch is not enough, because
a drop of 1.3% at 1.6 W/mm\ :sup:`2` scales to 2.0% over a router (Zermatt-RTR
design review, R9).

Router power grid
-----------------

Each router carries its own grid on its own layers. M1 and M2 rails, 18 nm
wide and joined by V1 cuts along their length, run on every row boundary.
Vertical M5 straps of 0.12 um cross the whole core in VDD and VSS pairs,
0.072 um apart. A via stack joins each strap to every rail of its net that
it crosses, and over an SRAM the straps land on the macro's own M4 rails.
Every strap is also a supply pin of the router, and the cluster lands on
these pins from M6 wherever its grid crosses them.

The router's static IR analysis feeds each supply pin over its whole length,
so the straps themselves take no drop in the router's figure. The 0.4% of
the router (2.8 mV of the typical 0.7 V) is spent in the rails, in the via
stacks and in the SRAMs' connection. The drop along a strap between the
points where the cluster lands on it belongs to the top's 1.6%.

The figures below are those the grid was sized for, release 1.1's 45.2 mW
with free SRAM clocks, which a workload with every input busy would
approach again. At release 1.2 the five SRAM clock buffers are gone, and the
ten SRAM clock gates (``ICGx8DC``) beside the SRAM pins each draw a few uA
in the sustained workload.

At the 45.2 mW of the router's sign-off workload each rail carries 64.6 mA.
The five queue SRAMs take 60.8 mA of it, 12.2 mA each (5.5 mW from the kit's
Liberty plus the 3 mW added for IR analysis). The logic takes the other
3.8 mA, about 0.6 uA/um\ :sup:`2` on average, so in the logic it is the
single large cell that sets the drop. The five SRAM clock buffers (BUFx12f)
draw 44 uA each and the clock tree's leaf buffers up to 41 uA. An SRAM has
45 M4 rails per net, 0.096 um wide and 0.768 um apart across its full
8.36 um width, and the analysis draws the SRAM's current from the middle of
each rail, about 0.28 mA a rail.

.. list-table:: Router grid resistances
   :header-rows: 1

   * - element
     - resistance
   * - M1 rail, 0.018 um
     - 70.4 ohm/um
   * - M2 rail, 0.018 um
     - 46.2 ohm/um
   * - M1 and M2 rails together
     - 27.9 ohm/um
   * - via stack from M2 to M5 under a 0.12 um strap (V2 3 cuts, V3 2, V4 2)
     - 20.2 ohm
   * - SRAM M4 rail, 0.096 um
     - 5.1 ohm/um
   * - V4 from an SRAM rail to a 0.12 um strap (2 cuts)
     - 5.9 ohm

These follow from the sheet and cut resistances that the sign-off uses for
ASAP7: 1.268, 0.832 and 0.487 ohm per square on M1, M2 and M4, 17.2 ohm per
V1 to V3 cut and 11.8 ohm per V4 cut.

A cell's current flows along its rail to the nearest stacks. A load I at a
rail end that is fed from one side only, L from the nearest strap, drops
I x (20.2 ohm + 27.9 ohm/um x L). Between two pairs at a distance p the
worst place is the middle, where the two sides in parallel give
I x (20.2 ohm + 27.9 ohm/um x p/2) / 2. For example, one SRAM clock buffer
at the end of a 2.3 um rail, where the rail is cut by the SRAM's keep-out,
drops 44 uA x 84 ohm = 3.7 mV, more than the whole limit. Rails are cut at
both sides of every SRAM keep-out and at the core's sides, so each of those
ends needs a pair close by.

.. list-table:: Router grid budget, per rail (VDD and VSS alike)
   :header-rows: 1

   * - part
     - current
     - allowed drop
     - built
   * - feed and M5 straps
     - 64.6 mA
     - none in the router, since the straps are the pins
     - 34 straps per net, each a supply pin over the core's height
   * - via stacks from M2 to M5
     - 44 uA (one clock buffer)
     - 0.9 mV
     - 20.2 ohm per crossing, 0.12 um straps with 3, 2 and 2 cuts on V2, V3 and V4
   * - M1 and M2 rails
     - 44 uA
     - 1.1 mV (25 ohm)
     - rail ends at most 0.6 um from a pair, pairs at most 4.13 um apart
       (regular pitch 2.976 um)
   * - SRAM M4 rails and V4
     - 0.28 mA a rail
     - 1.4 mV (5 ohm a rail)
     - a pair across each SRAM's middle and the regular pairs over the macro,
       2 V4 cuts at each crossing
   * - margin
     -
     - 0.8 mV at a cell, 1.4 mV at an SRAM
     -

The 1.1 mV of the rails allows 0.9 um of rail fed from one side at 44 uA.
We place a pair within 0.6 um of every rail end, which leaves room for the
other cells on the same rail end. Between pairs the 2.0 mV of rail and stack
allows up to 5.1 um, so the regular pitch of 2.976 um (62 M5 tracks) and the
widest gap of 4.13 um both hold. At an SRAM, one strap next to the middle
gives 0.28 mA x (5.9 + 0.5) ohm = 1.8 mV alone. The regular pairs over the
same macro, 1.5 to 3 um from its middle (13 to 21 ohm each), bring a rail to
about 3.6 ohm, or 1.0 mV.

The straps are placed by three rules:

* Regular pairs stand at a pitch of 2.976 um, centred on the core.
* Every rail end with no pair within 0.6 um gets a pair 0.1 um past it. That
  pair takes the place of any regular pair within half a pitch, so the logic
  column keeps its M5 tracks.
* Every SRAM gets a pair across its middle, over the macro, where it costs
  no signal track.

This gives 19 regular pairs, 10 at rail ends and 5 over SRAM middles, so
34 supply pins per net, 0.8 to 4.1 um apart. They take 10.6 um of the
88.4 um core width on M5 (12%).

The router's sign-off checks of power, IR drop, grid, routing, slack and
DRC on the layout with this grid (run record *Router power grid*) measured
the following. The worst node on both rails is now the W SRAM. It sits at
the core's west side, so besides its middle pair only two pairs cross it,
2.8 and 4.0 um from its middle. The worst cell, an SRAM clock buffer, drops
1.01 mV on VDD.

.. list-table:: Router static IR drop, measured
   :header-rows: 1

   * - rail
     - power
     - worst drop
     - worst node
   * - VDD
     - 45.2 mW
     - 0.154% (1.08 mV)
     - W queue SRAM, (5.26, 18.05)
   * - VSS
     - 45.2 mW
     - 0.158% (1.11 mV)
     - W queue SRAM, (5.26, 17.66)


Cluster power grid
------------------

The top brings each rail from the bumps to the routers' M5 supply pins
through four layers of straps. The bumps feed vertical M9 straps, which
cross horizontal M8 straps over the whole die. Over each router, vertical M7
straps join the M8 straps to horizontal M6 straps, and every M6 strap lands
on each M5 supply pin of its rail that it crosses. The strips and channels
keep their own M5 straps, joined to M8 by seven-cut stacks.

Each router is counted at its own run's 45.2 mW, which is 64.6 mA per rail
at 0.7 V, or about 2.15 mA on each of its 30 supply pins per rail. The IR
analysis feeds that current into every pin at the middle of the pins'
extent, 45.36 um above the router's origin (56.16 um in the bottom row and
157.68 um in the top row), so the grid is built round that line. A pin is
0.12 um wide, which is 3.86 ohm/um of M5. In the first grid the nearest
stack stood 3.2 um from the middle on VDD and 4.3 um on VSS, and the pin
alone dropped 20 mV of the 27.6 mV measured on VDD.

Four M6 straps cross the pins at their middle line, VSS, VDD, VSS and VDD
from the bottom, 0.16 um apart. The VDD strap just below the line and the
VSS strap just above it have their nearest V5 row 0.12 um from the middle,
and each rail has a second landing 0.82 um away on the other side. The lower
pair repeats every 4.928 um along the pins. An M8 pair is centred on the
same line, and its pitch divides the distance between the two router rows
(101.52 um in 19 steps of 5.343 um), so both rows see the same grid. The M9
straps and the bump feed points are the same as before. The positions are
taken from the router's LEF and placement, so the grid follows the router's
supply pins when they change.

.. list-table:: Cluster grid straps
   :header-rows: 1

   * - layer
     - width (um)
     - VDD to VSS gap (um)
     - pitch (um)
     - extent
   * - M9
     - 1.6
     - 1.6
     - 10.8
     - whole die, with the bump feed points
   * - M8
     - 1.6
     - 1.04
     - 5.343
     - whole die, a pair centred on each row's pin middle
   * - M7
     - 0.544
     - 0.072
     - 4.48
     - routers
   * - M6
     - 0.544
     - 0.16
     - 4.928, and one more pair at the pin middle
     - routers
   * - M5
     - 0.12
     - 0.072
     - 2.976
     - strips and channels (the routers' pins are their own)

.. list-table:: Cluster grid via arrays
   :header-rows: 1

   * - crossing
     - cuts
     - cut pitch (um)
   * - router M5 pin and M6 strap (V5)
     - 7 rows of 2
     - 0.078 along the pin, 0.06 across it
   * - M6 and M7 straps (V6)
     - 7 by 7
     - 0.078
   * - M7 and M8 straps (V7)
     - 7 by 21
     - 0.078
   * - M8 and M9 straps (V8)
     - 14 by 14
     - 0.114
   * - channel M5 strap and M8 strap (V5 to V7 stack)
     - 7 in each layer
     - 0.078

The V6 and V8 cut pitches and the seven-cut limit of the channel stacks
follow from the layout rules, as recorded in the run record "Cluster
power-grid DRC".

The budget below shares the 11.2 mV per rail over the path from a pin's
middle to the bumps. The estimates use the analysis's resistances (0.463
ohm per square on M5, 0.38 on M6 and 0.401 on M7 to M9, and per cut 11.8 on
V5, 8.2 on V6 and V7 and 6.3 on V8). VSS is the same grid mirrored about the
pin middle, so the same figures hold for both rails.

.. list-table:: Drop budget per rail
   :header-rows: 1

   * - part
     - current
     - estimate
     - allowed
   * - router pin from its middle to the nearest V5 row (0.12 um)
     - about 1.4 mA of the pin's 2.15 mA
     - 1.0 mV
     - 1.5 mV
   * - V5 landing, 14 cuts (0.84 ohm)
     - 1.4 mA
     - 1.2 mV
     - 1.5 mV
   * - M6 strap to the nearest M7 strap (0.70 ohm/um, at most 2.24 um)
     - 0.72 mA per um of strap
     - 1.3 mV
     - 1.5 mV
   * - V6, M7 (0.74 ohm/um, about 0.5 um) and V7
     - 3.2 mA per M7 strap
     - 1.9 mV
     - 2.2 mV
   * - M8 strap at the pin middle to the next M9 strap (0.25 ohm/um, at most 5.4 um)
     - 64.6 mA per router, 0.71 mA per um
     - 2.6 mV
     - 2.8 mV
   * - V8, M9 and the bump feed points
     - 520 mA per rail for the cluster
     - not estimated
     - 1.7 mV
   * - total
     -
     - 8.0 mV and the last part
     - 11.2 mV

The sign-off analysis at the measured 363.9 mW gives 1.03% (7.2 mV) on VDD
and 0.96% (6.7 mV) on VSS, at the pin middle of ``u_router_r0c1`` and
``u_router_r0c0``. The stretch of pin from the middle to the first landing
now drops at most 1.3 mV on VDD and 1.8 mV on VSS, against 20.1 mV and
22.4 mV in the first grid. With the router's denser supply pins (34 per
rail) the same grid gives 0.99% and 0.94%. At release 1.2, with each
router at 20.6 mW and the cluster at 167.3 mW, it gives 0.453% on VDD and
0.427% on VSS at the same two pin middles, and the router's own grid
0.185% and 0.173%, at a leaf clock buffer in the centre column (run record
*Queue SRAM clock gating*).

Budgets
=======

Router port budgets
-------------------

One router design serves all eight places, so each port group takes the
worst of its uses. A budget is the delay outside the router, counted from
the mean clock arrival at the registers, and the time inside is what remains
of the 1,000 ps period. Every router input reaches a register through at
most a buffer and every output comes straight from a register, so the time
inside covers one register's setup or clock-to-output and its wire to the
pin. The same budget is used for inputs and outputs of a group.

.. list-table:: Router port budgets, ``func``
   :header-rows: 1

   * - router ports
     - worst use
     - arithmetic
     - budget
     - inside
   * - ``n_*``, ``s_*``
     - cluster N or S edge
     - 650 at the cluster pin + 30 for the strip buffer and its wire, and
       20 more, on inputs for flat timing's later reference and on outputs
       because the cluster's own registers, from whose mean clock it times
       its pins, are clocked about 70 ps before the routers' registers
     - 700 ps
     - 300 ps
   * - ``e_*``, ``w_*``
     - cluster E or W edge, or the next router
     - 400 at the cluster pin + up to 200 for the top's buffer; between two
       routers the 12 um channel takes about 10 ps of the 200 left
     - 600 ps
     - 400 ps
   * - ``core_*``
     - top row, over the bottom row
     - 450 at the cluster pin + 170 for about 100 um of M7 and the
       south-strip buffer
     - 620 ps
     - 380 ps
   * - ``cfg_*``, ``rst_n``
     - top register in a channel
     - half the period
     - 500 ps
     - 500 ps
   * - ``scan_en``
     - cluster scan pin
     - as the cluster's scan pins
     - 450 ps
     - 550 ps
   * - ``scan_in``, ``scan_out``
     - cluster scan pins on the west edge, from the far routers
     - 450 at the cluster pin + 300 for the top's route of about 430 um
     - 750 ps
     - 250 ps

The budgets must close at the cluster's edges and on router-to-router links
in flat timing, where the setup uncertainty of 30 ps is counted once.

.. list-table:: Checks of the router budgets (ps)
   :header-rows: 1

   * - path
     - arithmetic
     - total
   * - N or S edge input
     - 650 outside + 30 strip + 20 reference + 300 router
     - 1,000
   * - scan output of an east router
     - 250 router + 300 top + 450 outside
     - 1,000
   * - N or S edge output
     - 320 router + 30 strip + 650 outside
     - 1,000
   * - E or W edge output
     - 400 router + 30 strip + 400 outside
     - 830
   * - top-row core output
     - 380 router + 170 top + 450 outside
     - 1,000
   * - E to W link between routers
     - 400 upstream + 10 channel + 400 downstream
     - 810
   * - S to N link between routers
     - 320 upstream + 10 channel + 320 downstream
     - 650

The N and S pins keep 320 ps inside, 30 ps less than the 350 ps that the
cluster budget leaves, and that 30 ps pays for the strip. Flat timing counts
the cluster's input budgets from the mean clock over every register, which
lies about 30 ps after the mean of a router's own registers, so an N input
that met its router budget by 16 ps missed flat setup by 3.5 ps in the
first build of release 1.2. The N and S inputs therefore keep 20 ps more
inside the router. In release 1.7 layouts that met these budgets still
missed flat setup by up to 17 ps on N and S inputs (a credit return tag
and an input clock-gate enable), so the repair on the routed router times
the N and S ports 40 ps inside their budgets. The scan pins of all 16 router chains sit on the
cluster's west edge, so the chains of the east routers cross about 430 um
of the top, which took 285 ps in that build. Their router budget includes
300 ps for it, where it had been the cluster pin's 450 ps alone, and flat
timing had found ``scan_out[15]`` 28 ps short. Minimum delays are
0 at every port. Hold on the links rests on the output register's
clock-to-output delay and on the clock skew between routers, and is checked
in flat timing at the fast corner.

In ``shift`` every port has 5 ns outside, at the cluster and at the router.

Cluster budgets and targets
---------------------------

.. list-table:: Cluster budgets and targets
   :header-rows: 1

   * - item
     - plan
     - limit
   * - ``mesh_n*``, ``mesh_s*`` input and output delay
     - 
     - 650 ps
   * - ``mesh_e*``, ``mesh_w*`` input and output delay
     - 
     - 400 ps
   * - ``core*`` input and output delay
     - 
     - 450 ps
   * - APB input and output delay (``apb_pclk``)
     - 
     - 5 ns
   * - router cells (16 tags)
     - 17,000 to 20,000 planned, 23,007 synthesized
     - about 20,000
   * - top cells
     - 1,122 synthesized (planned 3,000 to 5,000)
     - about 10,000 (estimate)
   * - router outline
     - 90 x 90 um
     - 54% utilization
   * - cluster outline
     - 422 x 208 um
     - twice as wide as tall, channels at most 12 um
   * - SLVT share
     - below 25%
     - 25%
   * - static IR drop per rail
     - 0.4% router, 1.6% top
     - 2%

The top's planned size is therefore lowered to what its synthesis gives:
1,122 cells in the release sign-off run (1,239 before the unused write-data
flops went), against the hand-off sheet's estimate of about 10,000. The top
holds the APB slave and its crossing, the configuration and reset stages
and the clock and port buffers. Its link ports need no stations (see the
bus plan), and no function at the top needs more, so nothing is added to
reach the estimate. The layout's buffers and clock cells come on top of the
synthesized count.


Model checking
==============

There are two Murphi models, one of the credit protocol and one of the
allocation pipeline. The credit protocol model covers the software-written
counters, credit returns, enable, reset of one side and
discards, and treats any message that a state does not expect as an error.
The allocation pipeline model follows MA and RD cycle by cycle with their
registered state, the request rule, the permutation search, the extras and
the re-check. Both check that no flit is lost, duplicated or reordered within
a tag, that no output takes two flits in a cycle and that the fabric cannot
deadlock. Both have run, together with a cycle-level reference model of the
router and the cluster, and their results and counterexamples are given in
*Protocol and reference models*, section *Findings*. Three findings changed
the design: a discard stops when the enable rises (see
`Discarding a tag`_), MA looked first for a match serving every requested
output, which the present `Match`_ rule replaces by counting feeders, and a
counter write waits for the far end of its output to be empty. The counterexamples of the first two are directed
testbench cases (``test=directed`` and ``test=config``). The third is a rule
for software, and no testbench run covers it yet.


RTL freeze
==========

The RTL was frozen at commit 2426d82. The cluster sign-off on that RTL met
the coverage bar. A later RTL change needs a written reason, taken from a
report, a review or a failing test. Two changes were made after the freeze.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The top carries only the 21 configuration write-data bits that some
       register holds (release 1.0).
     - 55 flops held bits that no register reads (run record *Router power
       by group*).
   * - Both clocks of every queue SRAM are gated by the port's own enable
       (release 1.2).
     - The router's power report showed the SRAMs' clock pins charged on
       every edge, busy or idle, at 27.6 of the router's 45.3 mW (run
       record *Queue SRAM clock gating*).

