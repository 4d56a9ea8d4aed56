Whole sign-off run of the slice ECO (signoff_slice_eco_5)
=========================================================

``signoff run signoff/ssm_slice_eco.toml -j 10 --record`` on the layout of
eco_slice_7 (commit 16b93de) with the 1.1 benches and models (commit
39ff53a). It took 15 minutes, ended ``SIGNOFF PASS ssm_slice_eco: 29
passed``, and wrote the level's rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff_slice_4)
     - Release 1.1 (this run)
   * - Setup, hold
     - +52.2 ps, +7.9 ps
     - +34.3 ps, +7.9 ps
   * - Static IR drop, VDD
     - 0.396%
     - 0.396%
   * - Power
     - 48.8 mW
     - 48.9 mW
   * - Coverage, mutants
     - 100%, 30 of 30 and 20 of 20
     - 100%, 30 of 30 and 20 of 20
   * - Cells added, removed, resized, moved
     - 
     - 280, 158, 0, 0 (goals at most 300, 200, 0, 0)
   * - Nets rerouted
     - 
     - 761 (goal at most 800)

The frozen check held ports, pins, pin order, outline, placement and clock
tree to the 1.0 layout, with the 158 swept cells under ``except``. equiv
proved the final netlist equal to the 1.1 synthesis, rtl matched it to the
patched RTL, and gatesim passed all twelve runs from three random starts
and all ones. The ECO stage's own counts were 214 patch cells and 172 cells
that its repair changed or added; the sign-off command counts 280 cells
added against the 1.0 layout.
