Trial placement of the router
=============================

The first placement of the full router (16 tags, RTL at 7df9655) missed the
1.0 ns clock at SS by 24.7 ps with ideal clocks, scan flops and clock gates
in, 5% derates and 30 ps of setup uncertainty. The cluster top placed with
+66.7 ps.

::

  router  WNS -24.7 ps  TNS -0.90 ns  50 failing endpoints
  worst   u_alloc.u_match.match_q[12] -> u_alloc.u_match.extra_q[20]  (about 33 logic levels)

Every failing path ran through the match stage: the per-tag request, the OR
over the tags, the contended-output cover, the 120-way permutation search
and the final select. The layout could not help, since the logic depth
alone was about 900 ps. We fixed it in the RTL over three rounds, each judged
by synthesis at SS with the clock tightened to 850 ps so that the tool did
not stop improving once the 1.0 ns estimate was met.

.. list-table::
   :header-rows: 1

   * - RTL
     - change
     - estimate at 850 ps
     - cells
   * - 7df9655
     - registered count, credit and owner flags
     - not run
     - 22,766
   * - 8445db0
     - five blocks of 24 permutations, per-input requests, one adder per counter
     - -121 ps
     - 20,692
   * - f267fdd
     - registered per-tag eligibility, match selected after the OR over tags
     - -59 ps
     - 21,817
   * - 2426d82
     - second search serving every requested output
     - -76 ps
     - 23,599

The scan chain outputs of the far routers (``scan_out[6]`` of r0c3, about
330 um from the west edge) missed their 450 ps budget at the cluster by up
to 279 ps before timing repair was added at placement; repair closed them.
