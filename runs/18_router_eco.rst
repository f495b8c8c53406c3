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
   * - buffers that keep the new loads off start nets under 100 ps of
       setup slack, one beside each such net's driver
     - 23 (from the start database's slacks, before any change)
   * - cells that fed only the old ``read_data_q[15:8]`` and are removed
     - 50 (3 tie cells, 45 gates, 2 repair buffers)
   * - bound on cells added, in ``signoff/router_eco.toml``
     - 160 (120 plus one repair buffer for every three new cells, set
       before the first run)

The new flops hang on the leaves of the ungated branch that clocks
``tag_drop_q`` and ``full_drop_q``. That branch net (``clknet_leaf_14_clk``)
drives five leaf buffers (BUFx12f, reached from ``clk`` through buffers
alone) and three clock gates. The stage takes the drop flags' own leaf,
``clknet_leaf_35_clk`` (11 sinks), and the sibling leaves whose sinks lie
within 20 um of it, ``clknet_leaf_34_clk``, ``_33_`` and ``_32_`` (8.3,
8.8 and 18.0 um away), and gives each two new flops. Each new flop goes in
front of an existing flop of the nearer chain, never at a chain's start or
end, so chain 0 grows from 1,315 to 1,317 flops (``first_input_q[2]`` and
``first_tag_q[0]``) and chain 1 from 1,315 to 1,321. The tolerance on the
clock arrival at any port register, before against after, is 2 ps at SS
and at FF.

.. image:: router_eco.png
   :alt: The ECO router, its 329 new cells in red, the queue SRAMs in green

The picture is drawn from the ECO's ``6_final.def`` (run 12) by
``flow/scripts/eco_picture.py``. The cone's cells sit in and around the
configuration unit, west of the centre, and most of the repair buffers
lie on the tag and drop nets that cross the centre from the other inputs.

What the stage does
-------------------

``flow/router/eco.tcl`` reads the frozen ``6_final.odb`` and the cone
list, removes the fillers, creates the cone's gates (named ``eco_N``) and
the new flops, moves the changed registers' D pins to the new cones, and
removes the cells left without load, back from the old D nets. A start net
that feeds the new logic with less than 100 ps of setup slack gets one
buffer beside its driver, which carries all of its new loads. The start
cells are LOCKED around detailed placement and repair and get their status
back afterwards. The new flops are stitched in, the cells are placed,
setup and hold are repaired with the frozen flow's 5 ps margins on
placement estimates, and the wires of every net whose pins changed are
destroyed. Setup is repaired once more on the incremental global routes,
and only then does the detailed route run. Up to three rounds on
extracted wires follow, each a repair and an incremental route, while an
end fails setup or hold or a pin its slew limit.

Each detailed route is called again, from the wires it leaves, while
markers remain, and each call has a time limit of 15 minutes. The repairs
take out no buffers and keep 10% of each slew limit in hand. Fill and
supplies come from the frozen ``flow/common/final.tcl``, and the views
(LEF, Liberty at SS, TT and FF each in its own session, netlist, SPEF, SDC
of both modes) from the frozen view scripts. ``make eco-clock-router``
then compares the clock arrival at every port register with the start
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
     - sign-off setup -49.1 ps on old read-data paths, one slew pin at
       452 ps, clock arrival 7.45 ps at SS (the revision that v1.4 was
       first tagged with)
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
   * - 6
     - new flops on four leaves, buffers on the start nets under 100 ps,
       laypnr's price of area against period raised, repair rounds on
       extracted wires
     - 158 / 50
     - setup +6.4 ps in the router's own report and clock arrival within
       1.7 ps, but every route call stopped after four or five iterations
       with over 600 markers, and a net named like its buffer broke the
       netlist's read
   * - 7
     - one free site beside each new cell, the route called again while
       markers remain
     - 
     - one call spent 45 minutes on four markers at the south-east corner
       of input 0's SRAM; stopped
   * - 8
     - new cells kept 3 um away from every SRAM
     - 
     - the markers stayed at the same two SRAM corners, so the nets and not
       the cells crowd them; setup -143 ps routed, 66 buffers in one
       repair; stopped
   * - 9
     - the nets at the markers lose their wires between route calls of 30
       iterations
     - 
     - 147 markers and setup -171 ps after the second route; stopped
   * - 10
     - route calls with a time limit of 15 minutes (three variants)
     - 
     - none had passed its second route after 50 minutes; stopped
   * - 11
     - a repair on the global routes ahead of the detailed route
     - 253 / 50
     - every route clean within two calls, sign-off setup +12.7 ps and hold
       +6.1 ps, one slew pin at 326.9 ps, clock arrival 3.55 ps at FF
   * - 12
     - 10% of each slew limit kept in hand, no further round once no end
       fails
     - 329 / 50
     - the ECO revision of this record (below)

Holding wiring kept the clock nets (one rewired, against 45 in run 5) but
left the new nets too few free tracks through ``u_config``, so it was not
taken into the stage. A threshold swap on run 5's routed database (same
footprints, no wire change) found only 4 cells to swap and took the
router's own worst slack from -77.3 to -63.8 ps, so it was not taken
either.

Run 5 missed setup because the new loads sat on start nets of the read
path. An OR3x1 of the request decode (``_32787_``, 42 ps of slack before)
took five new loads and drove 17.2 fF instead of 2.4 fF, and its output
slew of 216 ps cost the read data's old paths 90 ps. The request address
flops' own nets took three new loads each. A buffer beside each driver
under 100 ps of slack now carries the new loads instead. Run 5's clock
arrival moved for two reasons: the drop flags' leaf took eight more flops
(+2.5 ps at its buffer), and the trunk net of ``clkbuf_2_0__f_clk`` above it was
rerouted 3 fF longer (+4.4 ps below it). With two new flops on each of
four leaves, run 6 came within 1.7 ps.

The new cones' paths then read 100 to 200 ps slower on routed wires than
on placement estimates. Their tag and drop nets come from all five inputs
and cross the die under input 0's SRAM, and the detailed route goes round
its two south corners, where runs 6 to 10 spent up to 45 minutes a call on
the last markers. Repairing on the global routes, which see that detour,
before the first detailed route settled both: run 11 routed clean in two
calls. The price is buffers. Run 12 adds 186 of them (76 after the global
route, 102 in the first round on extracted wires), so it adds 329 cells
against the plan's bound of 160, and the ECO's goal on cells added fails.
The bound was not raised after the runs. Run 12 is the ECO revision of
this release, made by the stage as committed.

Results
-------

.. list-table:: Router, release 1.3 sign-off against the ECO's whole sign-off run (run 12, on 4ec0643)
   :header-rows: 1

   * - figure
     - release 1.3
     - ECO
   * - setup, func, SS
     - +13.1 ps
     - +13.8 ps (``core_rx_data[21]`` to an ingress register)
   * - hold, func, FF
     - +7.7 ps
     - +8.1 ps
   * - hold, func, SS
     - +25.8 ps
     - +25.7 ps
   * - setup, shift, SS
     - +4,633.1 ps
     - +4,633.8 ps
   * - ``scan_out[0]``, ``[1]`` setup in shift at SS
     - +4,824.0 and +4,779.3 ps
     - +4,824.9 and +4,780.0 ps
   * - ``scan_out[0]``, ``[1]`` hold in shift at SS
     - +89.4 and +106.5 ps
     - +88.5 and +105.7 ps
   * - worst slew at SS
     - within 320 ps
     - 306.5 ps at ``eco_load_slew14133/A``
   * - power, sustained workload
     - 20.63 mW
     - 20.65 mW
   * - static IR drop, VDD and VSS
     - 0.185% and 0.173%
     - 0.185% and 0.173%
   * - cells added, removed, moved, resized
     - 
     - **329**, 50, 0, 0 (goals 160, 50, 0)
   * - nets rerouted (sign-off's count)
     - 
     - 2,192 (904 with changed pins)
   * - registers, scan chains 0 and 1
     - 2,630, 1,315 and 1,315
     - 2,638, 1,317 and 1,321

The ``scan_out`` rows come from a timing session of our own in shift mode
on the views' SPEF, one corner loaded; the other rows are the sign-off's.

The whole run passed 27 checks, among them DRC and LVS (no short, no
open), equivalence with the patched synthesis, ``rtl``, ``frozen`` (ports,
pins, pin order, outline, placement and clock tree, with the added flops
and removed cells excepted by name), the bench, gate simulation, coverage,
power, IR drop and the mutants (29 of 30 and 20 of 20; survivor 21 is the
one of the run record *Survivor 21 of the ECO draw: extras that repeat the
match*). It failed ``goals`` on cells added, 329 against 160, and
``slack`` and ``electrical`` only because ``signoff/pending`` still held
their rows from run 5, under which nothing failed any more. The ECO's
abstract equals ``flow/router/zrtr_router.lef`` byte for byte.

Clock arrival at the 522 port registers moved by up to 2.58 ps at SS and
1.25 ps at FF (``u_config.response_error_q``, 182.01 to 184.59 ps at SS),
and 11 registers are over the 2 ps tolerance at SS, all later than before
(run 5: 7.45 ps, 88 registers). The tolerance is still not met.

At the top
----------

``signoff/cluster_eco.toml`` signs off the cluster's release 1.3 database
(``6_final.def``, sha256 26fe2421, the same file as release 1.3's) with the
ECO router's views in all eight places and its GDS merged with the ECO
router's. Its whole run with ``--record`` (on 4ec0643, with the run 12
router) passed 29 checks, DRC, LVS, slack, electrical, IR drop, gate simulation and goals among them (29 of 30 mutants with 3 more proved equivalent, 19 of 20 in control logic, coverage 100% of lines and 99% of branches, both abstracts equal to the committed ones). The routers' minimum period from the ECO router's Liberty is met. Its verdict is SIGNOFF OPEN: levels stays open because the ECO router's own run failed its goal on cells added, and it wrote all 19 of the cluster's figures to runs/signoff.csv.

.. list-table:: Cluster, release 1.3 sign-off against the ECO revision's whole run
   :header-rows: 1

   * - figure
     - release 1.3 sign-off
     - ECO revision
   * - setup at SS, hold at FF (router views)
     - +32.7 ps, +11.8 ps
     - +32.9 ps, +11.8 ps
   * - power, sustained workload
     - 167.25 mW
     - 167.42 mW
   * - static IR drop, VDD and VSS
     - 0.453% and 0.427%
     - 0.454% and 0.428%

Both power figures come from the same workload run, which the release 1.4
bench leaves as it was, and the router's goes from 20.63 to 20.65 mW.

.. list-table:: Project checks on the ECO revision (run 12), ``make checks-eco`` on netlists and DEF written from the ECO's final database
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift``
     - PASS: chain 0 has 1,317 flops and chain 1 has 1,321, as the stage
       placed them (1,315 each before); the top's chains 16 and 17 keep 355
       and 74
   * - ``equiv-router``, ``equiv-cluster``
     - PASS (the ECO netlist against the patched RTL; the cluster with the
       ECO router's Liberty)
   * - ``xprop``, ``reset-state``, ``slvt-share``, ``port-latency``,
       ``latency``, ``sram-duty``, ``match-extras``
     - PASS
   * - ``flat-timing``
     - FAIL in func setup at SS, -0.59 ps at one endpoint (``u_router_r0c1``
       crossbar output ``data_q[21]`` to ``mesh_n1_tx_data[21]``; release
       1.3 had +4.68 ps on that path and +1.96 ps at its worst, in
       ``u_router_r0c2``); the other seven sessions pass (hold +8.37 ps at
       FF)

Inside the router this output path is 1.26 ps later than in release 1.3
(0.24 ps of it in the clock), because the route laid the inverter's net
before the port buffer 0.13 fF longer. The rest of the loss shows only in
the flat session and was not traced. The run 12 database was built by the
stage as committed in a clone with release 1.3's build, and ``make
checks-eco`` ran on it without remaking any ECO stage.

Hand-off
--------

``make handoff`` gives the ECO revision's views: the ECO router's, and the
cluster's views written from its release 1.3 database with the ECO router's
abstract and timing views. Run on the run 12 database (stage of 4ec0643),
every read-back passed: the router at SS, TT and FF and its GDS (117,446
instances linked), and the cluster at SS, TT and FF and its GDS (668,810
instances linked, every net annotated, both SDC files matched). On run 5
the first run failed the router's read-back at TT, because the ECO's constraints had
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
972 s. At the end of the release, ``.ci/run`` on a clean clone of 4c573dd
with an empty home and build folder passed all 10 steps in 1,144 s, just
under the 20-minute aim, on a machine that had just finished the ECO's
sign-off runs; the cluster's bench, coverage and mutants were again the
longest step.

Not done
--------

* The ECO adds 329 cells against the 160 that the plan allowed, so the ECO
  router's goal on cells added fails, and the router's sign-off stays open
  on it. The clock arrival at 11 port registers moves by up to 2.58 ps, over
  the 2 ps tolerance, and flat timing misses setup by 0.59 ps at one router
  output. Neither level of the ECO revision is signed off. The items stand
  in ``signoff/pending``.
* A whole ``make signoff`` from a clean checkout, with both revisions, was
  not run in this release. The sign-off runs of the ECO revision ran on
  the release 1.3 build and the ECO database built by this commit's stage,
  and the release 1.3 revision's layout, timing and deck groups were not
  run again (its layouts and constraints are unchanged).
* The ECO stage takes 49 minutes on 4 threads, most of it in detailed route
  calls near input 0's SRAM, and runs 6 to 10 were stopped when their route
  did not converge. How far the result rests on the router's choices shows
  in run 11 against run 12, which differ only in the slew margin and the
  end of the rounds and added 253 and 329 cells.
* ``duplicates`` lists the ECO's synthesis rule against the frozen one
  (kept apart so the frozen rule stays as it is) and a repeated block in
  ``flow/common/clock_arrival.tcl``.
