Release 1.6: grant round and pick pointers
==========================================

Release 1.6 mends three patterns at router r0c0 in which release 1.5 still
starved a tag or lost cycles on a contended output (design review B1 to B3,
which were M2, M7 and M4 of the release 1.5 review), and lays out both
levels again.

The faults
----------

* Three requesters of N (S, W and core, with E and W contended as well).
  The pass step settled into two matches taken in turn, each the only
  permutation that passed, and core's tag for N was never sent.
* Input W with tags 0 and 3 for N and tag 1 for core. Every pick for N
  followed a pick of tag 1 on the input's one pointer and took tag 3, so
  tag 0 was never sent.
* Sources at 4 flits in 5 into S's tag for E and E's tag for N, beside
  core's tags for N, S and E. The first cover kept S on E and E on N, core
  never got a turn, and in the skipped cycle no cover existed, so E and N
  carried 0.85.

The bench's three new checks in ``test=directed`` fail on the release 1.5
RTL and pass now (Poppy, 1,000-cycle windows)::

  release 1.5  tag 5 of r0c0 sent no flit on mesh_n0 in 1000 cycles
  release 1.5  tag 0 of r0c0 sent no flit on mesh_n0 in 1000 cycles
  release 1.5  output E of r0c0 carried 0.847 (skip at 0), 0.861 (skip at 2)
  release 1.6  tag 5 at most 5 idle cycles, tags 0 and 3 at most 3,
               E, N and S at 1.000 at both skip positions

Runs
----

The rule went through three versions, each laid out. Timing is the flow's
own final report, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - 1: grants from the current cycle's feeders, pick pointers as
       16-bit masks
     - before 5a11409, not committed
     - router synthesis 25,926 cells (23,244 in release 1.5); after the
       clock tree -17.85 ps, at global route -46.23 ps and hold -13.16 ps;
       stopped in detailed route
   * - 2: grants from the registered feeders, pointers as 4-bit indices
     - 5a11409
     - router 24,041 cells, +6.16 ps, +7.84 ps; cluster +6.64 ps,
       +14.87 ps
   * - 3: every accepted grant moves, bound grants hold for three failed
       searches
     - db6a500
     - router 24,239 cells, global route 118 gcell edges over capacity by
       125 tracks (all with free tracks), +11.84 ps, +6.10 ps, no DRC
       marker; cluster +10.57 ps, +12.68 ps

Run 1's match path ran from the feeders through the grant, the accept and
the bound pairs into the first search, a few gates behind the
contended outputs, and its end points were the match stage's ``extra_q``
and ``match_q``. Registering the feeders (``fed_q``) takes the grants off
that path. The pick's pointers as masks were 400 flops; as indices they
are 100.

The first review of run 2's rule found that pointers that moved only for
bound grants could fall into step with withheld requests: with E {W, N},
W {E, N} and core {W, E, N}, each input's tags sharing its source, core's
grant for N was bound only in cycles in which no cover could keep it, and
its tag was never sent (design review G1 and G2). Run 3 moves the pointers
of every accepted grant and holds those of bound grants for up to three
cycles in which the first search fails. In the reference model every tag
of the review's three patterns now leaves from 22 start cycles each.

A second review of run 3's rule found that it still gives no fixed bound
(design review H1 to H5). Where a pair's bound grant never fits one cover
with the other bound grants of its cycles, the pair can go without its
output for good although a cover gives it. We ran its two patterns on one
router with the queues filled before the enable, from 119 start phases::

  N {core}, S {E, core}, E {N}, W {N}, core {N, S, E, W}: core's tag for N never sent from 17 of 119
  N {E, core}, S {W}, E {N, E}, W {N, S, W, core}, core {N, S, W}: core's tag for N and W's for S never sent from 119 of 119

Both stand in the model's suite as strict xfails. The review's own model of
a rule that binds one accepted grant a cycle, from an input priority
pointer, and moves the pointers only once that grant is bound, served every
covered pair of 2,000 random patterns within 22 cycles, with cases 1 to 3
at 1.0; it was not modelled or built here, because a new rule would have
needed another layout and sign-off of both levels.

Sign-off
--------

``signoff run --record`` on each level, on run 3's layouts::

  SIGNOFF PASS router: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, faults, record
  router  setup +19.0 ps, hold +6.0 ps, 24,234 cells, 20.88 mW, IR 0.18% / 0.19%, mutants 30/30 (+1 equivalent), 20/20
  cluster setup +11.9 ps, hold +12.5 ps, 169.4 mW, IR 0.46% / 0.43%, mutants 28/30 (+2 equivalent), 20/20
  flat-timing func ss setup: WNS 6.04 ps; func ff hold: WNS 6.10 ps; 8 sessions, PASS
  build/router/2_floorplan.def: cell area 4580.5 um2, core area 7828.5 um2, utilization 58.5%
  FAIL: utilization 58.5% is not within 3% of 54%

The cluster's run left two mutants. The first holds ``after[12]`` of
r1c3's core pick at 1, so that with the pointer at 12 or above the pick
takes tag 12 again; no test set up such a pick. A directed check now
routes all 16 tags from every router's core input back to its core output
and requires them in turn. It fails on that mutant and on ``after[5]``
stuck at 0, in all eight routers, and the bench and mutant groups run
again on the cluster with it caught 29 of 30 and 20 of 20::

  PASS  mutants      2 of 2 items passed, 785 s
  96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)

The other survivor drops the reset of tag 10's owed outputs at r0c1. After
a reset no tag is accepted until a ROUTE write, whose walk loads the owed
outputs of every tag, so it is equivalent by argument; no proof was run.

The router's synthesized share of its fixed core rose from 54.3% to 56.0%
(58.5% with the scan flops at their own size), so the floorplan check
(54% within 1.5 points) and ``make checks``' utilization check (within 3
points) fail. The scan-shift check failed on the first ``make checks`` run
because its expected chain lengths were those of run 2; with 1,367 and
1,368 flops it passes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - router cells (synthesis)
     - 23,244
     - 24,239
   * - router setup, hold (flow)
     - +21.6 ps, +8.0 ps
     - +11.8 ps, +6.1 ps
   * - router setup, hold (sign-off)
     - +29.7 ps, +7.6 ps
     - +19.0 ps, +6.0 ps
   * - cluster setup, hold (flow)
     - +24.9 ps, +16.5 ps
     - +10.6 ps, +12.7 ps
   * - flat func setup at SS, hold at FF
     - +7.36 ps, +8.02 ps
     - +6.04 ps, +6.10 ps
   * - router power, workload
     - 20.59 mW
     - 20.88 mW
   * - router scan chains 0 and 1
     - 1,319 and 1,319
     - 1,367 and 1,368

Not done
--------

* The router's netlist no longer fits the floorplan's utilization target
  (56.0% of the core against 54% within 1.5 points); the outline is fixed.
* A pair that no cover can give waits by design (N {E, S, W}, W {S, W},
  core {E}), because the throughput rule comes first.
* The rule gives no fixed bound on a wait, and covered pairs in the two
  patterns above are never matched (design review H1, open).
* Where waits end they can be long: over 1,600 random patterns the longest wait of a tag that
  some cover serves was 595 cycles, and in the review's pattern with four
  feeders of E (N {E}, S {E}, E {core, W}, W {E, core, S}, core {E, S, N})
  W's tag for E waits up to 1,230 cycles.
* The allocation pipeline's Murphi model still has the serving search's
  contention rule and was not run.
