===============================
Zermatt-RTR integration notes
===============================

The cluster is a 424.1 x 209.3 um hard block that is placed once for each
row of eight compute cores. It connects to the cluster above and below through four
mesh links each, to the clusters on either side through two mesh links each,
and to its eight cores through their core ports. These notes give what the
chip needs to place, time, bring up and test it. Ports and registers are
specified in the Zermatt-RTR interface specification.


Pins
====

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - ports
     - signals
   * - north
     - ``mesh_n0`` to ``mesh_n3``, west to east above router columns 0 to 3
     - 360
   * - south
     - per column k, west to east: ``core<k>``, ``core<k+4>``, ``mesh_s<k>``
     - 1,080
   * - east
     - ``mesh_e0`` (row 0), ``mesh_e1`` (row 1)
     - 180
   * - west
     - ``mesh_w0``, ``mesh_w1``, APB, ``clk``, ``apb_pclk``, ``rst_n``,
       ``apb_presetn``, ``scan_en``, ``scan_in``, ``scan_out``
     - 306

Each link port has 90 signals. The west edge adds 85 APB signals, 4 clock and
reset pins and 37 scan pins. The east pins of one cluster face the west pins
of the next, so their link ports abut directly. The north and south links
cross a compute-core row at chip level, which is why they have the largest
external budget.

The cluster uses M1 to M7 for signals and M8 and M9 for its power mesh, so
the chip routes no signals across it.


Clocks and budgets
==================

``clk`` runs at 1.0 GHz and ``apb_pclk`` at 100 MHz, asynchronous to each
other. Both enter on the west edge. ``clk`` feeds one tree that is balanced
across the cluster, and its insertion delay to the registers is given in the
cluster's timing view, so the chip's tree can be balanced against it. The
setup uncertainty is 30 ps and the hold uncertainty 10 ps. Setup is closed at
SS (0.63 V, 100 C) and hold at SS and FF.

.. list-table:: External delays at the cluster pins (``func``)
   :header-rows: 1

   * - ports
     - input and output delay
     - clock
   * - ``mesh_n*``, ``mesh_s*``
     - 650 ps
     - ``clk``
   * - ``mesh_e*``, ``mesh_w*``
     - 400 ps
     - ``clk``
   * - ``core*``
     - 450 ps
     - ``clk``
   * - APB
     - 5 ns
     - ``apb_pclk``

The chip's wiring and the neighbour's registers must fit in these delays. In
``shift`` both clocks run at 10 ns and every port has 5 ns on either side.

All link outputs come straight from router output registers and all link
inputs go straight to router input registers, with only buffers between them
and the pins. A core port therefore takes one cycle from the pin to the input
register and none from the output register to the pin, the same in all eight
routers. The cores' compiled schedules can rely on that.


Reset sequencing
================

Both clocks must run while a reset is applied. ``rst_n`` must be low for at
least two ``clk`` cycles and ``apb_presetn`` for at least one ``apb_pclk``
cycle. They may be applied and released in any order and independently.

At power-up both resets are applied together. The top's core registers run
normally from the sixth or seventh ``clk`` edge after ``rst_n`` rises, and
the routers one edge later. The APB slave runs from the third or fourth
``apb_pclk`` edge after ``apb_presetn`` rises. A transfer started earlier is
held with ``apb_pready`` at 0 until then and completes normally. An APB
access that meets the core reset is answered with ``apb_pslverr`` and
changes nothing, so software can poll CTRL until a read succeeds.

``apb_presetn`` alone does not disturb traffic or configuration. ``rst_n``
alone clears the cluster's configuration and the flits inside it, and its
neighbours then need the recovery below.


Software bring-up
=================

After a core reset every tag is accepted by no input, every credit counter is
0 and the enable is 0, so no flit moves and every arriving flit is dropped.
Software configures the fabric in this order, with every cluster involved
disabled:

#. Read INFO and check the number of tags.
#. In every router, write ROUTE[t] for each tag it carries: the input that
   accepts t, the outputs t is copied to and the queue depth. The depths of
   one input must add up to 128 or less. Check that STATUS shows no depth
   error.
#. In every router, write CREDIT[o][t] for each output o in the mask of t,
   with the depth of the queue that o feeds. Inside the cluster that is the
   next router's depth for t. At the mesh edges it is the facing router's
   depth for t in the neighbouring cluster, and at a core output it is the
   size of the core's buffer for t.
#. Write the counters that the neighbours keep for this cluster's queues: the
   neighbouring clusters' counters at their outputs facing this cluster, and
   each core's counters toward its router's core input.
#. Write CTRL.enable = 1 in every cluster.

A counter write is only safe once the receiver it counts for is empty and
its last credit has landed, and the router checks only its own state (see
the interface specification, section *Access rules*). Inside the cluster
this holds after a core reset, because all eight routers are reset together
and nothing moves before the enable. At the edges it does not hold by
itself. Before step 3, software checks that every neighbouring cluster's
facing router reads empty in its STATUS and that every core has drained its
buffers and returned their credits. Before step 4, it checks that this
cluster's STATUS reads empty. Either way the APB accesses that follow take
far longer than the 2 cycles the last credit needs.

A tag that must run at one flit a cycle needs a depth of at least the credit
loop, 9 entries, at every router it passes (see the specification, section
*Credit loop and queue depths*).

For example, tag 5 from ``core0`` to ``core3`` runs east along row 0. With 9
entries at each router, software writes:

.. list-table:: Example route for tag 5
   :header-rows: 1

   * - router
     - ROUTE[5]
     - CREDIT
   * - ``r0c0`` (window 0x1000)
     - 0x1014 = 0x00090404 (core in, E out)
     - 0x1514 = 9 (E)
   * - ``r0c1`` (window 0x2000)
     - 0x2014 = 0x00090403 (W in, E out)
     - 0x2514 = 9 (E)
   * - ``r0c2`` (window 0x3000)
     - 0x3014 = 0x00090403 (W in, E out)
     - 0x3514 = 9 (E)
   * - ``r0c3`` (window 0x4000)
     - 0x4014 = 0x00091003 (W in, core out)
     - 0x4614 = size of core 3's buffer for tag 5

Core 0's counter for tag 5 is set to 9, the depth at ``r0c0``.


Recovery after one cluster's reset
==================================

When cluster B is reset alone, the flits inside it are lost and the credits
for them never return. A neighbour A that sends to B keeps counters toward B
that are too low, and possibly zero for a tag that B had full, so that tag
would hang. A's counters can only be rewritten while A is disabled and the
router concerned is empty, and a disabled router cannot empty its queues by
sending. Discarding does it instead. For each router of A that faces B:

#. Stop every sender into the router: write CTRL.enable = 0 in A, and stop
   the cores and the other neighbouring clusters that feed it.
#. Read COUNT[t] for every tag and write DISCARD with each tag whose count is
   not zero.
#. Wait until the router's STATUS shows empty and no discard busy. CTRL.enable
   stays 0 until then, because a rising enable ends every discard and the
   flits left would be sent on.
#. Check that B's facing router reads empty in its STATUS. After B's reset
   it holds no flits, since it drops every arrival until its route table is
   written again.
#. Write the router's CREDIT counters at its output facing B with B's depths.

The discarded flits are lost, and every discard returns a credit upstream as
a normal pop would, so the senders' counters stay right. Then program B as
after any core reset. Its counters toward A get A's depths, since A's facing
queues are now empty. These counters must be written after A's discards have
finished and A's router reads empty, because the discards return credits to
B. The cores attached to B get their counters toward B rewritten as well.
Cores have no enable, so these counters are written only after B has been
programmed and reads empty, because B drops any flit that arrives before its
route table is written and returns no credit for it. Finally enable B and A
and restart the senders.


Scan
====

The cluster has 18 scan chains at its west edge. Chains 2r and 2r+1 run
through router r, chain 16 through the top's ``clk`` registers and chain 17
through its ``apb_pclk`` registers. Each chain stays in one clock domain.
Every flop is on a chain except the flops of the reset synchronizers. The
top's chains hold 399 flops (chain 16) and 85 flops (chain 17). A router's
chains are planned at about 1,450 flops each, from the estimate of about
2,900 flops in a router.

Shift runs at 100 MHz with both clocks at 10 ns and ``scan_en`` at 1. The
clock gates are held open by ``scan_en`` during shift. Every scanned register
resets synchronously through its functional input, so the resets have no
effect on shifting. No chain ends on the first stage of a synchronizer.


Layers and power
================

The routers use M1 to M5. The top routes on M1 to M7 in its strips and
channels and on M6 and M7 over the routers. M8 and M9 carry the power mesh.

The cluster draws about 165 mW, about 1.9 W/mm\ :sup:`2` on average and
2.5 W/mm\ :sup:`2` over a router. These are planned estimates, with 3 mW for
each queue SRAM as used for IR analysis. The chip must provide power and
ground bumps on a 40 um pitch for each rail over the cluster, about 55 per
rail. The static IR drop inside the cluster is held within 2% per rail,
0.4% inside the routers and 1.6% in the top, so any drop in the bumps and
package comes on top of that.
