Sharper testbench checks for credits, queues, discards and resets
=================================================================

Cause
-----

Most survivors of the earlier mutant runs changed state that the bench
never looked at closely. The sinks returned their credits one cycle after
each flit, so a credit counter that was too high never let a router send a
flit without credit. The sweep wrote the same depth, and so the same counter
value, for every tag, which hid a write that landed on the wrong tag. DISCARD
was driven in r1c1, r1c2 and r1c3 only, queues were filled to their depth in
r0c0, r0c3 and r1c1 only, and no run looked at the exact cycle around either
reset.

Checks added
------------

All new checks end the run with ``$error`` and a message naming the router,
link, tag and the value seen against the value expected. They sit in their
own tasks near the end of ``tb/zrtr_tb.sv``. The only changes inside
existing code are a per-tag hold of credit returns in ``drive_credit``, a
timed-flit hook at the top of ``drive_source``, a ``remove`` method on the
queue class, the sweep's depths (now 3 + (5 x tag) mod 7, so neighbouring
tags have different counter values) and one call at the end of four tests.

.. list-table::
   :header-rows: 1

   * - task (run)
     - what it checks
     - survivors it is aimed at
   * - ``sweep_fill``, every edge output held (sweep)
     - Every mesh and core output holds back its returns. Each of the 20
       outputs must receive exactly its granted credits for each of the 16
       tags, and each entry link must give up exactly the flits that the
       tree can hold. One more flit per tag at the full entry queues must be
       a counted full drop.
     - credit counter steps, reset value and high bits at edge outputs
   * - ``sweep_fill``, last edge outputs held (sweep)
     - Every queue of every tag in all eight routers fills to its depth.
       The entry must take exactly the sum of the depths along the ring plus
       the last router's edge credits, which checks every internal counter
       against the next router's depth.
     - internal counters, tag-addressed credit writes
   * - ``sweep_discard_all`` (sweep)
     - With every queue full and the enable at 0, DISCARD of every tag in
       every router. Every router's STATUS must read 1, the entry links must
       get every credit back, and a second fill must again take exactly the
       ring's capacity, which shows any credit a discard failed to return.
     - discard flag set and hold, discard with the enable
   * - ``read_back_credits`` (sweep)
     - CREDIT of all five outputs of one tag per router, read after traffic
       against the bench's own accounting.
     - counters of outputs outside a tag's mask
   * - ``queue_depths`` (config)
     - Four tags per router on its edge inputs, depths 1, 6, 16 and 105
       rotated over the routers, filled to depth while disabled. One more
       flit per tag is a full drop, ERRORS must read exactly 0x00040002, the
       deepest COUNT must equal its depth, and the flits must leave in order.
       The deepest tag's core counter starts at 66 and must read 66 again
       after draining.
     - full at exactly the depth, ingress write enable, head and tail bits
   * - ``reset_first_cycles`` (reset_core)
     - One flit on every core link sampled on F6 and one on F7 after a
       minimum ``rst_n`` pulse. ERRORS of every router must read 0x00010001,
       the F7 flit alone. A CTRL write decided on F6 is carried out, one
       decided on F5 is refused.
     - reset pipeline and the routers' own reset register
   * - ``apb_reset_edges`` (reset_apb)
     - A CTRL read whose first cycle ends on the second ``apb_pclk`` edge
       after the release takes one cycle more than usual, one ending on the
       third takes the usual length. A CTRL write cut by ``apb_presetn``
       between the second and third ``clk`` edges after A must not take
       effect, one cut between the third and fourth must.
     - ``u_apb_target.u_reset_sync`` second stage never reset

The exact release cycles and the rule for an access cut by ``apb_presetn``
were not written down, so the specification now states them under *Reset
pipeline* and *APB slave and crossing*.

Mutants before and after
------------------------

Before: the runs of the main build (router level 19 of 30 and 15 of 20,
cluster level 15 of 30 and 18 of 20). After: ``signoff run
signoff/router.toml --only mutants -j 3 --out build/signoff-mut-router`` and
the same for ``cluster.toml`` into ``build/signoff-mut-cluster``, on the same
RTL and draw.

.. list-table::
   :header-rows: 1

   * - level, draw
     - bar
     - before
     - after
   * - router, all
     - 26 of 30
     - 19
     - 22
   * - router, control
     - 14 of 20
     - 15
     - 18
   * - cluster, all
     - 26 of 30
     - 15
     - 22
   * - cluster, control
     - 14 of 20
     - 18
     - 19

Lines from the router run::

  router:  OPEN  mutants      1 of 2 items passed, 744 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
  cluster: OPEN  mutants      1 of 2 items passed, 1850 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)

Both control draws pass (router 18 of 20, one of them counted as a hang in
test=latency, cluster 19 of 20). Both general draws still miss the bar.
Both figures were measured with this change alone, without the trace run; the two together are judged in the release sign-off run.

A first pair of runs used sweep depths of 2 + tag. It gave the same router
figures and 21 of 30 and 18 of 20 at the cluster, because tag 13's region at
r1c3's W input then lay at entries 48 to 62, where bit 4 is always set, so
head bit 4 stuck at 1 (control 93) changed nothing. The depths are now
3 + (5 * tag) mod 7, which catches it and still gives neighbouring tags
different counter values.

Survivors
---------

Cluster level, one router copy each:

* credit.sv:75 condition inverted, r1c1 tag 13 output W (0). The counter
  steps up whenever tag 13 counts elsewhere in r1c1 and W has no event. W is
  outside tag 13's mask on every ring, so only a read of CREDIT[W][13] of
  r1c1 shows it, and the read-back covers one tag per router.
* credit.sv:46 compare inverted, r0c1 tag 1 output N (27). Every CREDIT
  write to output N of r0c1 for another tag also loads tag 1's N counter,
  and tag 1's own N write is lost. It shows after N writes for two tags
  with different values, by a read of CREDIT[N][1] or tag 1 traffic north
  on mesh_n1. No run writes N counters of r0c1 (the sweep grants edge
  counters by returns).
* alloc.sv:144 extra output W of input N stuck at 0 in r0c0 (8). A
  multicast head from mesh_n0 that owes W waits until W is matched, so an
  uncontended copy on mesh_w0 leaves late. The multicast latency check
  covers r1c3's core input only.
* credit.sv:90 refill-only branch stuck at 0 in r0c3 (24). The two-credit
  flag lags a cycle after a refill, so MA withholds a request for a cycle.
  That is a lost cycle only.
* match.sv:203 (23), :252 (29), :305 (30) change which match MA takes. These
  are cycle-level effects only.
* queue_state.sv:70 base bit 2 of tag 0 stuck at 0 in r1c3 (31). Equivalent.
  Tag 0 is walked first after the sums are cleared, so its base is always 0.
* queue_state.sv:65 region clock gate without reset, r1c2 tag 3 (105,
  control). Equivalent in use. Every ROUTE write walks the tags and rewrites
  base and last of every owned tag before a flit can be stored, and a tag
  with input none stores nothing.
* queue_state.sv:103 owed reset (26) is now proved equivalent by the tool.
  Every walk ends in regions_reset, which reloads owed from the mask.


Router level (the mutant sits in every router copy):

* match.sv:167 and :170, ``kept`` terms of the request rule (1, 19, 20),
  match.sv:64 ``completion`` (15), match.sv:203 ``contended`` (16) and
  match.sv:382 ``wavefront_extra`` (23, 24). Each changes which requests
  MA makes or which match it picks. The RD re-check keeps every flit
  correct, so the effect is a lost cycle or another choice among equal
  matches. Only a cycle-exact comparison with the reference model sees
  that.
* credit.sv:93 ``!refill`` stuck at 1 (6). With a counter at 1 and a spend
  and a refill in the same cycle, the eligibility flag drops for one cycle.
  The port-visible effect is one lost cycle in a stream that runs on its
  last credit, again a matter for the cycle-exact comparison.
* pick.sv:65 pointer clock gate without reset (91). The round-robin pointer
  of the W input keeps its value over a core reset, so the first pick after
  the reset can favour another tag. The order between tags is free, so the
  only port check is that the same stimulus after a reset gives the same
  trace as after power-on, which no run does yet.
* credit.sv:67 ``credit_step[6]`` of tag 10 at output N (93). It needs the
  counter of tag 10 at N above 64 with traffic. The only counter above 64
  with traffic is the core counter of each router's deepest tag in
  ``queue_depths``.

Timing
------

All eleven runs of the old and new bench side by side on one machine under
the same load: 21.7 s of CPU before and 25.9 s after (+4.2 s, +19%), and
136 us of simulated time before and 160 us after. The sweep grew from 25 to
40 us and config from 18 to 25 us, reset_core and reset_apb by 1 us each.
Against the usual 28 s that is about 5.4 s. The sign-off bench check
(``signoff run signoff/cluster.toml --only bench --out build/signoff-bench``)
passed all 15 items, with ``rtl_simulation_s`` 25.8 s while both mutant runs
were loading the machine.

Not done or not checked
-----------------------

* Every credit counter of every router is not read back. That is 640
  reads, about 40 us of APB time or 9 s of CPU, over the allowance. One tag
  per router is read, and the fills check the counters of every tag at every
  edge output and every internal output on the sweep's rings by count.
* No multicast latency check beyond r1c3's core input, and no reset
  equivalence trace.
