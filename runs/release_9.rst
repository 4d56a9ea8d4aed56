Release 1.4, first candidate: make signoff on a clean clone (release_9)
========================================================================

``make signoff`` on a clean clone of commit 37b3c8a, beside the lock, with
an empty ``build`` and an empty HOME, from 08:24 to 10:08 UTC, 104
minutes (beside the rebuild of 1.3 and a CI run at low priority for its
first half hour). Peak memory of one process was 11 GB. It ended
``signoff: FAIL, 1 of 60 checks failed``: every step passed but
``bad_inputs``, whose ``assertions-bad`` found its slice case not stopped
on an assertion.

.. code-block:: text

   PASS layout                   430 s  gds_merge: wrote build/ssm_slice/handoff/ssm_slice.gds (ssm_slice, 143 cells)
   PASS signoff_slice           1275 s  SIGNOFF PASS ssm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_top             4525 s  SIGNOFF PASS icefall_ssm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS power_whole_top          372 s  power_whole: icefall_ssm 223.21 mW over 59138 ns of the workload run (3.19 mW of its own logic and 8 slices at 27.50 mW)
   PASS flat_func                 46 s  flat func PASS setup_ss +43.5 ps hold_ff +8.1 ps (stage route, slices finish)
   FAIL bad_inputs               204 s  bad_inputs: FAIL, not rejected or not run: assertions-bad

The three cases of ``make assertions-bad`` each hold a copy of one slice
unit with one invariant broken. The copy of ``ssm_slice_cfg`` was still the
baseline's, without the new ``access_held`` output of the configuration
node, so the slice bench stopped on an elaboration error instead of an
assertion, and the target refused it, as it must. Commit ccfe4dc made each
copy the 1.4 unit with the same single change. All 17 bad-input targets
then passed in the working build, and the three cases stop on their
assertions (``ssm_ingress.sv`` line 260, ``ssm_engine.sv`` line 275 and
``ssm_slice_cfg.sv`` line 161).

The layouts of this run equal those of the working build byte for byte
(both GDS files), and the sign-off figures of the slice equal the working
build's. The release run is release_10, on the commit with the fix.
