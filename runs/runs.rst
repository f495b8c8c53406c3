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

   * - router grid trial (sign-off power, ir, grid, routing, slack, drc)
     - 2426d82 (grid of 0a46ba6)
     - router
     - GDS, sign-off groups
     - +20.6
     - 0
     - +8.1
     - 0 after detailed route
     - pass (36 of 100 windows, two draws)
     - 3,667
   * - cluster grid trial (sign-off power, ir, grid, routing, slack, drc)
     - 2426d82 (grid of d2b029e)
     - cluster
     - GDS, sign-off groups
     - +42.5
     - 0
     - +7.5
     - none
     - pass (181 of 903 windows)
     - not recorded
   * - release sign-off (``make signoff`` from a clean checkout)
     - 0639f09
     - router
     - sign-off, all groups: SIGNOFF PASS
     - +30.3
     - 0
     - +8.1
     - 178 gcell edges at global route, 0 markers after detailed route
     - pass (36 of 100 windows)
     - 3,670
   * - release sign-off (cluster run again with ``--record``)
     - 0bd6753
     - cluster
     - sign-off, all groups: SIGNOFF PASS
     - +24.7
     - 0
     - +12.6
     - none
     - pass (181 of 903 windows)
     - 897 (top cells)
   * - second release sign-off (``make signoff``, layouts from a clean clone of eb40192, bench of 42f8bfc)
     - 42f8bfc
     - router
     - sign-off, all groups: SIGNOFF PASS
     - +30.3
     - 0
     - +8.1
     - 178 gcell edges at global route, 0 markers after detailed route
     - pass (36 of 100 windows)
     - 3,670
   * - second release sign-off (same run)
     - 42f8bfc
     - cluster
     - sign-off, all groups: SIGNOFF PASS
     - +24.7
     - 0
     - +12.6
     - none
     - pass (181 of 903 windows)
     - 897 (top cells)
   * - third sign-off (``make signoff``, layouts of the second release run, bench of 6e8a045)
     - 6e8a045
     - router
     - sign-off, all groups: SIGNOFF PASS
     - +30.3
     - 0
     - +8.1
     - 178 gcell edges at global route, 0 markers after detailed route
     - pass (36 of 100 windows)
     - 3,670
   * - third sign-off (same run)
     - 6e8a045
     - cluster
     - sign-off, all groups: SIGNOFF PASS
     - +24.7
     - 0
     - +12.6
     - none
     - pass (181 of 903 windows)
     - 897 (top cells)
   * - first whole sign-off of the gated router (layouts of 16dda21)
     - 16dda21
     - router
     - sign-off, all groups: SIGNOFF FAIL, clocks (port skew 50.07 ps against 50 ps)
     - +9.5
     - 0
     - +6.1
     - not kept (the build folder was reused)
     - pass (36 of 100 windows)
     - 3,584
   * - release 1.2 record (``signoff run --record``, layouts of e8a04a5)
     - e8a04a5
     - router
     - sign-off, all groups: SIGNOFF PASS
     - +13.1
     - 0
     - +7.7
     - 34 gcell edges over the adjusted capacity at global route, all with free tracks; 0 markers after detailed route
     - pass (36 of 100 windows)
     - 3,574
   * - release 1.2 record (same layouts)
     - e8a04a5
     - cluster
     - sign-off, all groups: SIGNOFF PASS
     - +32.7
     - 0
     - +11.8
     - none
     - pass (181 of 903 windows)
     - 861 (top cells)
   * - release 1.2 sign-off (``make signoff``, clean clone of 381540c, empty build folder)
     - 381540c
     - router
     - sign-off, all groups: SIGNOFF PASS
     - +13.1
     - 0
     - +7.7
     - 34 gcell edges over the adjusted capacity at global route, all with free tracks; 0 markers after detailed route
     - pass (36 of 100 windows)
     - 3,574
   * - release 1.2 sign-off (same run)
     - 381540c
     - cluster
     - sign-off, all groups: SIGNOFF PASS
     - +32.7
     - 0
     - +11.8
     - none
     - pass (181 of 903 windows)
     - 861 (top cells)
   * - release 1.3, first run (``make signoff``, clean clone of 4deede5, empty build folder)
     - 4deede5
     - router
     - sign-off, all groups: SIGNOFF FAIL (record: two new bench figures not yet in the record)
     - +13.1
     - 0
     - +7.7
     - 34 gcell edges over the adjusted capacity at global route, all with free tracks; 0 markers after detailed route
     - pass (36 of 100 windows)
     - 3,574
   * - release 1.3, first run (same run)
     - 4deede5
     - cluster
     - sign-off, all groups: SIGNOFF FAIL (record as at the router, rebuilt: abstract written after the sign-off, levels)
     - +32.7
     - 0
     - +11.8
     - none
     - pass (181 of 903 windows)
     - 861 (top cells)
   * - release 1.3, second run (``make signoff``, clean clone of 2e86e9c, empty build folder)
     - 2e86e9c
     - router
     - sign-off, all groups: SIGNOFF PASS
     - +13.1
     - 0
     - +7.7
     - 34 gcell edges over the adjusted capacity at global route, all with free tracks; 0 markers after detailed route
     - pass (36 of 100 windows)
     - 3,574
   * - release 1.3, second run (same run)
     - 2e86e9c
     - cluster
     - sign-off, all groups: SIGNOFF PASS
     - +32.7
     - 0
     - +11.8
     - none
     - pass (181 of 903 windows)
     - 861 (top cells)
   * - release 1.3 sign-off (``make signoff``, clean clone of 51dd69e, empty build folder)
     - 51dd69e
     - router
     - sign-off, all groups: SIGNOFF PASS
     - +13.1
     - 0
     - +7.7
     - 34 gcell edges over the adjusted capacity at global route, all with free tracks; 0 markers after detailed route
     - pass (36 of 100 windows)
     - 3,574
   * - release 1.3 sign-off (same run)
     - 51dd69e
     - cluster
     - sign-off, all groups: SIGNOFF PASS
     - +32.7
     - 0
     - +11.8
     - none
     - pass (181 of 903 windows)
     - 861 (top cells)
   * - ECO run 1, full cones (539 gates)
     - eco patch
     - router
     - routed
     - -154
     - not recorded
     - not recorded
     - none
     - 3,906 route markers
     - not recorded
   * - ECO run 3b, cuts proved, sign-off without the deck group
     - eco patch
     - router
     - sign-off groups logic, timing, layout
     - +10.5
     - 0
     - not recorded
     - none
     - not run
     - not recorded
   * - ECO run 5, the ECO revision (sign-off, all groups)
     - 0512b5a
     - router_eco
     - sign-off: SIGNOFF FAIL (slack, electrical)
     - -49.1
     - -129
     - +8.2
     - none
     - pass
     - 3,583
   * - ECO, held clock and critical wiring
     - eco patch
     - router
     - sign-off groups logic, timing, layout
     - -106.1
     - -299
     - +7.3
     - none
     - 2 shorts, 4 markers
     - not recorded
   * - ECO revision at the top (sign-off, all groups)
     - 0512b5a
     - cluster_eco
     - sign-off: SIGNOFF FAIL (router minimum period, levels, record)
     - +32.8 (top), -77.3 (router minimum period)
     - 0 (top)
     - +11.8
     - none
     - pass
     - 861 (top cells)
   * - ECO run 6, new flops on four leaves, buffered start nets
     - eco patch
     - router
     - routed
     - +6.4 (own report)
     - 0
     - +8.0
     - none
     - over 600 route markers
     - not recorded
   * - ECO run 11, repair on the global routes (sign-off, all groups)
     - eco patch
     - router_eco
     - sign-off: SIGNOFF FAIL (goals, one slew pin)
     - +12.7
     - 0
     - +6.1
     - none
     - pass
     - 3,596
   * - ECO run 12, the ECO revision (sign-off, all groups)
     - 4ec0643
     - router_eco
     - sign-off: SIGNOFF FAIL (goals: 329 cells added)
     - +13.8
     - 0
     - +8.1
     - none
     - pass
     - 3,604
   * - ECO run 12 at the top (sign-off, all groups)
     - 4ec0643
     - cluster_eco
     - sign-off: SIGNOFF OPEN (levels)
     - +32.9 (top)
     - 0
     - +11.8
     - none
     - pass
     - 861 (top cells)
   * - release 1.5 run 1, contention by feeders and a turn pair
     - 1d7b3b8
     - router
     - detailed route, fill
     - -16.6
     - -590
     - +6.7
     - 211 gcell edges at global route
     - 14 markers
     - not recorded
   * - release 1.5 run 2, the pass step
     - f151854
     - router
     - detailed route, fill
     - +11.9
     - 0
     - +7.7
     - 56 gcell edges
     - 0
     - not recorded
   * - release 1.5 run 2 at the top
     - f151854
     - cluster
     - detailed route, fill
     - -12.0
     - -71
     - +14.5
     - none
     - 0
     - not recorded
   * - release 1.5 run 3, N and S outputs at 700 ps
     - d5a0923
     - router
     - sign-off: all groups but record
     - +18.6 (sign-off)
     - 0
     - +7.6
     - none
     - pass
     - 3,714
   * - release 1.5 run 3 at the top
     - d5a0923
     - cluster
     - detailed route, fill
     - +22.3
     - 0
     - +12.6
     - none
     - 0
     - not recorded
   * - release 1.5 run 4, start over 119 permutations
     - 5086c92
     - router
     - detailed route, fill
     - +21.6
     - 0
     - +8.0
     - none
     - 0
     - see sign-off
   * - release 1.5 run 4 at the top
     - 5086c92
     - cluster
     - detailed route, fill
     - +24.9
     - 0
     - +16.5
     - none
     - 0
     - see sign-off
   * - release 1.5 run 5, a turn pair ahead of the pass step
     - 6debe83
     - router
     - global route, stopped in detailed route
     - -356.8
     - -6,400
     - +0.3
     - 742 gcell edges by 1,055 tracks
     - not run
     - not recorded
   * - release 1.6 run 1, grants from the current feeders
     - before 5a11409
     - router
     - global route, stopped in detailed route
     - -46.2
     - -1,823
     - -13.2
     - not recorded
     - not run
     - not recorded
   * - release 1.6 run 2, registered feeders
     - 5a11409
     - router
     - detailed route, fill
     - +6.2
     - 0
     - +7.8
     - none
     - 0
     - not recorded
   * - release 1.6 run 2 at the top
     - 5a11409
     - cluster
     - detailed route, fill
     - +6.6
     - 0
     - +14.9
     - none
     - 0
     - not recorded
   * - release 1.6 run 3, accepted grants move, bound grants hold
     - db6a500
     - router
     - detailed route, fill
     - +11.8
     - 0
     - +6.1
     - none
     - 0
     - 3,904 (sign-off)
   * - release 1.6 run 3 at the top
     - db6a500
     - cluster
     - detailed route, fill
     - +10.6
     - 0
     - +12.7
     - none
     - 0
     - see sign-off

   * - release 1.7 run 3, armed cycle, synthesis at the highest effort
     - f058ff3
     - router
     - detailed route, repair, fill
     - -3.7
     - -8
     - +8.6
     - not recorded
     - 0
     - not recorded
   * - release 1.7 run 4, owed outputs on the ungated clock
     - c5f21ba
     - router
     - detailed route, repair, fill
     - +6.1
     - 0
     - +7.7
     - not recorded
     - 0
     - not recorded
   * - release 1.7 run 7, scan enable repair, N and S aimed 40 ps in
     - c5f21ba
     - router
     - detailed route, repair, fill
     - +5.2
     - 0
     - +8.5
     - 81 gcell edges over by 85 tracks, all with free tracks
     - 0
     - 3,732 (sign-off)
   * - release 1.7 run 7 at the top
     - c5f21ba
     - cluster
     - detailed route, fill
     - +13.8
     - 0
     - +11.2
     - none
     - 0
     - see sign-off
   * - release 1.8 run 1, contention by queued tags, turns
     - not committed
     - router
     - detailed route, repair, fill
     - -31.0
     - -1,862
     - +7.2
     - not recorded
     - 0
     - 4,259 (synthesis)
   * - release 1.8 run 2, queued flag registered, turn state in flops
     - 5f1a919
     - router
     - detailed route, repair, fill
     - +8.4
     - 0
     - +5.7
     - not recorded
     - 0
     - 4,250 (synthesis)
   * - release 1.8 run 2 at the top
     - 5f1a919
     - cluster
     - detailed route, fill
     - +11.7
     - 0
     - +12.5
     - none
     - 0
     - see sign-off
   * - release 1.8 run 4, turns alone, repair without reconvergence removal
     - 28d25bb
     - router
     - detailed route, repair, fill
     - -2.3
     - -2.3
     - +7.4
     - not recorded
     - 0
     - 4,213 (synthesis)
   * - release 1.8 run 5, repair 10 ps further in
     - 594fa86
     - router
     - detailed route, repair, fill
     - -3.7 (sign-off +5.0)
     - -3.7
     - +7.4 (sign-off +8.4)
     - not recorded
     - 0
     - 4,213 (synthesis)
   * - release 1.8 run 5 at the top
     - 594fa86
     - cluster
     - detailed route, fill
     - +6.1
     - 0
     - +12.1
     - none
     - 0
     - see sign-off

   * - release 1.9, round rule (not taken)
     - not committed
     - router
     - global route
     - -26.7
     - -1,262
     - +6.7
     - not recorded
     - not run
     - 4,254 (synthesis)
   * - release 1.9, shared count (not taken), the draw that fits
     - not committed
     - router
     - global route
     - -30.3
     - -810
     - +8.8
     - not recorded
     - not run
     - 4,224 (synthesis)
   * - release 1.9, release 1.8's RTL, plain clock gates and valid hold padding
     - 3ecc292
     - router
     - detailed route, repair, fill
     - +7.5 (sign-off +15.8)
     - 0
     - +9.1 (sign-off +9.3)
     - not recorded
     - 0
     - 4,213 (synthesis)
   * - release 1.9 at the top
     - 3ecc292
     - cluster
     - detailed route, fill
     - +16.0
     - 0
     - +14.8
     - none
     - 0
     - see sign-off

The records below explain the runs that decided something.

* `Trial placement of the router <01_router_trial_place.rst>`_
* `Router floorplan congestion <02_router_floorplan_congestion.rst>`_
* `First whole sign-off of the router <03_router_first_signoff.rst>`_
* `First whole sign-off of the cluster <04_cluster_first_signoff.rst>`_
* `Cluster power-grid DRC <05_cluster_grid_drc.rst>`_
* `Flat timing across both levels <06_flat_timing.rst>`_
* `Router power grid <07_router_grid.rst>`_
* `Cluster power grid <08_cluster_grid.rst>`_
* `Cycle-exact trace run of the cluster bench <09_bench_timing.rst>`_
* `Sharper testbench checks for credits, queues, discards and resets <10_bench_checks.rst>`_
* `Router power by group <11_power_by_group.rst>`_
* `Release sign-off <12_release_signoff.rst>`_
* `Mutant margin at the cluster <13_mutant_margin.rst>`_
* `Last survivors and the bench's time <14_last_survivors.rst>`_
* `Queue SRAM clock gating <15_sram_clock_gating.rst>`_
* `Cluster pins held, DRC windows and fresh mutant draws <16_handoff_release.rst>`_
* `Survivor tests, bench time and CI side by side <17_bench_survivors_ci.rst>`_
* `Release 1.4: the first drop in ERRORS as a router ECO <18_router_eco.rst>`_
* `Survivor 21 of the ECO draw: extras that repeat the match <19_match_extras_survivor.rst>`_
* `Release 1.5: match rule, configuration refusal and APB reset <20_release_1_5.rst>`_
* `Release 1.6: grant round and pick pointers <21_release_1_6.rst>`_
* `Release 1.7: the armed cycle <22_release_1_7.rst>`_
* `Release 1.8: the armed turn <23_release_1_8.rst>`_
* `Release 1.9: the cluster's timing <24_release_1_9.rst>`_
