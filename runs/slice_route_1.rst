Slice clock tree, routing and hand-off views (slice_route_1)
============================================================

This run took the slice from its placed database to GDS and the hand-off
views. It built the real clock tree with hold repair at SS and FF, routed
globally and in detail, ran the timing ECO on the routed database, filled
the rows and wrote the views of every corner.

What was run
------------

``make handoff-slice route-slice finish-slice`` on the slice netlist of
commit 8e8aff5 with the new stages (``flow/slice/cts.tcl``, ``route.tcl``,
``eco.tcl``, ``finish.tcl``, ``views.tcl`` and ``scripts/gds_merge.py``),
4 threads. The outputs are in ``build/ssm_slice/cts``, ``route``, ``eco``,
``finish``, ``views`` and ``handoff``. Each stage took under a minute.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Port buffers, clock tree, repair (``cts``)
     - 55 s
   * - Global and detailed route (``route``)
     - 29 s
   * - Timing ECO (``eco``)
     - 29 s
   * - Fill and layout files (``finish``)
     - 10 s
   * - Views, one session a corner
     - 5 to 7 s each
   * - GDS merge
     - 7 s

Results
-------

Setup is at SS and hold at FF unless stated, with 5% derates and the
constraints of ``constraints/slice``. Clock and cell figures come from the
estimates at ``cts`` and from extracted wires after routing. Area is cells
and taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial (place_1)
     - ``cts``
     - Global route
     - ``route``
     - ``eco`` and ``finish``
   * - Setup WNS / TNS (ps)
     - +20.7 / 0
     - +9.9 / 0
     - +6.3 / 0
     - +22.4 / 0
     - +22.0 / 0
   * - Hold at FF (ps)
     - +8.0
     - +8.2
     - +8.0
     - +0.3
     - +1.3
   * - Hold at FF in ``shift`` (ps)
     - +8.0
     - +8.2
     -
     - +0.3
     - +1.3
   * - Overflow, router violations
     -
     -
     - 0
     - 0, 0
     - 0, 0
   * - Area (um2), utilization
     - 4,216.3, 51.60%
     - 4,217.7, 51.61%
     -
     - 4,234.1, 51.72%
     - 4,254.5, 51.85%
   * - Worst clock slew at SS (ps)
     - 67.7 (tree), 127.8 (macro branch)
     - 49.5
     -
     -
     - 46.0
   * - Mean clock latency SS / FF (ps)
     - 193.6 / 112.9
     - 201.7 / 120.0
     -
     -
     - 194.0 / 115.7

The final layout is 21,292 cells, 2,790 taps and 248,188 fill cells, with
9.0% SLVT. The worst setup path is the client feedthrough
(``cli_in_data[121]`` to ``cli_out_data[89]``), and the worst hold path the
feedthrough into ``cli_out_data[1]``. Bus slack at SS after the ECO, from
``finish/final_func_ss_bus_paths.rpt``:

.. code-block:: text

   group                        slack_ps
   position_feedthrough             23.9
   client_feedthrough               22.0
   client_ready_feedthrough         29.4
   return_feedthrough               26.3
   position_tap                     68.0

The clock figures of the finished layout, one session per corner with the
extracted wires (``views/CORNER/figures.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst clock pin slew (ps)
     - Mean latency (ps)
     - Worst port register from the mean (ps)
     - Calendars from the mean (ps)
   * - FF
     - 37.5
     - 115.7
     - +10.2
     - -9.5
   * - TT
     - 39.3
     - 143.9
     - +12.2
     - -15.0
   * - SS
     - 46.0
     - 194.0
     - +15.4
     - -24.8

The top should take 194.0 ps at SS and 115.7 ps at FF as the insertion delay
of the slice ``clk`` pin. The floorplan check on the finished DEF passed all
13 rules (51.85% against 52.0%, 4 chains of at most 1,833 flops). The
finished netlist was proved equal to the RTL with ``scan_en`` held low.

A copy of the slice's sign-off configuration that names the routed DEF and
the GDS under ``[files]`` passed placement, grid, routing, parasitics,
electrical, slack, corners, clocks, sdc, constrained and exceptions, in
11 minutes. Antenna is not applicable on this kit. Its own timer reads more
setup slack than the flow's:

.. code-block:: text

   setup_slack_ns=0.044663 hold_slack_ns=0.010581
   port_skew/func/SS/clk  0.015264 ns (at most 0.04705); 0 of 2593 port registers over
   slew/func/TT           26.6 ps (at most 60); 0 of 7329 pins over
   clock_arrival_clk_func_SS_ns 0.1924, clock_arrival_clk_func_FF_ns 0.1149

Sign-off counts 2,593 port registers without the calendars, against a
window of 5% of the period (47.05 ps). The views stage holds registers and
calendars to 30 ps.

Macro clock branches
--------------------

The trial hung each macro's clock pins on a tree net by a buffer beside the
pins. Those pins lie at the top of the macro row, some 65 um above the tree
nets, and that wire hung straight on the tree net gave 116 to 131 ps of
slew at SS at the macro buffers and slowed the tree nets themselves to
89 ps. Each macro now gets a feed buffer on the tree net it is fed from and
one buffer beside each clock pin, and the choice of tree net rejects any
candidate whose branch exceeds the slew aim. One buffer for both pins of
the state memory gave 61.5 ps at its output, because each memory clock pin
loads 25 fF. The tree itself aims at 50 ps at SS through the clock path
limit and reached 44.5 ps before the macros were hung on.

The macros run 30 to 36 ps ahead of the mean register, except the
calendars. ``slice_id`` reaches their write and chip enables within the
cycle, so they count among the port registers and aim at 15 ps ahead. They
came out 21 to 22 ps ahead on estimates and 24.8 ps at SS on the finished
layout, inside the 30 ps window.

Port buffers
------------

The first sign-off check failed electrical with 85 ports that met logic
with no buffer between (``cli_in_valid[0]``, ``creq_in_addr[0]`` and 83
more). Placement leaves some ports on AND2 and AO221 gates of the ingress
and the configuration node. The clock tree stage now puts a buffer beside
every port whose net reaches a cell other than a buffer or an inverter
(139 ports) and keeps it from later repairs. The second check passed
electrical. The flow's setup at SS went from +23.4 to +22.0 ps with the
buffers, and sign-off's from +18.3 to +44.7 ps. Its worst path in both starts at
``slice_id[1]``, one of the ports that now have a buffer.

Timing ECO
----------

After routing, the ends under the 8 ps hold margin were the port-to-port
feedthroughs and one scan input. A first ECO padded all of them to 8 ps,
and the hold buffers on the position feedthrough, with its driver made
smaller, broke setup at SS:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
                         650.0  862.8 ^ input external delay
        1    8.7   34.6   13.8  876.6 ^ pos_in_mfs (in)
        1    0.6   10.2   27.6  904.2 ^ hold3221/Y (BUFx2_ASAP7_75t_L)
        1   18.8  124.0   62.3  966.6 ^ _29755_/Y (BUFx2_ASAP7_75t_L)
                 129.2   14.4  981.0 ^ pos_out_mfs (out)
                                -6.7   slack (VIOLATED)

The ECO now pads feedthroughs to zero slack only and every other end to
the margin. Their setup budget at SS leaves no room for hold buffers, and
flat timing times them between top registers anyway. The ECO changed 612
cells and rerouted 1,613 nets with no router violation, left no end other
than a feedthrough under 8 ps, and moved setup at SS from +22.4 to
+22.0 ps.

The port budgets take the register nearest the mean clock arrival as their
reference when the constraints are read. Read before the parasitics, they
took another register, and every slack moved by 5.3 ps. The stages now read
the constraints again once the wires are estimated or extracted.

Failed or not checked
---------------------

- The kit has no GDS of ``fakeram_256x64``, ``fakeram7_256x32`` or
  ``fakeregfile_128x64``, so all seven macros are empty cells in the GDS,
  which sign-off takes as black boxes.
- DRC, LVS, power and IR drop were not run. Neither were the testbench on
  the final netlist, gate simulation, coverage or mutants.
- The committed sign-off configuration of the slice cannot run the layout
  checks as it stands. Its entry for ``ICGx1_ASAP7_75t_L`` under
  ``[[macro]]`` names no LEF, and every layout and timing check stopped on
  it. The check above used a copy without that entry.
- Slew was measured in ``func`` only. ``shift`` runs the same tree.
- Hold at FF on the feedthroughs is only +1.3 ps in the slice alone. It
  must be read in the flat run of the whole block.
