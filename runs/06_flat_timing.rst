Flat timing across both levels
==============================

The flat timing check times the whole cluster with all eight router copies
as netlists and both levels' parasitics. On the layout of the first pass to
GDS it failed setup at SS in one router copy and passed hold at FF by
0.11 ps. It also ran only two of the eight mode, corner and check
combinations, and timed the queue SRAMs with the cluster's 5% derate
instead of the router's 10%.

::

  flat-timing func ss setup: WNS -16.90 ps, TNS -28.34 ps, 0 unannotated nets, 0 partly annotated, FAIL
  flat-timing func ff hold: WNS 0.11 ps, TNS 0.00 ps, 0 unannotated nets, 0 partly annotated, PASS

  u_router_r1c3/u_alloc.u_match.match_q[6]$_SDFF_PP0_/QN   u_router_r1c3/g_input[1].u_queue_ram.u_macro/raddr_in[2]   -16.90
  scan_in[16]                                              u_apb_target.access_write_data_q[3]$_SDFF_PP0_/SI          0.11

The same path is +14.82 ps in ``u_router_r0c0`` and in the six other
copies, and the router's own sign-off passes it.

Diagnosis
---------

The clock was not the cause of the r1c3 miss. Both copies take the same
path through their own tree, and the SRAM's clock branch leaves that tree
at the same leaf buffer (``clkbuf_sram_1`` behind ``clkbuf_leaf_22_clk``)
in every copy. The launch and capture clocks of r1c3 both arrive about
7 ps earlier than those of r0c0, so the skew inside the router is the same.
The difference lies in three gates of the data path:

::

                       r1c3     r0c0
  _29646_ (OA22x2)     36.34    31.73
  _29684_ (AO32x1)     68.90    55.08
  _29685_ (AO221x1)    65.31    52.51

Their input slews and loads are equal in both copies. The check runs in the
layout tool's timer, which slows a gate whose inputs switch within one
window, and in r1c3 the arrivals at these gates fell into one window. With
that model turned off every copy reads +15.23 ps on this path, and the
sign-off timer (OpenSTA on the same netlists and parasitics) reads
+16.08 ps in every copy. The flat check keeps the stricter timer.

The clock at the router pins, read in the same run, spread by 14.0 ps at SS
(169.1 to 183.1 ps late arrival) and 12.7 ps at FF, with edges from 11.4 to
17.2 ps at SS. The router's own constraints drove its ``clk`` port with a
``BUFx4`` cell, not with the edge that the cluster delivers.

The 10% SRAM derate, once sourced into the flat session, moved no worst
path. It took 11 ps from the SRAM read paths (setup from the SRAMs at SS
319.8 to 308.9 ps), and paths into the SRAMs end on its setup and hold
checks, which a cell-delay derate leaves alone.

The hold margin of 0.11 ps is a cluster input port (``scan_in[16]``) into a
top register behind the APB clock gate. Its input delay counts from the mean
clock arrival at the registers. In the top's own timing that mean is over
the top's registers, while in flat timing it is over every register, the
routers' included. The routers' registers sat 16.7 ps before the top's at
SS (360.8 against 377.5 ps), so flat timing reads that port's hold worse
than the top's own sign-off (+12.6 ps).

Fix
---

The SRAM derate moved to ``flow/sdc/router_cells.tcl``, which names the
library cell and is sourced by both router SDCs and by the flat session.
The router's ``clk`` port now gets a 20 ps input transition instead of the
``BUFx4`` driver, in both modes. The mesh outputs hold for 15 ps past the
mean edge (``-min -15``), which covers skew between routers, since router
inputs keep a minimum of 0.

The rebuilt router (20 ps edge at ``clk``) has a shorter tree. The top's
tree builder balances a router pin by the latest register of the router's
timing model, and with the new model it left the routers' mean register
clock 39.5 ps before the top's registers at SS (351.3 against 390.8 ps),
against 16.7 ps before. Flat timing counts the cluster's port budgets from
the mean over all registers, so the mesh outputs at the cluster's edge
failed setup by up to 36.8 ps. The top's tree step now puts a delay cell and
a ``BUFx12f`` driver beside every router pin and sizes the delay cell so that
each pin arrives 40 ps after the pins' old mean, which brings the routers'
registers back beside the top's. The driver keeps the edge at the pin
sharp. The top's registers that take an input port directly get 30 ps more
hold uncertainty during its hold repair.

Tried on the way, each with the rebuilt router and the top rebuilt from
its floorplan (ps):

===========================================  ===========  ==========  ==========  ============
top tree at the router pins                  setup SS     hold FF     spread SS   edge at SS
===========================================  ===========  ==========  ==========  ============
as before                                    -36.76       -9.05       8.92        not read
leaf drivers sized to the latest pin         -23.11       -6.33       3.42        up to 38.3
strong leaf drivers sized to the pins' mean  -33.74       +7.65       4.22        up to 16.1
delay cell and driver, 40 ps lead            +2.75        +7.65       4.32        up to 15.2
===========================================  ===========  ==========  ==========  ============

A single delay cell with no driver behind it left 40 ps edges at every pin,
and a lead of 32 ps could not be reached with two cells, so both were
dropped. One trial of the final step had lost the constraints' second
reading after the tree, which roughly doubled the top's hold buffers (1,611
against 966) and failed setup by 2.82 ps. That is fixed in the step as it
stands.

Results
-------

Before is the layout of the first pass to GDS with its constraints, after is
this change, both timed by the new check with all eight sessions (ps).

========================  ==========  ==========
session                   before      after
========================  ==========  ==========
func, SS, setup           -16.90      +2.75
func, SS, hold            +24.62      +22.31
func, FF, setup           +155.34     +142.76
func, FF, hold            +0.11       +7.65
shift, SS, setup          +709.53     +752.22
shift, SS, hold           +24.62      +22.31
shift, FF, setup          +867.06     +884.37
shift, FF, hold           +0.11       +7.65
========================  ==========  ==========

::

  flat-timing func ss setup: WNS 2.75 ps, TNS 0.00 ps, 0 unannotated nets, 0 partly annotated, clk spread 4.32 ps, PASS
  flat-timing func ff hold: WNS 7.65 ps, TNS 0.00 ps, 0 unannotated nets, 0 partly annotated, clk spread 2.20 ps, PASS
  flat-timing: 8 sessions, PASS

The clock at the router pins now spreads by 4.3 ps at SS and 2.2 ps at FF,
with edges of 14.9 to 15.2 ps at SS and at most 7.95 ps at FF. No net is
unannotated in any session, and the r1c3 path is no longer among the worst.
The worst setup is now the cluster's ``mesh_s2_rx_credit_tag[4]`` output
from ``u_router_r1c2``, and the worst hold a scan path inside every router
(+7.65 ps, the router's own). The top's ``scan_in[16]`` path holds by
+20.73 ps, and the links between routers by 68.7 ps or more, against 2.2 ps
of skew between routers at FF. The slack of every bus group is in the
specification's bus plan (``make bus-plan``). The router's layout flow
reports +10.49 ps setup at SS and +6.08 ps hold at FF, and the top's
+6.43 ps and +10.50 ps.
The router's sign-off, run for its slack, clocks and sdc checks on the
rebuilt layout, passes slack (36 of 36 items, +21.2 ps setup, +7.5 ps hold)
and clocks, and fails sdc:

::

  FAIL  sdc          18 of 20 items passed
          fail driver/func: clk: no set_driving_cell for both edges, min and max
          fail driver/shift: clk: no set_driving_cell for both edges, min and max

The specification's driver applies to clock ports too, so the 20 ps edge
must come as a driver. The planned change is ``set_driving_cell`` with
``BUFx4_ASAP7_75t_R`` on ``clk`` again, with ``-input_transition_rise`` and
``-input_transition_fall`` of 20 ps, which slows the driver's own edge
toward what the cluster delivers. That change is now made (the edge at
the router's pin comes to about 35 ps at SS, read in a timing session on
this router with the driver alone), and the router and the top are rebuilt
from synthesis for the next sign-off runs, which give the final flat
figures.

The setup margin of 2.75 ps on the cluster's south edge is thin. Because
the layout tool's timer can move a path inside one router copy by up to
30 ps, the flat check is worth running on every layout of either level.

Not checked: the whole sign-off of either level on this layout, and the
cluster's sign-off timing with the top's new clock step.
