Protocol and reference models
=============================

The router's allocation is split over two stages, MA and RD, and every link
runs on per-tag credits that software writes. Both are easy to get wrong in
ways a testbench only sees by luck, so we check them in two Murphi models
before the router RTL, and we measure the figures that the specification
quotes with a cycle-level Python model of the router and the cluster.

Credit protocol model
---------------------

``murphi/credit.m`` holds three routers in a chain. Router 0 is fed by an ideal
source, router 2 sends to an ideal sink, and router 1 can be reset at any
time while its neighbours keep their counters and queues. Each input queue
holds one tag of depth 2. Flits and credits in flight on the two links are
counts per tag, because order between tags does not matter to credits and
the flits of one tag are alike here. Every arrival, send, credit return,
discard pop and software action is its own rule, so the checker tries every
interleaving, and a link delay is any number of steps.

Software can disable and enable each router, write router 1's route while it
is disabled and empty, write DISCARD while disabled, and rewrite a router's
counters. A ghost flag per link records whether software believes the counter
and the downstream queue agree. A reset clears the flag, and a counter write
sets it again.

The model checks the following.

* No flit arrives at a full queue, and no flit is dropped on a link whose
  flag is set (drops for a cleared route are legal while recovering).
* No credit return takes a counter above its depth.
* On every link with the flag set, counter + flits in flight + flits queued +
  credits in flight = depth, in every state.
* From every state, including every state after a reset, the chain can get
  back to both flags set and all three routers enabled (liveness). From
  every synced state the queues can drain (liveness).

Two decisions shape the model. A reset of router 1 may also lose the credit
in its pop register or the flit in its output register, since those
registers are cleared with it. And the counter write is only allowed when the
link is quiet, as described under findings. A second tag is left out,
because tags share nothing in this protocol except the router's empty flag.
With two tags of depth 2 the check had not finished after 30 minutes.

Allocation model
----------------

``murphi/alloc.m`` models one router with three inputs and three outputs, cycle
by cycle. Input 0 holds two tags with all their tables: count (0 to 2), owed
mask, credit counters (0 to 2) per output, the round-robin pick (any
eligible tag), and input 0's part of the registered match and extras. Counts and counters of 2 stand
for every larger value, because the request rule only tells 0, 1 and 2 or
more apart. Inputs 1 and 2 are left open. In every cycle each of them may
request any set of outputs, and each sends wherever it is matched or given
an extra. This covers every behaviour of real tags at those inputs.

One clock cycle is two atomic steps. The first is RD at input 0 (re-check,
pick, sends, owed, credits, pop, discard pop) together with input 0's row of
the MA request matrix, both from the state at the start of the cycle. The
second picks any match and extras that the match procedure can give input 0
for that row. Flit arrivals and credit returns are steps between cycles and
only raise counts and counters. Software may change the enable level for the
next cycle and write DISCARD for tag 0 while disabled.

The match depends only on the request matrix and the rotating pointers, so
the start state runs the match procedure once for every one of the 512
request matrices, every start of the permutation search, every completion or
wavefront pointer and every extras pointer. It checks each result there and
keeps, per row of input 0, the matches and extras input 0 can get. The
pointers are free choices rather than state, so the model also contains
every unfair sequence of pointer values. Tag 0 takes one, two or three
outputs from output 0 up, and tag 1 any mask up to a swap of outputs that
tag 0 treats alike, which gives 16 route tables.

The model checks the following.

* The match is a matching inside the request matrix, it is maximal, and it
  covers every contended output whenever some matching does (all 512
  matrices, the fix for C3 in the design review).
* No output has two senders among the match and the extras (C1).
* RD never finds its registered match without an eligible tag (no stale
  pick, R3 and C4).
* No flit is sent twice to one output, no head is popped before every owed
  output took it, and no count underflows.
* At most one pop per input and cycle, counting discard pops.
* From every state the queues can drain once arrivals stop (liveness).

Order within a tag follows from these, since only the head is ever sent and
it leaves only after every owed output took it. The model leaves out the
other inputs' tables (their requests are free instead), more than two tags
per input, depths and counters above 2, and the IR, WR and XB stages. Its
match procedure is the earlier one, which covers the contended outputs
without first looking for a match that serves every requested output
(finding 4). That first step is checked by the reference model only.

Results
-------

The models were run with ``make model`` (four verifier threads, with other jobs
running on the machine).

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - credit.m
     - 148,992
     - 1,430,336
     - 2 s
     - no error
   * - alloc.m
     - 4,185,313
     - 24,909,614
     - 239 s
     - no error

Most of the allocation model's time goes into the liveness check, whose
exploration alone takes about 45 s. ``make model`` also runs five variants,
each with one rule turned off, and each must fail with its own error. They
all did.

.. list-table::
   :header-rows: 1

   * - model
     - rule turned off
     - error found
   * - credit.m
     - counter rewrite waits for a quiet link (``QUIET_WRITE``)
     - credits conserved on synced links
   * - credit.m
     - DISCARD register (``HAS_DISCARD``)
     - liveness "recovers"
   * - alloc.m
     - look-ahead request rule (``LOOKAHEAD``)
     - stale pick
   * - alloc.m
     - extras to one requester (``SINGLE_OWNER``)
     - two flits on one output in one cycle
   * - alloc.m
     - discard stops at enable (``DISCARD_STOPS``)
     - stale pick

Reference model
---------------

The Python package ``model`` is a cycle-level model of the router pipeline
(IR, WR, MA, RD, XB) and of the cluster, written from the specification's
rules. ``model.router.Router`` holds every table and register, and its
``step`` advances one clock from the pins seen in that cycle.
``model.cluster.Cluster`` wires eight routers as the cluster does, with a
source and a sink at every edge port. Each source keeps its own counters,
and each sink pops at once and returns the credit four cycles after the
flit, as a router's RD would. ``RouterBench`` puts one router between five
sources and five sinks. The APB view is reduced to ``set_route``,
``set_credit``, ``enable`` and ``discard``, with the same refusals as the
registers.

The model raises ``ModelError`` on two flits to one output in a cycle, a flit
sent twice to one output, two pops at one input in a cycle, and a credit
counter above the value software wrote. It counts stale picks and drops.
Three options swap an allocation rule: ``lookahead``, ``single_owner`` and
``cover_mode``. The last one takes ``contended`` (the earlier match rule,
still the model's default), ``requested`` (the rule the router now follows,
finding 4) or ``largest``. ``cover_search=False`` gives a
plain wavefront allocator, and ``discard_while_enabled=True`` lets a discard
run on after the enable rises.

Figures
~~~~~~~

``make model-figures`` prints these. Rates are flits per cycle over cycles
200 to 600, with every queue 16 deep unless a depth is given.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
   * - credit loop (a credit spent by RD in cycle r is spent again at the earliest in cycle r + 9)
     - 9 cycles
   * - lone tag at one flit per cycle, smallest depth
     - 9 (depths 6, 7 and 8 give 0.67, 0.78 and 0.89)
   * - two tags from different inputs sharing one output, smallest depth each
     - 5 (depths 3 and 4 give 0.67 and 0.78)
   * - west to east, mesh_w0 to mesh_e0
     - 20 cycles
   * - north to south, mesh_n<k> to mesh_s<k>, every k
     - 10 cycles
   * - core<k> in to core<k> out, all eight routers
     - 5 cycles, spread 0
   * - three-output pattern, from empty queues and backlogged
     - 1.0 on W, E and core
   * - design review R1 pattern, from empty queues and backlogged
     - 1.0 on E and S
   * - two tags from different inputs on every output, backlogged
     - 1.0 on all five
   * - the same from empty queues, ``contended`` search
     - 0.625 on N and W, 1.0 elsewhere (finding 4)
   * - the same at router r0c0 of the cluster, ``contended`` search
     - 0.6675 on N and W, 1.0 elsewhere
   * - both with the ``requested`` search, as the router now matches
     - 1.0 on all five
   * - three-output pattern with a plain wavefront allocator, backlogged
     - 0.6 on core, 1.0 on W and E
   * - cluster workload (two tags from different inputs on every core output and on mesh_e0 and mesh_e1)
     - 1.0 on all ten

The credit loop is the counter becoming visible to MA 8 cycles after the
spend (link at r + 2, IR, WR at r + 3, MA at r + 4, RD and pop at r + 5,
credit on the link at r + 6, credit register, counter at the end of r + 7),
and RD spending it a cycle after MA matches. For a lone tag the depth rule is
depth >= loop length, one more entry than the loop alone would need, because
the look-ahead rule asks for a second credit while the tag is being read.
With the plain request rule depth 8 is enough, but picks go stale.

In the every-output pattern input i holds two tags, one to output i + 1 and
one to output i + 2 (port order N, S, E, W, core), and every source sends one
flit a cycle, alternating between its tags. The three-output pattern is N to
W and core, S to E and core, core to W and E. The R1 pattern is N {E, S},
W {E, S}, core {S}.

Tests
~~~~~

``make model-test`` runs the pytest suite in ``model/``. At commit c73f9af it
collected 134 cases and took 135 s: 78 passed, 2 failed as expected (the
cluster cases without the serving search, marked xfail), and 54 were skipped
because they belong to another trace plan than the one they were given.
It checks the match procedure on random request matrices against a brute
force search, random multicast traffic through one router with a scoreboard
(per-tag order on every output, nothing lost or repeated, every counter back
at its written value when quiet, no stale pick, no drop), the lone-flit and
shared-extras cases, discard, drops, unicast traffic across the cluster, the
recovery of one router reset in mid-traffic, and every figure above. The
two every-output rates from empty queues with the earlier search rule,
which covered the contended outputs only, are expected failures (``xfail``,
strict). The model's default now follows the arbitration order of the
interface specification cycle by cycle (search start and turn from the
cycle number, the three-step match, pick pointer, extras and discard
order), and ``test_trace.py`` checks that the committed testbench vectors
are what the generator writes.

``make traces`` runs ``model/trace.py``, which drives the whole cluster
model through six traffic plans (seeds 10, 13, 23, 13, 1 and 1), each a
fixed configuration and stimulus, and writes them, with the expected output
of every cluster port in every cycle, into ``tb/vectors`` (files
``trace_*`` to ``trace6_*``). Each plan ends with the reads that it checks: the drop
count and errors of every router and the cluster's status.
The first plan also reads every credit counter written above 64. The second
reads all 640 credit counters (8 routers, 5 outputs, 16 tags) against the
model's values, so that a counter left set by the core reset or written
through a wrong decode shows up too. The testbench run ``test=trace``
replays the plans in turn with a core reset before each after the first,
and stops at the first output that differs.

The first two plans are random trees. The third is built for the allocator.
Every input of every router takes two tags, and each tag is taken at five
routers, once at each input port, so that every pair of input port and tag
occurs at exactly one router. An inner input takes its tags from the
neighbour behind it, which takes them at another input. Each of these tags
is copied to all five outputs, its own port included, and a copy into a
router that takes the tag at another input is refused there as a tag drop.
Every output is therefore contended whenever two inputs hold flits, and a
head goes out over several cycles as outputs and credits free up. With
fewer than five inputs busy no permutation covers the contended outputs, so
the wavefront decides some 250 times at every router. When an input is
matched to one output with another as its extra, it often holds a second
tag that still owes the extra but not the matched output, and that tag must
keep requesting the extra. The core input of every router also takes the
router's six remaining tags, which send a few flits each to the router's
edge outputs, so that its pick chooses among up to eight tags. The edge counters of this plan
are not written. The receivers return their credits at the start, one a
cycle on each link. Among valid placements, the generator prefers those
that give an input tags the first two plans do not give it.

The fourth plan checks the order of the permutation search. Only the core
inputs send, and each takes five tags, one for each output of its router
(tag 5r + o, modulo 16, at router r for output o), so that the eight core
inputs hold 40 different pairs of tag and output. A copy into a neighbour
is refused there. No output is contended, so while two or more of these
tags wait every permutation covers the requests and none serves them. The
core input is then matched to the output that the permutation at the
search start gives it, if it requests that output, and its other requested
outputs become its extras. Two permutations that follow each other in the
search order never give the core input the same output, so a search that
takes the next permutation as well as, or instead of, the first shows on
the pins or in the drop counts. The sources never idle, and the seed is the
first from 1 up at which every router decides by a covering permutation at
all 120 search starts, which ``test_trace.py`` checks.

The fifth and sixth plans are fanout plans, made for three rules that the
earlier plans reach too seldom: the request rule for an input's extra
outputs, the round-robin pick and the registered flags of small credit
counters. Every router takes all 16 tags, three or four at each input, and
the tags of one input lie at least 8 numbers apart from lowest to highest.
Every tag is copied to all five outputs. It enters at each edge input that
takes it, and an inner input takes it from the neighbour behind it, so every
tag flows down a forest that reaches all eight routers. A copy into a
neighbour that takes the tag at another input is refused there, and its
counter is written to 128. The queues hold 2 to 4 flits, so the counters of
the accepted copies hold 2 to 4 credits as well. The edge counters are not
written, and the receivers return 2 to 4 credits for each tag at the start.
The generator begins with a random assignment of tags to inputs and swaps
tags between the inputs of one router, first to break feeder loops and then
to avoid the (router, input, tag) that an earlier plan already has. Only 7
of the fifth plan's 128 occur in an earlier plan, and 28 of the sixth
plan's, where ``test_trace.py`` allows a quarter. Each plan adds 449 APB
writes and about 16 us of simulated time.

The model keeps three statistics for these plans. A term of the extras
request rule is a tuple (input i, tag u at i, matched output j, extra output
o), so the cluster has 12,800 of them (8 routers, 5 inputs, 16 tags, 5
matched and 4 extra outputs). In a cycle in which i is matched to j and has
o as an extra, a term is decisive when a fault in that term alone would lose
or add i's request for o.

.. list-table::
   :header-rows: 1

   * - kind
     - tag u in that cycle
   * - lose
     - eligible for o and not for j, and no other tag at i requests o
   * - gain-matched
     - eligible for o and for j, and no tag at i requests o
   * - gain-extra
     - eligible for neither, and no tag at i requests o

For the pick, the model records for each input the last-picked tags (the
pointer positions) at which the round-robin pick differed from the lowest
pickable tag, and counts the picks made among three or more pickable tags.
The pointer can only stand at one of the input's own tags, so an input with
three or four tags reaches at most two or three positions. For the credit
flags, it records the counters that a spend took from 3 to 2 and, in the
next cycle, from 2 to 1, with at least two flits queued in both cycles.

Decisive terms found over the plans, per router (out of 1,600) and for the
whole cluster:

.. list-table::
   :header-rows: 1

   * - kind
     - first four plans
     - with the fanout plans
   * - lose
     - 206 to 267, 1,987 (15.5%)
     - 615 to 686, 5,193 (40.6%)
   * - gain-matched
     - 221 to 263, 1,954 (15.3%)
     - 766 to 831, 6,447 (50.4%)
   * - gain-extra
     - 364 to 419, 3,115 (24.3%)
     - 909 to 996, 7,682 (60.0%)

In each of the first four plans some input has at most one pointer position
at which the pick turns, and every input of the fanout plans has two or
three. The fanout plans count down 56 and 61 counters, against 7 to 51 in
each earlier plan. ``test_trace.py`` checks each fanout plan against these
targets:

.. list-table::
   :header-rows: 1

   * - statistic
     - target
   * - lose terms, every router
     - 160
   * - gain-matched terms, every router
     - 250
   * - pointer positions where the pick turns, every input
     - 2
   * - picks among three or more pickable tags, every input
     - 10
   * - counters counted down from 3 through 1, every router
     - 3

The seed of each fanout plan is the first from 1 up whose plan meets these
targets and the plan rules of the first plans (every input used, tag 15
taken at N somewhere, and so on), which is seed 1 for both. The targets
were set after the statistics of seeds 1 to 9 of each plan had been looked
at, so they describe what these plans reach rather than a bar fixed in
advance. No mutant run was used to choose them. ``make traces`` prints the
targets that a plan misses.

The seeds of the second and third plans were chosen by which mutants the
trace caught with them: the second among seeds 11 to 14 on the sign-off's
own draws (run record *Last survivors and the bench's time*), the third
among seeds 20 to 24 on the allocator survivors of the fresh draws with
seeds 401 and 402 (run record *Cluster pins held, DRC windows and fresh
mutant draws*). Those draws therefore no longer measure the trace run, and
the run record gives the catch of a later, unused seed.

The option ``--allocator-variant`` swaps one rule for the whole suite, so that
we can see the tests catch a broken allocator. The results below are from
runs at commit 6e8a045; the trace tests compare the committed vectors with
the specified model, whatever the option.

.. list-table::
   :header-rows: 1

   * - variant
     - result
   * - ``specified``
     - 42 passed, 2 xfailed
   * - ``shared-extras`` (every requester of a free output sends to it)
     - 7 failed: the three match checks, the three random multicast runs and the shared-extras case
   * - ``no-lookahead`` (plain eligibility)
     - 5 failed: 164 to 279 stale picks in each random run, 2 in the lone-flit case, and the cluster run

Findings
--------

1. Counter rewrite needs both ends quiet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CREDIT write is accepted when the writing router is disabled and empty, but
that says nothing about the link or the queue it counts for. Counterexample
(``QUIET_WRITE`` off): router 0 sends a flit (counter 2 to 1), is disabled,
router 1 is reset, and software writes router 0's counter to 2 while the
flit is still on the link. Counter and flit now add up to 3 for a 2-entry
queue, and the queue overflows once router 1 is reprogrammed. The sum counts
queued flits too, so a write while router 1 still holds flits breaks it in
the same way. So software must
rewrite a counter only after the router at the far end of the link is empty
too, and after the last credit return has landed. The reference model
measures that landing at 2 cycles after the far router's empty flag rises,
which the APB path covers many times over. The interface specification now
states the rule, and the integration notes apply it in both directions at
bring-up and in the recovery: before a router's counters are written, every
router or edge receiver it sends to must be empty.

2. Recovery needs DISCARD
~~~~~~~~~~~~~~~~~~~~~~~~~

This confirms C2 of the design review. Without DISCARD (``HAS_DISCARD`` off) the liveness check fails. In the trace
router 0 holds two flits with its counter at 0, because the credits for its
last two flits were lost with router 1's resets (any flit router 1 holds at
a reset loses its credit the same way). Router 0 can never send the two
flits or become empty, so its counter can never be rewritten and the tag
stays dead. With DISCARD, router 0 pops them, returns their credits upstream,
becomes empty, and the model shows recovery from every state.

3. A discard must stop when the enable rises
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

DISCARD can only be written while disabled, but nothing stops the enable from
rising while the flag is still set, for example while flits keep arriving.
The discard pops are then invisible to MA's look-ahead, and they can meet an
RD pop at the same input. The allocation model finds both outcomes with
``DISCARD_STOPS`` off.

* Stale pick: tag 0 (outputs 0 and 1) holds two flits, software disables and
  writes DISCARD, one flit is discarded and the enable rises. In the first
  enabled cycle the discard pops the last flit while MA matches tag 0 from
  its count of 1. RD finds nothing in the next cycle.
* Two pops at one input: tags 0 and 1 share input 0, tag 0 is being discarded
  when the enable rises with two flits left. RD pops tag 1 in the same cycle
  as the discard pops tag 0, and the input has one credit return port for
  the two credits.

The fix we model (the default, ``DISCARD_STOPS`` on): discard pops only while
the enable is 0, and a rising enable clears every discard flag. Flits that
were not yet discarded are then sent normally. The router and the
specification now follow this rule.

4. The contended-output cover can leave an output idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier permutation search only asked that contended outputs be covered. An
output with a single requester in the current matrix can lose that requester
to a contended output, even when a permutation serving every requested
output exists. The look-ahead rule makes this common, because a tag that is
being read with one flit left withdraws its request, which turns a contended
output into a single-requester one for a cycle. In the every-output pattern
from empty queues this settles into a fixed cycle with N and W at 0.625. At
router r0c0 of the cluster, with the same tags fed and drained through r1c0
and r0c1, N and W reach 0.6675. One matrix from the first case:

.. list-table::
   :header-rows: 1

   * - input
     - requests
     - matched to
   * - N
     - S, E
     - none
   * - S
     - E, W
     - E
   * - E
     - core
     - core
   * - W
     - N
     - N
   * - core
     - N, S
     - S

W has one requester (S), so the search is content with S on E, and N is left
without an output. N to E, S to W, E to core, W to N, core to S serves all
five. Over random 5x5 request matrices the earlier search returns a match
smaller than the largest one in about 40% of cases (density 0.3), against 12%
for the ``requested`` search and 0.2% for ``largest``, where only the wavefront
fallback falls short.

The pattern meets every throughput condition of the specification (five
contended outputs that five inputs can feed, unicast heads, 16 entries per
tag), so the statement there that the request rule kept each contended
output requested did not hold. The fix is the ``requested`` search, which the
router and the specification now follow: first look for a permutation
whose requested pairs cover every requested output, then for one that covers
every contended output, then fall back to the wavefront. It is a second copy
of the same 120-way check against a different output mask. With it both
every-output cases run at 1.0 on all five outputs, and the credit loop, the
depths and the other rates come out as in the table. The ``largest`` search (the covering permutation with the most
requested pairs) always gives a largest match when a cover exists, at the
cost of a 120-way comparison.

5. Plain wavefront on the three-output pattern
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As a contrast, a plain wavefront allocator with the backlogged three-output
pattern gives 1.0 on W and E and 0.6 on core. For two of the five priority
diagonals it matches N to W and S to E first, after which core's requesters
are both taken. From empty queues the look-ahead rule leaves each input a
single request per cycle, so there is no contention and even the wavefront
reaches 1.0. The pattern therefore only shows the difference when backlogged.

Running
-------

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``make model``
     - both Murphi models, then the five variants that must fail (about 4.5 min)
   * - ``make model-test``
     - the reference model's pytest suite
   * - ``make model-figures``
     - the figures above

The models need the ``rumur`` package (version 2025.02.02 was used), and the
generated verifiers are compiled with ``cc -O2 -mcx16``. The reference model
needs Python 3.11 and pytest.
