ECO of the slice: ports, old drivers and the second repair round (eco_slice_4 to eco_slice_7)
=============================================================================================

The runs after eco_slice_3 kept the RTL patch and changed how the patch
meets the old layout and how the new logic is repaired. Each was judged on
the ECO stage's own extracted timing and on a sign-off run of the layout
checks (``--only`` without the bench, coverage, mutant and gate checks).

eco_slice_4: new logic off the input ports
------------------------------------------

The Liberty view of eco_slice_3 gave ``rst_n`` a pin capacitance of
22.9 fF, against 9.5 fF in 1.0. The patch had put two new inverters
(INVx8, INVx11) straight on the port's net, because the copy of a cone
stopped at the port. The cut points were also poor: several old nets agree
with a reset on random values, and the first two tried were large cones of
reset-qualified logic, which the checker refuted, while the old inverter of
the reset was never tried. The patch now tries the old nets of a value with
the fewest cells behind them first, takes a port as a candidate too, and
never cuts on a port's net, so the new logic reads the buffered copies of
``rst_n`` and ``slice_id``. The patch became 214 cells with 119 cuts, and
``rst_n`` went back to 8.65 fF (8.65 fF in 1.0).

The sign-off run of this layout (signoff_slice_eco_2) passed every layout
check, with setup +12.2 ps and hold +7.9 ps. The new loads on old nets had
slowed an old path:

.. code-block:: text

   Startpoint: slice_id[1] (input port clocked by clk)
      818.0 ^ remap2610/Y (NAND3x1_ASAP7_75t_SL)   10.3 fF, slew 124.9 (1.0: 2.3 fF)
      ...
     1024.7 v u_calendar.g_bank[0].u_bank.u_macro/we_in (fakeram7_256x32)
        6.3   slack (MET), ECO stage at SS

eco_slice_5 to eco_slice_7: a second repair round
-------------------------------------------------

The first repair round holds every old cell, so it can size the new logic
but can't take new loads off an old driver. A second round now frees the
old cells but allows buffers alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Second round
     - Buffers
     - Nets rerouted by the repair
     - Func SS setup (ECO stage)
   * - eco_slice_4
     - none, margin 10 ps
     - 49
     - 139
     - +6.2 ps
   * - eco_slice_5
     - ``-match_cell_footprint``, margin 30 ps
     - 166
     - 981
     - +25.0 ps
   * - eco_slice_6
     - ``-match_cell_footprint``, margin 15 ps
     - 79
     - 226
     - +20.0 ps
   * - eco_slice_7
     - ``-sequence buffer``, margin 15 ps, changed nets only
     - 172
     - 328
     - +24.6 ps

In eco_slice_6, ``-match_cell_footprint`` still let the round grow the 1.0
``remap2610`` from NAND3x1 to NAND3x2, and legalization moved it by one
row. The sign-off run (signoff_slice_eco_3) failed the placement keep on
that one cell (``remap2610 (was 68.742 18.36 MX, is 69.228 17.82 MX)``) and
was stopped. The round now runs ``-sequence buffer``, which adds buffers
and nothing else. The repair's nets to reroute were every net of each
changed cell, and are now only the nets that a pin left or joined, which
took them from 897 to 328 in eco_slice_7. Hold stayed at the 1.0 figures
(2.2 ps at FF in the stage's own timing) in every run.
