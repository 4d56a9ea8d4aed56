Release 1.4: layout trials of the gated clocks (gates_layout_1)
===============================================================

The 1.4 RTL (commit 2abedae) was laid out in the working build, slice and
top each from synthesis, with 6 threads, about 3 minutes a level. Each trial
below changed one thing in the flow after reading the last one's figures.
The sign-off runs named were made on the same build with ``signoff run``
and ``--out`` folders of their own.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Trial
     - What it showed
     - Change for the next
   * - 1: gates between feed and pin buffers, tree unchanged
     - Feeds 16.9 to 31.7 ps ahead of the mean register (aim 40, the
       calendars 15). The routed ECO found two shift ends at 7.7 ps
       against the 8 ps margin and padded 243 other ends. Utilization
       51.96% after the tree, 52.08% routed and 52.21% finished
       (``check_floorplan`` FAIL)
     - The ECO pads only ends that miss (a hook of the router's); a
       size-down step after the tree; each feed tried at three points
   * - 2: with the size-down
     - 522 cells sized down (46.8 um2), 51.81% finished. The slice's
       sign-off failed ``electrical``: 6,634 pins over the slew limit, worst
       607 ps, all on the ``scan_en`` tree, whose buffers the step had
       shrunk because case analysis leaves them untimed
     - Cells with any untimed pin keep their size
   * - 3: untimed cells kept
     - 374 cells (18.7 um2), 51.998% finished. Calendar bank 0 came
       16.8 ps after the mean register, because the net that suits it was
       already loaded by two feeds and read over 50 ps of slew
     - Macro branches may reach 55 ps at SS (``cts(macro_branch_slew)``)
   * - 4: macro branch slew 55 ps
     - Calendars 16.0 and 20.5 ps ahead, the buffer banks 21.5 to 32.1 ps,
       the state memory 20.6 ps (flow estimates). 359 cells (18.2 um2),
       51.97% finished, 503 hold buffers (baseline 522). Sign-off PASS
       (below)
     - Kept

Top
---

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Trial
     - What it showed
     - Change for the next
   * - 1: one driver for the eight skid gates on the strip's run
     - The region's gated registers came 31.8 ps early even from the net
       before the region root. Port registers within 27.8 ps at SS. Flat
       +54.8 and +5.5 ps (functional)
     - The region's driver is also tried on the region root net
   * - 2: region root tried
     - Region gates 2.5 ps early. Port 4's skid registers 30.0 ps late at
       SS, at the 30 ps limit, while the other skid words sat near the mean
     - A tree on the strip driver's net
   * - 3: tree on the strip driver's net
     - Skid registers 38.3 ps late even from the first net of the strip's
       run; port registers within 49.2 ps
     - Each skid gate gets a driver of its own, searched for its own
       registers
   * - 4: a driver for each skid gate (slice trial 3 views)
     - Port registers within 19.7 ps at SS. Flat +54.1 and +3.8 ps
       (functional), +138.4 and +4.5 ps (shift)
     - Kept; rerun on the slice of trial 4
   * - 5: on the views of slice trial 4
     - Port registers -16.5 to +20.4 ps about the mean at SS, clock slew
       49.1 ps at SS and 45.4 ps at TT. Flat +43.5 and +8.1 ps
       (functional), +287.9 and +8.1 ps (shift)
     - Kept

Sign-off on the working build
-----------------------------

.. code-block:: text

   SIGNOFF PASS ssm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=27.863 setup_slack_ns=0.050113 hold_slack_ns=0.0079 power_without_memory_budget_mw=9.3627
   SIGNOFF PARTIAL icefall_ssm (not signed off): 11 passed; not applicable: record; not run: ...
   figures: ... power_mw=226.94 setup_slack_ns=0.058312 hold_slack_ns=0.008622 top_logic_power_mw=4.0376

Both ran with ``--record`` and renewed ``runs/signoff.csv``. The top ran
only the checks whose figures the record holds (bench, design, size,
placement, routing, parasitics, slack, exceptions, power, ir and goals);
its whole sign-off is run release_9. Over the whole workload run the slice
drew 27.50 mW and the top's own logic 3.19 mW.
