First ECO stages of the slice (eco_slice_1 to eco_slice_3)
===========================================================

The release 1.1 ECO of the slice reads the 1.0 final database, copies the
changed cones of the 80 status-counter registers from the netlist of the
patched RTL, sweeps the dead 1.0 logic, places only the new cells with every
1.0 cell fixed, routes the touched nets and repairs the new logic. These
three runs decided the shape of the RTL patch and of the repair.

eco_slice_1: counters with an enable
------------------------------------

The first patch wrote each counter as ``if (clear) ... else if (event &&
not full) count + 1``. Synthesis mapped that as an enable flop with the
clear in the enable, so the late clear drove the select of a 16-bit mux.
The patch copied 299 cells (77 start points, 85 cuts on old nets) and swept
204. Routing left no marker, but functional setup at SS missed:

.. code-block:: text

   Startpoint: slice_id[1] (input port clocked by clk)
   Endpoint: u_engine.underruns[14]$_SDFFE_PP0P_
      465.0  673.8 v input external delay
      ...
      805.0 v rebuffer2581/Y (INVx4_ASAP7_75t_SL)     the 1.0 claim net
      849.7 v eco__20481_/Y (OR5x1_ASAP7_75t_SL)
      ...  seven more levels, fanouts of 21, 18 and 15
     1195.1 ^ u_engine.underruns[14]$_SDFFE_PP0P_/D
     -135.5   slack (VIOLATED)

The clear comes from the slice number, which has a 465 ps input budget, so
only about 255 ps are left from the 1.0 claim net to 80 registers spread
over the slice.

eco_slice_2: repair with hold margin
------------------------------------

The same patch with ``repair_timing -setup`` and then ``-hold -hold_margin
8`` in both modes, 1.0 cells held. Setup went to -17.1 ps, but hold repair
added 613 buffers on 1.0 paths that already had their 1.0 hold (2.2 ps at
FF, the same as release 1.0), and two feedthroughs lost their setup
(client -5.5 ps, return -10.2 ps). Rejected: hold is now repaired only
where it misses (below 0 ps), which the patch never caused in later runs.

eco_slice_3: counters as two counts and a late select
-----------------------------------------------------

The RTL patch now computes the next count and the cleared count ahead and
lets the clear select between them at the register
(``underruns <= clear_underruns ? {15'd0, t4_underrun} : underrun_count``).
The cut points were also proved with the equivalence checker in place of
an SMT solver, with the same patch.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco_slice_1
     - eco_slice_3
   * - Cells copied
     - 299
     - 218
   * - Cuts on old nets
     - 85
     - 116
   * - Cells swept
     - 204
     - 158
   * - Func SS setup after routing, before repair
     - -135.5 ps
     - -92.9 ps
   * - Repair buffers
     - (613 with hold margin, eco_slice_2)
     - 30
   * - Func SS setup after repair
     - (-17.1 ps, eco_slice_2)
     - +12.0 ps
   * - Func FF hold
     - 2.2 ps
     - 2.3 ps (1.0: 2.2 ps)
   * - Router markers
     - 0
     - 0

The sign-off run on eco_slice_3's layout is signoff_slice_eco_1.
