Whole sign-off run of the rebuilt slice (signoff_slice_4)
=========================================================

``signoff run signoff/ssm_slice.toml -j 4 --record`` on the slice rebuilt
from synthesis with the clock-path slew limit of 60 ps in its constraints
(commit 4e52b1c). The slice assertions restored in 2b59cc9 were in the RTL,
and the bench gained its limits run part-way through, so bench and mutants
ran twelve runs. It ended SIGNOFF PASS with 28 checks passed, and wrote
the slice's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=18719 die_area_um2=15940 core_area_um2=15520 cell_area_um2=4137.6
            power_mw=48.855 setup_slack_ns=0.052222 hold_slack_ns=0.007918
   SIGNOFF PASS ssm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_slice_3 (layout of f583452)
     - signoff_slice_4
   * - Setup slack
     - +28.9 ps
     - +52.2 ps
   * - Hold slack
     - +10.4 ps
     - +7.9 ps
   * - Cell area
     - 4,173.7 µm²
     - 4,137.6 µm²
   * - Static drop, VDD and VSS
     - 0.396% and 0.374%
     - 0.396% and 0.374%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20

The layout differs from the one of f583452 because the clock-path limit
now stands in the constraints that every stage reads, and the rebuild
took a different path through repair. Setup gained and hold lost 2.5 ps;
the slice still keeps hold positive on its own, and the flat run of both
levels gives +8.1 ps at FF. The mutant figure rose with the limits run of
the slice bench, which catches the two survivors of the earlier draw.
