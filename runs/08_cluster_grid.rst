Cluster power grid
==================

After the grid DRC fix the cluster's static IR drop was 3.94% on VDD and
4.14% on VSS, with each router at its own run's 45.2 mW (363.8 mW for the
cluster). The top's limit is 1.6% per rail.

::

  fail drop/VDD  3.9427 % (at most 1.6), 27.6 mV at u_router_r1c0 (66.204, 56.16)
  fail drop/VSS  4.1436 % (at most 1.6), 29 mV at u_router_r1c0 (66.012, 56.16)

The worst node is the point where the analysis feeds the router's current
into its supply pins, at the middle of the pins' extent (56.16 um in the
bottom row). In ``ir/VDD.current.csv`` the 30 VDD pins of ``u_router_r1c0``
each carry 1.9 to 2.4 mA away from that line along the 0.12 um pin. The
nearest stack to M8 stood 3.2 um away, at the M8 strap at 52.88 um, and that
stretch of M5 alone dropped 20.1 mV of the 27.6 mV. On VSS the nearest M8
strap was 4.3 um away and the pins dropped 22.4 mV of 29.0 mV. The seven-cut
stacks and the M8/M9 mesh shared the remaining 7 mV. The top row did better
only because one of its VSS straps happened to lie on its pin middle.

More cuts in the stacks would have left the 20 mV in the pins, so we moved
the landings to the feed line. Over each router, four 0.544 um M6 straps now
cross the pins at their middle, VDD 0.08 um below the line and VSS 0.08 um
above it, each with a 14-cut V5 array (7 rows of 2) on every pin of its
rail. One pair repeats every 4.928 um along the pins. M7 straps at a 4.48 um
pitch carry the current up to M8, and an M8 pair is centred on the pin
middle of both rows, which sets the M8 pitch to 101.52 um / 19 = 5.343 um.
The routers' own M5 to M8 stacks are gone. M9, the bumps and the feed
points in the sign-off configuration are unchanged. The derivation and the
dimensions are in the specification (Power and IR drop, Cluster power
grid).

The grid tool left out one M6 strap of the middle band at first. It drops a
strap that comes within about 0.1 um of a strap from another
``add_pdn_stripe`` command, so the band's straps stand 0.16 um apart rather
than 0.072 um.

The sign-off checks power, ir, grid, routing, slack and drc were run on the
new layout with the same router. The IR drop now sits at the top row's feed
points, and the pins from the middle to the first landing drop at most
1.3 mV on VDD and 1.8 mV on VSS.

::

  pass drop/VDD  1.0304 % (at most 1.6), 7.21 mV at u_router_r0c1 (168.588, 157.68)
  pass drop/VSS  0.96229 % (at most 1.6), 6.74 mV at u_router_r0c0 (66.012, 157.68)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - after, router with 34 supply pins per rail
   * - IR drop, VDD
     - 3.94% (27.6 mV)
     - 1.03% (7.21 mV)
     - 0.99% (6.95 mV)
   * - IR drop, VSS
     - 4.14% (29.0 mV)
     - 0.96% (6.74 mV)
     - 0.94% (6.55 mV)
   * - drop along the worst pin, VDD and VSS
     - 20.1 and 22.4 mV
     - 1.3 and 1.8 mV
     - 1.3 mV on VDD
   * - cluster power
     - 363.8 mW
     - 363.9 mW
     - 363.9 mW
   * - setup, func SS
     - +32.7 ps
     - +42.5 ps
     - +46.7 ps
   * - hold, func FF
     - +12.6 ps
     - +7.5 ps
     - +8.8 ps
   * - global-route overflow
     - 4 gcell edges over by one track
     - none
     - none
   * - grid, routing
     - pass
     - pass
     - pass
   * - DRC
     - pass
     - pass (0 judged markers)
     - not run

The DRC deck again ran on 181 of the die's 903 windows. The markers in the
rules that stock blocks also break rose from 89,760 to 246,208, mostly
V7.M8.AUX.2, V6.M7.AUX.2 and V5.M6.AUX.2 on the new strap crossings. These
are not judged, and the other windows were not checked.

The cluster analysis counts a router at its own run's power only where a
router sign-off report names the same GDS. A router GDS written again from
the same DEF differs in its header, and the routers then enter the cluster
at 0 mW, which gave a false 0.20% drop in one of these runs. The figures
above come from runs with a router power check on the GDS in use (45.22 mW,
and 45.23 mW for the router with the denser pins). The router with the
denser pins was not checked for DRC at the cluster level.
