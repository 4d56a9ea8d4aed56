Release 1.2: make signoff with the record renewed (release_5)
=============================================================

``make signoff SIGNOFF_SLICE_FLAGS=--record SIGNOFF_TOP_FLAGS=--record`` on
a clean clone of commit d068e22 beside the lock, with an empty ``build`` and
an empty HOME, from 14:14 to 15:52 UTC, 98 minutes (8 threads for layout, 6
jobs for each sign-off run). It ended ``signoff: FAIL, 1 of 57 checks
failed``: every step passed but ``bad_inputs``.

.. code-block:: text

   PASS layout                   342 s  gds_merge: wrote build/ssm_slice/handoff/ssm_slice.gds (ssm_slice, 157 cells)
   PASS signoff_slice           1062 s  SIGNOFF PASS ssm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS signoff_top             4459 s  SIGNOFF PASS icefall_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat_func                 22 s  flat func PASS setup_ss +28.6 ps hold_ff +7.4 ps (stage route, slices finish)
   PASS spare_check               10 s  spare_check: PASS, icefall_ssm: 10 islands, 120 cells, 200 inputs tied low, 110 outputs open, 10 flops clocked from clk
   PASS pin_orders_kept            1 s  pin_orders_kept: PASS, 7 tables equal to release 1.1
   FAIL bad_inputs                88 s  bad_inputs: FAIL, not rejected or not run: assertions-bad

The failure was in the bad inputs of the assertion check. Its three cases
were 1.0 modules with one fault each, and after the fold the 1.0
``ssm_ingress.sv`` no longer fits the slice, so the first case stopped at
compilation (``ssm_ingress has no port clear_drops``) instead of on its
assertion. Commit 512dcf4 rebuilt the three cases from the folded modules
with the same faults, and all three stop the bench on their assertion
again. Nothing that the sign-off command or the layout reads changed.

Both levels wrote their figures to ``runs/signoff.csv`` (``--record``),
which is committed with this record. The run that signs off release 1.2 is
release_6, on the commit with these rows.
