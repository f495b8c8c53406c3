=========================
Zermatt-RTR design review
=========================

The cluster plan was reviewed before design work by reviewers who had only
the hand-off sheet and the plan. R1 to R11 are the faults they showed, each
with its failing case, and the plan was fixed accordingly. C1 to C4 are
further failing cases in the fixed plan, whose fixes are part of the
specification. F1 to F3 are faults that the protocol and reference models
later found in the specification, and their fixes changed the design.

The last column names what now checks each fix: a testbench run (by its
``test`` plusarg), a model, a sign-off check or one of our own checks. Every
testbench run named here passed on the RTL and on the synthesized and final
netlists in the release sign-off run of both levels. `Open items`_ lists
what is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Single-pass separable allocation with N holding tags for E and S, W
       holding tags for E and S, and core holding a tag for S, all backlogged.
       The picks repeat every three cycles and E carries two flits in three,
       although a full match exists in every cycle.
     - serious
     - MA matches inputs to outputs over a request matrix per input and
       output, and the match is maximal. A multicast head also takes free
       outputs it owes.
     - * allocation pipeline model
       * ``test=workload``, contended output rate 1.000
       * ``test=directed``, this pattern
   * - R2
     - The allocation loop (24-way pick, 5-way grant, credit update) takes
       0.85 to 1.05 ns of LVT cells at SS plus 50 to 60 ps of wire, against
       about 920 ps available.
     - serious
     - Allocation is split over MA and RD. The router takes 5 cycles, which
       gives 20 of 21 cycles west to east and 10 of 11 north to south, and no
       further stage is allowed on the mesh paths.
     - * first synthesis of MA and RD at SS, where the
         match stage missed by about 300 ps and was
         fixed in three RTL rounds
       * router placement, 24.7 ps short at 7df9655
         and met after
       * router sign-off, setup +19.9 ps at SS
       * cluster sign-off timing, 42 of 42 items
       * ``test=latency``, 20 cycles west to east and
         10 north to south
       * flat timing fails setup in ``u_router_r1c3``
         (see `Open items`_)
   * - R3
     - A two-cycle allocator sends a stale flit. Tag X holds one flit for E,
       is picked in cycle k, popped in k+1 and picked again in k+1 from the
       old count, and the count underflows.
     - serious
     - MA withholds every request that the pick now in RD could make stale
       (as changed by C4). RD re-checks each pick, and a stale pick becomes
       an empty cycle.
     - * allocation pipeline model (``LOOKAHEAD``
         turned off fails with a stale pick)
       * ``test=directed``, last flit and last credit
         at every gap of 0 to 8 cycles
       * ``test=random``, seeds 1 and 2, no duplicate
         or loss on the scoreboard
   * - R4
     - Credits granted in-band at enable. Cluster B alone is disabled and
       enabled again, its counters toward A clear and tag 9 hangs, while A's
       counter for tag 7 grows to 16 for an 8-entry queue. Cores have no
       enable at all.
     - serious
     - No in-band grant. Software writes every counter while the fabric is
       quiet, and only traffic changes it afterwards. The link format is
       unchanged.
     - * credit protocol model
       * ``test=config``, one router reconfigured while
         its neighbours keep their counters
   * - R5
     - Queue pointers survive a change of depth. Tag 3 shrinks from 32 to 16
       entries with head and tail at 52, and its next flit is written at 52,
       inside tag 4's new region.
     - serious
     - Route table writes are taken only while disabled and empty. Each write
       recomputes the bases and resets every queue before it answers.
     - * ``test=config``, depths shrunk and grown with
         the data checked
   * - R6
     - An APB write raises its request at 0 ns while ``rst_n`` is low from 3
       to 7 ns. The core half resets, performs the write again at 14 ns and
       the APB side returns an error at 20 ns. A leftover acknowledge then
       ends the next read early.
     - serious
     - The core half of the crossing is reset by ``apb_presetn`` synchronized
       to ``clk`` and answers every request, with an error when the core
       logic is or goes into reset. The APB half never abandons a request.
       The window around each ``rst_n`` edge where either outcome is allowed
       is specified.
     - * ``test=reset_transfer``, a minimum-length
         ``rst_n`` pulse at every offset of 0 to 55
         ``clk`` cycles into an APB transfer, and the
         same for ``apb_presetn``
       * ``test=reset_core``, ``test=reset_apb`` and
         ``test=reset_both`` (both resets from a random
         start state)
   * - R7
     - Registers behind clock gates that stay shut during reset (enable,
       route table, queue pointers) keep their old values after a reset in
       mid-traffic.
     - moderate
     - Every clock gate's enable includes the reset.
     - * ``test=reset_core``, ``test=reset_apb`` and
         ``test=reset_both``
       * four-state simulation, no control output
         unknown after reset
   * - R8
     - Turned SRAMs. R90 puts the M4 pins on a horizontal edge and the M4
       rails parallel to the M5 straps, so 24 of 40 macros miss the grid.
     - moderate
     - Every SRAM upright (R0 or MY), with the N, S and core SRAMs in the
       north and south bands beside the centre column.
     - * floorplan check in CI, macro orientation
         R0 or MY
       * router sign-off macro check (SRAMs upright,
         pins reached) and grid check
   * - R9
     - The top's IR share is missed at a 50 um bump pitch. 1.3% at
       1.6 W/mm\ :sup:`2` scales to 1.5% on average and 2.0% over a router at
       1.9 and 2.5 W/mm\ :sup:`2`.
     - moderate
     - Bumps on a 40 um pitch for each rail, with feed points spread over
       each pad. The 2% limit is shared as 0.4% in a router and 1.6% in the
       top.
     - * cluster sign-off static IR drop, with the
         supply fed over its M9 pin shapes
       * router sign-off grid check
       * cluster DRC fails on the top's power-grid
         vias (see `Open items`_)
   * - R10
     - The credit loop of about 10 cycles leaves no margin with small queues.
       32 tags on one input get 4 entries each, and two tags sharing an
       output 8.
     - moderate
     - The specification derives the loop (9 cycles) and the depth rule, and
       the workload sets its depths by them.
     - * reference model tests, loop of 9 cycles
       * ``test=latency``, credit return 4 cycles
         after a flit arrives
       * ``test=workload``, contended output rate
         1.000
   * - R11
     - Inputs N and W each hold tags for E, S and core, so three flits a
       cycle are asked of two read ports and one contended output must idle.
     - moderate
     - The specification states the condition (k contended outputs need k
       inputs that can feed them in the same cycle), and the workload stays
       inside it.
     - * ``test=workload``, contended output rate
         1.000
   * - C1
     - Input N's head is matched to E and input W's head to S, and both heads
       also owe the core output, which no input is matched to. Both send to
       it in the same cycle, so the core output gets two flits at once.
     - serious
     - Each unmatched output is given to at most one of the inputs that
       request it, with rotating priority, from the registered match and
       requests.
     - * allocation pipeline model (``SINGLE_OWNER``
         turned off fails with two flits on one output)
       * ``test=directed``, this case
       * ``test=random``, seeds 1 and 2, random
         multicast
   * - C2
     - Cluster B is reset alone. A's counters toward B can only be rewritten
       while A is disabled and empty, but a disabled router cannot empty its
       queues, so the counters can never be rewritten.
     - serious
     - A DISCARD register pops a tag's queue while disabled and returns its
       credits. The integration notes give the recovery sequence.
     - * credit protocol model (``HAS_DISCARD`` turned
         off fails liveness)
       * ``test=config``, recovery with DISCARD
   * - C3
     - N requests W and core, S requests E and core, core requests W and E.
       The match N to W and S to E is maximal, yet the core output, wanted by
       two inputs, stays idle.
     - serious
     - MA searches the 120 permutations for a match that covers every
       contended output, and falls back to the wavefront allocator when none
       exists.
     - * allocation pipeline model
       * reference model tests, this pattern at 1.0
       * ``test=directed``, this pattern
   * - C4
     - The look-ahead gives MA the counts and credits left after the pick in
       RD of the same cycle, so the 24-way pick feeds the match directly and
       the loop of R2 is back in one cycle.
     - serious
     - MA requests from registered state only and withholds what the current
       pick could make stale. The re-check stays in RD.
     - * first synthesis of MA and RD at SS (see R2)
       * allocation pipeline model (``LOOKAHEAD``
         turned off fails with a stale pick)
       * ``test=directed``, together with R3
       * flat timing fails setup from ``match_q[6]``
         (see `Open items`_)
   * - F1
     - A discard runs on after the enable rises, for example while flits of
       the tag keep arriving. Tag 0, copied to two outputs, holds two flits.
       One is discarded while disabled, the enable rises, and in the first
       enabled cycle the discard pops the last flit while MA matches tag 0
       from its count of 1, so RD finds no eligible tag. With a second tag on
       the same input, an RD pop and a discard pop fall in one cycle and need
       two credit returns on one port, so one credit is lost.
     - serious
     - Discard pops only while the enable is 0, and the first cycle with the
       enable at 1 clears every discard flag. The flits still queued are then
       sent normally.
     - * allocation pipeline model (``DISCARD_STOPS``
         turned off fails with a stale pick)
       * reference model tests (discard stops at
         enable, a discard running while enabled is
         caught)
       * ``test=config``, DISCARD with the enable
         rising
   * - F2
     - Requests N {S, E}, S {E, W}, E {core}, W {N}, core {N, S}. The cover of
       the contended outputs gives S to E, E to core, W to N and core to S,
       and output W stays idle because its only requester went to E, while
       N to E, S to W, E to core, W to N and core to S serves all five. With
       two tags from different inputs on every output, from empty queues, N
       and W settle at 0.625 (0.6675 at router r0c0 of the cluster).
     - serious
     - Release 1.5 counts an output as contended while two inputs hold
       eligible tags for it, so W stays covered when its second feeder
       withholds its request (A2). The serving search that first fixed this
       is gone (A1).
     - * reference model tests (every-output pattern
         from empty queues and at r0c0, 1.0 on all five)
       * ``test=directed``, this pattern
   * - F3
     - Router 0 sends a flit (counter 2 to 1) and is disabled, router 1 is
       reset, and software writes router 0's counter back to 2 while the flit
       is still on the link or in router 1's queue. Counter and flit add up
       to 3 for a 2-entry queue, and the queue overflows once router 1 is
       programmed again. The router accepts the write because it checks only
       its own state.
     - serious
     - A counter is written only once every receiver fed by its output is
       empty and its last credit has landed, 2 cycles after the receiver's
       empty flag rises. The interface specification states the rule and the
       integration notes the bring-up and recovery order.
     - * credit protocol model (``QUIET_WRITE`` turned
         off fails credit conservation)
       * reference model tests (credit lands two
         cycles after empty, recovery after one
         router's reset)
       * no testbench run covers this case

Later work that changed the design or its checks was reviewed the same way.
S1 to S7 are the faults found while the sign-off misses were closed, each
with the case that showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Flat timing read the cluster's constraints only, which lack the 10%
       derate that the router gives the queue SRAM, so an SRAM read path
       was timed 11 ps kinder in the cluster than in the router's own
       sign-off.
     - moderate
     - The SRAM derate names the library cell in a piece that both router
       modes and every flat session source.
     - * ``flat-timing``, eight sessions
       * ``selftest-flat-timing-derate``
   * - S2
     - The top's tree balanced each router pin by the latest register of
       the router's timing model, so the routers' mean register clock sat
       about 40 ps ahead of the top's and the eight pins 14 ps apart. The
       top's mesh outputs then missed flat setup by 23 to 37 ps, and flat
       hold held by 0.11 ps. The router assumed no particular edge at its
       ``clk`` pin.
     - serious
     - Every router pin gets its own delay cell and driver, placed to
       arrive 40 ps after the pins' old mean. Mesh outputs hold 15 ps past
       the mean edge. The router's ``clk`` keeps a driver whose 20 ps input
       edge is above the 15.2 ps that the top delivers.
     - * ``flat-timing`` (``selftest-flat-timing-clock``)
       * ``clock-figures``
       * router sign-off ``sdc`` and ``slack``
   * - S3
     - The router's M1 and M2 rails, cut by each SRAM's keep-out and fed
       from one side, carried the SRAM clock buffers' current 2.3 um to the
       nearest strap: 0.57% drop against 0.4%.
     - moderate
     - Strap pairs just past every rail end and across every SRAM, derived
       in the specification (Power).
     - router sign-off ``ir``
   * - S4
     - The analysis feeds each router's current into the middle of its M5
       supply pins, 3.2 to 4.3 um from the nearest stack of the top's grid,
       and 20 mV of the cluster's 27.6 mV drop lay along those pins.
     - serious
     - An M6 band crosses every router's pins at their middle, with M7
       straps up to M8 pairs over both rows' pin middles.
     - cluster sign-off ``ir``
   * - S5
     - The testbench checked data, order and rates only, so a mutant that
       changed a choice among equal matches or lost one cycle survived
       (19 and 15 of 30 caught).
     - moderate
     - The interface specification fixes the arbitration order cycle by
       cycle. ``test=trace`` compares every output in every cycle with
       traces of the reference model. Further runs check credit accounting
       at every output, queue-full at the configured depth, discards in
       every router and the first cycle after each reset.
     - * sign-off ``mutants``
       * ``tests/cases/trace_late`` (fails as it must)
       * ``test=config`` (a CREDIT write reaches its own counter only)
       * ``test=trace`` slots for extras at r0c0, a refused U-turn at
         r1c2 and contention for W at r0c3 (run record *Mutant margin at
         the cluster*)
       * ``test=trace`` slots for S against N at r0c0, an extra W while E
         waits, counters above 64 read back and one written 2, and a second
         traffic plan (run record *Last survivors and the bench's time*)
   * - S6
     - The APB holding register, the crossing's access register and the
       three configuration stages carried all 32 write-data bits, while
       bits 31:24 and 15:13 fall in no register: 55 flops served nothing.
     - minor
     - Only the 21 bits that some register holds are carried, and the
       routers' other ``cfg_write_data`` pins are tied to 0.
     - * ``test=config``, ``test=sweep``
       * cluster sign-off ``equiv``
   * - S7
     - The pin placer spread each row's ``mesh_e`` and ``mesh_w`` pins
       freely, so the east pins of one cluster missed the west pins of the
       next by up to 37 um, and the abutting links could not join.
     - serious
     - Each east pin takes its router's own east pin height, and the west
       pin that meets it in the neighbour the same height.
     - ``make pin-tables`` (facing pins in the integration notes)

The gating of the queue SRAM clocks in release 1.2 changed the clock
structure, so it was reviewed the same way before the layout was built,
from the requirements and the specification's changed sections (Queues,
Floorplan, Clocks, modes and test). G1 to G3 are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - An ``ICGx1`` drives the SRAM clock pin of 25 fF. At SS its output
       rises in about 190 ps with a 360 ps edge, over the library's and
       the SRAM view's slew limits, and clocks the SRAM some 100 ps after
       the registers around it, so every SRAM input needs hold buffers and
       the read data reaches XB later. The first clock tree built gave
       204 ps through the gate and a 383 ps edge.
     - serious
     - The floorplan sizes each SRAM gate to ``ICGx8DC``, and the tree
       hangs the gates where a leaf buffer would hang.
     - * router sign-off ``electrical``, ``clocks`` and ``slack``
       * clock arrival at the SRAM pins after global route (run record
         *Queue SRAM clock gating*)
   * - G2
     - The two ports now take their edges from two gates with wires of
       their own. If a read and a write of one entry fell in one cycle, the
       order of the two edges would decide whether the read returns the old
       or the new word, which the SRAM view leaves open.
     - minor
     - None in the design. Flow control rules the case out, because a
       queue's tail meets its head only when the queue is empty (no read)
       or full (the write is refused). The specification says so.
     - * ``sram-duty`` (no cycle writes and reads one address in the
         sustained workload)
       * ``selftest-sram-duty-address``
   * - G3
     - The changed Floorplan section said that a check holds the placed
       utilization near 54%, while the router as built is placed at 65%.
     - minor
     - The section now names the floorplan check, which holds the
       synthesized netlist's share of the core within 1.5 points of 54%.
     - ``check-router`` and ``utilization``

The review worked these cases through and found no fault: the gate's
enable at SS with OCV against the gate's earlier clock (the enable comes
after the register leaf and meets the gate's 86 ps setup with over 150 ps
to spare after the tree), the first read after an idle stretch (the
latch holds the gate closed and the SRAM keeps its output), a write and a
read of one entry in one cycle (correct in the RTL, G2 apart), scan shift
and capture (the gates are open in shift as with free clocks, and
``scan_en`` reaches the gated clock only through the latch), each reset in
mid-traffic (the enables are low from the second reset cycle on, and an
entry written in the first lies outside every queue afterwards), glitches
on the gated clock, and the fixed outline and pins.

The review also checked these items and found them sound: the 422 x 208 um
outline (ratio 2.03) with its 12 um channels, the router area at 54%
utilization (about 8,100 um\ :sup:`2`), the pin counts on every edge at both
levels, the N, S, E, W, core and APB port budgets, the top-row core ports
crossing the bottom row on M7 (about 25 ps), the crossbar stage (about
0.55 ns), ``apb_presetn`` alone in mid-traffic, and the drops for invalid
tags and full queues. As built, the cluster measures 424.1 x 209.3 um with
channels of 11.2 um between columns and 11.1 um between rows, and the router
90.558 x 90.72 um (8,215 um\ :sup:`2`). The port-latency check finds 1 cycle
from every core pin to its input register and 0 cycles from every output
register to its pin, in all eight routers.


First drop in ERRORS (release 1.4)
==================================

Release 1.4 adds the tag field and the input of the first dropped flit to
each router's ERRORS register (interface specification, *Router
registers*, and specification, *Drops*). The router is changed as a
functional ECO on its routed release 1.3 database, while the cluster's own
layout stays as it is, so the ECO plan was reviewed the same way before the
change was built. E1 to E5 are the faults shown in the plan, and each was
fixed in it. From release 1.5 the change is part of the RTL and both levels
are laid out again, so the ECO and the checks named below run only at
commit 06a4f73.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ECO had no timing repair, and its goal for cells added left no
       room for one. A new flop stitched into a scan chain between two
       neighbours on another clock leaf fails the scan hop's hold at FF,
       where the router's worst hold is already a scan hop at +7.65 ps.
     - serious
     - Setup and hold are repaired after the new cells are placed, with the
       frozen flow's margins and every unchanged cell locked. The bound on
       cells added is the cone of the change plus a stated allowance for
       repair buffers.
     - * router ECO sign-off ``slack``
       * the ECO sign-off's goals on cells added, removed and moved, and
         its ``frozen`` check
   * - E2
     - The detailed router can move clock trunks, and flat func setup holds
       by +1.96 ps. A rerouted trunk shifts the clock arrival at a port
       register of r0c2, and flat func setup fails while the cluster stays
       frozen.
     - moderate
     - The clock nets keep their wiring, or the clock arrival at every port
       register is compared before and after the ECO against a stated
       tolerance. The nets rerouted are recorded, not bounded.
     - * the ECO run record
       * ``flat-timing`` on the ECO revision
   * - E3
     - The project's checks read the placed netlist, which carries none of
       the ECO's edits. Scan shift, port latency and the SLVT share would
       pass on the release 1.3 netlist.
     - moderate
     - The checks read a netlist and a DEF written from the ECO's final
       database, and each chain's length is compared with its frozen length
       plus the flops that the plan assigns to it.
     - ``make signoff`` project checks on the ECO revision
   * - E4
     - "Nearest leaf or gate" could clock the capture flops from a gated
       branch. On the branch of a ROUTE gate the capture never loads during
       traffic, so ERRORS reads a full drop with tag 0 and input N.
     - moderate
     - New flops hang on leaves of the ungated ``clk`` branch that clocks
       the drop flags: the drop flags' own leaf and the sibling leaves that
       the same branch net drives, at most two new flops on each, so that
       no leaf's arrival moves by more than the plan's tolerance. The plan
       names the leaves.
     - * equivalence of the ECO netlist with the patched RTL
       * the testbench's first-drop tests in ``test=directed``,
         ``test=config``, ``test=reset_core``, ``test=reset_apb`` and
         ``test=reset_both``
   * - E5
     - A new flop could become the last flop of a chain. ``scan_out`` has
       220 ps inside the router, and a loaded last flop on a leaf of its own
       repeats release 1.2's 76 ps miss at the cluster.
     - moderate
     - New flops go only between two existing flops, so every chain keeps
       its last flop. The ECO run record gives the ``scan_out`` slack before
       and after.
     - cluster ECO sign-off timing in shift mode

The first-drop tests pass on the patched RTL in the bench check of the
router's and of the cluster's sign-off (``--only lock,design,bench``, with
the test patch applied). The other checks named above run on the ECO
revision, which that result does not cover.

Second review of the change
---------------------------

A second review was given only the requirements and the change (its
specification text, the RTL patch and the ECO plan). It ran the patched RTL
in a directed simulation, synthesized it with the frozen settings and timed
the release 1.3 database with added load. The function held in every case
it worked (same-cycle drops at several inputs, a write with a drop, a write
with nothing pending, the saturated count, each reset, the read path
through the APB slave, the clock leaf of the drop flags and the scan
chains' ends). It found two faults in the ECO's mechanics.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E6
     - The changed registers' fan-in cones, taken back to register outputs
       as the plan said, are 539 gates against the patch's 54. They rebuild
       the whole drop detection and load the Q nets of all 80 ``owner_q``
       registers. ``owner_q[4]`` of tag 3 starts the router's worst setup
       path (+7.7 ps at SS, 2.3 fF, one sink), which fails at +1.0 fF, and
       its locked driver leaves repair only buffers that add to the same
       net.
     - serious
     - The cones stop at nets of the routed database that carry the same
       function, which each cut is proved to do, so that only the priority
       select, the load enable and the read multiplexers come in.
     - * equivalence of the ECO netlist with the patched RTL
       * router ECO sign-off ``slack``
   * - E7
     - Synthesis bars scan flops, so the patched netlist gives the new
       registers as plain ``DFFHQNx1``, and the ECO does not run the
       floorplan stage that swaps them. A flop without SI and SE cannot
       join a chain.
     - minor
     - The ECO swaps each new flop to ``SDFHx1`` under its own name before
       placement, with SE on ``scan_en``, and stitches it.
     - ``scan-shift`` on the ECO revision, with each chain's length


Match rule, configuration refusal and APB reset (release 1.5)
=============================================================

Release 1.5 mends four defects of the router and of the APB crossing, which
release 1.3 and the release 1.4 ECO revision share, and lays out both levels
again with the mends and with the first-drop capture of release 1.4 in the
RTL. A1 to A4 are the defects, each with its failing case. The match rule of
A1 and A2 changes the architecture, so it was reviewed the same way before
the layout was signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - At r0c0, tag 1 from N to E, tag 2 from N to S and tag 3 from W to E,
       all backlogged. The serving search always returns N to S with W to
       E, the only permutation that serves both requested outputs, so tag 1
       never leaves although it holds flits and credits.
     - serious
     - The serving search is gone. MA first takes a covering permutation
       that gives every contended output to another requester than the input
       matched to it now, so two inputs take a shared output in turn.
     - * ``test=directed``, a tag waiting for r0c0's E
       * reference model tests of the case
   * - A2
     - At r0c0, tags 1 and 2 from S to E and W, tags 3 and 4 from E to N
       and W, tag 0 from N to core, fed through r1c0 and r0c1. In the cycle
       after E is matched to W with one flit of tag 4, E withholds its
       request and W counts as uncontended, so S takes E and W idles. The
       rotating start also gives r0c1's W output to its core input in three
       cycles of four, so tags 2 and 4 arrive too slowly. mesh_w0 carries
       0.63 flits a cycle.
     - serious
     - An output is contended when two inputs hold eligible tags for it,
       withheld requests included, and the first search of A1 shares each
       contended output between its requesters.
     - * the bench's check of r0c0's W output at three credit return
         delays
       * reference model tests of the case, alone and in the cluster
   * - A3
     - A ROUTE write is decided in the cycle in which a flit of an accepted
       tag sits in W's input register. The router refuses writes on the
       registered empty level of the cycle before, accepts the write, stores
       the flit, and the walk then empties the queue: the flit is lost
       without a drop count or a credit.
     - serious
     - ROUTE and CREDIT writes are refused on the pipeline's state in the
       deciding cycle. The other decisions on registered levels were
       checked: the enable that the refusal reads is the router's own
       registered level, which it acts on, and the cluster's refusal of an
       enable on a depth error reads a level that the ROUTE write's answer
       cannot overtake.
     - ``test=config``, ROUTE and CREDIT writes with the flit one cycle
       before, in and after the deciding cycle
   * - A4
     - ``apb_presetn`` falls within a few tens of ps of a ``clk`` edge while
       the core half starts an access or is in DONE. The synchronizer's
       output reaches the core half's state, held access and clock gate
       enables as a synchronous reset, each on its own wire, so on the
       straddled edge some take the reset and some do not. DONE can become
       ACCESS and issue the finished access again, or an access can start
       with part of its address cleared, writing a router register that
       software never addressed. No simulation can show it, since it
       applies the reset to every flop on one edge.
     - serious
     - One plain flop behind each ``apb_presetn`` synchronizer, in either
       half, retimes the assertion, and every register of the half takes
       the reset from it on the same edge. The reset ports now reach only
       the synchronizers and these two flops, as the constraint's reason
       says.
     - * the crossing's reset tests, one edge later (``test=reset_apb``,
         ``test=reset_both``, ``test=reset_transfer``)
       * the netlists: each half's registers load their reset from the
         retiming flop alone (equivalence with the RTL)

Review of the match rule
------------------------

The change of A1 and A2 was reviewed twice from the requirements and the
specification's changed sections, by cycle models of the rule as written.
The first review took an earlier version with a turn pair ahead of the
cover search, the second the rule as built. M1 to M10 are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Over a start period of 120, a match that repeats every other cycle
       meets starts of one parity only. N {core, W}, S {E}, W {core, W},
       core {core, N}: W's tag for core is never sent.
     - serious
     - The start runs over 119 permutations.
     - reference model, 300 random patterns
   * - M2
     - Passing can settle into two matches taken in turn that never reach a
       third requester. S {N}, E {W}, W {N, E}, core {N, E, W}: core's tag
       for N is never sent, although core to N, W to E and E to W keep all
       three outputs busy.
     - serious
     - Release 1.6: the grant round of B1 in place of the pass step.
     - see B1
   * - M3
     - A pair that no cover can give waits for good. N {E, S, W}, W {S, W},
       core {E}: sending N's tag for E idles S or W.
     - serious (requirements conflict)
     - None, by design: the throughput rule comes first. The specification,
       *Match*, says so.
     - specification
   * - M4
     - Sources that send 4 flits in 5 cycles, tags S to E and W to S, with
       E to N and three core tags backlogged. Every fifth cycle both holders
       withhold, no cover exists, and the wavefront leaves E idle: E runs at
       0.82 (0.85 before the change).
     - serious
     - Release 1.6: see B3.
     - see B3
   * - M5
     - Two tags that share an output need 5 entries each only where the
       match really alternates. Under M3, core's tag carries E alone and is
       limited to 5 of 9 cycles.
     - moderate
     - The specification, *Credit loop and queue depths*, says that a tag
       that may carry its output alone needs the lone tag's 9 entries.
     - specification
   * - M6
     - Three requesters of one output, N, S and W for E, get shares of 0.15,
       0.35 and 0.50, and N waits up to 86 cycles.
     - minor
     - Release 1.6: every feeder holds the output's grant in turn (B1),
       and the shares are not fixed (G3).
     - see B1
   * - M7
     - The pick keeps one last-picked pointer per input. With tags 0 and 3
       for N and tag 1 for core at input W, each N pick follows a pick of
       tag 1 and takes tag 3, so tag 0 is never sent.
     - serious
     - Release 1.6: a pointer per output, see B2.
     - see B2
   * - M8
     - The specification's eligibility named the enable and left out the
       discard flag, while the interface did the reverse.
     - minor
     - Both now say the same.
     - specification
   * - M9
     - The allocation pipeline's Murphi model checks deadlock, not
       liveness, and keeps the earlier contention rule.
     - minor
     - None; the model was not run again (rumur is not installed).
     - not covered
   * - M10
     - The worked example's wavefront case named router cycle 0, in which
       no flit can be requested yet.
     - minor
     - It names cycle 595, with the same start and turn.
     - interface specification

The reviews found no fault in the worked example's other cycles, in the
maximal match and the single flit per output, in the five-cycle latency
with no contention, or in counting withheld requests as feeders, which was
never worse than counting requests in 265 random patterns of the second
review.

Grant round and pick pointers (release 1.6)
===========================================

Release 1.6 mends three patterns in which release 1.5 still starved a tag
or lost cycles on a contended output, all in the router's allocator and the
same in every router. The match rule and the pick change the architecture,
so the change was reviewed the same way before both levels were laid out
again. B1 to B3 are the defects, each with its failing case at router r0c0
(queues 16 deep, unicast tags, edge receivers returning each credit in the
cycle after its flit, sources sending whenever they hold a credit).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - S {N}, E {W}, W {N, E}, core {N, E, W}. The pass step alternates
       between two matches in which exactly one permutation passes, and
       core's tag for N is never sent in 5,000 cycles (design review M2).
     - serious
     - Each output grants one of the inputs that fed it in the previous
       cycle, each input accepts one grant, and the first search keeps
       every accepted grant that its input requests. The pointers move past
       every accepted grant, so every feeder of an output holds its grant
       in turn.
     - * ``test=directed``, three requesters of r0c0's N
       * reference model tests of the case and random patterns over 3,000
         cycles
   * - B2
     - Input W holds tags 0 and 3 for N and tag 1 for core. The single
       last-picked pointer of the input makes every pick for N follow a
       pick of tag 1, so tag 3 is always taken and tag 0 never (M7).
     - serious
     - Each input keeps its last-picked tag for each output.
     - * ``test=directed``, picks of one input for two outputs
       * reference model tests of the case
   * - B3
     - Tags S to E and E to N whose sources send 4 flits in 5 cycles, W to
       S, and core's tags for N, S and E. The cover keeps S on E and E on N
       and never gives core a turn, so their queues never build, and in
       the skipped cycle no cover exists: E and N run at 0.85 (M4).
     - serious
     - The grants of B1 give core its turn on each output, the other
       feeders' queues build, and every cycle has a cover.
     - * ``test=directed``, r0c0 fed by sources at 4 flits in 5, with the
         skip at two positions
       * reference model tests at every skip position

Review of the grant round
-------------------------

The change was reviewed twice from the requirements and the changed
sections of the specification and the interface specification, with the
RTL change, by cycle models of the rule written from the text alone. The
first review took the rule without the hold, in which only bound grants
moved their pointers. Its model agreed with the RTL's match stage cycle for
cycle on 80 patterns. G1 to G3 are the faults it showed. The second review
took the rule as built; its model agreed with the RTL's match stage, both
pointer sets and the hold count in every cycle over about 100,000 cycles
with the enable toggling. H1 to H5 are the faults it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - E {W, N}, W {E, N}, core {W, E, N}, each input's tags sharing its
       source. The tags of E and W hold one flit, withhold their requests in
       turn, and core's grant for N is bound only in cycles in which no
       cover can keep it, so core's tag for N is never sent. Two further
       patterns (N {E}, S {core, N, W}, E {S, W}, W {N}, and N {E}, S {E},
       E {core, W}, W {E, core, S}, core {E, S, N}) leave a tag unsent from
       some start cycles, where release 1.5 sent it.
     - serious
     - When the first search fails, the bound grants keep their pointers
       for up to three cycles in a row, so that the rhythm of withheld
       requests cannot meet the same pair at each of its turns.
     - reference model tests of the three patterns from 22 start cycles
       each
   * - G2
     - S {core, N}, E {W, S, N}, W {S, core, N}. N's grant pointer stays on
       E, which fed N in the previous cycle but does not request it, and no
       grant for N is ever bound. The bound of 25 cycles in the text fails
       where a feeder is not backlogged.
     - moderate
     - Every accepted grant moves its pointers, whether or not its input
       requests the output.
     - reference model tests of the pointers
   * - G3
     - The text said that three or more feeders take an output in the
       order of its pointer. In the worked example W takes E in two cycles
       of three, and at r0c0 with three requesters of N, W's tag waits up
       to 60 cycles while core's waits 3.
     - minor
     - The specification says that each feeder holds the grant in turn and
       that its share of cycles is not fixed.
     - specification

The first review found no fault in the three cases, in the worked example
(permutations and pointer values), in the pair that waits by design, in
the throughput of 150 random patterns with sources that skip cycles, in the
pick's pointers under random picks and resets, or in the reset and disabled
behaviour of the new registers.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - N {core}, S {E, core}, E {N}, W {N}, core {N, S, E, W}, backlogged.
       Each time core's grant for N is bound, S's grant for core is bound
       too, the two leave E without a requester, the first search fails,
       and both are held and move on together in a period of seven cycles.
       From one start phase in seven core's tag for N is never sent,
       although N to core, S to E and core to N is a cover. With
       N {E, core}, S {W}, E {N, E}, W {N, S, W, core}, core {N, S, W},
       core's tag for N and W's tag for S are never sent from any start.
     - serious
     - Release 1.7: the armed cycle, see K1.
     - see K1
   * - H2
     - The text promised a bound grant within five cycles for each feeder,
       25 at most. Held grants of other inputs take up to four cycles each,
       and one pair went 26 cycles without a bound grant with three
       feeders of its output.
     - moderate
     - Release 1.6 stated no fixed bound. Release 1.7 states the bound of
       K1, derived with the held grants counted.
     - specification
   * - H3
     - E {W}, W {core}, core {S, E, W}. W is shared by E and core, neither
       feeds another contended output, and the grants give W to E, E and
       core in turn. With 5 entries each, W carries 0.90 flits a cycle,
       where the text said that such inputs take the output in turn and
       half the loop is enough.
     - moderate
     - The specification no longer says that two such inputs alternate,
       and its depth rule names this case.
     - specification
   * - H4
     - The text gave core's tag for N in case 1 a flit in every 4 cycles;
       the rule as built gives 6.
     - minor
     - The specification gives 6.
     - reference model test of case 1
   * - H5
     - The text said the grants stay off MA's critical path. Synthesized
       at SS before repair, MA's worst path runs from ``fed_q`` through the
       grant, accept and bound logic to ``extra_q``, at -7.3 ps (the worst
       MA path of release 1.5 was -23.8 ps).
     - minor
     - The specification says that the grants run beside the requests and
       that MA's worst path runs through them. The routed router meets
       timing (+19.0 ps at sign-off).
     - router sign-off ``slack``

The second review found no fault in the worked example, in cases 1 to 3
with backlogged and shared-link sources, in G1's first two patterns over
four source timings and seven enable phases, in the pair that waits by
design, in 120,000 cycles of random unicast and multicast traffic (no
covered contended output left unmatched, no matched input without a flit,
no output with two flits in a cycle, no order broken within a tag), in the
reset and disabled behaviour, or in the timing of the pick's loop.

Armed cycle (release 1.7)
=========================

Release 1.7 mends H1 in every router. After three held cycles the next
cycle is armed: only the accepted grant of the input that a priority
pointer picks can bind, and the other requested grants keep their pointers
until their own input's turn (specification, *Match*). The change was
reviewed from the requirements and the changed text before both levels
were laid out again.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - H1's two patterns: bound grants of two inputs that never fit one
       cover together are held and move on together, so a pair that some
       cover gives is never matched.
     - serious
     - The armed cycle binds one grant, picked in turn among the inputs
       that hold one, and holds the others. While every request stands a
       pair that some cover gives is matched within 500 cycles; over 1,600
       random backlogged patterns the reference model measured at most 45.
     - * ``test=directed``, held pairs at r0c0
       * reference model tests of both patterns, with release 1.6 as a
         strict expected failure, and of random patterns over 3,000 cycles
   * - K2
     - N {E}, S {E}, E {core, W}, W {E, core, S}, core {E, S, N},
       backlogged: W's grant for S is accepted in cycle 1 and keeps its
       pointers to cycle 12, through three rounds of held cycles and armed
       cycles that pick N, S and E. The text named the failed first search
       as the only exception to the pointer moves.
     - minor
     - The specification names the armed cycle as the second exception and
       gives the longest hold, 20 cycles, which the review's model also
       reached from random start states.
     - specification
   * - K3
     - The measured wait stood for an input's wait in the interface
       specification and for a tag's in the specification. Over every
       enable phase of 1,600 random patterns the review's model measured
       44 cycles for an input and 60 for a tag, against the reference
       model's 45 for a tag from one phase per pattern.
     - minor
     - Both documents give the reference model's figure as a tag's wait
       and say which runs it comes from, and the 500-cycle bound as an
       input's.
     - specification, interface specification

The review's own model, written from the changed text, reproduced H1 under
the release 1.6 rule (core's tag for N starved from 85 of 595 enable phases
in the first pattern, two tags from all 595 in the second) and agreed with
the RTL in 180,000 random cycles with resets, enable toggles, multicast
heads and tags that no input accepts, about 1.5% of them armed. It found no
fault in the two H1 patterns, the three requesters of N, pattern C and the
pair that waits by design at every enable phase and from random start
states; in 1,600 random backlogged patterns at every phase (no pair that
some cover gives went without it, and every contended output of a pattern
with a cover carried 1.0); in 840 runs of the shared-source pattern with
queue depths and credits from 3 to 16 and sources at full and 4 in 5; in
the 500-cycle argument, checked by hand; or in the restructured search,
which the equivalence checker proved equal to the earlier one from reset. Synthesized
alone at SS, the match stage's worst slack rose from +2.8 ps to +23.4 ps
with the change.

Turns (release 1.8)
===================

Release 1.8 mends L1 in every router. The armed cycle now starts a turn
that goes on, with the priority pointer and the armed grant held, until
the grant step keeps that grant or for 12 cycles, and that ends after its
armed cycle when the last 12 cycles were unchanged (specification,
*Match*). L2 is not mended. The change was reviewed from the requirements
and the plan of the change, which then also counted a tag without credit
towards contention; the review's L3 and L4 are faults of that part, which
was taken out before the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - r0c3: S {core, core} and core {E, W} fed by sources that skip the
       same cycle in five, E {core, E, W} backlogged, W {N}. E's armed
       cycle always falls two cycles after the skip, where no cover gives
       E the output core, and tag 2 is never sent from some starts,
       although a cover gives E core in one cycle in ten.
     - serious
     - The turn: it goes on until a cover keeps the pair. Every tag now
       waits at most 10 cycles at every skip position and start tried.
     - * ``test=directed``, paced skip at r0c3 (positions 0 to 4)
       * reference model tests, with release 1.7 as a strict expected
         failure, and random paced patterns
   * - L2
     - r0c0: E {W} and core {S, E, W}, W shared at 5 entries each on the
       9-cycle loop. Core accepts W's grant in one cycle of three, and in
       cycles in which E waits for a credit W is not contended and core
       is often matched to S or E: W carries 0.90 flits a cycle.
     - moderate
     - None in this release. Counting a tag without credit towards
       contention gives 1.0, but fails L3 and L4.
     - listed misses: ``make bench-misses`` (``test=misses``) and the
       model's strict expected failure
   * - L3
     - With a tag without credit counted: W holds tags for S and E whose
       credits stop, core holds tags for core and S. S stays contended
       with core as its only requester, every cover gives S to core, and
       core's tag for the core output sends nothing for as long as the
       stall lasts (2,300 cycles; release 1.7 1,150 flits). In 296 random
       patterns with one input stalled, other inputs' tags went unsent in
       109 (23 under release 1.7).
     - serious
     - Not taken: the release counts eligible tags as release 1.7 did. A
       holder counted for one credit loop after it last fed the output
       would bound it, at 25 more counters.
     - the review's model runs
   * - L4
     - With a tag without credit counted: N's tags for W and E stalled,
       core fed by S and W. E, W and core are contended and no cover
       exists, so the wavefront decides in 2,968 of 3,000 cycles and core
       carries 0.60 (release 1.7 1.00); with 1 to 4 downstream entries for
       N's tags, core fell below 1.0 in 16 of 18 runs.
     - serious
     - Not taken, as L3. A second search for a cover of the eligible
       feeders' contention would mend it, at the size of a whole search.
     - the review's model runs
   * - L5
     - The r0c3 pattern with the sources skipping one cycle in a longer
       period: at a period of 24 the 12-cycle turns of E end 3 cycles
       before the only cycles that cover its pair, and tag 2 waited 532
       cycles (release 1.7 46). Up to a period of 20 its wait stayed at
       the period.
     - moderate
     - None. The specification bounds only a pair that a cover gives in
       at least one of any 12 consecutive cycles, and says that a pair
       covered more rarely has no bound.
     - specification
   * - L6
     - The argument took the armed input to hold its pair's grant in the
       covering cycle. Grants go to the previous cycle's feeders, so it
       may not: 408 of about 30,900 turns met a cycle that covered their
       pair and did not keep it (no wait over 36 cycles followed).
     - minor
     - The specification's argument names the grant that the turn binds,
       and the measured waits stand beside it.
     - specification
   * - L7
     - The text still gave a held grant at most 20 cycles on its
       pointers; with 12-cycle turns the review measured 41.
     - minor
     - The specification no longer gives that figure; the turn's length
       bounds it.
     - specification

L3, L4, L6 and L7 were measured on the review's copy of the reference
model with the holder count in; L5 with it too. The review found no fault
in the shared output at 5 entries in 395 backlogged random shapes, in
1,200 random patterns with paced sources and credit delays of 1, 4 and 7
(every tag left unsent belonged to a pair that no cover gives in any
cycle, as under release 1.7), in the held-pairs, C, three-requester and
forced-wait patterns with each input paced (1,614 runs, waits at most 25
cycles over release 1.7's), or in the test of standing requests, after
which only 2 of 1,595 one-cycle turns met a cover of their pair in the
next 11 cycles. It did not simulate the RTL.

Release 1.9
===========

Release 1.9 mends the cluster's timing of release 1.8 (T1) in the router's
layout flow and leaves the match rule as release 1.8 has it. Two mends of
the rule were planned, reviewed from the requirements and their plans, and
measured in the reference model, and neither was taken: shared outputs
against L2 (N2 to N4 and N6) and a round rule against L5 and N1 (N5).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Release 1.8's router timing view gave a minimum period of 1,003.75
       ps against the 1,000 ps clock, and flat timing failed func SS setup
       by 9.88 ps on ``mesh_n3_rx_valid`` into r0c3's N input clock gate.
       The tree builder had sized the input data clock gates to the DC
       variants, whose enable setup at SS is about 110 ps against 60 ps,
       and the cluster's hold repair had put a 33 ps buffer ahead of a
       router's ``n_rx_valid``.
     - serious
     - The router keeps to the plain clock gates from the clock tree on,
       and its hold repair pads the registers behind the N and S valid
       inputs on their own branch, so the top adds no buffer there.
     - cluster sign-off (slack), ``make checks`` (flat-timing)
   * - N1
     - r0c3: N {N, core, E}, S {core}, E {E, N, core} and core {S}, with
       N and core fed by sources that skip the same cycle in every P. A
       cover gives core to N or E only in the cycle after the skip, N's
       turn takes it, and E's 12-cycle turns end between two such cycles.
       Over 4,000 cycles a tag for core is sent 0 times from 10 of the 25
       skip positions at P = 25 (E's at 9, N's at 1), and from 9 of 24, 14
       of 30 and 26 of 61 at P = 24, 30 and 61.
     - serious
     - None in this release (L5). N5 was tried and not taken.
     - listed misses: ``make bench-misses`` (``test=misses``, the paced
       pair at P = 13, 24, 25, 30 and 61, every skip position) and the
       model's strict expected failure
   * - N2
     - L2, still open: r0c0, E {W} and core {S, E, W}, W shared at 5
       entries each on the 9-cycle loop, 0.90 flits a cycle.
     - moderate
     - Planned: an output also counts as contended while it is shared,
       that is, one input feeds it, two fed it in one of the last 7 cycles
       (a 3-bit count per output), and that input feeds no other output
       that two feed or fed. In the reference model W carries 1.0, the
       sole feeder's other tags wait at most 7 cycles after one long
       stall, and no cover was lost in 200,000 random cycles. Not taken:
       of 12 synthesis draws of the router with it, 11 came to 57.3% to
       58.1% of the core, over the utilization check's 57%, and the one
       that fit missed the clock by 30 ps at global route.
     - listed misses: ``make bench-misses`` (``test=misses``, the shared
       pair) and the model's strict expected failure
   * - N3
     - With N2's count: an input that shares two outputs, E {W}, W {E} and
       core {W, E, S} at 5 entries on the 9-cycle loop. Neither output
       counts as shared, and both carry 0.889, as in release 1.8.
     - moderate
     - None; a finding against N2.
     - the review's model runs
   * - N4
     - With N2's count: short credit stalls that recur keep an output
       shared for good. S {E, W, N}, E {S} and W {S, E, W} on a 6-cycle
       loop with W's tag for W at 3 entries: S's tag for N waits up to 340
       cycles (release 1.8 19) at 0.009 flits a cycle.
     - moderate
     - None; a finding against N2, whose 7-cycle bound holds for one stall
       only.
     - the review's model runs
   * - N5
     - A round rule tried against N1: every pair that some cover gives and
       the match leaves out joins a round, and the first search takes a
       cover that gives a pair of the round. In the reference model it
       sent every tag of N1 at every period and position, but at r0c3
       with sources skipping one cycle in five tag 2 waited 20 cycles (10
       with the turn), the withheld-request pattern at r0c0 carried 0.93,
       two inputs sharing an output no longer took it in
       strict turn in the testbench, a pair served once waited for the
       round to end, a pair that no cover gave any longer could hold the
       round open, and its router synthesized to 57.3% of the core and
       missed the clock by 27 ps at global route.
     - serious
     - Not taken.
     - the review's model runs; run record *Release 1.9*
   * - N6
     - With N2's count, from empty queues: some phases of some random
       patterns lose up to 0.054 on a contended output, while others gain.
     - minor
     - None; a finding against N2.
     - the review's model runs

The reviews ran the reference model only. For N2 they ran 200,000 random
allocator cycles, 7,516 of them with a shared output, three patterns with
one input's credits held for 500 cycles, 300 random unicast patterns over
600 runs, 100 paced patterns over 200 runs, two sharers at 3 to 6 entries
at credit delays 1, 4 and 7, and every named pattern of the specification,
which gave the same figures with and without the count. They did not run
multicast tags or patterns on the whole cluster, or simulate the RTL. The
testbench ran the round rule's RTL on every run but the trace.

Open items
==========

L2 (N2) and L5 (N1) have no fix in release 1.9 and are listed misses. N3
and N4 are findings against the fix of N2 that was not taken. M9 has no
fix, and M3 is a limit by design, which the specification and the
interface specification state. Every other row is fixed or was not taken,
and the checks named in its last column passed in the release 1.9 sign-off
runs of both levels and the project's checks (run record *Release 1.9*).
The cluster's mutant survivors, if any, rest on equivalence arguments, not
on finished proofs, as the README says.
