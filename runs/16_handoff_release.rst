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
extras (``zrtr_router_match.sv`` lines 75, 252 and 382 among them). Tests
for the allocator's extra outputs, the extra grants, the wavefront
fallback and the queue-state and configuration survivors listed above
were being written and did not land in this release. Equivalence
arguments were not written for any of the survivors: the likely ones are
the reset value of an unused ``tail_q`` (402 cluster 99, which the region
walk overwrites before any push), the data clock gates' reset term
(401 router 111, 401 cluster 102) and the region write of an unrouted tag
(401 router 92), none of them proved.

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
the 903 windows (84.9%) have been checked, and 136 (15.1%) never have.

The router's layout is unchanged, so its 98 checked windows stand. Its
windows (0, 0) and (0, 2) lie 77% and 88% over the W queue SRAM, a black
box with no layout. In 77 listed router draws, windows under 5% covered by
an SRAM were drawn 38 times at the median (1 to 60), windows over 60%
covered 3 times (0 to 11), and those two never. The draw favours windows
with more layout, and these two hold almost none, so they stay unchecked.

Sign-off run
------------

``make signoff`` in a clean clone of 4deede5 (empty build folder, 10:39
to 11:54 UTC) gave SIGNOFF FAIL at both levels and ``2 of 5 parts
failed``; the project's checks (11 of 11), the hand-off views with their
read-back and the clock figures passed. Every design check passed at both
levels. The failures are bookkeeping of this release's own changes:

* ``record`` at both levels: the bench's two new figures
  (``bench_rate_window_start_ns``, ``bench_rate_window_end_ns``) are not in
  ``runs/signoff.csv``, which only a whole run with ``--record`` writes.
* ``rebuilt`` at the cluster: ``make signoff`` built the cluster's
  abstract only after the cluster's sign-off, so the file was missing when
  it was compared (fixed in the make file afterwards, not run again). The
  abstract that the same run then wrote equals the committed one byte for
  byte.
* ``levels`` at the cluster follows from the router's FAIL.

The figures of that run equal release 1.2's: router 20.63 mW, setup
+13.1 ps, hold +7.7 ps, mutants 30 of 30 and 20 of 20; cluster 167.25 mW,
setup +32.7 ps, hold +11.8 ps, mutants 28 of 30 and 19 of 20; DRC of the
default draw PASS at both levels; flat timing passed all eight sessions.

Not done
--------

* No SIGNOFF PASS at release 1.3's commit: a whole run with ``--record``
  and a ``make signoff`` with the fixed make file are the next runs.
* Release 1.3 is not tagged.
* The fresh draws fail the general bar at the cluster (70% and 73.3%) and
  at the router once (83.3%); the allocator and queue-state survivors have
  no new test yet.
* 136 of the cluster's windows and the router's windows (0, 0) and (0, 2)
  were never checked by DRC.
