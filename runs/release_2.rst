Release run of make signoff at the release commit (release_2)
=============================================================

``make signoff`` on a clean clone of commit dd20180, with ``build`` empty
and no extra options, so that the record check compares both levels with
``runs/signoff.csv``. The commits after 5eff6d8 (run release_1) changed
only documents, run records, the layout pictures and ``runs/signoff.csv``.
The run took 86 minutes and ended PASS on all 53 lines; its summary equals
that of release_1 line for line, times aside, except that the top's
sign-off now counts record among its passed checks.

.. code-block:: text

   PASS signoff_slice     1040 s  SIGNOFF PASS ssm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_top       3844 s  SIGNOFF PASS icefall_ssm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS latency              0 s  latency PASS word 11 upper 10 (8 slices, 9 runs)
   PASS flat_func           17 s  flat func PASS setup_ss +11.5 ps hold_ff +8.1 ps (stage route, slices finish)
   PASS flat_shift          18 s  flat shift PASS setup_ss +186.2 ps hold_ff +8.1 ps (stage route, slices finish)
   PASS  record       20 of 20 items passed     (top)
   PASS  record       14 of 14 items passed     (slice)
   signoff: wall time 86 min, at commit dd20180
   signoff: PASS, 53 checks

The sign-off figures (slack, drop, power, mutants, coverage) are those of
``runs/release_1.rst``: the flow repeats exactly at the pinned thread
counts.
