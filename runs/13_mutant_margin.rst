Mutant margin at the cluster
============================

Cause
-----

The continuous-integration run of the release tree (commit ebbc190, the
``bench-cluster`` step: ``signoff run signoff/cluster.toml --only
lock,design,bench,coverage,mutants``) failed on the cluster's general draw::

  FAIL  mutants      1 of 2 items passed, 848 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The release run of the same RTL and draw had caught 26 of 30. The
difference is mutant 26, the lost reset of ``owed_q`` of tag 10 at r0c1
(``zrtr_router_queue_state.sv:103``). The release run's analysis proved it
equivalent and drew another mutant in its place; the integration run, on a
slower machine, did not decide it within the analysis's time and counted it
as a survivor. With 26 caught of 30 the bar held only while that proof
finished, so the margin was one mutant, and it depended on the machine.

Survivors and their port-visible effects
----------------------------------------

Each survivor was located in the sign-off's mutated netlist
(``mutants/mutated.v``) by following the mutant's select bit to the cell
that it changes, since the check names the source line but not always the
tag or port.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - port-visible effect
     - check now
   * - 8
     - ``zrtr_router_alloc.sv:144``, r0c0: the extra output W of input N
       is dropped for tag 10 (the mux sits behind the clock gate of
       ``g_route[10]``)
     - a multicast head of tag 10 from ``mesh_n0`` that owes W and core,
       matched to core with W as an extra, leaves W a cycle or more late,
       and its pop and credit return move with it
     - ``test=trace``: tag 10 enters r0c0 at N as a multicast to W and
       core. Fails at trace cycle 93 (``mesh_n0``: the credit return of tag
       10 is missing).
   * - 27
     - ``zrtr_router_credit.sv:46``, r0c1: the tag compare of tag 1's
       overwrite at output N inverted
     - every CREDIT write to output N of r0c1 for another tag also loads
       tag 1's N counter, and tag 1's own write is lost
     - ``test=config``, new task ``config_credit_decode``: at each router
       r, one CREDIT write to tag r + 1 at every output, then tag r read
       back at every output. Fails with ``CREDIT[n][1] of router 1 after a
       write to tag 2: 00000025, expected 00000000``.
   * - 29
     - ``zrtr_router_match.sv:252``, r1c2: one term of the cover search
       stuck at 1 (permutation 95, the pair E to E, taken whenever the
       search starts in block 3)
     - only with input E requesting output E, a route that turns a tag
       back over the link it came in on. Input E is then matched to E as
       well as to its cover pair; the effect shows when the head no longer
       owes E (a second copy to r1c3, counted there as a drop)
     - ``test=trace``: tag 3 enters r1c3 at E and turns back at r1c2 (see
       below). The first trace with this slot caught it at trace cycle 75;
       the longer trace that the table below uses does not.
   * - 26
     - ``zrtr_router_queue_state.sv:103``, r0c1: ``owed_q`` of tag 10 not
       reset
     - none. After a core reset every queue reads full and nothing is
       stored until a ROUTE write, whose walk ends in ``regions_reset``,
       which loads ``owed_q`` from the route mask before any flit is
       stored. Equivalent; the sign-off's analysis proves it when it has
       the time.
     - none possible
   * - 31
     - ``zrtr_router_queue_state.sv:70``, r1c3: bit 2 of tag 0's region
       base stuck at 0
     - none. The walk clears its sums and visits tag 0 first, so tag 0's
       base is 0 whenever it is written, and 0 after reset. Equivalent; the
       analysis did not decide it in either run.
     - none possible

The refused U-turn is a route that the register map allows and that no
run made before. Tag 3 is taken at r1c3's E input (``mesh_e1``) and sent W;
r1c2 takes it at E and sends it to E, S and its core. r1c3 takes tag 3 at E
only, so it refuses every copy that comes back from r1c2 as a tag drop and
returns no credit for it. The trace generator writes 128 to the counter of
such a copy and sends at most 100 flits on that tree, so the tree never
stalls; every refused copy is counted in r1c3's drop count, which the
trace reads at its end.

The new slots changed the random part of the trace plan, since the plan is
drawn after them. The first trace with them no longer reached the pair of
S and core contending for W at r0c3 (mutant 23, caught by the earlier
trace by chance). A directed slot now gives it: tag 11 from r0c3's core to
W beside tag 9 from S. The trace also grew from 1,291 to 3,110 cycles
(180 to 359 flits per tag and entry link in place of 72 to 143, with
stalls, overruns and refused tags spread over 3,000 cycles), which costs
about 2 us of simulated time against the 23 us of its configuration.

Each mutant in the table was simulated with the new runs on the sign-off's
mutated netlist (``+signoff_mutant=N``), and every trace-caught mutant of
both levels' draws again with the final vectors. With no mutant selected
every run passes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - level, draw
     - bar
     - release run
     - integration run (ebbc190)
     - first slots (eb40192)
     - final trace (42f8bfc)
   * - router, general
     - 26 of 30
     - 28
     - not run
     - 28 (survivors 6, 20)
     - 28 (survivors 1, 20)
   * - router, control
     - 14 of 20
     - 19
     - not run
     - 18, one hang counted as caught (survivor 93)
     - 19 (survivor 93)
   * - cluster, general
     - 26 of 30
     - 26
     - 25 (26 undecided)
     - 28 (26 proved; survivors 23, 31)
     - 28 (26 proved; survivors 29, 31)
   * - cluster, control
     - 14 of 20
     - 19
     - 19
     - 19 (survivor 105)
     - 19 (survivor 105)

The columns for eb40192 come from ``signoff run signoff/cluster.toml --only
lock,design,bench,coverage,mutants -j 4`` and ``signoff run
signoff/router.toml --only mutants -j 4``, the last column from the whole
sign-off run of the second release run (below). On the final vectors, simulated by hand on those runs' mutated
netlists, the trace catches the router's survivor 6 and the cluster's 23,
25 and 30, and no longer catches the cluster's 29 or the router's 1; the
router's 28 is caught by ``test=sweep`` instead. The router's 20 still
survives: the message of commit 42f8bfc counts it among the caught ones,
which a misread of the hand simulation's output gave, and the whole run
shows it as a survivor.

With mutant 26 undecided again, the cluster's general draw would count 27
of 30 on the final bench, one above the bar.

Timing
------

The twelve runs on the RTL took 191 us of simulated time with the first
slots, 6 us more than before (80 APB accesses in ``test=config``), and the
longer trace adds about 2 us more. In the sign-off's bench check at
eb40192, with two other sign-off runs and the flow on the machine, the runs
took 44 s together, over the 40 s that the sign-off asks for, and it notes
that this slows gatesim and mutants. In the whole sign-off runs at 42f8bfc
(``make signoff``, one level at a time, each with its checks in parallel)
the runs took 46.0 s at the router and 31.8 s at the cluster
(``rtl_simulation_s``), against 40.1 s and 37.6 s in the first release
run. The same twelve runs took 33 s one after another, with the first
slots, on a machine running one other build. The router's figure is over
the 40 s that the sign-off asks for; the check passes with a note.

Second release run
------------------

``make signoff`` ran first in a fresh clone of eb40192 with an empty
``build/``. It built both levels from RTL to GDS and was stopped in the
cluster's sign-off when the trace changed. The layouts it built are byte
for byte those of the first release run (``6_final.def`` of both levels
compared by checksum). The clone was then moved to 42f8bfc, which changes
no input of the flow, so ``make signoff`` found every layout step up to
date, ran the whole sign-off of both levels, the checks, the hand-off views
and the clock figures in 47 minutes, and ended ``make signoff: 0 of 5 parts failed``::

  SIGNOFF PASS router: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  checks: 10 passed, 0 failed
  flat-timing func ss setup: WNS 8.59 ps, TNS 0.00 ps, 0 unannotated nets, 0 partly annotated, clk spread 2.60 ps, PASS
  flat-timing func ff hold: WNS 8.24 ps, TNS 0.00 ps, 0 unannotated nets, 0 partly annotated, clk spread 10.21 ps, PASS
  flat-timing: 8 sessions, PASS
  clock-figures: tables in build/clock/clock_figures.rst, PASS

Slack (router +30.3 and +8.1 ps, cluster +24.7 and +12.6 ps), static IR
drop (0.158% and 0.994%), power (45.3 and 364.7 mW), cell counts and
coverage are those of the first release run, and ``record`` passed at both
levels against ``runs/signoff.csv``.

Then, in the same clone, ``signoff run --release`` on each level, one at a
time::

  SIGNOFF PASS router: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the cluster's release run the analysis again left mutant 26 undecided,
so its general draw counted 27 of 30 (survivors 26, 29 and 31), control 19
of 20 with one hang counted as caught; the router's counted 28 of 30 and 19
of 20, as in the whole run. The bench's runs took 38.4 s at the router and
40.6 s at the cluster in these runs.

Not done
--------

* Mutant 29 again survives. It needs a refused U-turn at r1c2 whose head
  still owes other outputs after its own port in a cycle whose search
  starts in block 3; no run aims at that cycle.
* The router's mutant 1 (a ``kept`` term of the request rule) is no longer
  caught: a lost cycle that only the trace can see, and the longer trace no
  longer reaches it.
* The router's mutant 20 (another ``kept`` term) survives, as it did
  before these changes.
* Every credit counter is still not read back: the new check reads one tag
  at every output of every router after a write to another tag.
* Mutants 26 and 31 rest on the argument above, not on a proof that
  finished.
* The bench's runs took 46.0 s in the router's whole sign-off run, over
  the 40 s that the sign-off asks for; no run was shortened to win it back.
