First make signoff of release 1.1, stopped (release_3)
======================================================

``make signoff SIGNOFF_TOP_ECO_FLAGS=--record`` on a clean clone of commit
fa74992 with an empty ``build``, from 09:40 to 10:11, when it was stopped.

Every step that had ended passed except the slice's sign-off line:

.. code-block:: text

   PASS layout                   405 s  gds_merge: wrote build/ssm_slice/handoff/ssm_slice.gds (ssm_slice, 146 cells)
   PASS eco_layout               577 s  gds_merge: wrote build/eco/ssm_slice/handoff/ssm_slice.gds (ssm_slice, 150 cells)
   PASS eco_except                 0 s  frozen_except: PASS, signoff/icefall_ssm_eco.toml lists the 4 swept cells
   PASS release_sums               1 s  release_sums: PASS, 8 files equal
   PASS pin_orders_kept            0 s  pin_orders_kept: PASS, 5 files of 1.1 equal to 1.0
   FAIL signoff_slice           1368 s  SIGNOFF PASS ssm_slice: 29 passed; not applicable: frozen, antenna, ...
        signoff_level: ssm_slice ended with 'SIGNOFF PASS ssm_slice: 29 passed; ...', not SIGNOFF PASS

The sign-off command had passed the slice, but make signoff's new verdict
check compared the last line with ``SIGNOFF PASS`` alone, while the command
writes ``SIGNOFF PASS LEVEL: N passed; ...``. Every level would have
failed the same way, so the run was stopped and the check fixed to take
``SIGNOFF PASS LEVEL:`` (commit 80306e8), with a bad case for the other
verdicts. All own checks of both releases had passed by then (flat timing,
scan shift, four-state, floorplan, measured targets, clock slew, pin orders,
bus tables, Liberty comparison, bad inputs); the ECO stages in the clean
clone removed the same 158 and 4 cells as listed in the sign-off files, and
the 1.0 views equalled the committed hashes. The next run is release_4.
