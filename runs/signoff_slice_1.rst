First whole sign-off run of the slice (signoff_slice_1)
=======================================================

``signoff run signoff/ssm_slice.toml -j 8`` on the finished slice of commit
30155c2 (routed, filled, GDS merged). It took about 10 minutes. 24 checks
passed, among them slack (+44.7 ps setup, +10.6 ps hold over both modes and
corners), clocks, electrical, sdc, equiv, rtl, gatesim, coverage, mutants
(28 of 30 and 20 of 20), lvs and routing. Four failed:

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": cli_in_sof[0]
   FAIL  drc          fail rule/V1.S.3: 78 of 'Min. corner-to-corner spacing between two V1 instances ...' at (98.32, 71.57) ...
   FAIL  ir           fail drop/VDD: 0.59414 % (at most 0.5), 4.16 mV at clkbuf_2_4__f_clk (67.824, 45.36)
                      fail drop/VSS: 0.55957 % (at most 0.5), 3.92 mV at clkbuf_leaf_4_clk (20.304, 36.99)
   ERROR record       runs/signoff.csv has no row for ssm_slice

The slice counts frames at their last word and never reads the first-word
marker of its own lane, so ``cli_in_sof[0]`` is now listed as an unread
input with that reason, and the interface says so. The drop and the via
spacing are open in ``signoff/pending``: the drop sits at clock buffers
away from the M6 supply pins, and the markers are V1 cuts of the router.
The record row is written by the first whole run that passes the rest.

The GDS holds the memories as empty cells, because the kit has no layout
for them, so drc and lvs judged them by their LEF pins only. Power and drop
rest on Liberty and on the memories' stated power, and are estimates.

Follow-up runs
--------------

After the grid change of run slice_fix_1 (commit f583452), the whole run
signoff_slice_2 passed every applicable check (drop 0.396% on VDD and
0.374% on VSS, no judged DRC marker, setup +28.9 ps, hold +10.4 ps) and
wrote ``runs/signoff.csv``; its verdict read FAIL only on the pending row of
the missing record. With that row removed, the whole run signoff_slice_3
ended:

.. code-block:: text

   SIGNOFF PASS ssm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
