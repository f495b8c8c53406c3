Cycle-exact trace run of the cluster bench
==========================================

The mutants check missed at both levels: 19 of 30 caught at the router and
15 of 30 at the cluster, against 26 needed. Most router survivors changed a
choice among equal matches in the match stage or cost one cycle. The bench
checked data, order per tag and rates only, so such a change passed every
run, although the cores' schedules depend on the exact cycle of each flit.

Cause and fix
-------------

The interface specification left the allocator's choices open ("rotating
priority"). It now has a section *Arbitration order* that fixes the
permutation search order and its start, the turn used by the completion,
the wavefront and its extras, the tag pick at each input, and the cycle of
every flit and credit return at every port. The reference model in
``model/`` follows that section cycle by cycle for the whole cluster, and
its default search is now the one the RTL has (serve every requested output
first). The RTL is unchanged.

``make traces`` runs the model on one generated plan and writes the APB
configuration, the stimulus and the expected pins of every edge link into
``tb/vectors/``. The new bench run ``test=trace`` writes the configuration,
waits for the search start of the trace's first cycle, drives the stimulus
and compares every output, every cycle (flit, control bit, tag, payload,
held data while idle, credit returns), and stops with ``$error`` at the
first difference. Afterwards it reads each router's ERRORS register and
the cluster STATUS against the model's drop counts.

The plan reaches all eight routers and every input port, with all 16 tags
at every router, two inputs on every output, a pair of multicast tags per
router sent in the same cycles so that the wavefront decides, credit stalls
from sinks that hold their returns, 40 flits sent into full queues and 32
flits with refused tags:

.. list-table:: Cycles with requests by the step that decided, seed 10 (1,459 cycles, 318 APB writes)
   :header-rows: 1

   * - router
     - serve
     - cover
     - wavefront
     - extra sends
     - drops
   * - r0c0
     - 534
     - 327
     - 12
     - 142
     - 17
   * - r0c1
     - 789
     - 175
     - 3
     - 83
     - 8
   * - r0c2
     - 638
     - 181
     - 16
     - 109
     - 7
   * - r0c3
     - 720
     - 321
     - 12
     - 185
     - 20
   * - r1c0
     - 405
     - 545
     - 19
     - 243
     - 5
   * - r1c1
     - 660
     - 258
     - 15
     - 84
     - 4
   * - r1c2
     - 562
     - 323
     - 11
     - 125
     - 1
   * - r1c3
     - 536
     - 584
     - 17
     - 322
     - 10

The run takes 3.9 to 4.1 s of CPU in Verilator (4.0 s of wall time on a
quiet machine), of which about 3.6 s are the 318 configuration writes over
APB. The other eleven runs took 27.4 s of CPU before. The whole bench
passed with the final files::

  PASS  bench        16 of 16 items passed, 146 s
  run/test=trace pass BENCH PASS

The comparison was shown to fail on a wrong trace. ``make trace-wrong`` runs
the trace against ``tests/cases/trace_late``, where one mesh_e0 flit is a
cycle late, and the run stops at that cycle::

  trace cycle 201, mesh_e0: expected flit 0 tag 0 control 0 payload 6419ff2f,
  credit 0 tag 0, seen flit 1 tag 15 control 1 payload 598d8b60, credit 0 tag 0

Mutants after the fix
---------------------

::

  router   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
           control: 85 % (at least 70), 17 of 20 caught
  cluster  all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
           control: 90 % (at least 70), 18 of 20 caught

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - router, all
     - 19 of 30
     - 26 of 30
   * - router, control
     - 15 of 20
     - 17 of 20
   * - cluster, all
     - 15 of 30
     - **22 of 30**
   * - cluster, control
     - 17 of 20
     - 18 of 20

The trace run was the first to fail for 9 mutants at the router and 8 at
the cluster. The router passes both draws. The router survivors are these:

* ``zrtr_router_match.sv:167``, input S keeps its matched output requested
  while its pick takes the last flit or credit. The output then idles for a
  cycle. Traces of other seeds catch it.
* ``zrtr_router_match.sv:170``, input N never requests an extra output while
  matched. An output that only N wants idles for a cycle. Traces of other
  seeds catch it.
* ``zrtr_router_match.sv:64`` (core's wavefront extra), the core output left
  free by the wavefront goes to the wrong requester or to none. Traces of
  other seeds catch it.
* ``zrtr_router_queue_state.sv:140``, a discard flag clears after its first
  pop. The trace keeps the enable at 1 and has no discard.
* ``zrtr_router_credit.sv:71`` and ``:67`` (control), a counter that resets
  to 64 or loses bit 6 of its step. Both need a counter above 63 or a read
  before the first CREDIT write, which no run makes.
* ``zrtr_router_credit.sv:67`` (control), tag 13's N counter counting the
  wrong way. Tag 13 leaves no router by N in this plan.

The cluster stays below its bar, and 4 of its 8 survivors are out of the
trace's reach:

* ``zrtr_router_config.sv:173`` at r0c0 and ``zrtr_router_queue_state.sv:140``
  at r0c3, one tag's DISCARD write ignored and a discard flag that holds
  only while enabled. Both show only through a discard.
* ``zrtr_reset_sync.sv:11``, the APB reset synchronizer's second stage
  without reset. It changes no link pin.
* ``zrtr_router_queue_state.sv:70`` at r1c3, bit 2 of tag 0's base stuck
  at 0. Tag 0 comes first in every input's layout, so its base is 0 under
  any configuration and the mutant changes nothing in use.
* ``zrtr_router_alloc.sv:144`` at r0c0, input N's extra W unused by the
  pick. A multicast head from N to W and another output then reaches W a
  cycle later. The plan's tags from N at r0c0 are unicast.
* ``zrtr_router_credit.sv:46`` at r0c1, for tags 14 and 1, a CREDIT write
  landing on the wrong counter. A tag then stalls early or sends past its
  receiver's room. Traces of other seeds catch each of them.
* ``zrtr_router_match.sv:252`` at r1c2, permutation 95's requested pairs
  added to the cover whenever the search starts in block 3. It shows only
  when r1c2 requests one of N to W, S to core, W to S or core to N beside a
  different cover, which no trace has produced.

The control survivors are tag 13's head bit 4 at r1c3 (reads from the wrong
entry while the head is below 16, caught by traces of other seeds) and tag
3's region clock gate at r1c2 ignoring the reset, which only traffic before
the first ROUTE write could show, and all such traffic is dropped.

Not checked
-----------

The trace has no discard and no enable change. Sweeps of other generator
seeds against the earlier survivors caught 4 to 7 of the router's 11 and 5
or 6 of the cluster's 15, a different set for each seed, so one plan of 16
tags does not reach every slot of every router. A second plan in the same
run would double the configuration time. Gate-level simulation, coverage
and the discard survivors were not run or worked on.
