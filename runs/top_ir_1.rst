Static IR drop of the top (top_ir_1)
====================================

The first whole sign-off run of the top failed its drop check on both rails.
The limit above the slice is 2.5% of the 0.7 V supply (17.5 mV).

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.7639 % (at most 2.5), 26.3 mV at u_slice6 (341.376, 71.253)
         fail drop/VSS: 4.0886 % (at most 2.5), 28.6 mV at u_slice1 (207.216, 203.823)

What was run
------------

The top was rebuilt from its floorplan with ``make finish-top gds-top``
(four threads) with the changed grid files not yet committed, and the
synthesized netlist and the slice's hand-off views were taken as they
stood. Each layout was judged with ``signoff run --only ir`` on a copy of
the top's configuration that held the feed points written by the
floorplan. The first layouts were built on commit e609e3f. The last one was
built on the slice hand-off of f583452, which added M2 rails and denser M5
straps to the slice grid.

Cause
-----

The drop was worst at the slices, and it followed their distance from the
nearest bump of the rail. Slices 1 and 5 sit 5 um from a power bump and
dropped 15 to 18 mV on VDD, while slices 2 and 6 sit 21 to 29 um from one
and dropped 24 to 26 mV. The top's own cells in the channels dropped 3 mV
(median). Three things added up:

* Each bump was modelled as one point at the pad's centre on each of the
  one or two straps under it, so all of its current (about 10 mA) entered
  the thin M9 (0.4 ohm a square) through one or two 1.6 um squares.
* The M8 and M9 straps were 1.6 um wide at a 10.8 um pitch, 15% of each
  layer for each net, outside a 32 um band beside the keep-out.
* The drop analysis draws a slice's current from the middle of each of its
  M6 supply pins, about 3 mA a pin. The nearest M7 strap of the same net
  could be up to half the M7 pitch away (3.3 um at slice 6), and that
  stretch of 0.288 um M6 alone dropped about 8 mV.

Fix
---

The feed points now follow the pad. Every M9 strap of the rail that runs
under a bump's 16 um pad gets ten points along the pad, one strap width
apart, so each bump is about 29 points on three straps. The bumps
themselves are unchanged: 57 a rail, 50 um apart, none over the keep-out.

The M8 and M9 straps run at a 5.4 um pitch over the whole core, which was
the pitch of the old band. At 1.6 um a strap needs 1.0 um of spacing to its
neighbour, so a pair cannot be much closer than that, and the band has no
pitch of its own any more.

Over each column of slices the M7 straps come in close pairs (0.256 um
apart) at the same 10.8 um pitch, with one pair centred on the slices'
supply pins. Every column's run reaches to the middle of the channels
beside it. M7 keeps about the same number of supply straps (62 a net
against 60), so its signal tracks are nearly unchanged.

Results
-------

.. list-table:: Worst static drop (limit 2.5%, 17.5 mV)
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
   * - Before (one point a bump, M8 and M9 at 10.8 um)
     - 3.76% (26.3 mV, u_slice6)
     - 4.09% (28.6 mV, u_slice1)
   * - Points along the pad, old grid
     - 3.02% (21.1 mV, u_slice6)
     - not run
   * - Points along the pad, M8 and M9 at 5.4 um
     - 2.16% (15.1 mV, u_slice2)
     - 2.30% (16.1 mV, u_slice1)
   * - As above, with M7 pairs on the slice pins
     - 1.25% (8.75 mV, u_slice2)
     - 1.39% (9.70 mV)

The first three rows are ``signoff run --only ir``, and the third passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 1660 points of power.sources; VSS at the 1710 points of power.sources

The last row needs a note. The slice's own report, which gives each
slice's power, was being rewritten, so the check ran on a copy of the
configuration that gave each slice the 48.87 mW of its earlier report
(``macro_mw``). Its VDD figure (1.25%) is the check's own, but its VSS
analysis had not finished when this record was written. The VSS figure
is from the check's analysis script of the third row, pointed at the last
layout and run by hand with the same power. The feed points are those of
the third row, because M9 did not change. With the pairs on the pins the
slices dropped 4.1 to 8.8 mV on VDD, against 7.2 to 15.1 mV before them.

.. list-table:: Finish stage of the last layout
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup slack, func SS / FF (ps)
     - +34.8 / +202.8
     - +19.7 / +190.9
   * - Hold slack, func SS / FF (ps)
     - +29.0 / +8.0
     - +26.2 / +7.7
   * - Setup slack, shift SS (ps)
     - +246.3
     - +212.0
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Utilization
     - 72.97%
     - 72.99%

The lower setup slack comes with the newer slice views as well as the new
M7 straps, and this run did not separate the two.

Not checked
-----------

The drc check was not run on the new grid. The M8 and M9 pitch keeps the
LEF's wide-metal spacing, but the deck's own rules for M7 to M9 were not
seen. No whole sign-off run was made, so slack, routing and lvs were judged
only by the flow's own reports. The drop of the last layout still needs
the check's own verdict, with the slice's power from its new report.
