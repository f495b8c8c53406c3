Runs
====

Each row is one run of the layout flow or of the sign-off command. Slack is
in ps (setup at SS, hold at FF, with extracted parasitics after routing and
ideal clocks before the clock tree). Area is the standard-cell area without
the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the RTL
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - trial placement
     - 7df9655
     - router
     - detailed placement
     - -24.7
     - -900
     - not timed
     - not routed
     - not run
     - not recorded
   * - trial placement
     - 7df9655
     - cluster
     - detailed placement
     - +66.7
     - 0
     - not timed
     - not routed
     - not run
     - not recorded
   * - first pass to GDS
     - 2426d82
     - router
     - GDS and views
     - +7.6
     - 0
     - +8.1
     - 0
     - 0 route markers
     - 3,649
   * - first pass to GDS
     - 2426d82
     - cluster
     - GDS
     - +5.2
     - 0
     - +15.5
     - 0
     - 0 route markers
     - not recorded
   * - first whole sign-off
     - 2426d82
     - router
     - sign-off, all groups
     - +19.9
     - 0
     - +7.1
     - 0
     - pass (36 of 100 windows)
     - 3,649
   * - first whole sign-off
     - 2426d82
     - cluster
     - sign-off, all groups
     - +36.8
     - 0
     - +14.5
     - 0
     - fail, 1,410 markers in 2 rules
     - 960 (top cells)
   * - whole sign-off of the router
     - 2426d82 (bench b3e88fc)
     - router
     - sign-off, all groups
     - +19.9
     - 0
     - +7.1
     - 0
     - pass
     - 3,649
   * - sign-off after the grid fix (mutants in a run of their own)
     - 2426d82 (layout bfe9d45)
     - cluster
     - sign-off, all groups
     - +32.7
     - 0
     - +12.6
     - 0
     - pass (181 of 903 windows)
     - 914 (top cells)

The records below explain the runs that decided something.

* `Trial placement of the router <01_router_trial_place.rst>`_
* `Router floorplan congestion <02_router_floorplan_congestion.rst>`_
* `First whole sign-off of the router <03_router_first_signoff.rst>`_
* `First whole sign-off of the cluster <04_cluster_first_signoff.rst>`_
* `Cluster power-grid DRC <05_cluster_grid_drc.rst>`_
