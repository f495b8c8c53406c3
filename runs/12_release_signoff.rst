Release sign-off
================

The release run started as ``make signoff`` in a clean clone of commit
0639f09, with an empty build folder. It rebuilt both levels from RTL to GDS
and ran the router's whole sign-off, which passed. The cluster's run was
then stopped twice and run again by hand in the same clone, so the run is
not one uninterrupted ``make signoff``:

* its ``record`` check compares figures with ``runs/signoff.csv``, which
  still held the cluster's figures of the layout before the grid and clock
  changes (1,239 synthesized cells against 1,122 now), so the cluster was
  run with ``--record``, which writes the new figures and judges none;
* its ``structure`` check failed on the 11 APB write-data bits that the
  port no longer captures, which were not listed as unread inputs. They are
  listed now (commit 0bd6753), with no change to the design or layout.

The project's checks then ran with ``make checks``. ``equiv-cluster`` failed
because its make rule named a router view file that only an old build
folder held (``zrtr_router_slow.lib``). The rule now names the SS view
(commit 345d452), and ``make equiv-cluster`` passed on the same
netlists. ``make handoff clock-figures`` passed.

::

  SIGNOFF PASS router: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  flat-timing func ss setup: WNS 8.59 ps, TNS 0.00 ps, 0 unannotated nets, 0 partly annotated, clk spread 2.60 ps, PASS
  flat-timing func ff hold: WNS 8.24 ps, TNS 0.00 ps, 0 unannotated nets, 0 partly annotated, clk spread 10.21 ps, PASS
  zrtr_cluster: eqcheck exit 0 after 1 s

.. list-table::
   :header-rows: 1

   * - figure
     - router
     - cluster
   * - setup at SS, func (ps)
     - +30.3
     - +24.7
   * - hold at FF, func (ps)
     - +8.1
     - +12.6
   * - static IR drop VDD, VSS (limit 0.4% router, 1.6% top)
     - 0.157%, 0.158%
     - 0.994%, 0.937%
   * - power in the sustained workload (mW)
     - 45.3
     - 364.7
   * - mutants caught, general and control draw
     - 28 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 99.3%
     - 100%, 99.0%
   * - DRC (windows checked)
     - pass (36 of 100)
     - pass (181 of 903)
   * - synthesized cells
     - 23,007
     - 1,122 top, 185,142 at all levels
   * - bench time in Verilator (s, machine loaded)
     - 40.1
     - 37.6

Flat timing passed all eight sessions (func and shift, setup and hold, SS
and FF), with the router's clock pins 2.6 ps apart at SS and 10.2 ps at FF,
inside the 15 ps that the mesh outputs' hold covers. ``make latency`` gave
the same table on the RTL, on the routed top with the router's RTL and on
both routed netlists: 20 cycles west to east, 10 north to south, 1 cycle
from every core pin to its input register and 0 from every output register
to its pin, spread 0.

The cluster's four surviving mutants of the general draw are an extra
output of input N at r0c0 stuck at 0 (a multicast copy from ``mesh_n0`` to
``mesh_w0`` leaves late, and no run sends one), the credit-write tag decode
of tag 1 at r0c1 (no run writes N counters of r0c1 for two tags), one term
of the permutation search at r1c2 (no stimulus reaches permutation 95 when
it decides), and bit 2 of tag 0's base at r1c3, which every configuration
leaves at 0. The bench's time, 40.1 s at the router run under load, is at
the limit of about 40 s that the sign-off asks for.

Not checked: DRC ran on the windows named above only, the SRAM paths rest
on a typical-only view, and each router enters the cluster's IR drop as its
own run's power.

After this run
--------------

The integration run of this tree caught 25 of the cluster's 30 general
mutants, one below the bar, and the release did not land. The bench was
strengthened and the release run repeated at 42f8bfc: run record *Mutant
margin at the cluster*.
