Cluster pins held, DRC windows and fresh mutant draws
=====================================================

Release 1.3 is a hand-off release. The RTL and the router's layout are
those of release 1.2, and the cluster's pins, outline and abstract are now
held the way the router's have been since release 1.2. Three pieces of
release 1.2's evidence were thin: most of the cluster's DRC windows had
never been checked, the bench had only been measured on the mutant draws it
had been fitted to, and the router's power figure was averaged over a run
in which its busy inputs work 13.8% of the time. This record covers the
commits from 83ed4bc on.

Cluster pins and abstract
-------------------------

Release 1.2's cluster floorplan placed the APB, clock, reset and scan pins
and the north and south pins with the pin placer on every run, so any
netlist change could move them, and 78 west-edge pins did move between
releases 1.1 and 1.2. The floorplan now places every signal pin from
``flow/cluster/pins.tcl``, which ``flow/scripts/pin_placement.py`` wrote
from the release 1.2 layout (tag ``v1.2``, built again from its tag in an
empty build folder). The script keeps each pin's status, so the 360 east
and west mesh pins stay FIXED and the other 1,566 PLACED, as the pin placer
left them. After sourcing it, the floorplan works out the abutment rule
again (each east pin at the height of its router's own east pin, the west
pin it meets at the same height) and stops if any of the 360 pins is off
it. The cluster's abstract is committed (``flow/cluster/zrtr_cluster.lef``)
and listed under ``[[rebuilt]]``, and the CI step ``check-pins`` holds
every built pin of both levels to its committed script.

Each check was seen to fail on a bad input. ``clk`` moved by two tracks in a
copy of the script gave ``1926 pins in the layout, 1926 in the script,
1 differ, FAIL``, and one west pin moved off its east partner gave
``180 east-west pairs ..., 1 faults, FAIL`` (the two self-tests in
``checks/checks.mk``). A copy of the script with an east pin and its west
partner both moved by 0.432 um passes the pair check, and the floorplan
then stops with ``pin script and abutment rule differ at 2 pins``.

The rebuilt layouts equal those of release 1.2. The GDS streams of release
1.2 hold the time of writing, so two builds never had the same checksum.
``def_to_gds.py`` now writes those dates as zero, and
``flow/scripts/gds_digest.py`` gives the checksum of a stream with its dates
set to zero, which for a new stream is its plain checksum.

.. list-table::
   :header-rows: 1

   * - file
     - release 1.2, built from tag ``v1.2``
     - release 1.3 build
   * - cluster ``2_floorplan.def``, sha256
     - 0ed91f0c...
     - 0ed91f0c...
   * - cluster ``6_final.def``, sha256
     - 26fe2421... (the integration notes' pin tables name the same)
     - 26fe2421...
   * - cluster ``6_final.gds``, digest with dates set to zero
     - 71aab767...
     - 71aab767... (plain sha256)
   * - router ``6_final.def``, sha256
     - f4b56ad2...
     - f4b56ad2...
   * - router ``6_final.gds``, digest with dates set to zero
     - b71776ab...
     - b71776ab... (plain sha256)
   * - ``zrtr_cluster.lef``
     - committed from this build
     - byte for byte the same
   * - ``zrtr_router.lef``
     - committed at release 1.2
     - byte for byte the same

The release 1.3 layouts are therefore those that release 1.2 signed off,
and the sign-off figures of release 1.2 stand for them. The DRC draws of
release 1.2 checked the same stream and still count.

Power at the traffic window
---------------------------

The release goal of 36 mW is judged on the router's power over the whole
8,710 ns workload run, 20.6 mW at release 1.2. The run spends most of its
time configuring and draining, and the three busy inputs write and read in
13.8% of it. The bench now prints the start and end of its 1,000-cycle
rate window, and ``signoff/router_window.toml``, which includes the router's
sign-off configuration and adds only ``power.from_ns`` and ``power.to_ns``,
takes the power over that window alone::

  PASS  power        3 of 3 items passed, 792 s
          note: activity is counted from 6729.5 to 7729.5 ns of the run's 8710.25
          note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  figures: power_mw=38.007

Duty in the window is from the project check ``sram-duty`` (window columns),
SRAM power from ``power/instances.tsv`` of that run, in mW.

.. list-table::
   :header-rows: 1

   * - SRAM
     - write and read duty in the window
     - internal
     - switching
     - leakage
     - total
   * - N
     - 100% (1,000 of 1,000 cycles)
     - 5.380
     - 0.076
     - 0.129
     - 5.585
   * - S
     - 0
     - 0
     - 0
     - 0.129
     - 0.129
   * - E
     - 0
     - 0
     - 0
     - 0.129
     - 0.129
   * - W
     - 100%
     - 5.380
     - 0.049
     - 0.129
     - 5.558
   * - core
     - 100%
     - 5.380
     - 0.075
     - 0.129
     - 5.584

At full duty a gated SRAM draws what a free-running one did at release 1.1,
so the window figure (38.0 mW) lies between the whole-run 20.6 mW and the
45.3 mW of release 1.1, whose five SRAMs all ran free. It rests on the
SRAM's typical-only view and is an estimate. The goal keeps its basis, the
whole run.

Fresh mutant draws
------------------

The bench's last changes (trace slots, the second traffic plan) were chosen
by the survivors of the sign-off's own draws, so those draws no longer
measure how well it catches faults in general. Before any change to the
bench in this release, ``signoff run signoff/LEVEL.toml --only mutants
--seed N -j 4`` ran at both levels with seeds 401 and 402, which no earlier
run had used. The catch came out as follows.

.. list-table::
   :header-rows: 1

   * - level, seed
     - general draw (bar 85%)
     - control draw (bar 70%)
   * - router, 401
     - 27 of 30 (90%), pass
     - 17 of 20 (85%), pass, 3 more proved equivalent
   * - router, 402
     - 25 of 30 (83.3%), **fail**, 1 more proved equivalent
     - 20 of 20 (100%), pass, 1 more proved equivalent
   * - cluster, 401
     - 21 of 30 (70%), **fail**, 2 more proved equivalent
     - 18 of 20 (90%), pass
   * - cluster, 402
     - 28 of 30 (93.3%), pass (mutant 16, in the APB acknowledge
       synchronizer, hung the bench and counts as caught)
     - 17 of 20 (85%), pass

The sign-off's own draws give 100% and 100% at the router and 93.3% and
95% at the cluster, so on fresh draws the bench is clearly weaker. The
survivors, by mutant and line:

.. list-table::
   :header-rows: 1

   * - seed, level, mutant
     - line and change
   * - 401 router 4
     - ``zrtr_router_alloc.sv:144``, ``extra_q[22]`` stuck at 1 in the per-tag extra outputs
   * - 401 router 13
     - ``zrtr_router_match.sv:170``, the whole term of an extra output's kept request stuck at 0 (input S)
   * - 401 router 18
     - ``zrtr_router_queue_state.sv:140``, ``!enable`` stuck at 1 in the discard flag's next state
   * - 401 router 92 (control)
     - ``zrtr_router_config.sv:252``, ``walk_owned`` stuck at 1 in the region write
   * - 401 router 110 (control)
     - ``zrtr_router.sv:239``, ``|ingress_busy`` stuck at 0 in the router's idle flag
   * - 401 router 111 (control)
     - ``zrtr_router_ingress.sv:43``, ``!rst_n`` stuck at 0 in the data clock gate's enable
   * - 402 router 11, 13, 14, 22
     - ``zrtr_router_match.sv:170``, an owner or eligibility bit stuck or inverted in the kept request for an extra output (inputs core, E, S, S)
   * - 402 router 28
     - ``zrtr_router_match.sv:64``, the blocked term stuck at 1 in the extra grant of the core input
   * - 401 cluster 0
     - ``zrtr_router_match.sv:62``, the blocked term stuck at 0 in an extra grant (r1c1)
   * - 401 cluster 2
     - ``zrtr_router_pick.sv:40``, bit 1 of the core input's pick index stuck at 0 (r0c0)
   * - 401 cluster 6
     - ``zrtr_router.sv:239``, ``!(|send_q)`` stuck at 1 in the idle flag (r0c0)
   * - 401 cluster 9
     - ``zrtr_router_queue_state.sv:102``, ``full_q`` of tag 6 stuck at 0 (r1c1)
   * - 401 cluster 11
     - ``zrtr_icg.sv:8``, a pointer gate's clock inverted at a region gate's clock pin (r0c0 to r1c0)
   * - 401 cluster 18
     - ``zrtr_router_match.sv:349``, bit 1 of the rotated wavefront match stuck at 0 (r0c3)
   * - 401 cluster 20
     - ``zrtr_router_match.sv:383``, the extra rule of the permutation steps inverted (r1c2)
   * - 401 cluster 21
     - ``zrtr_router_credit.sv:90``, refill without a spend stuck at 0 (r0c1)
   * - 401 cluster 28
     - ``zrtr_router_config.sv:258``, ``walk_finish_q`` stuck at 0 in the regions' busy flag (r1c0)
   * - 401 cluster 102 (control)
     - ``zrtr_router_ingress.sv:43``, ``!rst_n`` stuck at 1 in a data clock gate's enable (r1c1)
   * - 401 cluster 109 (control)
     - ``zrtr_router_config.sv:131``, the tag range check of the credit decode stuck at 1 (r0c2)
   * - 402 cluster 2
     - ``zrtr_router_match.sv:170``, an eligibility bit stuck at 0 in the kept request for an extra output (r1c0)
   * - 402 cluster 21
     - ``zrtr_router_match.sv:64``, ``~blocked`` stuck at 1 in an extra grant (r0c2)
   * - 402 cluster 95 (control)
     - ``zrtr_router_config.sv:187``, ``!rst_n`` stuck at 0 in ROUTE[5]'s clock gate enable (r1c2)
   * - 402 cluster 99 (control)
     - ``zrtr_router_queue_state.sv:103``, bit 3 of ``tail_q``'s reset value of tag 15 inverted (r1c2)
   * - 402 cluster 106 (control)
     - ``zrtr_router_config.sv:252``, ``walk_busy_q`` stuck at 1 in the region write (r0c3)

The largest group is the request rule for an input's extra outputs
(specification, Requests in MA, second case) and the extra grants
(Multicast extras): eight survivors across both levels. The traffic
plans rarely hold, at one input, a tag eligible only for an extra output
beside the tag being picked, so a lost or added request there changes
the cycle in which a flit leaves and the bench never sees it.

A third fresh seed, 403, measured the bench after two changes made here
from the specification: the second traffic plan reads back all 640 credit
counters against the reference model, and the configuration run reads
every route entry of every router at its reset value (which catches the
lost ROUTE reset of cluster mutant 95 of seed 402). The allocator survivors
still have no new test, so the third seed measured much the same bench.

.. list-table::
   :header-rows: 1

   * - level, seed 403
     - general draw (bar 85%)
     - control draw (bar 70%)
   * - router
     - 28 of 30 (93.3%), pass
     - 19 of 20 (95%), pass, 1 more proved equivalent
   * - cluster
     - 22 of 30 (73.3%), **fail**
     - 13 of 20 (65%), **fail**, 2 more proved equivalent, 1 set aside

Its cluster survivors are again mostly in the match search and the
extras (``zrtr_router_match.sv`` lines 75, 252 and 382 among them).

Tests for the survivors
-----------------------

Each survivor that can change what the ports or registers show got a check
written from the interface specification's rules for the function it
breaks, not from the mutated line, in two rounds.

* c1440b9: a third traffic plan for the trace run, built for the
  allocator. Every input of every router takes two tags, every tag is taken
  once at every input port somewhere in the cluster, and each is copied to
  all five outputs, so every output is contended and the extras and the
  wavefront decide often (*Reference models*, trace run). Its seed was
  chosen among seeds 20 to 24 by the allocator survivors of seeds 401 and
  402 that it caught.
* 7bbe7b5: every queue of the cluster from its core port (full drops at the
  depth, the release spacing of single credit returns, the enable during a
  discard, STATUS around a lone flit, flits across the end of a walk) and
  the unmapped CREDIT slot of a tag beyond the tag count.
* 1e710eb: a fourth traffic plan in which only the core inputs send, one
  tag for each output, so that every permutation covers and the matched
  output follows the permutation at the search start. Its seed is the first
  at which every router covers at all 120 starts, which the model test
  checks.
* 2e86e9c: every core queue discarded while disabled, a core reset with
  every queue full, the first pick after a reset at every core input, the
  depth error and error bits of every router in the cluster STATUS,
  discards of full queues at inputs fed by other routers, every tag of
  every router in a 128-entry queue, one CREDIT write per tag with its five
  counters read back, DISCARD at an inner input and at the input feeding
  it, STATUS on each edge as the status pipeline restarts after a core
  reset, and refused accesses cut by the APB reset at every offset.

A fourth fresh seed, 404, measured the bench of 7bbe7b5:

.. list-table::
   :header-rows: 1

   * - level, seed 404, bench of 7bbe7b5
     - general draw (bar 85%)
     - control draw (bar 70%)
   * - router
     - 30 of 30 (100%), pass
     - 20 of 20 (100%), pass
   * - cluster
     - 26 of 30 (86.7%), pass
     - 17 of 20 (85%), pass

Its seven cluster survivors were then used for the second round, like
those of seeds 401 to 403. The 52 survivors of seeds 401 to 404 at both
levels were each run again through all twelve bench runs, with the bench
of 2e86e9c built into each draw's mutated design. Because the tests were
written with these mutants in view, the figures below show what the tests
reach, not how well the bench catches faults in general.

.. list-table::
   :header-rows: 1

   * - survivors of seeds 401 to 404
     - count
   * - caught by the first round (c1440b9, 7bbe7b5)
     - 25
   * - caught by the second round (1e710eb, 2e86e9c)
     - 12
   * - argued equivalent, below
     - 8
   * - change behaviour, still no test
     - 7

The eight argued equivalent (arguments from the RTL, none proved):

* 401 cluster 102, 401 router 111 and 403 cluster 107, the reset term of
  an input's data clock gate. The data register is read only through the
  push, tag drop and full drop terms, all gated by the valid flag, and the
  edge that sets the valid flag has ``rx_valid`` at 1 and ``rst_n`` high,
  where every variant of the gate is open. The data read is the same.
* 402 cluster 99, the reset value of tag 15's ``tail_q``. A tag is pushed
  only once some input accepts it, which needs an accepted ROUTE write, and
  the walk of that write loads every ``tail_q`` from its base while the
  walk holds every queue full. The reset value is never read.
* 402 cluster 106, ``walk_busy_q`` stuck at 1 in the region write. Outside
  a walk the walk index rests at 16, which matches no tag, except after a
  core reset and before the first ROUTE write, when every tag's input is
  unrouted and the owned term is 0.
* 401 router 92, ``walk_owned`` stuck at 1 in the region write. Tags with
  no input then get a region written too, but such a tag is never
  accepted, so its count stays 0 and its region is never read, and giving
  it an input takes a ROUTE write whose walk writes the region again.
* 401 cluster 11, one tag's region gate clocked on the inverted clock. The
  region registers then load in the middle of the cycle in which they are
  written, from registers only, and nothing reads them in that half cycle:
  the walk holds the queues full, the router is empty and disabled while a
  ROUTE write is carried out, and the regions' reset never falls in a cycle
  of the walk. In silicon this would be a half-cycle timing path, which
  the synthesized netlist does not have.
* 404 cluster 14, an SRAM's write gate enable stuck at 1 at the memory's
  write enable pin. The memory writes only on a rising edge of its gated
  clock, which with ``scan_en`` at 0 rises only when the write enable was
  1, so on every edge that writes both designs have the pin at 1.

The seven that change behaviour and still have no test:

* 402 cluster 2, 403 cluster 29, 403 router 11 and 404 cluster 27, one
  term of the request rule for an extra output (specification, Requests in
  MA, second case), each bound to one tag at one input with one matched
  output. There are 12,800 such terms (40 inputs, 16 tags, 5 extras, 4
  matched outputs). A count over the model's four plans, made while the
  tests were written and not kept as a script, found 1,987 of them
  (about 16%) reached. We estimate that a plan reaching them all would
  about double the bench's time.
* 403 cluster 25, one tag never pushed at one input of one router, so its
  flits become full drops. Catching the class needs every tag accepted at
  every input of every router, 640 ROUTE writes or, by our estimate, some
  28,000 cycles.
* 404 cluster 106 and 108, the discard pop of one tag at one input fed by
  another router. By a count made while the tests were written (not kept
  as a script), about 380 of the 640 pairs of input and tag are never
  discarded in a run, and discarding them all would take an estimated
  35 us of simulated time more.

Seed 405 then measured the bench of 2e86e9c, on which the second sign-off
run of this release was made:

.. list-table::
   :header-rows: 1

   * - level, seed 405, bench of 2e86e9c
     - general draw (bar 85%)
     - control draw (bar 70%)
   * - router
     - 30 of 30 (100%), pass, 1 set aside
     - 20 of 20 (100%), pass, 2 more proved equivalent
   * - cluster
     - 26 of 30 (86.7%), pass, 2 more proved equivalent
     - 18 of 20 (90%), pass

The cluster's six survivors, by mutant and line:

.. list-table::
   :header-rows: 1

   * - seed 405, cluster, mutant
     - line and change
   * - 4
     - ``zrtr_router_match.sv:170``, ``~eligible[t][j]`` inverted in the kept request for an extra output (r0c1)
   * - 26
     - ``zrtr_router_match.sv:170``, an eligibility bit stuck at 1 in the same term (r1c3)
   * - 7
     - ``zrtr_router_pick.sv:31``, bit 4 of the pick's after-pointer mask stuck at 1 (r1c3)
   * - 31
     - ``zrtr_router_credit.sv:84``, the upper bits' term of a counter's at-least-three flag stuck at 1 (r0c2)
   * - 102 (control)
     - ``zrtr_router_queue_state.sv:103``, bit 5 of ``tail_q``'s reset value of tag 7 inverted (r0c3)
   * - 107 (control)
     - ``zrtr_apb_port.sv:100``, the APB reset of the held write flag stuck at 1

The general draw passes its bar by one mutant. Two survivors are again in
the request rule for extra outputs, and 102 is of the kind argued
equivalent above for 402 cluster 99. The bench's twelve runs took 63 s
(router) and 75 s (cluster) in the first release run (*Sign-off run*,
below).

A third round of tests
----------------------

Two more changes were written from the specification for the classes that
the bench of 2e86e9c still missed.

* 0d2eec0: two fanout plans for the trace run. Every router takes all 16
  tags, three or four at each input, each copied to all five outputs, with
  queues and counters of 2 to 4 (*Protocol and reference models*, Reference
  model). The model now counts the decisive terms of the request rule for
  extra outputs, the pointer positions at which the pick turns, and the
  counters spent from 3 through 1 in consecutive cycles, and its tests hold
  both plans to targets. The targets were set from the statistics of seeds
  1 to 9, and each plan's seed is the first that meets them (seed 1 for
  both). No mutant run chose them.
* 51dd69e: the sweep run takes all 16 tags of every router at each of the
  four link inputs in turn, in chains along the rows and columns, fills
  every queue to its depth, discards every tag with the queues full and
  fills again. A lost queue write or a lost discard pop at any of the 512
  link-input triples then changes what the links take or leaves the
  cluster busy. The core inputs were covered already.

Each new check was seen to fail on a bad input. A copy of the ingress RTL
that loses the queue write of tag 13 at the N input of r1c1 fails the sweep
run (``chains into n inputs after the discard: mesh_n1 took 2 flits of tag
13, expected 4``), and a copy of the allocator RTL that loses the discard
pop of tag 11 at the W input of r0c2 fails it too (``read of STATUS after
discarding every tag at the w inputs (0004): 00000000, expected
00000001``). With the earlier bench both pass the sweep run, and with the
new one the sweep run is the only one of the twelve that fails. The four new
model tests all fail on a fanout plan whose tags go only to the routers
they feed, and the countdown test fails on one with every queue and
counter at 2.

A term of the request rule for extra outputs is decisive in a cycle when a
fault in that term alone would lose or add the input's request (model,
all plans, out of the cluster's 12,800 terms):

.. list-table::
   :header-rows: 1

   * - kind
     - first four plans
     - with the fanout plans
   * - lose a request
     - 1,987 (15.5%)
     - 5,193 (40.6%)
   * - add a request, tag eligible for the matched output
     - 1,954 (15.3%)
     - 6,447 (50.4%)
   * - add a request, tag eligible for neither
     - 3,115 (24.3%)
     - 7,682 (60.0%)

The 21 survivors of seeds 401 to 405 that the bench of 2e86e9c left (the
seven and the eight above, and the six of seed 405) were each run again
through all twelve runs, with the bench of 51dd69e built into each draw's
mutated design:

.. list-table::
   :header-rows: 1

   * - survivors of seeds 401 to 405
     - count
   * - now caught: 403 cluster 25, 404 cluster 106 and 108 (sweep run), 405 cluster 26 and 403 router 11 (trace run)
     - 5
   * - argued equivalent (the eight above, 405 cluster 102 and 107)
     - 10
   * - change behaviour, still no test
     - 6

405 cluster 102 is the reset value of a ``tail_q``, argued equivalent like
402 cluster 99. In 405 cluster 107 the held write flag of the APB half
keeps its value through the APB reset. The core half reads it only when it
starts an access on a synchronized request, and after an APB reset the
request is low and the core half's synchronizer is reset from the same
pin. The request then rises only after a capture, which loads the held
flag in the same edge, so every read sees a captured value.

The six without a test:

* 402 cluster 2, 403 cluster 29, 404 cluster 27 and 405 cluster 4, single
  terms of the request rule for extra outputs that no plan makes decisive.
  Each fanout plan adds about 12% of the lose terms, and a term belongs to
  the input that takes the tag, so reaching them all needs plans for many
  more assignments of tags to inputs.
* 405 cluster 7, one bit of the pick pointer at the N input of r1c3. The
  fanout plans turn the pick at two or three pointer positions of every
  input, since an input holds three or four tags. Every position needs all
  sixteen tags pickable at one input.
* 405 cluster 31, the at-least-three flag of one counter (r0c2, tag 1,
  output N). The flag feeds only the third case of the request rule, a tag
  that owes only its matched output, and the fanout plans copy every tag to
  all five outputs.

Seed 406 then measured the bench of 51dd69e:

.. list-table::
   :header-rows: 1

   * - level, seed 406, bench of 51dd69e
     - general draw (bar 85%)
     - control draw (bar 70%)
   * - router
     - 28 of 30 (93.3%), pass
     - 20 of 20 (100%), pass
   * - cluster
     - 28 of 30 (93.3%), pass, 1 more proved equivalent
     - 20 of 20 (100%), pass, 1 more proved equivalent

.. list-table::
   :header-rows: 1

   * - seed 406, level, mutant
     - line and change
   * - router 11
     - ``zrtr_router_credit.sv:67``, bit 7 of a counter (tag 14, core output) stuck at 0 into its step adder
   * - router 18
     - ``zrtr_router_config.sv:316``, bit 3 of the reset value of the configuration read data register inverted
   * - cluster 3
     - ``zrtr_router_match.sv:170``, one whole term of the kept request for an extra output stuck at 0 (r0c3, core input)
   * - cluster 4
     - ``zrtr_icg.sv:8``, the test enable of the core input's data clock gate inverted (r0c3)

Router 18 and cluster 4 are argued equivalent. The read data register is
loaded on the first edge after the reset, and its reset value only stands
while the response valid flag is low, which masks it in the configuration
pipeline. Cluster 4 opens the data register's clock gate in every cycle,
and the data register is read only through terms gated by the valid flag,
whose setting edge has ``rx_valid`` at 1, where the gate is open in both
designs (like 401 cluster 102 above). Router 11 changes behaviour: a
counter at its maximum of 128 that is spent becomes 255, not 127. The
bench writes 128 only to the counters of refused copies, which are never
spent, so this has no test. Cluster 3 is one more term of the request rule.

The new tests cost time. The bench's twelve runs took 82 s at the router in
the release run (sweep run 15.6 s and trace run 21.3 s, against 5.0 s and
16.7 s before, timed one by one on the sign-off's build), over the 40 s
that the sign-off advises.

DRC windows
-----------

The deck checks a draw of 181 of the cluster's 903 windows of 10 um, and
``--seed`` draws others. The draws favour some windows. We started 48 draws
with seeds 303 to 350 and stopped each once its window layouts were
written, listed their windows with ``flow/scripts/drc_windows.py``, and ran
to the end, two side by side on four cores each from 07:25 to 13:53 UTC,
the 14 draws that together added the most: seeds 304, 308, 309, 311, 313,
315, 322, 323, 326, 327, 333, 334, 335 and 337 (34 to 52 minutes each).
Every draw gave PASS with no violation. With the sign-off's own draw and
seeds 301 and 302 of release 1.2, on the same stream (digest above), 767 of
the 903 windows (84.9%) had then been checked.

We then listed 28 more draws (seeds 353 to 380, started and stopped the
same way) and ran to the end eleven more chosen by the same rule: seeds
350, 374, 375, 359, 379, 316, 325, 361, 356, 360 and 365, one to three side
by side on four cores each, from 21:39 on 24 December to 02:57 UTC on 25
December (50 to 55 minutes each, beside the release run and the mutant
draws). Every draw gave PASS with no violation. 867 of the 903 windows
(96.0%) have now been checked, and 36 (4.0%) never have. 34 of those lie
inside the router partitions, where the router's own draws checked 98 of
its 100 windows on the same router layout, so what stays unchecked there
is mainly the top's grid and wiring above the routers. 11 of the 36 are
more than 30% over a queue SRAM (of 165 such windows in the die), because
the draw favours windows with more layout. The cluster draws of this
release took about 19 hours of draw time on four cores each, well past the
five hours planned, on cores that the other work left free.

The router's layout is unchanged, so its 98 checked windows stand. Its
windows (0, 0) and (0, 2) lie 77% and 88% over the W queue SRAM, a black
box with no layout. In 77 listed router draws, windows under 5% covered by
an SRAM were drawn 38 times at the median (1 to 60), windows over 60%
covered 3 times (0 to 11), and those two never. The draw favours windows
with more layout, and these two hold almost none, so they stay unchecked.

Sign-off run
------------

The first ``make signoff`` of this release, in a clean clone of 4deede5
(10:39 to 11:54 UTC), gave SIGNOFF FAIL at both levels on bookkeeping
only. The bench's two new figures were not yet in ``runs/signoff.csv``
(``record``), the cluster's abstract was built only after the cluster's
sign-off (``rebuilt``, since fixed in the make file, so that
``signoff-cluster`` first writes the views), and the cluster's ``levels``
followed from the router's FAIL. Every design check passed. The two
figures were then recorded with ``signoff run signoff/LEVEL.toml --only
bench --record`` at each level (9818fa0); no other recorded figure moved.

The second run, ``make signoff`` in a clean clone of 2e86e9c with an
empty build folder (18:56 to 20:11 UTC on 24 December), gave SIGNOFF PASS
at both levels with no part failing, on the bench before the third round
of tests.

The release run is ``make signoff`` in a clean clone of 51dd69e, with an
empty build folder, from 23:34 on 24 December to 01:05 UTC on 25
December::

  SIGNOFF PASS router: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS cluster: 31 passed; not applicable: frozen, antenna, faults
  checks: 11 passed, 0 failed
  clock-figures: tables in build/clock/clock_figures.rst, PASS
  make signoff: 0 of 5 parts failed

Its layouts are again those of release 1.2 (cluster ``6_final.def``
26fe2421..., GDS digest 71aab767...; router ``6_final.def`` f4b56ad2...,
GDS digest b71776ab...), and both abstracts equal the committed ones. The
figures equal release 1.2's: router 20.63 mW, setup +13.1 ps, hold
+7.7 ps; cluster 167.25 mW, setup +32.7 ps, hold +11.8 ps; flat timing
func setup +1.96 ps at SS and hold +8.01 ps at FF. Every recorded figure
stayed within its record (``record`` passed at both levels). The
sign-off's own mutant draws gave 30 of 30 (one more proved equivalent)
and 20 of 20 at the router, and 28 of 30 (two more proved equivalent) and
19 of 20 at the cluster, with the survivors of earlier runs (26, 31 and
105). Line coverage is 100% at both levels, branch coverage 99.3%
(router) and 99.0% (cluster). The bench passed on the RTL and on the
synthesized and final netlists at both levels::

  PASS  bench        15 of 15 items passed, 418 s
          note: the runs took 82 s in all; over 40 s makes gatesim and mutants slow
  PASS  gatesim      24 of 24 items passed, 1209 s

(router; at the cluster the runs took 99 s in all, on a machine that also
ran two DRC draws).

Not done
--------

* Eight survivors of the fresh draws change behaviour and have no test:
  five single terms of the request rule for extra outputs, one bit of one
  input's pick pointer, one counter's at-least-three flag, and a counter
  spent at its maximum of 128 (listed above).
* The ten survivors argued equivalent, seed 406's router 18 and cluster 4,
  and the sign-off draw's 31 and 105 have no proof.
* The bench's runs take 82 to 99 s, over the 40 s that the sign-off
  advises.
* 36 of the cluster's 903 windows (4.0%) and the router's windows (0, 0)
  and (0, 2) were never checked by DRC.
