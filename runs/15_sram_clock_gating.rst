Queue SRAM clock gating
=======================

Cause
-----

Release 1.1 was signed off at 45.3 mW per router in the sustained
workload. Run record *Router power by group* read that figure by group and
concluded that no RTL change for power was worth making, because the clock
network of all registers was under 2 mW. It missed the clocks of the queue
SRAMs. The SRAM view charges 1.345 pJ on every rising and every falling edge
of ``wclk`` and of ``rclk``, whatever ``wen_in`` and ``ren_in`` are, and both
pins ran on the free clock. Each SRAM therefore drew 5.38 mW of internal
power whether its ports were busy or idle, 26.9 mW of the router's 45.3 mW,
while the workload clocks whole inputs that receive nothing. The earlier
record stays as it was; this one corrects it.

Release 1.2 gates both clocks of every queue SRAM with the port's own enable
(specification, Queues and Clocks, modes and test). This record covers
commits 343758d to e8a04a5. The bench is unchanged from release 1.1.

The change
----------

``zrtr_queue_ram`` takes ``wclk`` and ``rclk`` from two ``zrtr_icg`` gates
whose enables are the write enable (a push into one of the input's queues)
and the read enable (the tag pick chose a tag). The test enable is
``scan_en``, as for every other gate. The enables still drive the SRAM's
own enable pins.

At placement with ideal clocks the read enable met the gate's 86 ps setup
with 344 ps to spare, so the exact enable was kept. The first clock tree
showed what the review also found (G1 in the design review): an ``ICGx1``
driving the 25 fF clock pin gave 204 ps of delay and a 383 ps edge, and the
SRAM was clocked at 382 ps against 92 to 206 ps for the registers. The
floorplan now sizes the ten gates to ``ICGx8DC`` and fixes them beside the
SRAM clock pins, one row apart. The tree hangs each SRAM's pair of gates on
the net that feeds the nearest ungated register leaf, where release 1.1 hung
an SRAM leaf buffer. After global route the SRAM clock pins arrived at 207
to 225 ps (216 to 227 ps at release 1.1), and the gate enables held at
least 160 ps of setup slack. On the release 1.2 layout the pins arrive at
203 to 220 ps and the enables keep at least 173 ps.

The router's outline and pins stayed those of release 1.1. The outline is a
fixed figure in the settings, the pins come from ``flow/router/pins.tcl``
(written from the release 1.1 layout by ``flow/scripts/pin_placement.py``),
and the abstract is committed and compared by the sign-off's ``rebuilt``
check. Every build in this record gave the committed abstract byte for
byte.

Closing the rebuilt layouts
---------------------------

Three reports of the rebuilt layouts asked for further changes, each
outside the SRAM clocks.

.. list-table::
   :header-rows: 1

   * - report
     - cause
     - fix
   * - cluster final timing: ``scan_out[6]`` 76 ps short
     - the scan stitch ended a router chain on the local reset stage,
       whose output net also feeds the reset tree, so the router's
       ``scan_out[0]`` left 508 ps after its clock
     - each chain ends on the flop of its last eight with the fewest
       loads (commit 4fabcdd)
   * - flat timing, func SS setup: ``scan_out[15]`` -28.4 ps, N inputs of
       row 0 down to -3.5 ps
     - the router's scan budget was the cluster pin's 450 ps, while the
       east routers' chains cross about 430 um of the top (285 ps), and
       flat timing counts the cluster's input budgets from a mean clock
       about 30 ps after a router's own
     - scan data 750 ps outside the router, N and S inputs 700 ps
       (specification, Budgets; commit 16dda21)
   * - router sign-off ``clocks``: port skew 50.07 ps (limit 50 ps)
     - a leaf cluster of the core input registers spread 28 um along the
       south edge and was driven from one end
     - leaf clusters of at most 20 um (commit e8a04a5); port skew 27.8 ps

SRAM power and duty
-------------------

The router's sign-off takes its activity from the bench's workload run at
``u_router_r0c0``, over 8,710 ns. There the inputs N, W and core write and
read in 1,199 cycles each (13.8% of the run, and every cycle of the
1,000-cycle rate window), and S and E receive nothing (project check
``sram-duty``, which also finds every gated edge at an enabled cycle and no
other). At 2.69 pJ per clock pin and cycle, a port with duty *d* costs
2.69 *d* mW. Figures from ``power/instances.tsv`` of the router's sign-off
runs, in mW.

.. list-table::
   :header-rows: 1

   * - SRAM
     - write and read duty
     - 1.1 internal
     - 1.2 internal
     - 2 x 2.69 x duty
     - 1.2 leakage and pins
     - 1.2 total (1.1)
   * - N
     - 13.8%
     - 5.380
     - 0.741
     - 0.741
     - 0.139
     - 0.880 (5.519)
   * - S
     - 0
     - 5.380
     - 0
     - 0
     - 0.129
     - 0.129 (5.519)
   * - E
     - 0
     - 5.380
     - 0
     - 0
     - 0.129
     - 0.129 (5.519)
   * - W
     - 13.8%
     - 5.380
     - 0.741
     - 0.741
     - 0.135
     - 0.876 (5.519)
   * - core
     - 13.8%
     - 5.380
     - 0.741
     - 0.741
     - 0.139
     - 0.880 (5.519)

Each SRAM's internal power is exactly its duty times the free-clock figure.
The ten gates draw 24 uW together. The sign-off adds the requirements' 3 mW
to each SRAM for IR analysis in both releases.

Power, IR drop and slack before and after
-----------------------------------------

Release 1.1 figures are those of the third sign-off run (README of v1.1);
the router's power and per-instance figures were read again from a
``--only power,ir`` run on the release 1.1 layout rebuilt from its tag,
which gave the same 45.28 mW. Release 1.2 figures come from the
``--record`` runs of the router and the cluster on the layouts of commit
e8a04a5.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - router power (target at most 36 mW)
     - 45.28 mW
     - 20.63 mW
   * - router internal power
     - 28.45 mW
     - 3.88 mW
   * - router macro power (views and the 3 mW per SRAM)
     - 42.57 mW
     - 17.89 mW
   * - router clock network
     - 1.09 mW
     - 1.10 mW
   * - router IR drop, VDD and VSS (limit 0.4%)
     - 0.157%, 0.158%
     - 0.185%, 0.173%
   * - router setup at SS, hold at FF
     - +30.3 ps, +8.1 ps
     - +13.1 ps, +7.7 ps
   * - cluster power (each router at its own run's power)
     - 364.7 mW
     - 167.3 mW
   * - cluster IR drop, VDD and VSS (limit 1.6%)
     - 0.994%, 0.937%
     - 0.453%, 0.427%
   * - cluster setup at SS, hold at FF (router views)
     - +24.7 ps, +12.6 ps
     - +32.7 ps, +11.8 ps
   * - flat timing, func setup at SS and hold at FF
     - +8.59 ps, +8.24 ps
     - +1.96 ps, +8.01 ps

The router's IR drop rose although its power fell by more than half. The
worst point moved to a leaf clock buffer in the centre column (48.8, 23.0),
among the register logic, whose current did not change, while the SRAMs'
current fell. We did not trace which part of the rise comes from the
smaller sink clusters, which added clock buffers there.

The router's setup slack fell from +30.3 to +13.1 ps. The worst path is now
a core input into its input register (``core_rx_data[21]``), which carries
hold buffers against the later clock behind the core input's gate; the
allocator's match stage, worst at release 1.1, follows at +18.8 ps. No path
through the new gates is among the worst: their enables keep over 150 ps.
The tighter budgets of the N and S inputs (20 ps) and of the scan data
(300 ps) cost the ports some slack too. Flat setup fell from +8.59 to
+1.96 ps, on a mesh output of row 0 (``mesh_n2_tx_data[21]``, from an
output register of ``u_router_r0c2``), the kind of path that was within
6 ps of the worst at release 1.1 too.

Release 1.2 sign-off run
------------------------

``make signoff`` in a clean clone of 381540c (the renewed sign-off record
on e8a04a5) built both levels from RTL to GDS in an empty build folder, to
the same DEF files as the record runs, and ended::

  SIGNOFF PASS router: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  checks: 11 passed, 0 failed
  flat-timing func ss setup: WNS 1.96 ps, TNS 0.00 ps, 0 unannotated nets, 0 partly annotated, clk spread 6.74 ps, PASS
  flat-timing func ff hold: WNS 8.01 ps, TNS 0.00 ps, 0 unannotated nets, 0 partly annotated, clk spread 6.40 ps, PASS
  sram-duty: 40 SRAMs, PASS
  clock-figures: tables in build/clock/clock_figures.rst, PASS
  make signoff: 0 of 5 parts failed

Its figures equal those of the record runs, and ``record`` passed at both
levels. The router caught 30 of 30 and 20 of 20 mutants. The cluster caught
28 of 30 and 19 of 20: survivors 31 and 105 as before, and 26, which the
cluster's record run proved equivalent and this run left undecided. The
latency check (``make latency``, on the RTL and on the routed netlists of
both levels) measured 20 cycles west to east, 10 north to south and a
core-port spread of 0, and the bench's contended output rate stayed 1.000.

DRC windows
-----------

The sign-off's DRC deck checks a draw of 10 um windows, 36 of the router's
100 and 181 of the cluster's 903, and ``--seed`` draws others. Each further
draw ran as ``signoff run signoff/LEVEL.toml --only drc --seed N`` with an
``--out`` of its own, on the release 1.2 layouts (the DEF files of the
sign-off run), two to four side by side. ``flow/scripts/drc_windows.py``
places each window layout that a draw writes on the die's grid, by the vias
that it holds. A draw is fixed by its seed: seeds 205, 228 and 229 drew the
same windows when they were started to list them and when they ran to the
end. To choose seeds, we started 72 router draws, listed their windows and
stopped them, and ran to the end the 18 that together cover the most.

.. list-table::
   :header-rows: 1

   * - level
     - draws run to the end
     - windows checked
     - result
   * - router
     - seeds 202, 203, 204, 205, 206, 213, 215, 216, 218, 219, 222, 224,
       228, 229, 232, 236, 246, 255 (36 windows each, 19 to 25 minutes on
       two cores each)
     - 98 of 100
     - every draw PASS, no violation (14,909 to 16,521 markers in the rules
       that stock blocks break, not judged)
   * - cluster
     - the sign-off run's own draw, and seeds 301 and 302 (181 windows
       each, 27 and 29 minutes on eight cores); the draws favour some
       windows, and seed 302 added 66 new ones
     - 346 of 903 (38.3%)
     - every draw PASS, no violation

The router's windows (0, 0) and (0, 2), counted in columns and rows from
the south-west corner, were never drawn. They lie almost wholly on the W
queue SRAM, a black box without layout, and none of the 72 listed draws
placed a window there, so they stay unchecked. The cluster's other
557 windows (61.7%) stay unchecked. Its two draws took about an hour of
the machine beside the router's last draws. A first attempt, two cluster
draws on two cores each, was stopped after 25 minutes because it would have
run past two hours, and none of its windows is counted.

Not done
--------

* No earlier enable was needed, so none was tried.
* The cluster's IR drop still counts each router at its own run's power,
  now 20.6 mW, not at the activity that each copy sees.
* A workload in which every input is busy would clock all ten ports: the
  gated router then draws about what release 1.1 drew. The sign-off
  workload is the bench's sustained workload and was not changed.
* The cluster's pins are still placed afresh by its floorplan. In release
  1.2, 78 pins of its west edge moved along the edge against release 1.1:
  ``clk`` by 45.2 um, ``scan_en`` by 37.9 um and the others (APB, reset,
  the top's two scan outputs) by at most 8.3 um. The pin tables of the
  integration notes give the new places. Holding the cluster's pins as the
  router's are held is left for a later release.
* The router's sign-off drew mutant 21 and set it aside by rule, without
  proof, as one that changes only a RAM's idle pins, unused reads, order of
  words or scan mode, and drew another in its place (30 of 30 caught).
* DRC did not check the router's windows (0, 0) and (0, 2) or 557 of
  the cluster's 903 windows (DRC windows, above).
