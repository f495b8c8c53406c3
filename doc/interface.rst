===================================
Zermatt-RTR interface specification
===================================

This document gives what is seen at the ports and registers of
``zrtr_cluster`` and ``zrtr_router``, with the outcome wherever two requests
can meet. The design behind it is described in the Zermatt-RTR
specification. ``T`` below is the ``clk`` period (1 ns) and ``P`` the
``apb_pclk`` period (10 ns). Every signal is active high unless its name ends
in ``_n``.


Link ports
==========

Every link port of either level has the same eight signals, named from the
side of the block that owns the port. ``rx`` carries flits into the block and
``tx`` flits out of it.

.. list-table:: Signals of one link port with prefix ``<p>``
   :header-rows: 1

   * - signal
     - direction
     - width
     - meaning
   * - ``<p>_rx_valid``
     - in
     - 1
     - a flit arrives in this cycle
   * - ``<p>_rx_data``
     - in
     - 38
     - {control, tag[4:0], payload[31:0]}
   * - ``<p>_rx_credit_valid``
     - out
     - 1
     - one credit is returned for an arrived flit
   * - ``<p>_rx_credit_tag``
     - out
     - 5
     - tag of the returned credit
   * - ``<p>_tx_valid``
     - out
     - 1
     - a flit leaves in this cycle
   * - ``<p>_tx_data``
     - out
     - 38
     - {control, tag[4:0], payload[31:0]}
   * - ``<p>_tx_credit_valid``
     - in
     - 1
     - one credit comes back for a flit sent earlier
   * - ``<p>_tx_credit_tag``
     - in
     - 5
     - tag of that credit

Link protocol
-------------

A flit is one cycle with ``rx_valid`` at 1, and a credit return one cycle
with ``rx_credit_valid`` at 1. At most one flit and one credit return pass in
each direction of a port in a cycle. Data and tags are ignored while their
valid is 0. All signals are sampled on the rising edge of ``clk``.

The sender keeps a counter for each output and tag. It sends a flit of tag t
only while its counter for t is above zero, decrements it on the send and
increments it on each credit return of t. The receiver returns one credit for
each entry it pops from a queue, sent or discarded, in the cycle after the
pop. A dropped flit returns no credit. There is no ready or grant signal, and
credits come from returns only.

The cluster's link outputs are driven from the routers' output registers
through wires and buffers only, and its link inputs reach the routers' input
registers the same way.


Ports of zrtr_cluster
=====================

The cluster has twenty link ports with the signals above: ``mesh_n0`` to
``mesh_n3``, ``mesh_s0`` to ``mesh_s3``, ``mesh_e0``, ``mesh_e1``,
``mesh_w0``, ``mesh_w1`` and ``core0`` to ``core7``. Their connection to the
routers is given in the specification, section *Cluster overview*.

.. list-table:: Other ports of ``zrtr_cluster``
   :header-rows: 1

   * - signal
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous assertion
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``, may stop between transfers
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, 0 outside the cycle with ``apb_pready`` and on errors
   * - ``apb_pready``
     - out
     - 1
     - ends the access phase, for one cycle
   * - ``apb_pslverr``
     - out
     - 1
     - error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 18
     - scan chain inputs
   * - ``scan_out``
     - out
     - 18
     - scan chain outputs

Chains 2r and 2r+1 are router r's chains 0 and 1. Chain 16 holds the top's
``clk`` registers and chain 17 its ``apb_pclk`` registers.

APB transfers
-------------

The slave always adds wait states, because every access crosses into the
``clk`` domain and back. The APB half takes a transfer in its first idle
cycle with ``apb_psel`` at 1 and holds address, direction and write data
until the answer returns. ``apb_prdata`` and ``apb_pslverr`` are 0 outside
the cycle with ``apb_pready``, and read data is 0 on every error.

A router access reaches the router's ``cfg_`` pins six or seven ``clk``
edges after the end of the transfer's first cycle. The router answers N cycles later, and the answer
takes three more stages back. N is 2 for an ordinary register, and longer
for a ROUTE write, which walks over the tags to recompute the bases.

.. list-table:: Transfer length in ``apb_pclk`` cycles, setup cycle through the ``apb_pready`` cycle
   :header-rows: 1

   * - access
     - after an idle cycle
     - back to back
   * - top register
     - 5
     - 6
   * - router register (N = 2)
     - 6
     - 7
   * - ROUTE write
     - 7
     - 8

A transfer that follows the previous one directly takes one cycle more,
because the handshake is four-phase and a new request waits until the
previous acknowledge has dropped. The lengths can be one cycle longer with
the phase between the clocks.


Ports of zrtr_router
====================

The router has five link ports with the signals above, prefixed ``n``, ``s``,
``e``, ``w`` and ``core``. Every output of the router is driven from a
register, and no input reaches an output in the same cycle.

.. list-table:: Other ports of ``zrtr_router``
   :header-rows: 1

   * - signal
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline, registered once more inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle request for this router
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, valid with ``cfg_valid``
   * - ``cfg_address``
     - in
     - 12
     - byte offset in the register window, bits 1:0 ignored
   * - ``cfg_write_data``
     - in
     - 32
     - write data, valid with ``cfg_valid``; bits 31:24 and 15:13 are held in no field, and the cluster ties them to 0
   * - ``cfg_enable``
     - in
     - 1
     - cluster enable, a level, registered in the router
   * - ``cfg_response_valid``
     - out
     - 1
     - one-cycle answer, one for each request
   * - ``cfg_response_error``
     - out
     - 1
     - the request was refused and changed nothing
   * - ``cfg_read_data``
     - out
     - 32
     - read data, valid with the answer, 0 for writes
   * - ``cfg_empty``
     - out
     - 1
     - every queue is empty and no flit is in the pipeline
   * - ``cfg_error``
     - out
     - 1
     - the ERRORS register is not zero
   * - ``cfg_depth_error``
     - out
     - 1
     - the depths of some input add up to more than 128

A router carries out a request in the cycle after ``cfg_valid`` is 1. A
read returns the registers as they stand in that cycle, and a write takes
effect at its end.

The answer to a request comes at least one cycle after it, and the top never
sends a new request before the answer to the previous one. The levels
``cfg_empty``, ``cfg_error`` and ``cfg_depth_error`` reflect a request's
effect no later than its answer. A request that arrives while ``rst_n`` is
low is ignored.


Registers
=========

Software reaches the cluster through APB. The low 4 KiB hold the cluster's
own registers, and each router has a 4 KiB window above them.

.. list-table:: APB address map
   :header-rows: 1

   * - address
     - register
     - access
   * - 0x0000
     - CTRL
     - RW
   * - 0x0004
     - STATUS
     - RO
   * - 0x0008
     - INFO
     - RO
   * - 0x1000 * (r+1) + offset
     - window of router r (r = 0 to 7, offset below 0x1000)
     - see below

Router r is ``r<row>c<col>`` with r = 4*row + col, so the window of
``r1c2`` starts at 0x7000. Addresses 0x000C to 0x0FFC and 0x9000 to 0xFFFF
are unmapped. Bits of a register that are not listed read as 0 and are
ignored on write.

Cluster registers
-----------------

.. list-table:: CTRL (0x0000)
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - enable
     - 0
     - routers may send flits

A write of enable = 1 is refused while any router reports a depth error. The
enable reaches the ``cfg_enable`` pins of all eight routers in the same
cycle, three cycles after the write has been carried out, and the routers
act on it from the next cycle.

.. list-table:: STATUS (0x0004)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - empty
     - every router is empty
   * - 15:8
     - error
     - bit 8+r: router r has a nonzero ERRORS register
   * - 23:16
     - depth error
     - bit 16+r: router r has a depth error

The status levels pass the three return stages of the configuration pipeline.
STATUS shows the routers' empty, error and depth error levels of the cycle
that ends three ``clk`` edges before the edge on which the top decides the
read.
After a core reset STATUS reads 0x00000001.

.. list-table:: INFO (0x0008)
   :header-rows: 1

   * - bits
     - field
     - value
   * - 7:0
     - number of tags
     - ``NUM_TAGS`` (16)
   * - 15:8
     - number of routers
     - 8

Router registers
----------------

Offsets are byte offsets in the router's window. t is a tag below
``NUM_TAGS`` and o an output (0 N, 1 S, 2 E, 3 W, 4 core).

.. list-table:: Router register window
   :header-rows: 1

   * - offset
     - register
     - access
   * - 0x000 + 4*t
     - ROUTE[t]
     - RW
   * - 0x400 + 0x80*o + 4*t
     - CREDIT[o][t]
     - RW
   * - 0x800
     - STATUS
     - RO
   * - 0x804
     - ERRORS
     - RW, write clears
   * - 0x808
     - DISCARD
     - RW
   * - 0xC00 + 4*t
     - COUNT[t]
     - RO

Every other offset is unmapped, including the slots of tags from
``NUM_TAGS`` to 31 and of outputs 5 to 7 (0x680 to 0x7FC).

.. list-table:: ROUTE[t]
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - 2:0
     - input
     - 7
     - input that accepts t: 0 N, 1 S, 2 E, 3 W, 4 core, 5 to 7 none (read back as written)
   * - 12:8
     - mask
     - 0
     - outputs t is copied to, bit 8 N to bit 12 core
   * - 23:16
     - depth
     - 0
     - queue entries for t, 0 to 128

For example, tag 5 accepted from W, copied to E and core, with 16 entries, is
written as 0x00101403. The depths of the tags that one input accepts must add
up to 128 or less. Tags whose input is none take no entries.

.. list-table:: CREDIT[o][t]
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - 7:0
     - credits
     - 0
     - credit counter of output o for tag t, 0 to 128

A read returns the counter's value in the cycle in which the router
carries out the request.

.. list-table:: Router STATUS (0x800)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - empty
     - every queue is empty and no flit is in the pipeline
   * - 1
     - depth error
     - the depths of some input add up to more than 128
   * - 2
     - discard busy
     - a discard flag is set

.. list-table:: ERRORS (0x804)
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - tag drop
     - 0
     - sticky: a flit had a tag of ``NUM_TAGS`` or above, or one its input does not accept
   * - 1
     - full drop
     - 0
     - sticky: a flit arrived at a full queue
   * - 12:8
     - first drop tag (from release 1.4)
     - 0
     - tag field of the first flit dropped since reset or since the last
       accepted write to ERRORS
   * - 15:13
     - first drop input (from release 1.4)
     - 0
     - input that the first dropped flit arrived on: 0 N, 1 S, 2 E, 3 W,
       4 core
   * - 31:16
     - drop count
     - 0
     - dropped flits, saturating at 0xFFFF

Any write clears the whole register, whatever its data. A drop in the cycle
of an accepted write is counted and recorded after the clear.

Bits 15:8 hold the first drop until the register is cleared, and read 0
while bits 1:0 are 0. They take the tag field as it arrived, so a tag of
``NUM_TAGS`` or above is recorded as sent. When several inputs drop a flit
in the same cycle, the lowest-numbered input and its flit are recorded. For
example, after a reset, a flit of tag 30 at W followed by a full drop of
tag 4 at N reads 0x0002_7E03 (two drops, input 3, tag 30, both flags). Up to
release 1.3 bits 15:8 read 0.

.. list-table:: DISCARD (0x808)
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - 4:0
     - tag (write)
     - 
     - sets the discard flag of this tag
   * - 0
     - busy (read)
     - 0
     - a discard flag is set

.. list-table:: COUNT[t]
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - 7:0
     - count
     - 0
     - flits queued for t

Access rules
------------

An access is refused with ``apb_pslverr`` = 1 and changes nothing in these
cases:

* an unmapped address, or a write to a read-only register (both STATUS
  registers, INFO, COUNT);
* a CTRL write of enable = 1 while a router reports a depth error;
* a ROUTE or CREDIT write while the router's enable is 1 or the router is not
  empty;
* a ROUTE write with a depth above 128, or a CREDIT write with a value above
  128;
* a DISCARD write while the enable is 1, or with a tag of ``NUM_TAGS`` or
  above;
* any access while the core logic is in reset, or reset before the access
  completes.

A refused read returns 0. Reads never change state. A ROUTE write that is
accepted makes the router recompute every queue base and empty every queue
before it answers. It still stores a depth that makes the input's sum exceed
128, and then raises the depth error until the depths fit again. A DISCARD
write answers at once.

The router accepts a CREDIT write by its own state only, but the counter
also stands for the receiver at the far end of output o. Software must
therefore write CREDIT[o][t] only once every receiver fed by o is empty and
its last credit return has landed. That credit has reached the counter no
later than 2 cycles after the downstream router's empty flag rises. Software reads STATUS of the
downstream router, or asks the neighbouring cluster or core for its state,
and then waits at least two cycles, which the APB access time already covers.
A write made earlier is accepted and leaves the counter wrong (see the
outcomes below).


Where requests meet
===================

.. list-table:: Outcomes
   :header-rows: 1

   * - case
     - outcome
   * - Two inputs have flits for one output in the same cycle.
     - One input is matched to the output and the other waits. The output
       grants its feeders in turn, and a grant that cannot be kept is held
       until its input's turn (see *Arbitration order*). While every request
       stands and none is withheld, an input that some permutation covering
       the requests gives the output is matched to it within 500 cycles.
       Where the requests come and go, an input that such a permutation
       gives the output in at least one of any 12 consecutive cycles, while
       it requests the output, is matched to it within 1,875 cycles. In the
       reference model's 1,600 random backlogged patterns every tag that
       some cover serves left within 45 cycles, and in 480 random patterns
       with sources that skip cycles every tag whose pair a cover gave in
       one of every 12 cycles left within 125 cycles. Neither bound
       holds for an input that no such permutation gives the output, because
       another contended output would go idle: it waits for as long as the
       pattern lasts, since throughput comes first (specification, *Match*).
       Nor do they hold for an input that such a permutation gives less
       often than once in 12 cycles, which can stay unmatched for as long
       as the pattern lasts (specification, *Match*).
       Order within a tag is kept on every output and order between tags is
       free.
   * - A multicast head owes an output that is busy or out of credits.
     - The head goes to every owed output that it can take in this cycle and
       stays at the head. It is sent to the remaining outputs in later cycles
       and popped after the last. The next flit of its tag leaves no output
       before that.
   * - The heads of two inputs both owe an output that no input is matched to.
     - The output takes one of them, with rotating priority. An output
       sends at most one flit a cycle.
   * - A flit is sent and a credit returns for the same counter in one cycle.
     - Both count, so the counter is unchanged.
   * - A flit is written into a queue and the same queue pops in one cycle.
     - Both take effect and the count is unchanged.
   * - A flit arrives at a full queue in the cycle that the queue pops.
     - The flit is dropped and counted as a full drop. The sender had no
       credit for it.
   * - A CREDIT write and a credit return meet on one counter in one cycle.
     - The written value is kept and the return is lost. Software writes
       counters only while the link is quiet, so this marks a software error.
   * - A CREDIT write is accepted while the receiver fed by the output still
       holds flits of the tag, or while flits or credits of the tag are on the
       link.
     - The counter is too high by those flits and credits. The receiver's
       queue can then overflow, which shows as full drops there. The router
       cannot detect this, so it marks a software error.
   * - A credit return arrives for a tag of ``NUM_TAGS`` or above.
     - It is ignored.
   * - A credit return would take a counter above 128.
     - The neighbour is at fault. The counter's value afterwards is not
       specified, and no other counter changes.
   * - Flits arrive while the enable is 0.
     - They are stored if their tag is accepted and has room, and are sent
       after the enable is set. Credit returns are counted as usual.
   * - A tag is accepted by an input but its mask is 0.
     - Its flits are stored but never sent. Once its queue is full, further
       flits are dropped as full drops.
   * - A ROUTE or CREDIT write arrives while the enable is 1 or the router is
       not empty.
     - Refused, nothing changes.
   * - A flit arrives while an accepted ROUTE write is being carried out.
     - The flit is dropped and counted, as a tag drop if the new route table
       does not accept its tag at that input and as a full drop otherwise.
       Software keeps the senders quiet
       during configuration, so this marks a software error.
   * - The enable is written while router accesses are in flight.
     - Accesses are carried out one at a time in order, so a router sees the
       new enable from the first access issued after the CTRL write.
   * - Flits of a tag keep arriving while its discard flag is set.
     - While the enable is 0 they are discarded as well, and the flag stays
       set. It clears when the count reaches zero with no flit arriving in
       that cycle.
   * - DISCARD is written for a tag whose queue is empty.
     - The flag is set and clears in the following cycle unless a flit
       arrives.
   * - DISCARD is written again for a tag whose flag is set.
     - No further effect.
   * - Several tags of one input are being discarded.
     - The input pops one entry a cycle among them, the lowest-numbered tag
       first (see `Pick and send`_), and returns one credit a cycle on its
       credit return.
   * - The enable is set while a discard is still busy.
     - The tag is not sent in the first enabled cycle, and every discard
       flag clears in that cycle. No discard pop happens from then on, and
       the flits still queued are sent normally.
   * - A flit is dropped in the cycle that ERRORS is cleared.
     - The register is cleared and the new drop is recorded after the
       clear.
   * - COUNT or CREDIT is read while traffic flows.
     - The value of one cycle during the access is returned.


Arbitration order
=================

The routers are deterministic, and the cores' compiled schedules depend on
the exact cycle in which each flit leaves. This section fixes every choice
the allocator makes and the cycle of every flit and credit return at every
port, so that a cycle-level reference can predict the pins exactly. It
specifies the design as built. Ports are numbered N 0, S 1, E 2, W 3 and
core 4, as in the route table.

Cycle numbering and rotation
----------------------------

Let F7 be the ``clk`` edge from which the router registers run normally
after a core reset (see *Internal timing of rst_n*). Router cycle 0 is the
cycle that ends with F7, and router cycle n the one that ends n edges later.
In router cycle n the match stage uses

* the search start s = n mod 119, and
* the turn r = n mod 5.

Both advance by one in every cycle whatever the enable, the traffic and the
register accesses do, restart only with a core reset, and together repeat
every 595 cycles. Permutation 119 is searched but is never a start. Over
the odd period of 119 a match that repeats every other cycle still meets
every start, where over 120 it would meet starts of one parity only. All
eight routers of the cluster leave reset in the same cycle, so they share
n.

Counting the cluster's cycles from any origin, if ``rst_n`` rises during
cycle R, so that F1 ends cycle R, router cycle 0 is cycle R + 6.

State used in a cycle
---------------------

Every decision in a cycle is taken from the registers as they stand at the
start of that cycle:

* per tag: the count, the owed outputs and the discard flag;
* per output and tag: the credit counter;
* per input: the matched output (or none) and the extra outputs that the
  match stage registered at the end of the previous cycle, the last tag
  that the input picked for each output, its accept pointer, and the
  outputs it fed in the previous cycle;
* per output: its grant pointer and whether it was contended in the
  previous cycle;
* the hold count of the grants, the priority pointer, the age of the
  current turn and the count of unchanged cycles.

Tag u at input i is eligible for output o when u has at least one flit, its
discard flag is clear, the head of u still owes o and the counter (o, u) is
at least 1. The enable is not part of eligibility. It gates the requests and
the picks instead, so a disabled router requests nothing, matches nothing
and sends nothing. A tag is safe for o when it has at least two flits and
the counter (o, u) is at least 2.

Pipeline timing
---------------

A flit on the ``rx`` pins of a router in cycle c is held in the input
register in cycle c + 1. In that cycle (WR) it is written if its tag is
accepted by that input and the queue was not full at the start of the cycle
(count below depth). The count rises at the end of c + 1, so the tag can be
requested by MA in c + 2 at the earliest. A flit picked by RD in cycle d is
in the output register, and on the ``tx`` pins, in cycle d + 2. The pick
decrements the counters of the outputs it sends to at the end of d. A pop in
cycle d puts the credit return on the input's ``rx_credit`` pins in cycle
d + 1. A credit return on the ``tx_credit`` pins in cycle c is registered at
the end of c and counted at the end of c + 1, so eligibility sees it in
c + 2. A flit with no contention therefore spends 5 cycles from input pins
to output pins, and its credit return appears 4 cycles after the flit was on
the input pins.

While ``tx_valid`` is 0 the ``tx_data`` pins keep the last flit sent on that
output, or 0 after a core reset. ``rx_credit_tag`` carries no information
while ``rx_credit_valid`` is 0.

Requests
--------

Let m be the matched output of input i in the current cycle and X its extra
outputs, and let S = {m} plus X when i is matched, and empty otherwise. With
the enable at 1, input i requests output o when one of its tags u is
eligible for o and

* o is not in S, or
* o is in X and u is not eligible for m, or
* o is m, u is safe for m, and m is the only output that u still owes.

The requests of an input are the OR over its tags. These are the rules of
the specification, section *Requests in MA*.

Match
-----

An output is requested when some input requests it. It is contended when
it is requested and two or more inputs hold a tag eligible for it, whether
or not the request rule withholds those tags' requests. A single output of
input i is one that i requests and that is not contended. Only i requests
it, because every output that two inputs request is contended.

The 120 permutations of outputs onto inputs are numbered 0 to 119 in
lexicographic order of the outputs given to N, S, E, W and core. Permutation
0 gives every input its own port, permutation 1 gives W core and core W, and
block b (permutations 24b to 24b + 23) holds those that give N output b. A
search visits the permutations from s upward, wraps from 119 to 0 and stops
at s - 1. A permutation covers the requests when every contended output is
given to an input that requests it.

Input i fed output o in the previous cycle when, with the enable at 1, one
of its tags was eligible for o at the start of that cycle. Every output o
grants the first input counted from its grant pointer g(o) upward (g(o),
g(o) + 1, and so on mod 5) that fed it in the previous cycle, if any did.
Every input i accepts the first output counted from its accept pointer a(i)
upward that granted it. An accepted grant (i, o) is requested when i
requests o in the current cycle.

A cycle is changed when some input fed an output in it but not in the
previous cycle or the reverse, when its contended outputs differ from the
previous cycle's, or when an input withholds a request, that is, feeds an
output that it does not request. The count q of unchanged cycles is 0
after a reset and at the end of a changed cycle, and rises by one, up to
12, at the end of every other cycle.

A cycle is armed when the hold count h is 3 or when the turn's age t is
above 0. In a cycle that is not armed, every requested accepted grant is
bound. In an armed cycle only the accepted grant of input c can be bound,
and it is bound when it is requested. c is p itself when t is above 0, and
otherwise the first input counted from the priority pointer p upward that
accepted a grant. A permutation keeps the grants when it gives every
bound input its accepted output, gives no other input a bound output, and
covers the requests.

#. If some permutation keeps the grants, the first one in search order is
   taken.
#. Otherwise, if some permutation covers, the first one in search order is
   taken.
#. Otherwise the wavefront decides. In steps d = 0 to 4, each input i still
   unmatched takes output (i - r + d) mod 5 if it requests it and that output
   is still free. Every requested output left free is then an extra of its
   first requester counted from input r upward.

At the end of a cycle that is not armed, for every accepted grant (i, o),
bound or not, g(o) becomes i + 1 and a(i) becomes o + 1 (mod 5). The
exception is a cycle that step 2 or 3 decides while some grant is bound.
The pointers of the bound grants then stay as they are, and h rises by
one. In every other cycle h returns to 0. An armed cycle in which t is
above 0 or some input accepted a grant belongs to the turn of c. The turn
goes on when step 1 did not keep a bound grant, t is below 11, and t is
above 0, the cycle is changed or q is below 11. Then t rises by one, p
becomes c, and g(o) and a(i) move for every accepted grant of another input
than c that is not requested. Otherwise t returns to 0, p becomes c + 1,
and g(o) and a(i) move for the accepted grant of c and for every accepted
grant that is not requested. In both cases the other requested grants keep
their pointers. The pointers, p, h, t and q are 0 after a core reset, and
no output counts as contended in the cycle before.

After step 1 or 2 the match is the permutation's requested pairs. An input
left without a pair takes the first of its single outputs counted from
output r upward (r, r + 1, and so on mod 5), if it has one. Each input's
extras are its single outputs other than its matched one.

Every output is matched or an extra of at most one input, so it receives at
most one flit a cycle. An input with extras but no match sends nothing.

Pick and send
-------------

In RD each matched input picks one of its tags that is eligible for m: the
lowest-numbered such tag above the last tag this input picked for m, or, if
there is none, the lowest-numbered one. Each input keeps its last-picked tag
for each of the five outputs. After a reset the lowest is taken for every
output. The last-picked tag for m changes only when the input picks for m.
A matched input without an eligible tag sends nothing that cycle.

The picked head is sent to m and to every extra output for which the tag is
eligible. Those owed bits are cleared and those counters decremented. When
no owed bit is left, the head is popped: the count falls by one, the owed
bits reload from the route mask and a credit return of the tag follows in
the next cycle. A push and a pop of the same queue in one cycle leave the
count unchanged, and so do a spend and a credit return on one counter.

A discard pop takes, in each cycle with the enable at 0, the lowest-numbered
tag of each input whose flag is set and which holds a flit. A flag clears at
the end of a cycle in which the enable is 1, or in which its queue held no
flit and took none.

Cluster timing
--------------

The top adds no register on a link. A router's output register drives its
neighbour's input pins, and each cluster port is wired to its router's port.
A flit on a cluster input pin in cycle c is thus in the router's input
register in c + 1, and the cluster's timing is that of its routers, linked
pin to pin.

Worked example
--------------

Input N of a router holds three tags whose heads owe E, W and core, and
input W one tag whose head owes E, with two or more flits in every queue and
credits everywhere. The requests are N {E, W, core} and W {E}, and they were
the same in the cycle before, so both inputs fed those outputs then. Only E
is contended. Let every pointer be 0 in router cycle 37.

* In cycle 37, E, W and core all grant N, the first feeder from input 0,
  and N accepts E, the first from output 0. N to E is bound. The first
  permutation from 37 that gives N output E is 48, which gives N E, S N, E
  S, W W and core core. Its only requested pair is N to E. W has no single
  output and waits, and N's extras are W and core. At the end of the cycle
  g(E) becomes 1 and a(N) becomes 3. In cycle 38 N picks the head of its E
  tag, which is on the pins in cycle 40. The extras stay idle, because the
  picked head does not owe them.
* In cycle 38, E grants W, the first feeder from input 1, while W and core
  grant N. N accepts W, the first from output 3, and W accepts E. Both are
  bound, and permutation 72 (N W, S N, E S, W E, core core) is the first
  that keeps them. The match is N to W and W to E, with core as N's extra.
  g(E) becomes 4, g(W) 1, a(N) 4 and a(W) 3.
* In cycle 39, E grants N, the first feeder from input 4 upward, and N
  accepts core, the first from output 4. W holds no grant. Permutation 96
  (N core, S N, E S, W E, core W) gives N core, leaves E to its other
  requester W, and is the first that keeps the grant. The match is N to
  core and W to E, with W as N's extra.

From cycle 40 the three matches repeat for as long as the requests stay the
same. N takes E, W and core in turn, and W takes E in the two cycles of
every three in which N is on another output.

Had N held one multicast head owing E, W and core instead, the cycle 37
match would have it picked in cycle 38, sent to E and to its extras W and
core, and popped.

Two inputs whose heads both owe E, W and core leave three contended outputs and
only two requesters, so nothing covers and the wavefront decides. In router
cycle 595 (s = 0, r = 0) with N and W requesting E, W and core, step
d = 0 offers N output N and W output W. W takes W, N gets nothing until
step d = 2 offers it E, and core is left for the extras. Its first requester from input 0 is N, so
N is matched to E with core as an extra, and W to W.


Resets
======

The core logic is reset by ``rst_n`` and the APB half of the register
crossing by ``apb_presetn``. The core half of the crossing, in the ``clk``
domain, is reset by ``apb_presetn`` synchronized to ``clk``, so that it
answers every request even while the core logic is in reset. Both resets
are asserted asynchronously and released synchronously, and either can be
applied alone.

Internal timing of rst_n
------------------------

``rst_n`` passes a two-flop synchronizer with asynchronous assertion and then
three register stages, with the same depth to every router and every core
register at the top. Each router registers the reset once more inside. Let
E1 and F1 be the first rising ``clk`` edges after ``rst_n`` falls and rises.

.. list-table:: Core reset timing
   :header-rows: 1

   * - event
     - top core registers
     - router registers
   * - take their reset value
     - from E4
     - from E5
   * - run normally again
     - from F6
     - from F7

Each of these edges can be one later when the change of ``rst_n`` falls into
the setup or recovery window of E1 or F1. The reset seen by the top's core
registers is low for at least two more cycles than the number of rising edges
during the ``rst_n`` pulse, so three cycles for a pulse of one cycle.

rst_n alone
-----------

A core reset clears every router and the top's core registers. The route
tables read as input none, mask 0 and depth 0, the credit counters are 0,
the queues are empty, the discard flags and ERRORS are 0, the configuration
pipeline holds no access, and CTRL.enable is 0. The SRAM contents are not
cleared, but no entry can be read before it is written again.

While the core logic is in reset:

* every ``tx_valid`` and ``rx_credit_valid`` output is 0;
* arriving flits are not taken, and neither return a credit nor count as
  drops;
* arriving credit returns are ignored;
* every APB access is answered with ``apb_pslverr`` and changes nothing;
* the APB half and the core half of the crossing keep running, and the core
  half checks the core reset at each of its decision edges. A response from a
  router and the reset in the same cycle give an error.

After the reset every arriving flit is dropped as a tag drop until the route
tables are written again. Credit returns that arrive after the release count
from zero, so the counters are written after the senders of those returns
have stopped. Flits that were inside the cluster or on its links when the
reset took effect are lost, and the neighbours' counters for this cluster's
queues no longer match. The integration notes give the recovery.

Around the edges of ``rst_n``, with A the ``apb_pclk`` edge that ends the
first cycle of an APB transfer:

.. list-table:: APB outcome around rst_n
   :header-rows: 1

   * - transfer
     - outcome
   * - ``apb_pready`` sampled before ``rst_n`` falls
     - normal
   * - A at least T after ``rst_n`` falls and no later than ``rst_n`` rises
     - ``apb_pslverr``, nothing changes
   * - A at least 3T after ``rst_n`` rises
     - normal
   * - any other
     - either; with ``apb_pslverr`` nothing changes

These bounds follow from the crossing. The core half decides a top register
access on the fourth ``clk`` edge after A, or the fifth after a missed
synchronizer sample. A router access is decided on every edge from then until its answer
returns, so it ends with an error whenever the core reset overlaps it. A
write that ends normally before the core logic enters reset takes effect and
is then cleared by the reset. At 10 ns per ``apb_pclk`` cycle, a transfer
set up in the first ``apb_pclk`` cycle after ``rst_n`` rises can end either
way, and one set up in the second cycle ends normally.

Link traffic around the edges is similar. The routers work normally until the
core logic enters reset, so flits and credit returns can still pass until
E5, or E6 when the assertion resolves late. After the release, the ports
behave as described above from the first normal edge on.

apb_presetn alone
-----------------

``apb_presetn`` resets the APB half and the core half of the crossing. The
APB master is reset with it and abandons any transfer in flight, and it
restarts after the reset. A write of the abandoned transfer may or may not
have taken effect. If it was a router access, the router still carries it
out and answers, at most 6 + N cycles after it was issued (N is the router's
answer time in *APB transfers*). The configuration pipeline, which is in the
core reset domain, keeps track of it, and the core half waits for that answer
to pass before it issues the next router access. Core traffic, CTRL, the
route tables and the credit counters are not affected.

While the APB half is in reset, ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are 0 and no transfer is taken. Each half enters reset on the
second edge of its own clock after ``apb_presetn`` falls. The APB half runs
normally from the fourth or fifth ``apb_pclk`` edge after ``apb_presetn``
rises, and the core half from the fourth or fifth ``clk`` edge. The APB half takes a
transfer in its first idle cycle with ``apb_psel`` at 1, in either phase. A
transfer whose setup phase comes earlier, even in the first cycle after the
release, is therefore held in its access phase with ``apb_pready`` at 0 and
completes normally one to three cycles later than usual.

Both resets
-----------

Applied together, the two resets have the effects of both. They may be
released in either order. A transfer set up after both have been released
follows the rules of whichever reset was released last.

Minimum lengths
---------------

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_n``
     - 2 ``clk`` cycles (2 ns)
   * - ``apb_presetn``
     - 1 ``apb_pclk`` cycle (10 ns)

Both clocks must run during a reset, because every register except those of
the reset synchronizers resets synchronously.

``rst_n`` needs to be low across one rising ``clk`` edge, and the minimum of
two cycles gives margin over that. The reasons are these:

* One reset edge clears every register, because all registers of a level
  take the reset in the same cycle and every clock gate opens while the reset
  is applied. The router pipeline, the configuration pipeline and any route
  table update in progress are cleared together.
* A pulse across one edge holds the top's core reset low for at least three
  cycles, because the synchronizer asserts at once and releases two edges
  after ``rst_n`` rises.
* The routers enter reset one cycle after the top. The top's reset must
  overlap the routers' by two cycles, so that an answer a router produces in
  its last cycle before the reset meets a response pipeline that is still in
  reset.
* The crossing's core half is not reset. It sees the core reset for at least
  a cycle and answers the access in progress with an error.

For ``apb_presetn`` one ``apb_pclk`` cycle, across one rising edge, is
enough because the handshake holds no pipeline. Both synchronizers assert at
once, the flop behind each passes the assertion to every register of its
half on the next edge of its own clock, and each half stays in reset for at
least two edges. Each half resets its request or acknowledge and the synchronizer of
the other side's signal on its first reset edge, and both halves restart from
an idle handshake. The configuration pipeline is not
reset by ``apb_presetn`` and keeps track of an access in flight.
