Slice grid against V1 spacing and static drop (slice_fix_1)
===========================================================

The first whole sign-off run of the slice (signoff_slice_1) left two
physical misses, both in the power grid of ``flow/slice/grid.tcl``:

.. code-block:: text

   FAIL drc  rule/V1.S.3: 78 of 'Min. corner-to-corner spacing between two V1 instances—both
             without a 5 nm M2 end-cap : 30nm' at (98.32, 71.57), (103.72, 71.57) ...
   FAIL ir   drop/VDD: 0.59414 % (at most 0.5), 4.16 mV at clkbuf_2_4__f_clk (67.824, 45.36)
             drop/VSS: 0.55957 % (at most 0.5), 3.92 mV at clkbuf_leaf_4_clk (20.304, 36.99)

V1 corner spacing
-----------------

Every marker pairs a cut of the grid with a cut inside a scan flop. The
grid stacked vias straight from the bare M1 rail to each M5 strap, and the
kit's M2_M1 rule gives such an array only 2 nm of M2 beyond its end cuts.
``SDFHx1_ASAP7_75t_L`` has V1 cuts of its own 27 nm above the rail. At
(98.32, 71.57), for example, the grid cut ends at x = 98.319 and y = 71.559,
and the flop's cut starts at x = 98.316 and y = 71.586, so the corners are
27.2 nm apart against the 30 nm that the deck asks when neither cut has an
M2 end cap. The earlier record took these for cuts of the router, which
they are not.

The rails are now doubled on M2, as in the platform's own grid. M1 and M2
are joined along the whole rail, and the straps land on the M2 rail, so
every grid cut sits inside continuous M2 and has an end cap. The deck
finds no V1 corner marker of any kind in the rebuilt slice.

Static drop
-----------

The drop at the clock buffers came from the path below every strap: the V5
pair, the M5 strap, a stack of four via arrays and then up to 2.7 um of
18 nm M1 rail at about 70 ohm/um. The M2 rail carries more than half of the
rail current, and with it alone the drop fell to 0.481% and 0.492%. The
worst point then moved to ``clkbuf_macro_u_engine_u_state_u_macro_wclk``
(95.04, 123.66), a BUFx12f in the pin channel between the state memory and
calendar 0. That channel held one strap pair, so its rows were fed from one
side. The core M5 pitch is now 2.7 um, the pitch that the macros already
had, and the worst point is the state memory itself (2.77 mV at
``u_engine.u_state.u_macro``), which its own M5 straps feed.

We also tried centring the M6 straps on the core (offset 2.369 um), by
regridding a copy of the routed layout and repeating the drop run on it.
VDD fell to 0.41%, but VSS rose to 0.51%, because VSS lost its strap along
the north edge. That change was dropped.

Results
-------

Each layout was rebuilt from the floorplan with ``make handoff-slice
finish-slice`` in a scratch folder, on the netlist of the earlier run, and
judged by ``signoff run --only ir``, ``--only drc`` and ``--only slack``
with the same configuration and its ``[files]`` pointed at that folder.
The flow's figures are from the finish stage's reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_slice_1
     - M2 rails
     - M2 rails, M5 at 2.7 um
   * - Drop VDD (%, mV)
     - 0.594, 4.16
     - 0.481, 3.37
     - 0.396, 2.77
   * - Drop VSS (%, mV)
     - 0.560, 3.92
     - 0.492, 3.44
     - 0.374, 2.62
   * - V1.S.3 markers, 36 of 169 windows
     - 78
     - 0
     - 0
   * - Sign-off setup / hold (ps)
     - +44.7 / +10.6
     - not run
     - +28.9 / +10.4
   * - Flow setup SS / hold SS / hold FF (ps)
     - +22.0 / +5.1 / +1.3
     - +18.2 / +5.7 / +1.9
     - +20.5 / +6.2 / +2.3
   * - Router markers
     - 0
     - 0
     - 0
   * - Utilization (%)
     - 51.85
     - 51.85
     - 51.85

The markers of stock rules rose from 17,041 to 23,995, nearly all of them
V2.M3.AUX.2 and V4.M5.AUX.2 in the twice as many strap stacks. The sign-off
setup slack fell by 16 ps, which we put down to those stacks on M2 to M4
(not traced path by path). It stays positive at every corner (+28.9 ps SS,
+82.0 TT, +95.3 FF). Hold is lowest at FF (+10.4 ps). The M6 pins have not
moved (23 VDD, 24 VSS), so the top reaches the slice as before, but its
abstract has changed and the top was not rebuilt against it.

Not checked
-----------

The deck ran on 36 of the 169 windows, drawn with the default seed as in the
earlier run, and no other draw was run. The whole sign-off run was not
repeated, so lvs, routing, grid, equiv, gatesim and the other checks have
not seen the new layout, whose ECO stage also placed other hold buffers. The
slice was rebuilt in a scratch folder only, not in ``build/ssm_slice``. Both
drop figures rest on Liberty and on the memories' stated power. The
``ssm_slice:ir`` and ``ssm_slice:drc`` rows of ``signoff/pending`` fail as
rows under which nothing fails, and must go before the next whole run.
