Placement of both levels and the bus stations (place_1)
=======================================================

This run took the slice and the top through placement on the designed
floorplans, timed both at SS with 5% derates and 28 ps of uncertainty, and
timed the whole block flat with ``scripts/flat_timing.tcl`` on the placed
netlists of both levels. It decided two things: the slice outline, and
whether the one-cycle buses between slices and top need the plan's
lane-indexed stations.

What was run
------------

``make place-slice cts-slice-trial abstract-slice`` on the slice netlist of
commit 4b25c07 (18,726 cells), then ``make place-top flat-timing``. The
slice's sizing trial built a clock tree and repaired hold at SS and FF.
Clocks at the top were ideal, and parasitics came from placement estimates.

Slice size
----------

The first outline, 123.12 um square from the synthesis-only rule, measured
54.55% after the trial, and the floorplan check failed on utilization. The
trial added 480 hold buffers and 319 clock buffers. At 126.144 x 126.36 um
the trial measured 51.60% (4,135 um2 of cells, 81 um2 of taps, the macros),
so the slice was fixed at that size, which keeps one row pair of margin
over the rule's 125.82 um.

.. list-table::
   :header-rows: 1

   * - Slice, 126.144 x 126.36 um
     - Placement
     - Trial, SS
     - Trial, FF
   * - Worst setup slack (ps)
     - +48.0
     - +20.7
     - +68.5
   * - Hold slack (ps)
     - -2.3 (ideal clock, before repair)
     - +18.5
     - +8.0
   * - Utilization
     - 50.82%
     - 51.60%
     -

Bus stations
------------

The flat run gave every bus path setup slack at SS of at least 107.6 ps
(``build/icefall_ssm/flat/place/func_bus_paths.txt``). Some lines:

.. code-block:: text

   bus       slice      setup_ss   hold_ff
   position  u_slice0      349.5     251.4
   return    u_slice4      321.5     243.6
   client    u_slice7      323.1     230.5
   ready     u_slice7      107.6     337.0

The tightest bus is the client ready from the eastern slices (3 and 7) back
to the west strip, not the return from slice 4 that the plan expected. With
more than 100 ps left on every bus before the clock tree, we keep the
one-cycle buses without stations, and the worst latency stays at 10 cycles
for the upper half and 11 for the lower. The decision is revisited if the
routed flat run loses that margin.

Whole block
-----------

Flat setup at SS was +12.3 ps in ``func`` (the per-row slice reset register
into slice 4) and hold at FF +1.5 ps. In ``shift`` the figures were
+693.2 ps and +5.3 ps. The top alone gave +41.0 ps (``scan_out[18]``, whose
chain from slices 2 and 3 leaves west of the middle) and +81.3 ps on
global-route parasitics, with no overflow.

Not checked
-----------

No clock tree at the top, no routing, no extracted parasitics and no hold
repair at the top. The slice abstract came from the trial database with
placement estimates, so its figures are estimates.
