First whole sign-off of the cluster
===================================

The first complete sign-off run of the cluster (RTL at 2426d82, bench of
c87f992 with ten runs, layout of the first pass to GDS) passed timing,
clocks, crossings, power, IR drop, coverage, gate-level simulation, LVS and
routing. It failed on four items.

::

  PASS  bench        14 of 14 items passed
          note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
  PASS  gatesim      20 of 20 items passed
  PASS  coverage     3 of 3 items passed
  PASS  slack        42 of 42 items passed
          note: timed by the project's Liberty views as given, not flat: zrtr_router
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 39 pin shapes on M9; VSS over its 39 pin shapes on M9
  FAIL  mutants      1 of 2 items passed
          fail all: 50 % (at least 85), 15 of 30 caught (2 others proved equivalent)
  FAIL  drc          3 of 5 items passed
          fail rule/M6.W.2: 1219 of 'Max. vertical width of M6 : 640nm'
          fail rule/V7.M7.EN.1: 191 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
  FAIL  structure    fail unread_input: apb_paddr[0], apb_paddr[1]
  FAIL  design       fail macros: 1 macros of the RTL are missing from "macros": zrtr_router
  figures: bench_contended_output_rate=1 bench_west_east_latency=20 bench_north_south_latency=10
           bench_core_latency_spread=0 power_mw=2.1942 setup_slack_ns=0.036801 hold_slack_ns=0.014457

The design and structure failures were configuration gaps: the router was
missing from the design file's macro list, and the byte offset of the APB
address is unread because every register is a word. Both are fixed in the
configuration.

The mutant survivors sat in logic repeated per router, tag and output that
no run reached, for example one credit counter of router r1c1 or the full
flag of tag 7 at r0c3. The bench gained a sweep run that sends every tag
through every router and wraps every queue. Its effect on the score was not
measured before this landing.

The DRC markers lie on the top's power-grid via stacks. The bench runs took
46 s, over the 40 s that keeps gate-level simulation and mutants quick, so
the runs were shortened to about 28 s in Verilator.

The power figure (2.2 mW) counts the top's own cells only. The routers enter
through their Liberty views, which carry no power, so the cluster's power and
IR drop are estimates.
