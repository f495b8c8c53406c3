Router power by group
=====================

The router's whole sign-off run (commit b3e88fc) gave 45.2 mW in the
sustained workload, 2.3 times the 20 mW the plan assumed for a router. Before
gating more clocks we read the power report by group and by instance
(``power/instances.tsv``).

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - share
   * - queue SRAMs, the view's own internal power (5 x 5.51)
     - 27.6
     - 61%
   * - queue SRAMs, the 3 mW per SRAM that the sign-off adds (5 x 3.0)
     - 15.0
     - 33%
   * - clock tree buffers
     - 0.94
     - 2.1%
   * - flops
     - 0.79
     - 1.7%
   * - clock gates
     - 0.07
     - 0.2%
   * - other logic, leakage included
     - 0.85
     - 1.9%

The five queue SRAMs draw 42.6 mW of the 45.2. The SRAM view's own power is
5.51 mW each at TT, and the sign-off adds the requirements' 3 mW per SRAM
for IR analysis on top of it (``[power] macro_mw``), so each SRAM counts 8.5
mW where the requirements assume 3 mW. The clock network of all registers
together, gated or not, is under 2 mW. Finer gating of the credit
counters, the per-tag queue state or the route table could save a part of
that 2 mW, under 4% of the router's power, so we made no RTL change for
power. The grids are sized for the measured 45.2 mW (see the router and
cluster grid records).

The configuration write data was carried at 32 bits through the APB holding
register, the crossing's access register and the three configuration
pipeline stages, though bits 31:24 and 15:13 fall in no register. The top
now captures and carries only the 21 bits that some register holds. That
removed 55 flops and their clock load.

.. list-table::
   :header-rows: 1

   * - top (``zrtr_cluster`` without the routers)
     - before (RTL 2426d82)
     - after
   * - synthesized cells
     - 1,239
     - 1,122
   * - registers
     - 490
     - 435
   * - top's own power (mW)
     - 2.0
     - 2.4

The before figures come from the cluster's sign-off after the grid fix, the
after figures from the release sign-off run. The top's own power rose
although 55 flops went, because the same layout also gained a delay cell and
a driver at every router's clock pin (run record *Flat timing across both
levels*), so the saving of the smaller pipeline is not separable in this
figure. The router's 45.3 mW in the release run is within 0.1 mW of the
45.2 mW read above.
