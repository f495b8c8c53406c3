Survivor tests, bench time and CI side by side
==============================================

Release 1.3's fresh mutant draws left eight survivors that change the
router's behaviour without any test failing, the bench's twelve runs took
over twice the 40 s that the sign-off advises, and CI ran its steps one
after another for 1,773 s against a 20-minute aim. This record covers the
commits from 2caecc2 to 720885e, which come before the release 1.4 ECO.

Tests for the eight survivors
-----------------------------

Each test checks what the specification says is seen at the pins and
registers, in an existing run, and most reach every router. The survivors
were then rebuilt into their own draws' benches (each draw's mutated
netlists, with this bench) and run by number.

.. list-table::
   :header-rows: 1

   * - survivor (seed, level, number)
     - behaviour
     - new test
     - caught by
   * - 402 cluster 2, 403 cluster 29, 404 cluster 27, 405 cluster 4,
       406 cluster 3
     - five single terms of the request rule for extra outputs
       (specification, *Requests in MA*, second case)
     - trace plan 7: every router takes all sixteen tags, each copied to
       every output but one
     - ``test=trace`` (plan 7) for all five
   * - 405 cluster 7
     - one bit of an input's pick pointer (*Pick in RD*)
     - round-robin order of the first picks at every chain's last router,
       after the enable
     - ``test=sweep`` and ``test=trace``
   * - 405 cluster 31
     - a counter's at-least-three flag
     - trace plan 8: a countdown of tag 1 at every router's mesh edge
       output
     - ``test=trace`` (plan 8)
   * - 406 router 11
     - a credit counter spent from its maximum of 128 (it gave 255)
     - every counter of every router spent from 128 by one flit with its
       credit return held, then read back as 127
     - ``test=directed``

A counter that steps from 128 to 255 is put right by its next update, so a
read after the drain still showed 128, and the first version of the
full-depth test did not catch mutant 11. The test now holds the credit
return of one extra flit per tag, so both counters must read 127.

Plan 7 is fitted to these mutants. Its tags were placed so that each of the
five surviving terms (for example r1c0, input S, tag 5, E matched, N extra)
is decisive, and its seed (2) is the first that does so with at least 90
decisive lose terms per router. It shows that the bench can reach those
terms, not how well it catches faults of the rule in general: most of the
rule's 12,800 terms are still never decisive. The fresh draw below was made
after the change and measures the bench as it now stands.

Every one of the 12 runs passes with no mutant on each rebuilt draw
bench, and the sign-off's bench check passes at both levels (``--only
lock,design,bench``).

Fresh draw, seed 407
--------------------

The draw was made with ``--only mutants --seed 407`` on fb6f7b9, after
the tests above, at both levels.

.. list-table::
   :header-rows: 1

   * - level
     - general draw
     - control draw
     - survivors
   * - router
     - 28 of 30 (2 more proved equivalent)
     - 19 of 20
     - 15, 17, 108
   * - cluster
     - 29 of 30
     - 19 of 20 (1 set aside by the sign-off's rule)
     - 23, 104

Cluster mutant 104 inverts ``route_hit`` in the refusal of a depth above
128 in router r1c2, so that router takes a ROUTE depth of 129 and refuses
any other write whose bits 23:16 read above 128. The bench tested that rule
in router 1 alone. The config run now writes a depth of 129 to every router
and a CREDIT word with bits 23:16 at 0xCD, and the rebuilt draw bench fails
the config run on mutant 104 (``write to ROUTE with depth 129 in router 6
(7008) was not refused``), commit 720885e.

The other four change nothing that the specification lets software see,
by the following arguments (none is proved):

* Router 15 takes the reset from one tag's head pointer. A queue takes no
  flit until a ROUTE write, and every accepted ROUTE write resets every
  queue's pointers before it answers.
* Router 17 and cluster 23 change the registered one-credit and two-credit
  flags in the cycle after a CREDIT write (the value's OR, and one bit of
  it). CREDIT writes are accepted only while the enable is 0, when no pick
  reads the flags, and in the next cycle both flags are made again from the
  counter. The rebuilt draw bench confirms that cluster 23 passes every
  run.
* Router 108 inverts the reset term of an input register's clock enable.
  The data register then loads on every cycle outside reset and keeps its
  value through reset, and its content is read only in a cycle after
  ``rx_valid``, when it has just been loaded.

The bench's run time
--------------------

An instrumented copy of the bench (not committed) counted each ``clk``
cycle once, in the order reset, APB access, drain, traffic, fixed wait.
Over the twelve runs, 89% of the 328,036 cycles are APB accesses (8,010 of
them, 26 ``clk`` cycles for a read to 45 for a ROUTE write at the 2.2 ns APB
clock, about 70 at 10 ns). The bench starts the next access as soon as the
last acknowledge has fallen, the waits already end on their condition, and
no configuration write repeats or writes a reset value, so there was little
to take out without taking out checks.

.. list-table:: Cycles per run, before and after (simulated, exact)
   :header-rows: 1

   * - run
     - ``clk`` cycles before
     - after
     - APB accesses
   * - workload (unchanged, it gives the power figure)
     - 8,710
     - 8,710
     - 101
   * - latency (now configured at 2.2 ns)
     - 6,040
     - 3,234
     - 70
   * - random, seeds 1 and 2
     - 3,916 and 8,411
     - the same
     - 110 and 263
   * - directed
     - 56,677
     - 56,677
     - 1,682
   * - sweep
     - 65,912
     - 65,912
     - 1,933
   * - config
     - 38,740
     - 38,740
     - 534
   * - reset_core, reset_apb, reset_both, reset_transfer
     - 15,405, 10,930, 10,010 and 12,600
     - the same
     - 201, 149, 132 and 169
   * - trace
     - 93,491
     - 93,491
     - 2,666
   * - total
     - 330,842
     - 328,036
     - 

These counts are of the bench before the survivor tests went in, which add
about 15 us to the trace run and 3.5 us to the directed run. Wall times of
single runs varied by about 15% with the machine's load from other runs,
so only the latency run's cut (about 0.5 to 0.8 s) shows in them. The
sign-off's bench check now reports 87 s (router) and 78 s (cluster) for the
twelve runs (``--only lock,design,bench`` on fb6f7b9), still about twice
the advised 40 s.

A run now stops at its first failure (``+max_errors=N`` lets it go on), so
a mutant that fails a run early no longer pays for the rest of it. Passing
runs are unchanged.

The one large cut left is the config run at the 2.2 ns APB clock, which
takes it from 38,740 to 15,759 cycles and still passes. It is not made,
because the config run is the only run at the 10 ns APB clock that checks
the transfer length of refused accesses (about 40 of them), and moving it
would drop that check. A faster APB clock still (1.4 ns) for the fabric
runs saved only about 15% and failed the directed run, so the fabric runs
stay at 2.2 ns.

CI side by side
---------------

``make ci`` now starts its steps together, each writing ``build/ci/STEP.log``.
Steps that share build targets run in order (the router flow through global
placement, its equivalence, the early sign-offs and the pin check), and a
step whose input failed is counted as failed without running. The cluster's
bench, coverage and mutants get 9 cores, the router's bench 1, the model
tests 1, and the layout chain 4.

.. list-table:: make ci from an empty build folder, on the bench before the survivor tests
   :header-rows: 1

   * - step
     - first grouping, s
     - final grouping, s
   * - ci-flow, equiv-router, early-router, check-pins, early-cluster
     - 74, 26, 710, 489, 141
     - 48, 14, 194, 224, 55
   * - model-test
     - 287
     - 178
   * - bench-router
     - 578
     - 487
   * - bench-cluster (bench, coverage, mutants)
     - 1,863
     - 1,307
   * - make ci
     - 1,865
     - 1,307

The cluster's mutant draw is the critical path (1,299 s, ending in a
serial proof phase). The machine carried a load of 15 to 23 from other
runs during the first measurement and 5 to 12 during the second, so part of
the gain is the quieter machine.

Not done
--------

* The bench's runs still take about twice the advised 40 s.
* Plan 7 was fitted to five known survivors, as said above.
* CI was measured on the bench before the survivor tests; it is measured
  again at the end of release 1.4 with the ECO steps added.
