Router power grid
=================

The router's first whole sign-off measured a static IR drop of 0.568% on VDD
and 0.422% on VSS at 45.2 mW, against 0.4% per rail. We derived a new grid
from the current that each part draws (Zermatt-RTR specification, section
*Power and IR drop*, *Router power grid*) and ran the router from the
floorplan to GDS with it.
At the same power it drops 0.154% on VDD and 0.158% on VSS, and routing,
slack and DRC still pass. The RTL and the synthesized netlist are those of
the first whole sign-off.

::

  PASS  routing      6 of 6 items passed, 596 s
  PASS  grid         7 of 7 items passed, 611 s
  PASS  slack        36 of 36 items passed, 713 s
  PASS  power        3 of 3 items passed, 1342 s
  FAIL  ir           2 of 4 items passed, 1417 s
          fail pending/drop/VDD: nothing fails under the pending row router:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row router:ir:drop/VSS: remove the row
          note: static, with ideal supplies: VDD over its 34 pin shapes on M5; VSS over its 34 pin shapes on M5
  PASS  drc          3 of 3 items passed, 1712 s
          note: the deck ran on 36 of the die's 100 windows; --seed draws others
  figures: wire_length_um=2.1601e+05 power_mw=45.227 setup_slack_ns=0.020556 hold_slack_ns=0.00812

The two failing items are the open rows for the router's IR drop, which the
sign-off asks to remove now that the drop passes. The drop itself is
``ir_drop_pct`` 0.158 (1.105 mV, VSS).

Where the drop sat
------------------

Each M5 strap is a supply pin, and the analysis feeds every pin over its
whole length, so all of the drop lies below M5. In the old voltage maps the
worst nodes were the SRAM clock buffers (BUFx12f, 44 uA each), which sit at
an SRAM's clock pin just outside its keep-out. There the M1 and M2 rails are
cut by the keep-out and fed from one side only. For ``clkbuf_sram_0`` at
(36.18, 87.75), beside the N SRAM, the nearest strap crossed the rail at
38.46 um, so the buffer's current ran 2.3 um along the 18 nm rails. The
current map puts 3.1 mV of its 3.97 mV in those rails and 0.82 mV in the
stack from M2 to M5 (40.7 uA through 20.2 ohm). The other four SRAM clock
buffers sat the same way, with 0.9 to 2.7 mV.

::

  3.973 mV  0.568%  clkbuf_sram_0 (36.18, 87.75)   VDD
  2.709 mV  0.387%  clkbuf_sram_2 (79.43, 87.75)   VDD
  2.956 mV  0.422%  clkbuf_sram_0 (36.18, 88.02)   VSS
  2.515 mV  0.359%  clkbuf_sram_4 (69.23, 32.94)   VSS

The SRAMs themselves dropped 1.3 to 1.8 mV. The analysis draws an SRAM's
current from the middle of each of its M4 rails, so the drop grew with the
distance from the middle to the nearest strap, 0.5 um at the W SRAM and
0.8 to 1.0 um at the others. In the logic away from the SRAMs no node
exceeded 0.9 mV, because the regular pitch of 2.976 um was enough there.

After the change the worst nodes are the SRAMs at the core's sides and the
SRAM clock buffers, all near 1 mV, and no node on either rail is above
1.11 mV. At ``clkbuf_sram_2`` the stack now carries 31.8 uA (0.64 mV) and
the rail the remaining 0.37 mV.

::

  1.075 mV  0.154%  g_input[3].u_queue_ram.u_macro (5.26, 18.05)   VDD, W SRAM
  1.070 mV  0.153%  g_input[2].u_queue_ram.u_macro (85.29, 72.96)  VDD, E SRAM
  1.013 mV  0.145%  clkbuf_sram_2 (79.43, 87.75)                   VDD
  1.105 mV  0.158%  g_input[3].u_queue_ram.u_macro (5.26, 17.66)   VSS, W SRAM
  1.092 mV  0.156%  clkbuf_sram_3 (11.12, 32.40)                   VSS

The fix
-------

Three rules now place the strap pairs, with the strap width and the stacks
unchanged:

* The regular pairs are centred on the core. The old ones began 1.6 um
  inside its west side.
* Every rail end at the core's sides and at each SRAM keep-out gets a pair
  0.1 um past it, unless a pair already stands within 0.6 um. Such a pair
  replaces any regular pair within half a pitch.
* Every SRAM gets a pair across its middle.

This gives 34 pairs in place of 30, so 34 supply pins per net. We judged
each arrangement first with the same IR analysis on the old placement,
before running the layout.

The first layout added the 15 extra pairs to all 30 regular ones (41 per
net). Global routing then had 218 gcell edges over their adjusted capacity
by 236 tracks, against 141 by 143 with the old grid, most of them in the
centre column, where the pair at the S SRAM's west end ran beside two
regular pairs. Setup at global route was -81 ps, and the detailed router
still had 131 violations after its fifth iteration, so we stopped that run.
Letting a rail-end pair replace the regular pairs within half a pitch
brought the count back to 34 and global routing to 160 edges by 163 tracks.
The new congestion lies over the N SRAM at the north edge (30 edges, two
tracks over each), and the detailed router cleared it.

With fewer straps over the SRAMs' pin edges, the floorplan now keeps M5 off
260 SRAM pins beside the macros' rails, against 156 before. They are reached
along M4, and routing passes.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - supply pins per net (M5)
     - 30
     - 34
   * - power
     - 45.2 mW
     - 45.2 mW
   * - VDD drop
     - **0.568%** (3.97 mV) at ``clkbuf_sram_0``
     - 0.154% (1.08 mV) at the W SRAM
   * - VSS drop
     - **0.422%** (2.96 mV) at ``clkbuf_sram_0``
     - 0.158% (1.11 mV) at the W SRAM
   * - worst SRAM, VDD and VSS
     - 1.66 and 1.83 mV (S SRAM)
     - 1.08 and 1.11 mV (W SRAM)
   * - nodes over 2.0 mV, VDD and VSS
     - 41 and 21
     - 0 and 0
   * - global route, edges over adjusted capacity
     - 141 (143 tracks)
     - 160 (163 tracks)
   * - detailed route markers
     - 0
     - 0
   * - signal wire length
     - 217,140 um
     - 216,007 um
   * - setup, func SS
     - +19.9 ps
     - +20.6 ps
   * - hold, func FF
     - +7.1 ps
     - +8.1 ps
   * - DRC violations
     - 0
     - 0

A second run of the placement, macro, LVS, clock and electrical checks on
the same layout passed all five (antenna has no rules in ASAP7). The die
stays 8,215.4 um\ :sup:`2`, and the standard cells take 3,667 um\ :sup:`2`
against 3,649 before.

Not checked: equivalence and gate-level simulation of the new routed
netlist, the bench, coverage and mutants, and the other sign-off checks that
neither run took. The DRC deck ran on 36 of the die's 100
windows, and a second draw of 36 (``--seed 1``, DRC alone) also passed with
no violation. Windows that neither draw took were not checked. The cluster
was not rebuilt on the new router views, so the cluster's IR drop with this
grid is not yet known.
