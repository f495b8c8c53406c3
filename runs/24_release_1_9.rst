Release 1.9: the cluster's timing
=================================

Release 1.9 lays out both levels again with two changes to the router's
layout flow and none to the RTL, which stays at release 1.8's. It mends
the two timing misses that kept release 1.8's cluster from sign-off. The
two faults of the match rule that release 1.8 left, a pair that a cover
gives once in P cycles (P over 12) and two sharers of one output at 5
entries each, stay open: a mend of each was built, reviewed and measured,
and neither fitted the router.

Timing
------

Release 1.8's cluster failed its sign-off on the routers' minimum period
(1,003.75 ps in the router's timing view) and flat timing on
``mesh_n3_rx_valid`` into r0c3's N input clock gate (-9.88 ps). The run
record of release 1.8 put the first down to a view written without clock
reconvergence pessimism removal. That was wrong. In the view's own session
the minimum period is 1,003.74 ps with the removal and 1,012.01 ps
without, so the view gives the router's own worst register path in the
layout timer, which release 1.8's final report showed at -3.74 ps. The
sign-off's own timer had passed the router at +5.0 ps.

Two causes were found in the layout:

* The clock tree step sized the input data clock gates from ICGx1 up to
  ICGx8DC and ICGx6p67DC, whose enable setup at SS is 107 to 117 ps against
  57 to 60 ps for ICGx1 to ICGx5. Flat timing read 117.02 ps of library
  setup on r0c3's N input gate, against a router budget that kept 20 ps for
  the gate's clock offset. From the clock tree on, the router keeps to the
  plain gates. The SRAM clock gates keep the floorplan's ICGx8DC.
* The cluster's hold repair put a 33.35 ps BUFx2 ahead of
  ``u_router_r0c0/n_rx_valid`` and padded 7 of the 8 N and S valid pins,
  because the view's FF hold on ``n_rx_valid`` left the top just under its
  margin. The router's hold repair now gives the registers behind
  ``n_rx_valid`` and ``s_rx_valid`` 40 ps of hold uncertainty, so its
  buffers go on their own branch and the top adds none there. ``mesh_n3``
  now reaches the pin through one BUFx3 (23.3 ps).

The routed repair keeps timing the router without the pessimism removal and
10 ps further in, which measured best of three settings, as margin for flat
timing, which read the match paths up to 9 ps worse in one router copy than
in the router alone.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router setup / hold
     - view minimum period
     - flat func SS setup
   * - base
     - release 1.8 rebuilt (22,328 cells)
     - -3.74 / +7.38 ps
     - 1,003.75 ps
     - -9.88 ps
   * - B
     - plain clock gates
     - +7.12 / +9.25 ps
     - 992.88 ps
     - -9.19 ps (``mesh_n0``)
   * - C (release)
     - B and the valid inputs' hold padding
     - +7.53 / +9.08 ps
     - 992.48 ps
     - +6.64 ps
   * - D
     - C, repair with the removal, margin 5 ps
     - +6.56 / +8.66 ps
     - 993.45 ps
     - +2.77 ps
   * - E
     - C, repair with the removal, margin 10 ps
     - +6.90 / +8.66 ps
     - 993.10 ps
     - +2.60 ps

Router setup and hold are the flow's final report (layout timer). Run C
costs 339 clock buffers against 317 and 5,144 um2 of cells against 5,184.

The paced pair and the shared pair
----------------------------------

Both faults have a bench check in ``test=misses`` (``make bench-misses``)
and a strict expected failure in the reference model, and both fail on the
release RTL::

  bench-misses: test=misses,miss=shared_pair,apb_period_ns=2.2 fails with 'mesh_w0 idle with tags 0 and 4', a listed miss
  bench-misses: test=misses,miss=paced_pair,apb_period_ns=2.2 fails with 'tag 6 of r0c3 waited', a listed miss

In the model, over 4,000 cycles from 300 after the sources start, a tag
for core is sent 0 times from 9 of 24 skip positions at P = 24, 10 of 25 at
25 (E's tag at 9, N's at 1), 14 of 30 at 30 and 26 of 61 at 61 (E's at 23). At P = 13 every tag is sent, the
longest wait being 39 cycles. Core carries 1.0 at every position.

We built two mends. The first made an output contended while it is
shared: one input feeds it now, two fed it in one of the last 7 cycles (a
3-bit count per output), and that input feeds no other output that two
feed or fed. In the model the shared pair then carries 1.0 (tag 0 0.55,
tag 4 0.45), the r0c3 case with sources at 4 flits in 5 keeps its
10-cycle waits, and the review found no lost cover in 200,000 random
cycles, but it also found N3, N4 and N6 (design review, *Release 1.9*).
Its RTL adds 15 registers. Synthesis draws of the router with it, by the
synthesis tool's seed, gave these cell areas (release 1.8: 4,213 um2,
56.8% of the core at the floorplan):

.. list-table::
   :header-rows: 1

   * - RTL text
     - seeds 0 to 6 (um2)
   * - count beside the contention loop
     - 4,294.6, 4,224.4, 4,311.0, 4,262.8, 4,284.8, 4,253.7, 4,251.5
   * - count at the end of the module
     - 4,273.7, 4,261.0, 4,254.5, 4,281.9, 4,292.4 (seeds 0 to 4)

Only 4,224.4 um2 stays inside the utilization check (56.9%, limit 57%);
the others come to 57.3% to 58.1%. That draw missed the clock by 30.27 ps
at global route on ``extra_q`` and ``match_q``, where release 1.8 has
+2.3 ps, and by 65.81 ps on an ingress register with this release's
flow. The shared count was not taken.

The second replaced the grant step and the turns with rounds: a pair that
some cover gives and the match leaves out is seen, the seen pairs not yet
served are the round's candidates, and the first search takes the first
cover that gives a candidate. In the model every tag of the paced pair
was sent at every position and period, the longest wait being 4.3P, and
the shared pair carried 1.0 with the shared count. Its review and our runs
found:

* at r0c3 with sources at 4 flits in 5 tag 2 waited 20 cycles (the
  specification gives 10), because it lost its covered cycles to other
  candidates, and the withheld-request pattern at r0c0 carried 0.93 at
  credit delays 1, 4 and 7 (the specification gives 1.0);
* ``test=directed`` failed in ``contention_waiting_tag``: tag 1 of r0c0
  went 2 cycles without a flit on core1, where two inputs must take a
  shared output in strict turn;
* a pair served once waited for its round to end, and a pair that no cover
  gave any longer could hold a round open (a 512-cycle limit was added);
* its router synthesized to 4,253.6 um2 (57.3%) and missed the clock by
  26.74 ps at global route on the round's flags and the match; a first
  version at 4,224.4 um2 ended at -20.16 ps after the routed repair.

It was not taken either. The bench checks of both cases passed on its RTL,
which is how they were shown to catch the mend.

Sign-off
--------

``signoff run --record`` on the router and then on the cluster at commit
3ecc292, on the layouts that ``make`` built from it, then ``make checks``,
``make clock-figures`` and ``make handoff``::

  SIGNOFF PASS router: 29 passed; not applicable: frozen, antenna, levels, faults, record
  router   setup +15.8 ps, hold +9.3 ps, 22,323 cells, 20.64 mW, IR 0.13% / 0.14%, mutants 30/30 (+1 equivalent), 20/20
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, faults, record
  cluster  setup +50.3 ps, hold +14.8 ps, min_period/func/SS +7.52 ps (u_router_r0c0/clk), 167.39 mW, IR 0.45% / 0.43%, mutants 29/30 (+2 equivalent), 20/20
  flat-timing func ss setup: WNS 6.64 ps, TNS 0.00 ps, 0 unannotated nets, 0 partly annotated, clk spread 2.96 ps, PASS
  flat-timing func ff hold: WNS 9.54 ps, TNS 0.00 ps, 0 unannotated nets, 0 partly annotated, clk spread 5.01 ps, PASS
  checks: 12 passed, 0 failed
  clock-figures: tables in build/clock/clock_figures.rst, PASS

``make handoff`` read every view of both levels back and passed. Both
abstracts are byte for byte the committed ones. The commits after 3ecc292
change only the model, its CI share and the documents.

``make signoff`` in a clean clone of 2e3f51f (pending rows and documents
only after 3ecc292) with an empty build folder passed all five parts in
3,220 s::

  SIGNOFF PASS router: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS cluster: 31 passed; not applicable: frozen, antenna, faults
  checks: 12 passed, 0 failed
  make signoff: 0 of 5 parts failed

CI in a clean clone of b763413 with an empty HOME passed its 9 steps in
1,198 s.

Not run
-------

Further DRC window draws (36 of the
router's 100 windows and 181 of the cluster's 903 were drawn), the Murphi
model, and the whole suite of the round rule in its last form. The shared
count and the round rule were laid out only to global route, and neither
was signed off. The random slow paced patterns and the paced pair are in
the model's suite as strict expected failures of the release rule; a rule
that passes them is still to be found.
