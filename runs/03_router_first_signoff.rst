First whole sign-off of the router
==================================

The first complete sign-off run of the router (RTL at 2426d82, layout from
the first pass to GDS) passed every physical and timing check. The checks
that need the cluster testbench failed because the testbench was not yet in
the tree, and the structure check failed on unread configuration inputs.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
          note: 15775 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  FAIL  structure    5 of 6 items passed
          fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": cfg_address[0], cfg_address[1], cfg_write_data[13], ...
  figures: synth_cells=23007 die_area_um2=8215.4 core_area_um2=7828.5 cell_area_um2=3648.9
           setup_slack_ns=0.019903 hold_slack_ns=0.007087

The unread inputs are the byte offset of the word-addressed window and the
write-data bits 15:13 and 31:24, which no register field holds. They are now
listed under ``[[allow]]`` with that reason. The paths that touch the queue
SRAMs are estimates, because the SRAM has a typical timing view only, which
the constraints derate by 10%.

Not judged in this run: the testbench, gate-level simulation, coverage,
mutants, power and IR drop (all need the testbench), and the record of
figures.
