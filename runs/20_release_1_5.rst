Release 1.5: match rule, configuration refusal and APB reset
============================================================

Release 1.5 mends four defects that release 1.3 and the release 1.4 ECO
revision share (design review A1 to A4) and lays out both levels again, with
release 1.4's first-drop capture taken from its ECO patch into the RTL.

The defects
-----------

* A tag starved at a shared output. With N {E, S} and W {E} at r0c0 the
  serving search always returned N to S with W to E, so N's tag for E never
  left, although it held flits and credits.
* A contended output ran at 0.63 flits a cycle. In the cycle after E was
  matched to W with one flit of tag 4, E withheld its request for W, W
  counted as uncontended and S took E. In the cluster the rotating start also
  gave r0c1's W output to core three times as often as to N.
* A ROUTE or CREDIT write decided while a flit sat in an input register was
  accepted on the registered empty level of the cycle before, and the walk
  emptied the queue the flit had just been written to.
* ``apb_presetn``'s synchronizer fed the crossing's registers as a
  synchronous reset with no flop in between, so on a straddled edge some
  registers took the reset and some did not.

The bench's new checks fail on the RTL of c6356ab (release 1.3 with the
first-drop capture) and pass now::

  test=directed  BENCH FAIL ... rotating priority at a contended output: tag 1 of r0c0
                 went 1000 cycles without a flit on core1, more than one round of 120
  test=directed  mesh_w0 at credit return delays 1, 4, 7: 0.646, 0.626, 0.626 (old); 1.000 (now)
  test=config    BENCH FAIL ... write to ROUTE[1] of router 0 with a flit of tag 1 in
                 the W input register (1004) was not refused

No simulation can show the reset defect, because every flop takes the reset
on one edge there. The crossing's reset tests moved by the one edge that the
retiming flop adds.

Runs
----

The match rule went through three versions, each laid out. Timing is the
flow's own final report, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - 1: contention by feeders, a turn pair ahead of the cover search
     - 1d7b3b8
     - router global route 211 gcell edges over capacity (release 1.3: 34),
       2,482 hold buffers (1,712), detailed route 46 minutes, 14 markers
       left, setup -16.55 ps (``eligible_q`` to the match stage's
       ``extra_q``, 52 ps of clock skew against it), hold +6.65 ps
   * - 2: the pass step in place of the turn pair
     - f151854
     - router route in 155 s, no marker, +11.89 ps, +7.73 ps; the cluster
       -11.95 ps at its N outputs (``mesh_n3_tx_data[2]``)
   * - 3: run 2 with N and S router outputs at 700 ps outside
     - d5a0923
     - router +6.68 ps, +7.61 ps; cluster +22.29 ps, +12.60 ps; router
       sign-off passed every group but ``record``
   * - 4: the start over 119 permutations
     - 5086c92
     - router +21.62 ps, +8.04 ps; cluster +24.91 ps, +16.50 ps; built
       again from a clean build to the same figures
   * - 5: run 4 with a turn pair ahead of the pass step
     - 6debe83
     - router global route 742 gcell edges over capacity by 1,055 tracks,
       setup -356.8 ps (TNS -6.4 ns); stopped in detailed route

Run 1's route repair stopped short because each round priced area against
the period, so a repair stage on the routed database with area priced low
was added (e3761df). Run 2 met timing at the route, and the stage changed
nothing there, so it left the build again; its script stays in the tree.

The turn pair of run 1 bounded every wait at 25 cycles, but in the cluster
the rotating start still gave r0c1's W output to core three cycles in four,
and mesh_w0 ran at 0.67 in the reference model. The pass step of run 2
hands every contended output to another requester each cycle, so two inputs
take it in turn, and mesh_w0 runs at 1.0. Its design review showed two
faults. Over a 120-start period a match that repeats every other cycle meets
starts of one parity only, and the reference model left a tag unsent in two
of 300 random patterns; over 119 starts none is left (run 4). And passing
can settle into two matches that never reach a third requester (S {N},
E {W}, W {N, E}, core {N, E, W}). A turn pair ahead of the pass step bounds
that wait at 25 cycles in the reference model, but the third search added
about 1,000 cells (synthesis 4,422 um2 against 4,228 um2), and run 5's
global route overflowed, so the release keeps run 4's rule and lists the
fault.

The cluster missed by 12 ps at its N outputs in run 2 because it times its
pins from the mean clock of its own registers, which reach their clock about
70 ps before the routers' registers. The router's N and S outputs now keep
20 ps more inside, as its inputs already did.

Sign-off
--------

``signoff run --record`` on each level, on run 4's layouts::

  SIGNOFF PASS router: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, faults, record
  router  setup +29.7 ps, hold +7.6 ps, 23,239 cells, 20.59 mW, IR 0.13% / 0.12%, mutants 30/30, 20/20
  cluster setup +23.3 ps, hold +15.9 ps, 167.4 mW, IR 0.45% / 0.43%, mutants 28/30 (+2 equivalent), 19/20
  checks: 12 passed, 0 failed
  flat-timing func ss setup: WNS 7.36 ps; func ff hold: WNS 8.02 ps; 8 sessions, PASS

The cluster's survivors 26, 30 and 107 are equivalent by argument. 30 holds
the base of tag 0 at 0, which the walk always gives the lowest tag of an
input. 26 drops the reset of one tag's owed outputs and 107 the reset term
of one region clock gate's enable; after a reset no tag is accepted until a
ROUTE write, whose walk loads the bases, the last entries and the owed
outputs of every tag. No test can catch them, and no proof was run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.5
   * - router setup, hold (flow)
     - +13.1 ps, +7.7 ps
     - +21.6 ps, +8.0 ps
   * - cluster setup, hold (flow)
     - +32.7 ps, +11.8 ps
     - +24.9 ps, +16.5 ps
   * - flat func setup at SS, hold at FF
     - +1.96 ps, +8.01 ps
     - +7.36 ps, +8.02 ps
   * - router scan chains 0 and 1
     - 1,315 and 1,315
     - 1,319 and 1,319
   * - cluster chains 16 and 17
     - 355 and 74
     - 356 and 75

Not done
--------

* The turn pair, which closes the three-requester wait above in the
  reference model, is not built. The forced wait of a pair that no cover can
  give (N {E, S, W}, W {S, W}, core {E}) stays by design.
* The allocation pipeline's Murphi model still has the serving search's
  contention rule and was not run (rumur is not installed here).
* The pick's single last-picked pointer per input can starve a tag that
  shares its input's picks with a tag on another output (design review).
