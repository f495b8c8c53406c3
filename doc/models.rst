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
match procedure is an earlier one. It calls an output contended when two
inputs request it and has no grants, so the feeders, the grants and the
turns of the present match rule (findings 6 and 7) are not checked here.
The reference model checks them.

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

Match and pick
~~~~~~~~~~~~~~

``model.allocator.Allocator`` is the match stage, in the order of the
interface specification, section *Match*. It keeps a grant pointer for
every output, an accept pointer for every input, a priority pointer over
the inputs (``Allocator.priority_pointer``), the hold count
(``Allocator.held``), the age of the current turn
(``Allocator.episode_age``), a count of unchanged cycles
(``Allocator.quiet``), and the feeders and contended outputs of the
previous cycle (``fed_before`` and ``contended_before``).

An output is contended when it is requested and two or more inputs feed
it, that is, hold a tag eligible for it, withheld requests included. The
router model also passes the holders to ``Allocator.match``
(``holders``), the inputs with a queued tag that is not being discarded and
still owes the output, with or without a credit for it. Only the option
``holder_contention=True`` counts them (finding 7). In every cycle the
allocator works in this order.

#. Each output grants the first input from its grant pointer that fed it
   in the previous cycle, and each input accepts the first of its grants
   from its accept pointer. An accepted grant is waiting when the input
   requests that output in the current cycle (``Allocator.waiting``), and
   every waiting grant is bound (``Allocator.bound``), except in a turn.
#. A cycle is armed when the hold count stands at ``HOLD_CYCLES`` = 3, and
   it starts a turn. In the armed cycle the turn goes to the first input
   from the priority pointer that holds an accepted grant
   (``Allocator.armed_input``). In the later cycles of the turn the
   priority pointer stays on that input, which keeps the turn whether or
   not it holds an accepted grant then. Only the turn's input can bind,
   and its grant is bound when it is waiting. ``armed_input`` is ``None``
   outside turns and in an armed cycle in which no input holds an accepted
   grant.
#. The grant step takes the first permutation from the search start that
   gives every bound input its accepted output, gives no bound output to
   another input and gives every contended output to an input that
   requests it.
#. Failing that, the cover step takes the first permutation from the start
   that covers the contended outputs, and failing both the wavefront
   decides. The completion with single outputs and the extras are those of
   the specification and did not change with the grants.
#. Every accepted grant, bound or not, moves its output's pointer to the
   input after it and its input's pointer to the output after it
   (``Allocator.move_pointers``).

The last step has two exceptions. Outside a turn, when the cover step or
the wavefront decides while a grant is bound, the bound grants keep their
pointers and the hold count rises by one, up to 3. In every other cycle
outside a turn the count returns to 0. In a turn the other inputs' waiting
grants keep their pointers, and the accepted grants that are not requested
move as usual. A held grant therefore stays held until its own input gets
a turn.

A turn ends when the grant step keeps the bound grant of its input, when
it has lasted ``ARMED_SPAN`` = 12 cycles, or after its armed cycle when the
last 12 cycles, the armed one included, were unchanged. A cycle is changed
when its feeders or its contended outputs differ from those of the cycle
before, or when any request is withheld in it (``Allocator.changed``), and
``Allocator.quiet`` counts the unchanged cycles up to the previous one,
stopping at 12. When the turn ends, its input's accepted grant moves its
pointers whether or not the match kept it, the priority pointer moves to
the next input and the hold count returns to 0. While the turn goes on,
the priority pointer stays and the input's grant keeps its pointers. So
once the requests have stood for 12 cycles, none of them withheld, every
turn is a single cycle, exactly the armed cycle of release 1.7, and where
the requests come and go a turn lasts until a cover keeps its pair or 12
cycles have passed. A pair that no cover keeps during its turn is not
matched, but its pointers move on when the turn ends.

Each part of the pointer rule is needed, as findings 6 and 7 show. The
moves of grants that are not bound are needed for pattern A below, the
hold for pattern C, the armed cycle for the H1 patterns, in which the held
grants of two inputs never fit one cover together, and the turn's span for
the skipped-cycle case at r0c3. None of them mends the shared-pair case at
r0c0, which only counting holders would.

In RD each input keeps a last-picked tag for each output
(``Router.last_pick[i][o]``) and picks the lowest eligible tag above the
one it last picked for the matched output, else the lowest eligible tag.
The pick for one output therefore no longer moves the round robin of
another.

The defaults follow the router. Options swap one rule each for the model's
own tests:

.. list-table::
   :header-rows: 1

   * - option
     - effect
   * - ``lookahead=False``
     - plain eligibility in place of the look-ahead request rule
   * - ``single_owner=False``
     - every requester of an unmatched output gets it as an extra
   * - ``grant_step=False``
     - no grants and no grant step, so the cover step searches first
   * - ``pick_by_output=False``
     - one last-picked tag per input, shared by all outputs
   * - ``fed_contention=False``
     - only requesting inputs count as feeders of an output, as in the
       earlier rule (finding 6), with no effect together with
       ``holder_contention=True``
   * - ``cover_search=False``
     - a plain wavefront allocator
   * - ``discard_while_enabled=True``
     - a discard runs on after the enable rises
   * - ``armed_cycle=False``
     - no armed cycle and no turns, so held grants move on after three
       cycles
   * - ``armed_span=1``
     - every turn ends after its armed cycle
   * - ``span_on_change=False``
     - a turn that keeps nothing runs its 12 cycles, also after standing
       requests
   * - ``holder_contention=True``
     - the holders count towards contention in place of the feeders, so a
       tag that waits for a credit counts too

The earlier rules stay as option sets, for the tests that show their
faults. ``RELEASE_1_7`` is ``armed_span=1``, ``RELEASE_1_6`` adds
``armed_cycle=False``, and ``RELEASE_1_5`` is ``grant_step=False,
pass_step=True, pick_by_output=False, armed_span=1``. Each of them also
sets ``holder_contention=False``, the default. The figure helpers in
``model/measure.py`` and the allocator tests define the same sets, except
that the allocator tests leave out ``pick_by_output``, which belongs to
the router. ``idle_start_waits`` also takes ``bound_moves_only=True``,
which moves the pointers of bound grants only and never holds them, as the
first version of the grant step did.

Figures
~~~~~~~

``make model-figures`` prints these. Rates are flits per cycle over cycles
200 to 600, with every queue 16 deep unless a depth is given. The wait of a
tag is the most cycles from one of its flits on the output pins to the
next, and the rows that give waits count their window from the enable.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
   * - credit loop (a credit spent by RD in cycle r is spent again at the earliest in cycle r + 9)
     - 9 cycles
   * - lone tag at one flit per cycle, smallest depth
     - 9 (depths 6, 7 and 8 give 0.67, 0.78 and 0.89)
   * - two tags from different inputs sharing one output, smallest depth
       each (tag 0 from mesh_w0 and tag 1 from mesh_n1 on the E output of
       r0c1, both going on east to mesh_e0)
     - 5 (depths 1 to 4 give 0.2225, 0.445, 0.6675 and 0.7775)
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
   * - two tags from different inputs on every output, backlogged, from
       empty queues and at router r0c0 of the cluster
     - 1.0 on all five
   * - starving-tag pattern, backlogged, cycles 200 to 3,200
     - 1.0 on E, longest wait 2 for every tag
   * - the same with ``grant_step=False``
     - 1.0 on E, tag 1 waits up to 96
   * - withheld-request pattern from empty queues, cycles 200 to 2,200
     - 1.0 on W, also with ``fed_contention=False``
   * - second withheld-request pattern, the same way
     - 1.0 on W and core, also with ``fed_contention=False``
   * - withheld-request pattern at router r0c0 of the cluster, edge
       receivers of 32 entries returning credits after 1, 4 or 7 cycles
     - 1.0 on mesh_w0 at all three
   * - the same with ``grant_step=False``
     - 0.65 on mesh_w0 at all three
   * - case 1, three requesters of N at r0c0, cycles 200 to 2,200
     - 1.0 on N, E and W, every tag sent, tag 5 waits up to 7, tags 3
       and 7 up to 8
   * - case 2, the pick of one input at r0c0, the same cycles
     - 1.0 on N and core, tags 0 and 3 wait up to 4, tags 1, 4 and 5 up
       to 2
   * - case 3, sources at 4 flits in 5, cycles 50 to 1,050, each of the
       five skipped cycles
     - 1.0 on N, S and E of r0c0
   * - patterns A, B and C on one router, enabled after 0 to 84 idle
       cycles in steps of 4, the 3,000 cycles from the enable
     - every tag sent at every start, longest wait 9, 9 and 90
   * - pattern A with ``bound_moves_only=True``
     - core's tag for N stops after 5 to 10 flits and then waits 2,918 to
       2,938 cycles, at every start
   * - forced-wait pattern, backlogged, the 3,000 cycles from 50 cycles
       after the enable
     - 1.0 on S, E and W, N's tag for E never sent, every other tag waits
       up to 10
   * - the same under release 1.6
     - 1.0 on S, E and W, N's tag for E never sent, every other tag waits
       up to 6
   * - skipped-cycle case at r0c3, each of the five skipped cycles from
       starts 0 to 4, cycles 300 to 3,000 after the enable
     - every tag sent in all 25 runs, at least 539 flits each, longest
       wait 10
   * - the same under release 1.7
     - tag 2 (E to core) sends no flit in 9 of the 25 runs
   * - shared-pair case at r0c0, 5 entries each for tags 0 and 4 behind
       mesh_w0, 4,000 cycles from 300 after the enable
     - 0.9 on mesh_w0, tag 0 at 0.5 and tag 4 at 0.4, also under release
       1.7
   * - the same with ``holder_contention=True`` (a test of the suite, not
       printed)
     - 1.0 on mesh_w0, tag 0 at 0.5455 and tag 4 at 0.4545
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

Two tags that share an output each send every other cycle, so each needs
about half the loop. The depth figures in the table hold for the pattern
at r0c1, and below 5 entries the rate depends on the pattern. They are the
same under the release 1.8 rule as under the earlier ones. Half the loop
is enough only where the match really alternates between the two inputs,
and the shared-pair case shows that it need not. There the grants give W
to E in two cycles of three, and while tag 0 waits for a credit W has a
single feeder, is not contended, and can be left idle (finding 7).

In the every-output pattern input i holds two tags, one to output i + 1 and
one to output i + 2 (port order N, S, E, W, core), and every source sends one
flit a cycle, alternating between its tags. The three-output pattern is N to
W and core, S to E and core, core to W and E. The R1 pattern is N {E, S},
W {E, S}, core {S}. The starving-tag pattern is N {E, S} and W {E}, the
withheld-request pattern is N {core}, S {E, W} and E {N, W}, and the second
withheld-request pattern is S {core, S}, E {W, core}, W {E} and
core {N, W}, one tag for each output. At r0c0 the withheld-request pattern
takes its S tags from r1c0 (from core4 and mesh_s0) and its E tags from
r0c1 (from core1 and mesh_n1), and the tag to E goes on through r0c1 to
core1.

The three cases are the patterns at r0c0 in which the release 1.5 rule
starved a tag or lost cycles. Every queue holds 16 entries, the edge
receivers hold 32 per tag and return each credit in the cycle after its
flit, and each source sends a flit in every cycle in which it holds a
credit, taking its tags in turn.

.. list-table::
   :header-rows: 1

   * - case
     - tags (source, path)
   * - 1, three requesters
     - 1 S to N (core4 through r1c0), 2 E to W (core1 through r0c1), 3 and 4
       W to N and E (mesh_w0, tag 4 on to core1), 5, 6 and 7 core to N, E
       and W (core0, tag 6 on to mesh_n1)
   * - 2, the pick of one input
     - 0 and 3 W to N and 1 W to core (mesh_w0), 4 S to N (core4 through
       r1c0), 5 E to core (core1 through r0c1)
   * - 3, paced sources
     - 0 S to E (core4 through r1c0, on to core1), 1 W to S (mesh_w0, on to
       core4), 2 E to N (core1 through r0c1), 3, 4 and 5 core to N, S and E
       (core0, tag 4 on to mesh_s0 and tag 5 on to mesh_n1)

In case 3 the sources run for 200 cycles with the enable at 0 and fill the
queues, and core4 and core1 then send in four cycles of every five, all
skipping the same one.

Two more cluster cases come from the faults of release 1.7 (finding 7).
They use the same queues, edge receivers and sources, except where said
below.

.. list-table::
   :header-rows: 1

   * - case
     - tags (source, path)
   * - skipped cycle, r0c3
     - 0 and 1 S to core (core7 through r1c3, on to core3), 2 and 3 E to
       core and E (mesh_e0, tag 2 on to core3 and tag 3 back to mesh_e0),
       4 E to W (mesh_e0, on through r0c2 to core2), 5 W to N (core2
       through r0c2, on to mesh_n3), 6 and 7 core to E and W (core3, tag 6
       on to mesh_e0 and tag 7 on through r0c2 to mesh_n2)
   * - shared pair, r0c0
     - 0 E to W (core1 through r0c1, on to mesh_w0), 1 W to core (mesh_w0,
       on to core0), 2, 3 and 4 core to S, E and W (core0, tag 2 on through
       r1c0 to core4, tag 3 on through r0c1 to mesh_n1, tag 4 to mesh_w0)

At r0c3 this gives S {core, core}, E {core, E, W}, W {N} and
core {E, W}. core7 and core3 send in four cycles of every five, skipping
the same one, while mesh_e0 and core2 send in every cycle. While core's
input holds a flit, every cover gives the core output to S and the E and W
outputs to the inputs E and core, so a cover gives E its tag for core only
in cycles in which core's input holds no flit. The cluster idles with the
enable at 0 for 0 to 4 cycles (the start), and then the sources start as
the enable rises. The window is 2,700 cycles from 300 after the enable.

At r0c0 the shared-pair case gives E {W}, W {core} and core {S, E, W}, the
pattern of design review H3 and L2. The receiver behind mesh_w0 returns each
credit 4 cycles after its flit, so W is on a 9-cycle credit loop, and r0c0
holds 5 credits for each of tags 0 and 4 there. Only core feeds S and E.
The sources fill the queues for 200 cycles with the enable at 0, and the
window is 4,000 cycles from 300 after the enable.

Patterns A to C are single-router patterns on ``RouterBench`` with sinks
that return each credit after one cycle and queues 16 deep, with one
unicast tag for each listed output, numbered in the order given:

* A: E {W, N}, W {E, N}, core {W, E, N}
* B: N {E}, S {core, N, W}, E {S, W}, W {N}
* C: N {E}, S {E}, E {core, W}, W {E, core, S}, core {E, S, N}

The router idles for the start (0 to 84 cycles in steps of 4), which sets
the search start and the wavefront's rotation at the enable, and the
sources start with the enable. In B the W output carries 0.832, which is
what S and E can deliver to it when S sends to three tags in turn and E to
two. In C, W's tag for E (tag 4) is the slow one. It gets 170 to 192
flits in the 3,000 cycles and waits 49 to 90 cycles (90 at starts 4, 8,
40, 60 and 76), while every other tag waits at most 45. Under release 1.7
it got 113 to 133 flits and waited 85 to 179 cycles, and the other tags up
to 52.

The forced-wait pattern is N {E, S, W}, W {S, W} and core {E}, numbered
in the same way and run on ``RouterBench`` with the same sinks and queues,
but with the queues filled while the router is disabled. Every cover gives
E to core, so N's tag for E is outside every cover and waits by design
(finding 6).

Tests
~~~~~

``make model-test`` runs the pytest suite in ``model/``. It checks the
match procedure on random request matrices, with feeders added for
withheld requests, against a brute force search and a separate copy of the
pointers and the turn. Each matrix stays for a few cycles at a time, so
that holds run on into turns. In every cycle the match must be maximal and
cover every contended output whenever a permutation does, and it must keep
every bound pair whenever a cover keeps them all, with the grant step
deciding exactly then. Where no permutation covers the contended outputs,
the match and the extras must be those of the wavefront. The waiting and
bound grants, the turn's input, the hold count and all three kinds of
pointer must agree with the copy, which moves the pointers as described
above. Over the 9,000 cycles of the three densities the copy sees holds,
accepted grants that are not requested, and turns in which the armed grant
is kept, is not kept, or is not requested, in which another waiting grant
is held, and in which another grant that is not requested moves. It also
sees turns that go on, turns whose grant is kept after their first cycle
and, at densities 0.2 and 0.4, turns that run their 12 cycles. At 0.7 some
cover keeps the turn's grant within 12 cycles every time. The same check
runs against a copy with one-cycle turns under release 1.7. It must fail
for eight allocators with a fault in the armed cycle or the turn: a
priority pointer that never moves, an armed cycle that moves every grant,
one that holds the armed input's grant, one that always arms the lowest
input, turns that never go on, turns of half the span, and a turn that
moves the priority pointer or the armed grant while it goes on.

Directed cases check the turn. A bound pair that no cover keeps is held
for three cycles, and from the armed fourth cycle its input's turn runs
12 cycles wherever the priority pointer stands, with the pointer parked
on that input and the pair's pointers kept until the turn's last cycle
moves both. In that case core withholds a request in every cycle, so the
requests never stand. Two pairs held together keep their pointers through
the 12-cycle turn of the first from the priority pointer, after which
only the first pair and the priority pointer move. A turn ends in the
cycle in which a cover keeps its pair, an armed pair that a cover keeps at
once is matched, and a turn goes on over an armed cycle in which its
input withholds the pair's request, with both pairs' pointers kept. With
the forced-wait requests standing from reset, the first turn starts in
cycle 5 and runs 12 cycles, because the requests have not yet stood for
12, and every later turn, which goes to N or W, lasts one cycle. A
holder without credit (E's tag for W, beside core {S, E, W} and W {core})
makes W contended under ``holder_contention=True``, and every cover then
gives W to core at each of the 119 search starts, where counting feeders,
as the release does, leaves core's output to the start.

The claims of the release 1.7 armed cycle stay as tests run under
``RELEASE_1_7``: the held pair that moves on in the armed fourth cycle,
two held pairs taken by two armed cycles four cycles apart, the withheld
armed pair that moves while the other waiting grant keeps its pointers,
and one-cycle armed cycles on the forced-wait requests. Under
``RELEASE_1_6`` the held pair moves in the fourth cycle as well but leaves
the priority pointer alone. Further cases check that an
accepted grant without a request still moves both pointers and that the
search starts at the phase, and the permutation taken must be the first
from the search start that the deciding step allows.

The suite also runs random multicast traffic through one router with a
scoreboard (per-tag order on every output, nothing lost or repeated, every
counter back at its written value when quiet, no stale pick, no drop), the
lone-flit and shared-extras cases, discard, drops, unicast traffic across
the cluster, the recovery of one router reset in mid-traffic, the H1 and
forced-wait patterns, random unicast and paced patterns and every figure
above. The skipped-cycle case runs at every skipped cycle and start, and
every tag must be sent with waits of at most 10 cycles. The shared-pair
case must keep mesh_w0 at 1.0 with ``holder_contention=True``. Under the
release rule it is a strict expected failure, as the listed miss of the
design review (L2). ``test_trace.py`` checks that the committed testbench
vectors are what the generator writes.

The suite collects 281 cases, 97 of them in ``test_trace.py``. On the
present model 188 passed, 54 were skipped and 39 failed as expected, in
15 min 0 s with the pattern runs in four processes (``MODEL_PROCESSES=4``,
the default). The skipped cases are all in ``test_trace.py``, whose checks
each apply to some plans only, so the other files gave 145 passes and the
39 expected failures. The paced pair of section 8 takes about 23 minutes
of the 44 minutes of processor time.

The random unicast patterns put up to two tags at each input of one router,
each to an output drawn at random, and keep the first 300 draws from seed
2027 in which two inputs feed some output. The queues fill while the router
is disabled, and the window is cycles 50 to 250 after the enable. Every
contended output must run at 1.0 where the contended outputs can be fed by
distinct inputs. The other two throughput conditions hold by construction
(unicast heads, 16-entry queues, receivers that return every credit). The
first holds for every such draw too, because an input with two tags feeds
at most two outputs, so any set of contended outputs has at least as many
feeding inputs. All 300 patterns run their contended outputs at 1.0.

In 161 of the 300 patterns every contended output has exactly two feeders
and no input feeds two contended outputs. In all of them the two feeders
of a contended output take it in turn, although the rule does not make
them do so in every such pattern (the shared-pair case), and a tag on it
waits at most 2 cycles for each tag of its input with the same output,
because the pick shares that input's cycles on the output among them. A
tag on an uncontended output waits as long when that output is the only
uncontended one its input feeds, since the input gets it whenever it does
not hold its contended output. The suite checks this bound for those 715
tags, and every tag of the 300 patterns must be sent within 120 cycles for
each tag of its input with the same output. Both hold, and the longest
wait is 18 cycles.

The long random test puts up to three tags at each input and keeps the
first 200 draws from seed 4 in which two inputs feed some output, each
backlogged and run for 3,000 cycles from 50 cycles after the enable. Here
the contended outputs cannot always be fed by distinct inputs, so the test
checks the rates only where they can (in all 200 patterns) and looks at the
tags. A tag whose input and output some covering permutation gives (with
the pattern's tags as requests) must wait at most 45 cycles. A tag that no
covering permutation serves waits by design, because the throughput rule
comes first. The test counts the patterns that have such a tag and those in
which one waits for the whole window, which must be 18 and 18. We set the
bound from the first 400 such draws of each of seeds 1 to 4, 1,600 patterns
in all, run the same way. Under release 1.7 and again under release 1.8
every covered tag leaves there, and the longest wait is 45 cycles (S's tag
for core in draw 240 of seed 3, N {N, core, S}, S {core, core},
E {N, W, N}, W {S, S, E}, core {core}). Of the 143 patterns with a pair
outside every cover, 142 keep its tag waiting for the whole window. The
other, draw 18 of seed 1, has no cover at all, so the wavefront decides and
serves every tag. It is also the only pattern with a contended output below
1.0, and it does not meet the throughput conditions, because its contended
outputs cannot be fed by distinct inputs in one cycle. In the test's own
200 patterns the longest wait is 37 cycles (N's tag for W, draw 179), under
release 1.8 as under release 1.7. Under release 1.6 every covered tag of
these 200 leaves too, after up to 476 cycles (draw 188), so that rule has
no expected failure here.

The random paced patterns are made for the turn. They run on one router with
queues of 16 and sinks of 32 entries per tag. Each input takes one to three
unicast tags, mostly to different outputs. Most inputs with one or two tags
and some with three are fed by a source that skips one common cycle of every
five, a few sources skip one cycle in 3, 4, 6 or 7 of their own, and the
others send in every cycle. The sinks return each credit 1 or 4 cycles after
its flit. Without a filter, random paced patterns showed no fault of release
1.7 in runs of 64, 120 and 240 patterns, so the test keeps only draws with a
skip-dependent pair. That is a pair that no cover gives while every input
holds a flit, but that some cover gives while one input on the common skip,
with at most two tags, holds none, and whose own input is not on the common
skip. ``test_skip_dependent_pair_of_the_r0c3_case`` checks the filter on the
skipped-cycle case, where it finds E's pair for core alone.

Each draw runs from three starts (0, 7 and 31 idle cycles before the
enable), with the sources starting at the enable, and the window is 2,700
cycles from 300 after it. For the longest wait of each tag the model
counts the cycles in which the tag held a flit and some cover of that
cycle's requests gave its pair. It reads the requests and contended
outputs that the allocator keeps from its last cycle
(``Allocator.request_before`` and ``contended_before``), so the covers are
those of the match stage itself. A wait counts as covered when a cover gave
the pair in at least a twelfth of its cycles, and the bound applies to
covered waits only.

The test takes the first 96 such draws from seed 34, and every covered
wait must be at most 125 cycles. 3,109 tags, counted once for each start,
have a covered wait, where the test asks for more than 3,000, and the
longest is 71 cycles (draw 82).
Under release 1.7 a covered wait is longer than 125 cycles in 10 of the 96
draws, from draw 42, and in draw 76 a covered tag leaves no flit. The
bound comes from the sweep ``python3 -m model.measure paced-sweep``, which
runs the first 480 draws from the same seed at the same starts under both
rules. Under release 1.8 every covered tag of the sweep leaves, and the
longest covered wait is 125 cycles: W's tag for N in draw 406 at start 31,
with N {S, core}, S {W, core, N}, E {N}, W {W, E, N} and core {E, S, N},
N and E paced, and credits back after 4 cycles. Under release 1.7 a
covered tag leaves no flit in 7 of the 480 draws, and covered waits reach
2,701 cycles.

Two limits remain. A request that is withheld in every cycle makes every
cycle a changed one, so each turn that no cover ends runs its 12 cycles
even while the requests stand. And the bound says nothing of a pair that
the traffic leaves to a cover only rarely. In an exploratory run outside
the sweep, N {W}, S {E, S}, E {N, E, W}, W {core}, core {N, core, S} with
N, S and W on a common skip and credits back after 4 cycles, the match
settled into a 30-cycle loop in which E's tag for W waited 1,115 cycles,
and a cover gave its pair in only one of them. The start of that run was
not kept. From the sweep's three starts at each of the five skip
positions the same pattern gives E's tag for W at most 277 cycles under
release 1.8, in a wait with 2 covering cycles.

The expected failures are strict and count only a failed assertion:

.. list-table::
   :header-rows: 1

   * - case
     - measured
   * - starving-tag pattern with ``grant_step=False``, every wait within 2
     - tag 1 waits 96 cycles
   * - withheld-request pattern at r0c0 with ``grant_step=False``, mesh_w0
       at 1.0, receivers returning credits after 1, 4 and 7 cycles
     - 0.65 in all three
   * - case 1 under the release 1.5 rule
     - tag 5 (core to N) is not sent in cycles 200 to 2,200
   * - case 2 under the release 1.5 rule
     - tag 0 (W to N) is not sent in cycles 200 to 2,200
   * - case 3 under the release 1.5 rule, each of the five skipped cycles
     - r0c0's E or N carries 0.855 to 0.864
   * - pattern A with ``bound_moves_only=True``, every start
     - core's tag for N waits 2,918 to 2,938 cycles
   * - both H1 patterns under the release 1.6 rule from one start phase
       each, every covered tag sent
     - core's tag for N is never sent in either pattern, and W's tag for S
       is not sent in the one in which W feeds four outputs
   * - long random test under the release 1.5 rule, stopping at the first
       pattern that fails
     - a covered tag waits longer than 45 cycles in 158 of the 200
       patterns, the first at draw 0, and never leaves in 91 of them
   * - skipped-cycle case under release 1.7, every skipped cycle and
       start, stopping at the first run that fails
     - tag 2 (E to core) stops after about 60 flits and sends none from
       cycle 300 in 9 of the 25 runs, the first at skipped cycle 0 and
       start 0
   * - shared-pair case, mesh_w0 at 1.0 (a listed miss, design review L2)
     - 0.9, tag 0 at 0.5 and tag 4 at 0.4
   * - shared-pair case under release 1.7, the same
     - 0.9, tag 0 at 0.5 and tag 4 at 0.4
   * - random paced patterns under release 1.7, eight draws at a time,
       stopping at the first that fails
     - covered waits above 125 cycles in 10 of the 96 draws, from draw
       42, and no flit in the window in draw 76

Two cases that were expected to fail under release 1.5 pass and are
plain tests. With requests alone counted as feeders, N {E, S},
S {W}, W {W, core}, core {S, N} from empty queues ran S at 0.9775, and it
now runs S and W at 1.0, because the grants keep S busy without the
withheld requests. And one of the 300 random patterns had a tag that waited
190 cycles, where the longest wait is now 18.

We also ran the starving-tag and withheld-request cases on the model at
c6356ab, which has the serving search. The withheld-request pattern at r0c0
fails there at all three return delays (0.6325 on mesh_w0), as do the
starving-tag pattern (tag 1 never sent) and the withheld-request pattern on
one router (0.6575 on W).

``make traces`` runs ``model/trace.py``, which drives the whole cluster
model through eight traffic plans (seeds 10, 13, 23, 1, 10, 12, 79 and 2),
each a fixed configuration and stimulus, and writes them, with the expected
output of every cluster port in every cycle, into ``tb/vectors`` (files
``trace_*`` to ``trace8_*``). The seventh plan is made for the extras
request rule and the eighth for the countdown of small credit counters, and
``model/trace.py`` describes both. Each plan ends with the reads that it
checks: the drop count and errors of every router and the cluster's status.
The first plan also reads every credit counter written above 64. The second
reads all 640 credit counters (8 routers, 5 outputs, 16 tags) against the
model's values, so that a counter left set by the core reset or written
through a wrong decode shows up too. The testbench run ``test=trace``
replays the plans in turn with a core reset before each after the first, and
stops at the first output that differs.

Every plan but the eighth also sends a few flits into the cluster without
a credit (overruns), which the receiving router must drop as full drops.
The generator keeps such a flit only where a trial step on copies of the
cluster shows that drop. It compares the drop count with that of a copy
that does not get the flit, because the same router can drop another
link's flit in the same cycle.

The committed vectors come from the release 1.8 rule, and a run of the
generator into a scratch folder writes them unchanged. Every plan but the
fourth and the eighth starts turns at every router, 174 (the first plan) to
708 (the sixth) over its eight routers and at least 4 at each, and those
turns go on for another 417 to 3,744 cycles in all. The fourth and the
eighth plans never reach an armed cycle.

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
the wavefront decides 618 to 765 times at every router. When an input is
matched to one output with another as its extra, it often holds a second
tag that still owes the extra but not the matched output, and that tag must
keep requesting the extra. The core input of every router also takes the
router's six remaining tags, which send a few flits each to the router's
edge outputs, so that its pick chooses among up to eight tags. The edge
counters of this plan are not written. The receivers return their credits
at the start, one a cycle on each link. Among valid placements, the
generator prefers those that give an input tags the first two plans do not
give it.

The fourth plan checks the order of the permutation search. Only the core
inputs send, and each takes five tags, one for each output of its router
(tag 5r + o, modulo 16, at router r for output o), so that the eight core
inputs hold 40 different pairs of tag and output. A copy into a neighbour
is refused there. Only the core input feeds any output, so no output is
contended and the grant step decides in every cycle. It takes the first
permutation from the search start that gives the core input its accepted
output, or the one at the start when that input has no bound grant. The
core input is matched to the output that this permutation gives it, if it
requests that output, and otherwise to its first requested output from the
wavefront's rotation. Its other requested outputs become its extras. Two
permutations that follow each other in the search order never give the core
input the same output, so a search that takes the next permutation as well
as, or instead of, the first shows on the pins or in the drop counts. The
sources never idle, and the seed is the first from 1 up at which every
router decides by the grant step at all 119 search starts, which
``test_trace.py`` checks. The cover step and the wavefront never decide in
this plan, and the grant step decides 500 to 593 times at every router in
807 cycles.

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
to avoid the (router, input, tag) that an earlier plan already has. Only 5
of the fifth plan's 128 occur in an earlier plan, and 26 of the sixth
plan's, where ``test_trace.py`` allows a quarter. Each plan adds 449 APB
writes, and they run for 1,871 and 1,887 cycles.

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

For the pick, the model records for each input the pairs of matched
output and last-picked tag (the pointer positions) at which the pick
differed from the lowest pickable tag, and counts the picks made among
three or more pickable tags. The pointer of an output can only stand at
one of the input's own tags, so an input with three or four tags reaches
at most two or three positions for each output. For the credit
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
     - 196 to 256, 1,814 (14.2%)
     - 557 to 647, 4,807 (37.6%)
   * - gain-matched
     - 227 to 268, 1,986 (15.5%)
     - 775 to 865, 6,588 (51.5%)
   * - gain-extra
     - 362 to 420, 3,116 (24.3%)
     - 942 to 1,027, 7,798 (60.9%)

In the first, second and fourth plans some input never turns its pick, and
in the third every input turns at 4 to 23 pointer positions. Every input of
the fanout plans turns at all the positions it can reach, 10 with three
tags and 15 with four. At least 30 of the 40 inputs in each of the first
four plans never pick among three or more pickable tags, and every input
of the fanout plans does so at least 11 times. The fanout plans count down
38 and 37 counters. The earlier plans count down 5 to 37 each (the second
plan has the 37), but none of them reaches 3 at every router, as both
fanout plans do.
``test_trace.py`` checks each fanout plan against these targets:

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
taken at N somewhere, and so on), which is seed 10 for the fifth and seed
12 for the sixth. The seventh plan's seed, 79, is the first from 1 up that
meets its own rules and makes every one of its fixed terms decisive. All
three were searched again from 1 up under the release 1.8 rule, and under
release 1.7 they were 33, 1 and 49. The targets were set after the
statistics of seeds 1 to 9 of each plan had been looked at, so they
describe what these plans reach rather than a bar fixed in advance. No
mutant run was used to choose them. ``make traces`` prints the targets
that a plan misses.

The seeds of the second and third plans were chosen by which mutants the
trace caught with them: the second among seeds 11 to 14 on the sign-off's
own draws (run record *Last survivors and the bench's time*), the third
among seeds 20 to 24 on the allocator survivors of the fresh draws with
seeds 401 and 402 (run record *Cluster pins held, DRC windows and fresh
mutant draws*). Those draws therefore no longer measure the trace run, and
the run record gives the catch of a later, unused seed. Both seeds were
chosen under the release 1.6 match rule and are kept for releases 1.7 and
1.8 without running the mutants again.

The option ``--allocator-variant`` swaps one rule for the whole suite, so that
we can see the tests catch a broken allocator. The results below are from
runs of the present model without ``test_trace.py``, which compares the
committed vectors with the specified model whatever the option. The two
variants ran in four processes in 11 min 25 s and 11 min 9 s.

.. list-table::
   :header-rows: 1

   * - variant
     - result
   * - ``specified``
     - 130 passed, 19 xfailed (the full run of the suite, less
       ``test_trace.py``)
   * - ``shared-extras`` (every requester of a free output sends to it)
     - 7 failed, 123 passed, 19 xfailed: the three match checks, the three
       random multicast runs (two flits on one output) and the
       shared-extras case
   * - ``no-lookahead`` (plain eligibility)
     - 5 failed, 125 passed, 19 xfailed: 108 to 165 stale picks in each
       random run, 2 in the lone-flit case, and the cluster run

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
five. Over random 5x5 request matrices that search returned a match smaller
than the largest one in about 40% of cases (density 0.3), against 12% for
the serving search below and 0.2% for a search for the covering permutation
with the most requested pairs, where only the wavefront fallback fell short.

The pattern meets every throughput condition of the specification (five
contended outputs that five inputs can feed, unicast heads, 16 entries per
tag), so the statement there that the request rule kept each contended
output requested did not hold. The first fix was a serving search: first
look for a permutation whose requested pairs cover every requested output,
then for one that covers every contended output, then fall back to the
wavefront. With it both every-output cases ran at 1.0 on all five outputs.
It starved a tag in other patterns and has been replaced by the rule of
finding 6, under which W in the matrix above counts as contended, because
E holds a tag for it. Both every-output cases run at 1.0 under that rule
as well.

5. Plain wavefront on the three-output pattern
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As a contrast, a plain wavefront allocator with the backlogged three-output
pattern gives 1.0 on W and E and 0.6 on core. For two of the five priority
diagonals it matches N to W and S to E first, after which core's requesters
are both taken. From empty queues the look-ahead rule leaves each input a
single request per cycle, so there is no contention and even the wavefront
reaches 1.0. The pattern therefore only shows the difference when backlogged.

6. Starving tags, hidden contention and the grant step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two faults of the serving search started the changes to the match rule. In
the starving-tag pattern (N {E, S}, W {E}, backlogged), N to S with W to E
serves both requested outputs, and the search takes it in every cycle, so
tag 1 (N to E) was never sent in 3,000 cycles. In the withheld-request
pattern (N {core}, S {E, W}, E {N, W}, sources that never idle), E is
matched to W with the last queued flit of tag 4 and withholds its request
for W in the next cycle. W then had one requester and counted as
uncontended, and over cycles 200 to 2,200 it ran at 0.6575, with E at
0.8425 and N at 0.5.

The first fault was mended by counting feeders. An output is contended
when at least one input requests it and at least two inputs hold a tag
eligible for it, withheld requests included, and this still holds
(finding 7). For the second, release 1.5 searched
first for a cover that gave every contended output to an input other than
the one matched to it now (the pass step). Two feeders of an output then
took it in turn, but with three or more the rotating start chose among
them, and the match could settle into two covers taken in turn. The three
cases at r0c0 came from this and from the pick pointer that an input shared
among its outputs. In case 1 core's tag for N was never sent, in case 2 W's
pick for N always followed a pick of tag 1 and took tag 3, so tag 0 was
never sent, and in case 3 the cover kept S on E and E on N, so the skipped
cycle had no cover and E or N carried 0.855 to 0.864. In the long random
test 91 of the 200 patterns had a tag that a cover could serve and that was
never sent.

Release 1.6 put one round of grants ahead of the search. The grants go to
the feeders of the previous cycle, and the pointers move past every
accepted grant, so each feeder of an output gets its grant in turn whatever
the search start does. The grant step keeps the bound grants when a cover
allows it and gives way to the cover step otherwise, and a bound pair that
the search could not keep holds its pointers for up to three cycles. The
pick keeps a pointer for each output, which mends case 2.

That rule could still leave a covered pair unmatched for good, as the
second design review found (H1). With N {core}, S {E, core}, E {N}, W {N}
and core {N, S, E, W}, all backlogged on one router, core's tag for N was
never sent from 17 of the 119 start phases, and with N {E, core}, S {W},
E {N, E}, W {N, S, W, core} and core {N, S, W}, core's tag for N and W's
tag for S were never sent from any. In both, the bound grants of two inputs
never fit one cover together, so they are held together, move on together
and meet in the same conflict at their next turn. Release 1.7 adds the
armed cycle. After three held cycles only one input's grant can bind,
picked in turn by the priority pointer, and the other held grants keep
their pointers until their own inputs are picked. Under release 1.7, and
again under release 1.8, every covered tag of both patterns leaves from
all 119 start phases, and none waits more than 19 cycles once the first
100 have passed. The suite runs each pattern from one start phase under
both rules, with release 1.6 as a strict expected failure.

Each part of the pointer rule is needed. We ran patterns A to C at all 22
starts with the pointer rule swapped in the allocator. The first four rows
are one-off runs on the release 1.6 model, and without the hold no cycle
is armed, so the first two rows hold for release 1.7 as well. The suite
runs pattern A of the first row on the present model and the whole of the
last row. The release 1.7 row comes from the release 1.7 model and again
from ``RELEASE_1_7`` on the present one, with the same figures.

.. list-table::
   :header-rows: 1

   * - pointers move for
     - hold
     - A, longest wait
     - B, longest wait
     - C, longest wait
   * - bound grants only (``bound_moves_only=True``)
     - no
     - 2,918 to 2,938, core to N stops
     - 33 to 2,839, S to N stops at 15 starts
     - 480 to 697
   * - every accepted grant
     - no
     - 11 to 12
     - 50
     - 537 to 2,944, W to E gets 5 to 32 flits
   * - bound grants only
     - three cycles
     - 2,884 to 2,915, core to N stops
     - 9
     - 227 to 506
   * - every accepted grant (release 1.6)
     - three cycles
     - 8 to 9
     - 9
     - 470 to 1,230
   * - every accepted grant (release 1.7)
     - three cycles, then an armed cycle
     - 8 to 9
     - 9
     - 85 to 179
   * - every accepted grant (release 1.8)
     - three cycles, then a turn
     - 8 to 9
     - 9
     - 49 to 90

Without moving every accepted grant, core's tag for N in A stops after a
few flits at every start, and without the hold, W's tag for E in C gets as
few as 5 flits in 3,000 cycles. The armed cycle of release 1.7 gives that
tag 113 to 133 flits, and the turns of release 1.8 give it 170 to 192. The
table below compares the rules and the model options on the other
patterns. The two options were measured on the release 1.7 rule and have
not been run again. Random patterns are the 300 backlogged draws of the
test suite (cycles 50 to 250 after the enable) and the 200 of the long
random test.

.. list-table::
   :header-rows: 1

   * - pattern
     - release 1.5
     - release 1.6
     - release 1.7
     - release 1.8
     - ``grant_step=False``
     - ``fed_contention=False``
   * - starving-tag, longest wait of tag 1 (cycles 200 to 3,200)
     - 2
     - 2
     - 2
     - 2
     - 96
     - 2
   * - withheld-request, W (cycles 200 to 2,200)
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - 1.0
   * - second withheld-request, W and core (cycles 200 to 2,200)
     - 1.0 and 1.0
     - 1.0 and 1.0
     - 1.0 and 1.0
     - 1.0 and 1.0
     - 0.975 and 0.9
     - 1.0 and 1.0
   * - withheld-request at r0c0, mesh_w0 at every return delay
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - 0.65
     - 1.0
   * - case 1, longest wait of tag 5 (cycles 200 to 2,200)
     - never sent
     - 6
     - 7
     - 7
     - 60
     - 3, with E at 0.6665
   * - case 2, longest wait of tag 0 (the same cycles)
     - never sent
     - 4
     - 4
     - 4
     - 62
     - 4
   * - case 3, lowest rate of N, S and E over the skipped cycles
     - 0.855
     - 1.0
     - 1.0
     - 1.0
     - 0.862
     - 1.0
   * - random patterns, longest wait
     - 190
     - 113
     - 18
     - 18
     - 117
     - 18
   * - long random patterns with a covered tag never sent
     - 91
     - 0
     - 0
     - 0
     - 0
     - 0
   * - long random patterns, longest wait of a covered tag that was sent
     - 2,962
     - 476
     - 37
     - 37
     - 119
     - 37

Every contended output runs at 1.0 in all 300 random patterns under each
of the six. Releases 1.7 and 1.8 give the same figures in every row, and
they have the shortest wait, alone or shared, in every row but case 1.
There release 1.6 gives 6 cycles and counting requests alone as feeders 3,
at the cost of a third of E's cycles, but under releases 1.7 and 1.8 no
tag of case 1 waits more than 8 cycles, against 71 under release 1.6. The
cover step alone (``grant_step=False``) starves a tag in A (up to 2,884
cycles), leaves the withheld-request pattern at r0c0 and case 3 short of
1.0, and lets W's tag for E in C wait up to 214 cycles.

Two patterns in which release 1.5 made single tags wait give every tag a
flit in every 2 cycles under release 1.8 (backlogged, cycles 50 to 250
after the enable). In S {N}, E {W, core}, W {W}, core {E, core} E's tag for
core waited up to 11 cycles, and in N {W}, E {N, S}, W {core, E},
core {N, S} W's tag for E waited up to 65.

W's tag for E in C is the slowest covered tag of the backlogged
single-router patterns, at up to 90 cycles. In the 1,600 long random
patterns every tag that some cover serves leaves within 45 cycles, and the
specification bounds that wait while every request stands (*Match*). A tag
that no covering permutation serves waits by design, because the throughput
rule comes first. The forced-wait pattern is the plainest case. Every cover
gives E to core, so N's tag for E is never sent while S, E and W carry 1.0.
N's grant for E is still bound in N's turn, which lasts one cycle once the
requests have stood for 12 cycles, and then moves on, so the other feeders
keep their turns, and every other tag waits at most 10 cycles (6 under
release 1.6). Of the 143 long random patterns with such a pair, 142 keep
its tag waiting for the whole window.

7. The turn, and the shared pair that stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 could still starve a pair that a cover gives in some cycles
only. In the skipped-cycle case at r0c3 a cover gives E its tag for core
only in cycles in which core's input holds no flit. The armed cycle of
input E kept falling in a cycle without such a cover, E's grant moved on
unmatched each time, and tag 2 stopped after about 60 flits. It sent
nothing from cycle 300 in 9 of the 25 runs. In release 1.8 the armed cycle
starts a turn that lasts until a cover keeps its pair, for up to 12 cycles,
so the turn reaches a cycle with a cover. Every tag now leaves in all 25
runs and waits at most 10 cycles.

If turns ran on while the requests stand, every turn that keeps nothing
would last 12 cycles, and the specification's bound of 500 cycles for
standing requests would no longer follow. A turn therefore ends after its
armed cycle when the last 12 cycles were unchanged. With standing requests
every turn is then the armed cycle of release 1.7, and that bound holds as
before. Where the requests come and go, a pair that some cover gives in at
least one of any 12 consecutive cycles is kept in its input's turn, and
the specification bounds its wait at 1,875 cycles (*Match*). A pair that
the traffic leaves to a cover more rarely has no bound, as with the r0c3
sources skipping one cycle in 24 (design review L5).

Random paced patterns without the filter showed no fault of release 1.7,
so we looked for it with the filtered random paced patterns of `Tests`_.
There release 1.7 leaves a covered tag without a flit in 7 of the 480
draws of the sweep, and release 1.8 in none. Pattern C gains as well, from
179 to 90 cycles for W's tag for E. Every other figure of the model is the
same under both rules, except that tags 4 and 6 of case 1 deliver 1,224
and 776 flits instead of 1,242 and 758, with the same waits.

The shared-pair case at r0c0 (design review H3 and L2) is not mended. With
E {W}, W {core} and core {S, E, W}, and tags 0 and 4 holding 5 entries each
behind W on the 9-cycle credit loop, the grants give W to E in two cycles
of three. In a cycle in which tag 0 waits for a credit, E neither requests
nor feeds W, so W has core as its only feeder and is not contended. The
search can then match core to S or E, which only core feeds, and W goes
idle. mesh_w0 carries 0.9, tag 0 at 0.5 and tag 4 at 0.4, under release
1.8 as under release 1.7. Counting the holders instead of the feeders
(``holder_contention=True``) keeps W contended while tag 0 waits, every
cover then gives W to core, and mesh_w0 carries 1.0 (tag 0 at 0.5455, tag
4 at 0.4545). The release does not take that rule. A credit stall at one
input would then keep the output contended for as long as the stall lasts,
every cover would give it to the other sharer, and that sharer's tags for
other outputs would wait as long. A stall could also leave no cover at all
(design review L3 and L4). The suite keeps the case as a strict
expected failure and checks the option at 1.0.

8. The paced pair, slow patterns and credit stalls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paced pair at r0c3 (design review N1) has N {N, core, E}, S {core},
E {E, N, core} and core {S}, with mesh_n3 and core3 skipping the same cycle
in every P. A cover gives core to N or E only in the cycle after the skip.
``test_paced_pair_at_r0c3`` runs every position of the skipped cycle at P =
13, 24, 25, 30 and 61 and credit delays 1 and 4, over 4,000 cycles from 300
after the sources start, and wants every tag sent and core at 1.0. At P =
13 every tag leaves, the longest wait being 39 cycles. From P = 24 on a tag
for core leaves no flit from 9 of 24, 10 of 25, 14 of 30 and 26 of 61
positions at delay 1, so those cases are strict expected failures, the
listed miss of the design review. Core carries 1.0 at every position, and
the test of that passes.

The slow random patterns are single-router draws in which most sources skip
one common cycle in a period of 13 to 61 and some one cycle in a period of
their own, over 10,000 cycles, with a wait counted as covered where a cover
gave its pair in at least one of every 64 of its cycles. Over the first
draws of seeds 1 to 400 a covered tag waits more than 500 cycles at 22
seeds, up to 8,917 cycles, and at seed 7 E's tag for W in N {W}, S {S, N},
E {W, core}, W {W}, core {core, N, S} is never sent. Nine of these seeds
are strict expected failures in the suite.

The credit stalls of design review L3 and L4 run on one router: the
credits of two tags stop 200 cycles after the enable, for the rest of the
run. Counting feeders, as the release does, the other input's tags wait at
most 2 cycles in the L3 pattern and core stays at 1.0 in L4. Counting the
holders, core's tag for the core output leaves nothing and core falls to
0.6, which the suite keeps as strict expected failures.

Running
-------

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``make model``
     - both Murphi models, then the five variants that must fail (about 4.5 min)
   * - ``make model-test``
     - the reference model's pytest suite, ``test_trace.py`` included
       (11 min 44 s in four processes)
   * - ``make model-figures``
     - the figures above (about 5 min in four processes)
   * - ``python3 -m model.measure paced-sweep``
     - the 480 random paced patterns under releases 1.8 and 1.7 (about
       20 min in eight processes)
   * - ``make traces``
     - the trace plans, written into ``tb/vectors`` (about 3 min)

The models need the ``rumur`` package (version 2025.02.02 was used), and the
generated verifiers are compiled with ``cc -O2 -mcx16``. The reference model
needs Python 3.11 and pytest.

For release 1.7 we ran the reference model's suite without
``test_trace.py`` (100 passed and 15 expected failures, in 3 min 40 s in
four processes) and with each allocator variant,
``make model-figures`` (3 min 25 s in two processes), the long random
patterns of seeds 1 to 4, the H1 patterns from every start phase, the
comparisons of finding 6, ``make traces`` and ``test_trace.py``, which
passed 43 cases and skipped 54 in about 3 minutes. The Murphi models were
not run again, because neither has the grants. The bench's directed run
checks the three cases on the RTL as well. Patterns A to C, the H1 and
forced-wait patterns and the random patterns were run on the reference
model only.

For release 1.8 we ran the whole suite in four processes (counts under
`Tests`_), the suite without ``test_trace.py`` with each allocator variant,
``python3 -m model.measure`` in four processes, the release 1.8 half of the
paced sweep, and the long random patterns of seeds 1 to 4. The release 1.7
figures of the sweep come from an earlier run of it, and ``RELEASE_1_7``
has not changed since. We also ran patterns A to C at every start under
releases 1.8 and 1.7, the random and long random patterns of the suite,
the two release 1.5 patterns and the H1 patterns from every start phase,
all for the figures of finding 6, and the generator of ``make traces`` into
a scratch folder for the plan statistics above. The two option columns of
the comparison in finding 6 were not run again. The Murphi models were not
run again either, because neither has the turns. The bench's directed run
has the skipped-cycle case for the RTL too (``contention_paced_skip``),
and ``make bench-misses`` the shared-pair case (``contention_shared_pair``),
but the bench was not run for these figures. The random paced patterns,
the H1, forced-wait and A to C patterns and the random patterns were run
on the reference model only.
