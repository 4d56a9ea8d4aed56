Clock tree, routing and final views of the top (top_route_1)
=============================================================

This run took the placed top through its clock tree, routing and final
views, and timed both routed levels flat. It decided how the top clocks
the slices against its own registers, and it showed that the one-cycle
buses keep more than 100 ps of setup slack after routing, so the lane
stations stay out.

What was run
------------

``make cts-top route-top finish-top handoff-top picture-top-routed
flat-timing-routed`` on commit 8e8aff5, with the new flow files of this
run not yet committed, four threads a run. The first passes used the
slice's sizing-trial abstract. The last one, whose figures are given below
unless a row says otherwise, used the slice's hand-off views (routed slice,
LEF and SS and FF Liberty) and rebuilt the top from its floorplan. The
slice hands off no TT Liberty, so the trial's serves the TT clock readings.

The picture of the routed top is the target ``picture-top-routed``. Each
stage took well under a minute of wall time: the tree and its repair
13 s, routing 20 s (global route 0.9 s, detailed route 4.8 s), final timing
9 s, the GDS merge 80 s and the flat modes 27 s and 19 s.

Clock tree
----------

The trunk is placed by hand: a root buffer at the clk pin, a run down the
channel between columns 1 and 2, and an H in the middle channel whose four
taps drive the facing clock pins of slices k and k+4. The west strip and the
top region branch off at the two inner split points, and the tree builder
builds only their trees and those of the five clock gates. The gates have a
driver of their own, hung from the point of the region's branch that brings
the gated registers nearest the free ones (3.7 ps apart at SS). Delay
buffers then bring each group to one aim: the top registers' mean arrival,
with each slice pin earlier by the insertion delay of the slice's Liberty
model (202.1 ps at SS, 122.5 ps at FF).

.. list-table:: Routed clock, extracted
   :header-rows: 1

   * - Corner
     - Top registers, mean (ps)
     - Slice pins (ps)
     - Slice registers against the top mean (ps)
     - Port registers about the mean (ps)
     - Worst clock slew (ps)
   * - SS
     - 393.9
     - 196.3 to 198.4
     - +4.5 to +6.6
     - -6.0 to +9.1
     - 44.6
   * - FF
     - 239.7
     - 119.4 to 121.7
     - +2.1 to +4.5
     - -5.8 to +6.0
     - 29.6
   * - TT
     - 295.3
     - 151.4 to 153.6
     - +3.5 to +5.7
     - -5.4 to +6.9
     - 32.2

The slice registers sit a few picoseconds late because the Liberty's late
insertion (202 ps) is above the slice's own mean register latency (194.0 ps
at SS). Slices 0 and 4 are 2 ps later than the others, since their tap also
drives the west branch. The branch trees themselves had 1 to 6 ps of skew
and at most 35 ps of slew at a register before routing.

Stages
------

.. list-table:: Top alone, slices by their Liberty views
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
     - Router violations
     - Cells
   * - Placement (ideal clock)
     - +79.1
     - +15.5 (SS)
     - 0
     -
     - 7,167
   * - Tree, before repair
     - -22.1
     - -15.6
     -
     -
     -
   * - Tree, repaired (placement estimates)
     - +3.6
     - +6.5
     -
     -
     - 8,946
   * - Global route, repaired
     - +32.2
     - +7.6
     - 0
     -
     - 11,804
   * - Routed, extracted, functional mode
     - +34.8
     - +8.0
     - 0
     - 0
     - 11,804
   * - Routed, extracted, shift mode
     - +246.3
     - +8.0
     -
     -
     -

TNS is zero at every stage after repair. Utilization is 72.97% of the core
with the slices counted as macros. The repair at global route added 1,816
buffers, mostly on nets into the slices for sharper edges, which no limit
asks for. In a pass on the trial abstract without that repair, routed setup
came out 11 ps lower.

Flat timing
-----------

Both routed levels, each with its own extracted parasitics, the slice's read
once for every copy. Setup is at SS and hold at FF, in ps, functional mode.

.. list-table:: Bus paths, setup / hold
   :header-rows: 1

   * - Bus
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - position
     - 312.8 / 206.5
     - 392.3 / 165.5
     - 481.5 / 127.3
     - 563.3 / 81.4
     - 189.0 / 257.9
     - 270.1 / 216.9
     - 360.7 / 178.5
     - 440.5 / 133.5
   * - return
     - 448.5 / 112.3
     - 520.4 / 77.7
     - 560.4 / 62.0
     - 613.4 / 61.2
     - 346.9 / 144.3
     - 393.0 / 104.4
     - 528.5 / 64.8
     - 600.5 / 53.1
   * - client
     - 544.9 / 86.0
     - 448.5 / 131.3
     - 342.0 / 151.4
     - 257.1 / 179.2
     - 607.8 / 62.0
     - 489.9 / 106.1
     - 362.2 / 150.5
     - 238.8 / 188.3
   * - ready
     - 363.1 / 116.9
     - 309.4 / 154.2
     - 246.4 / 178.8
     - 110.7 / 217.4
     - 377.6 / 108.0
     - 306.7 / 139.4
     - 223.0 / 169.7
     - 138.1 / 217.2
   * - request
     - 406.9 / 113.5
     - 397.2 / 110.8
     - 404.4 / 116.9
     - 540.9 / 78.4
     - 407.6 / 113.4
     - 397.2 / 110.7
     - 404.0 / 116.8
     - 416.3 / 130.7
   * - response
     - 553.9 / 69.2
     - 540.0 / 62.5
     - 556.8 / 65.8
     - 622.5 / 62.6
     - 548.5 / 70.1
     - 548.8 / 63.4
     - 553.7 / 66.7
     - 455.5 / 114.8

The whole block closes flat: setup +44.4 ps at SS and hold +8.0 ps at FF in
``func`` (+97.2 ps setup between registers alone, inside slice 0), and
+257.9 ps and +8.0 ps in ``shift``. The tightest bus is still the ready of
the eastern slices, now 110.7 ps against 107.6 ps at placement.

Faults and fixes
----------------

The first tree left 157 ps of slew at the client registers and 49 ps of skew
in the top region. The placement fences keep every cell that is no member
out of the west strip and the top region, tree buffers included, so the
leaf buffers stood in the channels with 60 um leaf wires. The fences now go
before the tree is built. Slew at the registers fell to 33 ps and the branch
skew to 4 to 6 ps.

The gated registers of the assembler came 115 ps after the free ones of the
region, because the gates sat on leaves of the region's tree and then
drove trees of their own. They now have their own driver, moved up the
branch until the two means meet.

Equal legs of the trunk got one buffer on the west and two on the east,
because 67.05 um rounded up against a spacing of 67 um. The west slices were
12 ps earlier than the east ones. A leg within 5% of a whole number of
spacings now takes that number, and all eight slices are within 2.1 ps.

Every input then missed hold by up to 39 ps at FF. The port budgets count
from the mean register, and the hold check pays the 5% derates on the whole
400 ps latency. The repair put the delay on the register's data pin, after
the gate where the client port meets the slice's ready, and the flat
ready path of slice 3 fell from 95.4 ps to 33.4 ps. The tree stage now pads
each input on its own branch, right behind the pin (484 buffers), before the
repair, and that path came back to 124.3 ps with the trial slice.

Sign-off's electrical check failed on six inputs with no buffer at the pin
(``cli_valid[7]`` and ``scan_in[5]``, ``[21]``, ``[25]``, ``[29]``,
``[33]``, which ran straight into a slice). Every input that reaches a gate
or a slice pin from its pin now gets a buffer in the tree stage (361 of
them, since the tree stage runs before any hold buffer).

Its grid check then found 44 supply pins on no net, on the buffers that the
tree stage makes by hand. The stage now runs the global connection and the
design check before it saves, and the final stage counts unconnected supply
pins.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Slew at the client registers, tree estimate
     - 157 ps
     - 33 ps
   * - Gated against free registers of the region, SS
     - +115 ps
     - -3.7 ps
   * - Spread of the slice registers, SS
     - 13.8 ps
     - 2.1 ps
   * - Flat ready of slice 3, setup at SS
     - 33.4 ps
     - 110.7 ps
   * - Inputs without a port buffer
     - 6
     - 0
   * - Supply pins on no net
     - 44
     - 0

Sign-off cross-check
--------------------

The top's sign-off configuration does not name a layout yet, so a copy in
the build folder pointed at this run's DEF, GDS and the slice's views, and
ran the timing, placement, routing, grid and macro groups with its own
extraction. Everything but ``sdc`` passed:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 145 s
   PASS  slack        36 of 36 items passed, 241 s
   PASS  grid         7 of 7 items passed, 331 s
   PASS  clocks       10 of 10 items passed, 381 s
   PASS  macros       7 of 7 items passed, 415 s
   PASS  routing      6 of 6 items passed, 490 s
   figures: setup_slack_ns=0.045926 hold_slack_ns=0.008025

The ``sdc`` check failed, because no port entry of the specification's
limits gives the scan ports a budget in ``func``, where the constraints
give them 470 ps:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 33 more:
        no [[timing.port]] gives input_ns

Not checked
-----------

DRC, LVS, antenna (the kit has no rules), power, static IR drop, the
function checks and the equivalence of the routed netlist were not run.
The clock slew at TT rests on the trial's TT Liberty of the slice. No ECO
stage was needed, since routing ended clean and every path met.
