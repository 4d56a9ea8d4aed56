First sign-off run of the slice ECO (signoff_slice_eco_1)
=========================================================

``signoff run signoff/ssm_slice_eco.toml -j 6 --record`` on the layout of
eco_slice_3 (commit 9585839 and the goals of the next commit), before the
benches and the reference model had their 1.1 patches. It took 20 minutes
and ended SIGNOFF FAIL with 24 checks passed.

.. code-block:: text

   FAIL  frozen       5 of 6 items passed
         fail placement: 158 changes: _19753_ (removed), _19754_ (removed), _19755_ (removed),
         _19756_ (removed), _19758_ (removed) and 153 more
   FAIL  bench        11 of 15 items passed
         fail run/test=loop,seed=1: ERROR edge 4223: status 0 read 00900000, expected upper half
         433 to 434 and lower half 0
         fail run/test=overflow,seed=2: ERROR edge 3586: status 0 read 02ff0000, expected 06b40000
         fail run/test=odd,seed=3: ERROR edge 1601: status 1 read 00030004, expected 000b000c
         fail run/test=limits,seed=12: 197 errors
   ERROR coverage, mutants   the bench does not pass with no mutant on
   FAIL  gatesim      16 of 24 items passed (the same runs)
   PASS  equiv        6 of 6 items passed
   PASS  rtl, slack, electrical, routing, grid, ir, power, drc, lvs, clocks, sdc, crossings
   PASS  goals        cells_added 218, cells_removed 158, cells_resized 0, cells_moved 0,
                      nets_rerouted 652

What each line meant and what followed:

- frozen: the placement keep counts every start cell that is gone, and the
  158 it named are exactly the cells that the ECO stage swept as dead
  (its removed_cells.txt). Ports, pins, pin order, outline and clock tree
  passed. The swept cells now stand under ``except`` with their reason,
  written by scripts/frozen_except.py, and make signoff checks that list
  against the stage's own.
- bench, gatesim, coverage, mutants: the 1.0 slice bench reads status
  registers more than once and expects the counts to go on, so on the 1.1
  RTL its later reads come back smaller. This is the 1.0 bench rejecting
  the 1.1 design, as it should; the 1.1 bench and model patches came next.
- equiv proved the ECO'd netlist equal to the synthesized 1.1 netlist, so
  the patch copied every changed cone.
- slack: setup +25.4 ps, hold +7.9 ps (1.0: +52.2 ps and +7.9 ps). The
  setup margin went to the clear path from the slice number through the
  claim decode to the counters.

The rows of runs/signoff.csv that this run wrote were not kept, since the
run failed.
