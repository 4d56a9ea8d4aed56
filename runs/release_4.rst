Release 1.1: make signoff on a clean clone (release_4)
=====================================================

``make signoff SIGNOFF_TOP_ECO_FLAGS=--record`` on a clean clone of commit
80306e8 with an empty ``build``, from 10:12 to 12:00, 108 minutes (8
threads for layout, 6 jobs for each sign-off run, the two releases' runs
side by side). It ended ``signoff: PASS, 109 checks``: 39 steps, each
passing, with their detail lines.

.. code-block:: text

   PASS layout                   356 s  gds_merge: wrote build/ssm_slice/handoff/ssm_slice.gds (ssm_slice, 146 cells)
   PASS signoff_slice           1384 s  SIGNOFF PASS ssm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_top             4437 s  SIGNOFF PASS icefall_ssm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS release_sums               2 s  release_sums: PASS, 8 files equal
   PASS bad_inputs                69 s  bad_inputs: PASS, 14 checks and the verdict check rejected their bad inputs
   PASS eco_layout               478 s  gds_merge: wrote build/eco/ssm_slice/handoff/ssm_slice.gds (ssm_slice, 150 cells)
   PASS eco_except                 0 s  frozen_except: PASS, signoff/icefall_ssm_eco.toml lists the 4 swept cells
   PASS signoff_slice_eco       1245 s  SIGNOFF PASS ssm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS signoff_top_eco         4425 s  SIGNOFF PASS icefall_ssm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS latency_eco                0 s  latency PASS word 11 upper 10 (8 slices, 9 runs)
   PASS flat_func_eco             27 s  flat func PASS setup_ss +11.0 ps hold_ff +8.1 ps (stage route, slices finish)
   PASS flat_shift_eco            32 s  flat shift PASS setup_ss +186.2 ps hold_ff +8.1 ps (stage route, slices finish)
   PASS scan_shift_eco            29 s  scan: 36 chains, 60935 flops on them, ... longest 1833
   PASS pin_orders_kept            0 s  pin_orders_kept: PASS, 5 files of 1.1 equal to 1.0
   PASS liberty_moves              5 s  liberty_compare: PASS, ... 2 moved by more than 0.5

Release 1.0 was rebuilt from its RTL to GDS with the scripts of this commit
(the GDS now without time stamps), and its eight listed views equalled the
committed hashes. Both 1.0 levels passed the sign-off command whole, the
top with its record compared (20 of 20 figures within 2%), and every own
check passed on 1.0 with the figures of release_1.

The 1.1 ECO stages in the clone gave the same layouts as in the working
build (the same GDS at both levels, and the same 158 and 4 swept cells as
the sign-off files list). ``ssm_slice_eco`` compared its record with the
rows of signoff_slice_eco_5 and passed; ``icefall_ssm_eco`` wrote its rows
(``--record``), which are committed with this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ssm_slice``
     - ``ssm_slice_eco``
     - ``icefall_ssm``
     - ``icefall_ssm_eco``
   * - Setup, hold
     - +52.2, +7.9 ps
     - +34.3, +7.9 ps
     - +20.2, +8.6 ps
     - +19.6, +8.6 ps
   * - Worst static drop
     - 0.396%
     - 0.396%
     - 1.386%
     - 1.386%
   * - Power
     - 48.85 mW
     - 48.86 mW
     - 394.42 mW
     - 394.48 mW
   * - Cells added, removed, moved, resized
     - 
     - 280, 158, 0, 0
     - 
     - 13, 4, 0, 0
   * - Nets rerouted
     - 
     - 761
     - 
     - 59

``make handoff`` in the same clone then wrote 34 files into each of
``build/handoff/release_1.0`` and ``build/handoff/release_1.1`` (with
``SHA256SUMS``); the 1.1 slice LEF has the hash of 1.0's.

Not run here: DRC outside the windows that the sign-off command draws (as in
every run), and the memories' layout, which the kit does not have.
