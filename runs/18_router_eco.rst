Release 1.4: the first drop in ERRORS as a router ECO
=====================================================

Release 1.4 adds the tag field and the input of the first dropped flit to
each router's ERRORS register (interface specification, *Router
registers*). The change is made as a functional ECO on the routed release
1.3 router, while the frozen design (RTL, bench, flow scripts and settings)
stays as it is and still rebuilds its databases byte for byte. The RTL
patch and the test patch are in ``eco/``, the stage is
``flow/router/eco.tcl``, and ``flow/eco.mk`` and ``flow/eco_cluster.mk``
drive it and the sign-off of both levels of the ECO revision.

Plan
----

The patched RTL was synthesized with the frozen script, libraries,
constraints and register policy: 22,737 cells against 22,683, and 2,638
registers against 2,630. Sixteen registers change their next state: the
new ``u_config.first_tag_q[4:0]`` and ``u_config.first_input_q[2:0]``, and
``u_config.read_data_q[15:8]``, which the ERRORS read now feeds.

Their full fan-in cones, taken back to register outputs as first planned,
hold 539 gates and reach 249 registers. They rebuild the whole drop
detection of the five inputs, and the first run that brought them in added
905 cells (358 of them repair buffers), left 3,906 route markers and missed
setup by 154 ps. The stage now stops each cone at a net of the routed
database that carries the same function or its complement. Random
simulation of both netlists proposes the nets, and the solver proves each
cut as a combinational identity over the register states (176 proposals
were refused, most of them nearly constant decodes). An earlier cut by
simulation alone matched a nearly constant net of another function, which
the sign-off's equivalence check caught on ``read_data_q[12:8]``.

.. list-table:: The ECO's cells, from the cone script's report
   :header-rows: 1

   * - item
     - count
   * - cone gates brought in
     - 104 (OA332x1 22, INVx1 13, NAND2x1 12, AO221x1 10, AND2x2 8, AND5x1 7
       and 28 others)
   * - inverters on complement leaves
     - 8
   * - new scan flops (SDFHx1, swapped from the netlist's DFFHQNx1 under
       their own names)
     - 8
   * - cells that fed only the old ``read_data_q[15:8]`` and are removed
     - 50 (3 tie cells, 45 gates, 2 repair buffers)
   * - bound on cells added, in ``signoff/router_eco.toml``
     - 160 (120 plus one repair buffer for every three new cells)

The new flops hang on ``clknet_leaf_35_clk``, the ungated leaf that clocks
``tag_drop_q`` and ``full_drop_q`` (driven by ``clkbuf_leaf_35_clk``, a
BUFx12f reached from ``clk`` through buffers alone; 11 sinks before, 19
after). Each goes in front of an existing flop of the nearer chain, never
at a chain's start or end, so chain 0 grows from 1,315 to 1,316 flops
(``first_input_q[1]``) and chain 1 from 1,315 to 1,322. The tolerance on the
clock arrival at any port register, before against after, is 2 ps at SS
and at FF.

.. image:: router_eco.png
   :alt: The ECO router, its 121 new cells in red, the queue SRAMs in green

The picture is drawn from the ECO's ``6_final.def`` by
``flow/scripts/eco_picture.py``. The new cells sit in and around the
configuration unit, west of the centre, and a few lie elsewhere, two of
them at the east edge.

What the stage does
-------------------

``flow/router/eco.tcl`` reads the frozen ``6_final.odb`` and the cone
list, removes the fillers, creates the cone's gates (named ``eco_N``) and
the new flops, moves the changed registers' D pins to the new cones, and
removes the cells left without load, back from the old D nets. The start
cells are LOCKED around detailed placement and repair and get their status
back afterwards. The new flops are stitched in, the cells are placed,
setup and hold are repaired with the frozen flow's 5 ps margins on
placement estimates, the wires of every net whose pins changed are
destroyed, and global and detailed routing run incrementally. A second
repair on extracted wires and a second incremental route follow. Fill and
supplies come from the frozen ``flow/common/final.tcl``, and the views (LEF,
Liberty at SS, TT and FF each in its own session, netlist, SPEF, SDC of
both modes) from the frozen view scripts. ``make eco-clock-router`` then
compares the clock arrival at every port register with the start
database's.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells added / removed
     - result
   * - 1
     - full cones (539 gates)
     - 905 / 50
     - 3,906 route markers, setup -154 ps
   * - 2
     - cones cut where random simulation alone found an equal net
     - 73 / 3
     - the sign-off's ``equiv`` fails on ``read_data_q[12:8]``, a nearly
       constant decode matched a net of another function
   * - 3b
     - every cut proved by the solver
     - 176 / 50
     - sign-off setup +10.5 ps, 12 pins over the 320 ps slew limit
   * - 4
     - buffer taps on leaves under 100 ps of slack
     - 208 / 50
     - setup -29 ps in the router's own report
   * - 5
     - taps only for complement leaves, a slew repair after the route
     - 121 / 50
     - the layout of this record (below)
   * - held wiring, all nets
     - every start net made a special net in a scratch session, the
       changed nets routed and spliced back
     - 
     - new nets detoured up to five times their span, setup -149 ps in the
       router's own report
   * - held wiring, clock and critical nets
     - the 387 clock nets and the 12,137 start nets under 60 ps of slack
       or over 80 ps of slew held
     - 136 / 50
     - sign-off setup -106.1 ps in the new logic, 18 slew pins, 2 shorts
       and 4 spacing markers, clock arrival 8.87 ps at SS

Holding wiring kept the clock nets (one rewired, against 45 in run 5) but
left the new nets too few free tracks through ``u_config``, so it was not
taken into the stage. A threshold swap on run 5's routed database (same
footprints, no wire change) found only 4 cells to swap and took the
router's own worst slack from -77.3 to -63.8 ps, so it was not taken
either. Run 5 is the ECO revision of this release, made by the stage as
committed (388b85d).

Results
-------

.. list-table:: Router, release 1.3 sign-off against the ECO's whole sign-off run (run 5, on 0512b5a)
   :header-rows: 1

   * - figure
     - release 1.3
     - ECO
   * - setup, func, SS
     - +13.1 ps
     - **-49.1 ps** (6 endpoints, TNS -129 ps)
   * - hold, func, FF
     - +7.7 ps
     - +8.2 ps
   * - hold, func, SS
     - +25.8 ps
     - +22.5 ps
   * - setup, shift, SS
     - +4,633.1 ps
     - +4,631.8 ps
   * - ``scan_out[0]``, ``[1]`` setup in shift at SS
     - +4,824.0 and +4,779.3 ps
     - +4,825.0 and +4,782.9 ps
   * - ``scan_out[0]``, ``[1]`` hold in shift at SS
     - +89.4 and +106.5 ps
     - +88.4 and +102.4 ps
   * - worst slew
     - within 320 ps
     - **452 ps** at ``rebuffer13484/A`` (one pin)
   * - power, sustained workload
     - 20.63 mW
     - 20.65 mW
   * - static IR drop
     - 0.185%
     - 0.185%
   * - cells added, removed, moved, resized
     - 
     - 121, 50, 0, 0 (goals 160, 50, 0)
   * - nets rerouted (sign-off's count)
     - 
     - 1,533 (299 with changed pins)
   * - registers, scan chains 0 and 1
     - 2,630, 1,315 and 1,315
     - 2,638, 1,316 and 1,322

The ``scan_out`` rows come from a timing session of our own in shift mode
on the views' SPEF, one corner loaded; the other rows are the sign-off's.

The failing paths run from ``u_config.request_write_q`` and
``request_address_q`` to ``read_data_q[6]``, ``[7]``, ``[4]``, ``[3]`` and
``[0]``. They pass no new cell: the detailed router laid their nets longer
around the new logic, which sits in the same rows (for example the net of
``_33765_``, an OR4x2 with one load, now carries 24.4 fF). The slew pin is
on a start net (``_12100_``) that kept its two pins and was routed anew.
The same cones gave setup of +10.5 ps in run 3b and -49.1 ps in run 5,
which shows how far the result rests on which old nets the router moves.

Clock arrival at the 522 port registers moved by up to 7.45 ps at SS and
4.61 ps at FF (``u_config.depth_error_q``, 193.88 to 201.34 ps at SS), and
88 registers are over the 2 ps tolerance, all later than before (70 in
``u_config``, 15 in ``u_alloc``). ``depth_error_q`` is on the leaf that now
clocks 19 flops instead of 11, and the router rewired 45 of the 297 clock
nets, the root among them. The tolerance is not met.

The equivalence check of the sign-off proves the final netlist against the
patched synthesis, and ``rtl`` and ``frozen`` pass (ports, pins, pin order,
outline, placement and clock tree, with the added and removed cells
excepted by name). The ECO's abstract equals ``flow/router/zrtr_router.lef``
byte for byte.

At the top
----------

``signoff/cluster_eco.toml`` signs off the cluster's release 1.3 database
(``6_final.def``, sha256 26fe2421, the same file as release 1.3's) with the
ECO router's views in all eight places and its GDS merged with the ECO
router's. Its whole run (on 0512b5a, with the run 5 router) passed 28
checks, DRC and LVS among them (29 of 30 and 19 of 20 mutants, coverage
100% of lines and 99% of branches, both abstracts equal to the committed
ones) and failed three:

* ``slack``: the routers' minimum period from the ECO router's Liberty,
  -77.3 ps, which is the router's own setup miss. The top's own paths
  hold +32.8 ps of setup at SS and +11.8 ps of hold at FF (release 1.3:
  +32.7 and +11.8 ps).
* ``levels`` and ``record``: no run of the ECO router had yet judged its
  GDS, and ``runs/signoff.csv`` had no row for the ECO configurations.
  After the ECO router's own whole run, a run of ``levels``, ``power``,
  ``ir``, ``slack``, ``goals`` and ``record`` with ``--record`` gave the
  same slack miss, counted each router at its run's 20.65 mW, and wrote the
  four figures it measures to ``runs/signoff.csv``. ``levels`` now fails
  because that router run failed, and ``goals`` could not judge the bench
  figures, which only the whole run measures (they passed there).

.. list-table:: Cluster power and static IR drop, with each router at its own run's power
   :header-rows: 1

   * - figure
     - release 1.3 sign-off
     - ECO revision
   * - power, sustained workload
     - 167.25 mW
     - 167.41 mW
   * - static IR drop, VDD and VSS
     - 0.453% and 0.427%
     - 0.454% and 0.428%

Both power figures come from the same workload run, which the release 1.4
bench leaves as it was, and the router's goes from 20.63 to 20.65 mW.

.. list-table:: Project checks on the ECO revision (run 5), on netlists and DEF written from the ECO's final database
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift``
     - PASS: chain 0 has 1,316 flops and chain 1 has 1,322, as the plan
       gives (1,315 each before); the top's chains 16 and 17 keep 355 and 74
   * - ``equiv-router``, ``equiv-cluster``
     - PASS (the ECO netlist against the patched RTL; the cluster with the
       ECO router's Liberty)
   * - ``xprop``, ``reset-state``, ``slvt-share``, ``port-latency``,
       ``latency``, ``sram-duty``
     - PASS
   * - ``flat-timing``
     - FAIL in func setup at SS, -77.34 ps (TNS -3,293.7 ps) inside every
       router; the other seven sessions pass (hold +8.12 ps at FF)

These checks ran one by one with the ECO's database given by hand
(``make -o``), with the variables that ``make checks-eco`` passes, since
``checks-eco`` itself would first remake the ECO stages. The run 5 database
was then built again from the committed stage in another clone
(``make final-eco-router views-eco-router`` on 0512b5a) and gave the same
``6_final.def`` (sha256 15587349) and an abstract equal to the committed
one.


Hand-off
--------

``make handoff`` gives the ECO revision's views: the ECO router's, and the
cluster's views written from its release 1.3 database with the ECO router's
abstract and timing views. Run on 36fd3bb (with the ECO's database given by
hand, as for the checks), every read-back passed: the router at SS, TT and
FF and its GDS, and the cluster at SS, TT and FF and its GDS (668,810
instances linked, every net annotated, both SDC files matched). The first
run failed the router's read-back at TT, because the ECO's constraints had
been written in a session with both corners' libraries, which names the
slow library in every driving cell; they are now written with the slow
libraries alone, as the frozen hand-off's are.

CI
--

CI runs the patched copy's design and bench checks at both levels
(``bench-router-eco``, ``bench-cluster-eco``) beside its other steps.
``.ci/run`` on a clean clone of a997433, with an empty build folder, passed all
10 steps in 972 s; the ECO's bench steps took 322 s (router) and 301 s
(cluster), and the cluster's bench, coverage and mutants, the longest step,
972 s.

Not done
--------

* The router ECO misses setup by 49.1 ps and the slew limit at one pin,
  and the clock arrival at 88 port registers moves more than the 2 ps
  tolerance, so neither level of the ECO revision is signed off. The items
  stand in ``signoff/pending``.
* The ECO router's whole sign-off run (on 0512b5a) passed 28 checks and
  failed ``slack`` and ``electrical`` as above. Its mutant draw caught 29 of
  30 and 20 of 20; survivor 21 (``!contended_match`` stuck at 1 in the
  request rule for extra outputs, router logic that the ECO does not
  touch) has no test yet, and no survivor lies in the new logic.
* A whole ``make signoff`` from a clean checkout, with both revisions, was
  not run in this release. The sign-off runs of the ECO revision ran on
  the release 1.3 build and the ECO database built from this commit's
  stage, and the release 1.3 revision's layout, timing and deck groups
  were not run again (its layouts and constraints are unchanged).
* ``runs/signoff.csv`` has the ECO router's figures from its whole run, but
  only four of the ECO cluster's (setup, hold, period, power), from the
  partial run above.
* ``duplicates`` lists the ECO's synthesis rule against the frozen one
  (kept apart so the frozen rule stays as it is) and a repeated block in
  ``flow/common/clock_arrival.tcl``.
