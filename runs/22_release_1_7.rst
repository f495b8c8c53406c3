Release 1.7: the armed cycle
============================

Release 1.7 mends design review H1 in every router and lays out both levels
again. In release 1.6 the bound grants that the match could not keep were
held for three cycles and then moved on together, unmatched. Where the
grants of two inputs never fit one cover together, they met again at every
turn, and a pair that some cover gives was never matched: with N {core},
S {E, core}, E {N}, W {N} and core {N, S, E, W}, backlogged, core's tag for
N was never sent from one enable phase in seven, and with N {E, core},
S {W}, E {N, E}, W {N, S, W, core} and core {N, S, W} two tags were never
sent from any phase.

The fix
-------

The cycle after three held cycles is now armed. Only the accepted grant of
the first input from a priority pointer that holds one can bind, it moves
its pointers whether or not a cover keeps it, and the other requested
grants keep theirs until their own input's turn (specification, *Match*).
We tried three other rules in the reference model before this one, each
on the H1 patterns, patterns A to C, the three cases of release 1.6, the
withheld-request pattern at r0c0 and 400 random patterns:

.. list-table::
   :header-rows: 1

   * - rule
     - result
   * - one grant a cycle from the priority pointer, moving only once bound
     - H1 mended, but pattern A stops core's tag for N for good (every
       cycle of its rhythm has exactly one cover, and none gives core N)
       and the withheld pattern at r0c0 falls to 0.83 on mesh_w0, because
       one bind a cycle no longer makes two sharers of an output alternate
   * - release 1.6 plus a forced match in the armed cycle (the picked pair
       matched beside a wavefront when no cover keeps it)
     - every tag of every pattern leaves, but 128 of the 143 random
       patterns with a pair outside every cover lose throughput on a
       contended output (down to 0.58), against the specification's rule
       that throughput comes first
   * - as the row above, with the held grants of other inputs kept
     - longest covered wait 45 cycles, every tag leaves, the same loss of
       throughput
   * - the armed cycle as built (held grants kept, no forced match)
     - every covered tag leaves within 45 cycles over 1,600 patterns,
       1.0 wherever the throughput conditions hold, pairs outside every
       cover wait by design

Keeping the other held grants in the armed cycle is what bounds the wait:
a held grant stays accepted until its input is picked, and the priority
pointer moves towards an input that keeps a grant.

Checks
------

The bench's ``contention_held_pairs`` (``test=directed``) sets up the first
H1 pattern at r0c0 with the queues filled while the cluster is disabled::

  release 1.6  tag 5 of r0c0 went 116 cycles without a flit on mesh_n0, expected at most 24
  release 1.7  tag 5: 63 flits, longest gap 18 cycles (the reference model: 63 and 18)

The model's H1 test, with the set of sent tags now taken from the flits
(it had compared against the loop's last tag), passes and fails under
release 1.6 as a strict expected failure. The trace vectors were
regenerated (trace5 to trace7 re-seeded by their own rules to 33, 1 and
49) and the bench's trace run follows them cycle for cycle, with 185 to
1,126 armed cycles in the six plans that have contention.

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
     - a first armed cycle with a forced match, synthesis at the default
       effort (synthesis only)
     - router synthesized to 4,324 um2, 55.7% of the core (58.2% with scan
       flops), outside both utilization checks
   * - 2
     - synthesis at ``-effort max``, the search from the start offset on
       the start block only
     - 4,189 um2; router +4.53 ps setup, +5.48 ps hold
   * - 3
     - the armed cycle as built
     - router -4.02 ps (a tag's ``owed_q`` to the match's ``extra_q``,
       launched 32 ps after the capture behind the tag's clock gate); the
       repair stage reached -3.69 ps
   * - 4
     - owed outputs on the ungated clock
     - router +6.08 ps, +7.74 ps; sign-off electrical failed on a scan
       enable buffer whose loads saw 0.42 ns of slew (limit 0.32 ns)
   * - 5
     - design repair of the scan enable tree at global route, with the
       functional case on ``scan_en`` lifted
     - router +5.69 ps, +8.45 ps; flat setup -5.96 ps (``mesh_s3_rx_valid``
       into r1c3's S input clock gate) and -5.15 ps (``mesh_n3`` into r0c3)
   * - 6
     - the routed repair aims the N and S ports 15 ps inside their budgets
     - flat timing passes (+0.06 ps); the same buffer at 0.344 ns in
       sign-off. A routed repair with the case lifted, tried on this
       layout, timed ``scan_en`` as a functional input (-530 ps), and its
       round was undone
   * - 7
     - 20% slew margin on the scan enable repair
     - electrical passes; router +5.41 ps, +8.49 ps; flat setup -17.3 ps
       (``mesh_n3_tx_credit_tag`` into r0c3)
   * - 8
     - the routed repair aims the N and S ports 40 ps in
     - router +5.24 ps, +8.49 ps; cluster +13.75 ps, +11.24 ps; flat timing
       passes in all eight sessions (func SS setup +5.24 ps, the N and S
       groups at +22.98 ps and above)

Run 8 is the release. Its router synthesizes to 4,206 um2 and 22,270 cells,
54.2% of the core (56.7% with the scan flops at their own size), inside both
utilization checks.

Sign-off
--------

``signoff run --record`` on each level at commit dc216fa, on run 8's
layouts, then ``make checks``, ``make clock-figures`` and ``make handoff``::

  SIGNOFF PASS router: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, faults, record
  router  setup +12.2 ps, hold +8.1 ps, 22,270 cells, 20.92 mW, IR 0.14% / 0.20%, mutants 30/30 (+1 equivalent), 20/20
  cluster setup +42.0 ps, hold +10.0 ps, 169.5 mW, IR 0.46% / 0.43%, mutants 29/30 (+2 equivalent), 20/20
  flat-timing func ss setup: WNS 5.24 ps; func ff hold: WNS 8.49 ps; 8 sessions, PASS
  checks: 12 passed, 0 failed
  clock-figures: PASS; every hand-off read-back: PASS

The first cluster run of these layouts failed only ``rebuilt``, because the
cluster's abstract had not been built (the runs were started by hand, not
through ``make signoff-cluster``); it passed after ``make views-cluster``,
byte for byte. The cluster's survivor holds bit 2 of tag 0's region base at
r1c3 at 0; tag 0 is the first tag the region walk lays out, so its base is
always 0 and the mutant is equivalent by argument, not by proof. CI in a
clean clone of dc216fa passed its 9 steps in 1,946 s beside the cluster's
sign-off.

Not run: ``make signoff`` from a clean clone of the release commit, further
DRC window draws (36 of the router's 100 windows and 181 of the cluster's
903 were checked), and a bench check for the cluster's survivor.
