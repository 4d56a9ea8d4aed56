Sign-off of the 1.3 levels and their record (signoff_eco_1)
===========================================================

The sign-off command, whole, on the two ECO levels of commit 7d76ac3 with
``--record``, in the working build of run metal_1 (the 1.2 levels of run
release_6's build, hash list equal): ``ssm_slice_eco`` at ``-j 6`` beside
the CI trial ci_trial7 (1,350 s), then ``icefall_ssm_eco`` at ``-j 10``
alone (2,820 s, most of it DRC). Both wrote their figures into
``runs/signoff.csv``, in place of the 1.1 rows of the same names, for the
release run to compare.

.. code-block:: text

   SIGNOFF PASS ssm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS icefall_ssm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.2 (release_6)
     - Slice 1.3
     - Top 1.2 (release_6)
     - Top 1.3
   * - Setup and hold
     - +46.6 / +10.7 ps
     - +46.6 / +10.7 ps
     - +46.6 / +7.5 ps
     - +46.6 / +7.5 ps
   * - Power at TT with the workload
     - 48.93 mW
     - 48.93 mW
     - 395.14 mW
     - 395.13 mW
   * - Static IR drop, worse rail
     - 0.396%
     - 0.396%
     - 1.388%
     - 1.388%
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
     - 
     - 0, 0, 0, 0
   * - Nets rerouted (goal at most 40 and 20)
     - 
     - 24
     - 
     - 11
   * - ``frozen``, with Via4 and above held
     - 
     - 19 of 19
     - 
     - 19 of 19
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

Equivalence with the synthesized patched RTL passed 6 of 6 at both levels,
compared with ``scan_en`` held low, as for every level. The top's one
surviving control mutant is the one of 1.0 to 1.2
(``opcode != OP_SWAP`` in ``ssm_cfg_decoder``, not visible at any port).
Not run here: the project's own checks, which ran by hand in run metal_1
and run again in the release run.
