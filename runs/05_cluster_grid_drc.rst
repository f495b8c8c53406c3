Cluster power-grid DRC
======================

The cluster's first whole sign-off failed DRC on two rules, both on the
stacks from M5 to M8 that the grid builds where an M5 strap or a router's
supply pin crosses a 1.6 um M8 strap.

::

  fail rule/M6.W.2: 1219 of 'Max. vertical width of M6 : 640nm'
  fail rule/V7.M7.EN.1: 191 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Each stack filled the whole width of the M8 strap, with 20 V5 cuts at a
0.078 um pitch, which left a vertical M6 patch 1.536 um tall on a horizontal
layer limited to 0.64 um. In the same stack the V7 array had 21 cuts and the
V6 array 20, so the two end V7 cuts stood past the M7 shape, whose end comes
from the V6 via. We limited every array of the M5 to M8 connects to seven
cuts, centred on one point. The M6 patches are then 0.522 um tall and each
V7 cut sits over a V6 cut.

.. list-table::
   :header-rows: 1

   * - rule
     - before
     - after
   * - M6.W.2
     - 1219
     - 0
   * - V7.M7.EN.1
     - 191
     - 0
   * - setup, func SS (ns)
     - 0.0368
     - 0.0327
   * - hold, func FF (ns)
     - 0.0145
     - 0.0126

The sign-off deck ran on 181 of the die's 903 windows both times, so the
other windows were not checked in these runs.

The bumps are now modelled as M9 sources: each rail on a 40 um grid, 105
bumps per rail, four points 4 um apart along every M9 strap under a 16 um
pad. The static drop of the top's own cells was 0.18% on VDD and 0.20% on
VSS, an estimate, because the routers' power was not counted in that run.
