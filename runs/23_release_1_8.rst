Release 1.8: the armed turn
===========================

Release 1.8 mends one of two faults of release 1.7's match stage and lays
out both levels again.

At r0c3, with core7 and core3 sending four flits in five and skipping the
same cycle, mesh_e0 feeding tags to core, E and W and core2 feeding W's tag
for N, input E's armed cycle always fell two cycles after the skip. S's tags
and core's tag for W then held one flit each and withheld their requests,
core's tag for E was empty, no cover gave E the output core, and E's grant
moved on unmatched. The three held cycles and the armed one met the
sources' five so that this repeated, and tag 2 never left. The bench
showed it at skip positions 1 and 3::

  release 1.7  every pair that some cover gives is matched, core7 and core3 skipping cycle 1 of 5:
               tag 2 of r0c3 sent no flit on core3 in 1000 cycles

At r0c0, tag 0 from E and tag 4 from core share W with 5 entries each on
the 9-cycle credit loop, and core also feeds S and E alone. In a cycle in
which tag 0 waited for a credit, W had one requester and was not
contended, and the search often matched core to S or E. W carried 0.90
flits a cycle (design review L2). This one is not mended.

The fix
-------

The armed cycle now starts a turn that goes on, with the priority pointer
and the input's grant held, until the grant step keeps the grant or for 12
cycles, and ends after its armed cycle when the last 12 cycles were
unchanged (specification, *Match*). We tried these rules in the reference
model on both cases, every pattern of the specification and random
patterns:

.. list-table::
   :header-rows: 1

   * - rule
     - result
   * - grants only from outputs that two inputs fed
     - both cases mended, but an input that feeds contended outputs every
       cycle never takes its single outputs (5 of 1,000 random patterns
       left such a tag unsent)
   * - contention by queued tags, with or without credit, and the armed
       cycle unchanged
     - the shared pair at 1.0, the r0c3 case still starved (9 of 25 runs)
   * - contention counting inputs that fed the output in this or the
       previous cycle, with turns
     - the shared pair at 1.0 at 5 and 5 but not at uneven splits, and the
       r0c3 case starved again in 18 of 50 single-router runs, because the
       extra cycle of contention took away the covers that E needed
   * - contention by queued tags with turns
     - both cases mended and every figure of the specification kept, but
       the review found that a credit stall at one input then blocks other
       inputs' tags (design review L3) and can leave no cover (L4)
   * - turns alone (as built)
     - the r0c3 case mended, every figure kept, the shared pair at 0.90

A first draft saw a change of the requests by comparing them with the
previous cycle's (25 more registers). The release compares the feeders,
counts a withheld request as a change, and keeps only the previous
cycle's contended outputs.

Checks
------

The bench's new run in ``test=directed`` fails on release 1.7 and passes on
the new RTL. The shared pair's run moved to ``test=misses``, which ``make
bench-misses`` checks still fails::

  contention_paced_skip, r0c3, positions 0 to 4: tag 2 200 to 234 flits, longest gap 4 or 5 cycles (limit 24)
  bench-misses: test=misses,apb_period_ns=2.2 fails with 'output w of r0c0 carried', a listed miss

The reference model's r0c3 test fails strictly under release 1.7 (tag 2
unsent in 9 of 25 runs) and passes with every tag within 10 cycles. Its
random paced patterns keep only draws with a pair that a cover gives only
while a paced input holds nothing, since unfiltered draws showed no
release 1.7 fault in 1,000 patterns. The trace vectors were regenerated,
the fanout and extras plans re-seeded by their own rules to 10, 12 and 79,
and the bench's trace run follows them cycle for cycle.

Layout
------

Timing is the flow's own final report, setup at SS and hold at FF, except
where the sign-off is named.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 1
     - queued-tag contention from the tags' counts, turns with a
       comparison of the requests
     - synthesis 4,259 um2, 57.4% of the core with scan flops; router
       -30.95 ps, from a tag's ``count_q``, behind its clock gate, through
       the contention logic to ``extra_q``
   * - 2
     - the turn's state in flops, the feeders in place of the requests for
       the change test, the queued flag registered on the ungated clock
     - synthesis 4,250 um2, 57.3% with scan flops; router +8.44 ps and
       +5.65 ps (-3.38 ps at global route); router sign-off passed
       (+17.1 ps, +5.2 ps, 30 of 30 and 20 of 20 mutants); cluster +11.68
       ps, +12.52 ps, but its sign-off failed the router's minimum period
       (1,002.56 ps in the router's timing view)
   * - 3
     - synthesis only, the contention of the third row above
     - 4,221 um2, 56.9%; not taken
   * - 4
     - turns alone; the routed repair times the router without clock
       reconvergence pessimism removal, as the timing view does
     - synthesis 4,213 um2, 22,328 cells, 56.8% with scan flops; router
       -2.26 ps and +7.41 ps, view minimum period 1,002.27 ps; cluster
       +8.84 ps, +11.18 ps
   * - 5
     - the routed repair at the router aims 10 ps further in
     - router -3.74 ps and +7.38 ps, view minimum period 1,003.75 ps;
       cluster +6.09 ps, +12.05 ps; router sign-off +5.0 ps, +8.4 ps

The timing view's minimum period was taken here to be found without clock
reconvergence pessimism removal: with it turned off, the router's worst path
in the view's own session came to 1,002.57 ps, against 991.56 ps with it on
and 1,000 ps of clock. That was wrong; the run record of release 1.9 gives
the cause. Run 5 repaired the router with the removal off and a
margin 10 ps higher, and did not gain: the repair's last rounds stopped
short of their margin on the match stage's paths, and the worst path
without the removal ended 1.5 ps further out. Run 2's router sign-off
figures were recorded and then replaced by run 5's in ``runs/signoff.csv``.

Run 5 is the layout of release 1.8. Its router synthesizes to 4,213 um2 and
22,328 cells (22,323 in the sign-off's count), 54.2% of the core and 56.8%
with the scan flops at their own size, inside both utilization checks.

Sign-off
--------

``signoff run --record`` on the router at commit 594fa86 and on the
cluster at 4bb4e79 (documents only in between), on run 5's layouts, then
``make checks``::

  SIGNOFF PASS router: 29 passed; not applicable: frozen, antenna, levels, faults, record
  router  setup +5.0 ps, hold +8.4 ps, 22,323 cells, 20.76 mW, IR 0.17% / 0.19%, mutants 30/30 (+1 equivalent), 20/20
  SIGNOFF FAIL cluster (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, faults, record
  cluster setup +4.7 ps, hold +12.1 ps, min_period -3.75 ps (u_router_r0c0/clk, 8 of 8 instances), 168.4 mW, IR 0.46% / 0.43%, mutants 29/30 (+2 equivalent), 20/20
  flat-timing func ss setup: WNS -9.88 ps, TNS -39.82 ps (mesh_n3_rx_valid into r0c3's N input clock gate), FAIL
  flat-timing func ff hold: WNS 9.51 ps; the other six sessions pass
  checks: 11 passed, 1 failed

The flat miss is the path that release 1.7's routed repair mended by aiming
the N and S ports 40 ps in; on this layout it is 9.88 ps short, and the
router's own sign-off, with its budgets, passes it.

Not run: another layout to mend the minimum period and the flat path,
``make clock-figures`` and ``make handoff`` on these layouts, ``make
signoff`` from a clean clone, further DRC window draws, and the Murphi
model. CI in a clean clone of 4bb4e79 with an empty HOME passed its 9
steps in 2,939 s beside the cluster's sign-off; its model-test step, which
runs the reference model's suite in one process, took all of that time.
