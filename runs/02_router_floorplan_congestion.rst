Router floorplan congestion
===========================

The first floorplan put the N and S SRAMs on the same side of the centre
column, with the core SRAM beside S. Global routing of the router failed:
807 nets had to pass between the two SRAM columns over 539 tracks.

We moved the S SRAM east of the centre column and the core SRAM east of S
across a 4.32 um channel, with a soft placement blockage in that channel and
no pins below it. The W SRAM went to the south-west corner and the E SRAM to
the north-east corner, both still at their own edges and upright. Every SRAM
keeps its pin edge (the left edge, M4) facing the logic. Placement became
routability-driven with the route stage's layer adjustment of 0.15, which
took the detailed router's markers from 432 to none after repair.

.. list-table::
   :header-rows: 1

   * - floorplan
     - global route
     - route markers
   * - N and S west of the column
     - failed (807 nets over 539 tracks)
     - not routed
   * - S and core east of the column, routability-driven placement
     - no overflow
     - 0

Fifty-two pins of each SRAM lie within the height of the macro's own M4
rails, and the router shorted some of them to VDD on M5. Those pins are now
kept off M5.
