Icefall-SSM integration notes
=============================

Icefall-SSM goes into the chip as one hard block, ``icefall_ssm``, of
654.480 x 272.700 µm in ASAP7. It holds eight hardened copies of the slice
``ssm_slice`` in two rows of four, the client port registers in a strip
along the west edge, and the common top logic in a region at the north-east
corner. The line-side SerDes PLL of the chip sits inside the block's outline,
in a keep-out at the south-east corner. Clients enter on the west edge, the
ODU4 payload leaves on the east edge north of the keep-out, and the
configuration channel uses the north edge. The block runs on one clock,
``clk``, at 1.0625 GHz (941 ps), and scan shift uses the same pin at
100 MHz.

Both levels are signed off in six releases.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What it is
   * - 1.0
     - dd20180
     - The design as first signed off
   * - 1.1
     - 80306e8
     - A functional ECO on the 1.0 layouts (slice status counters that
       clear on read, and a revision register at the top), with the same
       pins, outline and clock tree
   * - 1.2
     - 56b8e29
     - The function of 1.1 on a new layout of both levels, with islands of
       spare cells for metal-only fixes, on the same pins, outline,
       keep-out, power grid and bumps
   * - 1.3
     - 958075b
     - A metal-only change on the 1.2 layouts (an underrun alarm in slice
       status register 4, revision ``0x0000_0102``), made from spare cells
       on Metal1 to Metal4
   * - 1.4
     - f727b8d
     - The function of 1.3 on a new layout of both levels, with clock gates
       that lower the power
   * - 1.5
     - 9f81e59
     - A new layout of both levels with a service whose buffer is full
       starting whatever its threshold, an abstract that closes the block
       to the chip's routing outside the keep-out, and slice SDC files
       written by the timer, beside the 64-service build

Sections Release 1.1 to Release 1.5 say what changed for the chip. The
figures below are those of release 1.0 from run release_1, ``make signoff``
on a clean clone of the release commit, unless another run or release is
named.

Outline and keep-out
--------------------

The origin is the south-west corner of the die. The outline was fixed at
RTL freeze and does not grow (Icefall-SSM specification, section Outline at
RTL freeze).

.. list-table::
   :header-rows: 1

   * - Item
     - Coordinates (µm)
   * - Die
     - x 0 to 654.480, y 0 to 272.700
   * - Keep-out for the PLL
     - x 548.608 to 654.480, y 0 to 168.480 (9.99% of the die)
   * - Channel between the keep-out and slices 3 and 7
     - 10.0 wide
   * - Top region
     - x 548.608 to 653.940, y 170.480 to 272.160
   * - West strip (client ports)
     - x 0 to 10.032
   * - Slice columns
     - x 10.032, 144.144, 278.304 and 412.464
   * - Slice rows
     - north row at y 140.400 (R0), south row at y 6.000 (MX)

Nothing of the block goes into the keep-out on any layer. No cell, pin,
supply strap or bump is placed there, and routing obstructions cover it on
every routing layer, so the router can't put a wire there either. The
project's floorplan check on the finished top finds no instance, pin or
supply wire inside it and no routing layer left open (run release_1).

The chip may not route over the block anywhere outside the keep-out. The
block's extraction, flat timing and sign-off cover only its own wires, so
the top's abstract obstructs M1 to M9 over the whole die less the
keep-out, and a chip net can reach the block only at its pins. The
keep-out itself holds no obstruction or pin shape of the LEF, so the PLL
and its wiring can be placed there on any layer. The LEF's size and the
outline rectangle of the GDS (layer 235/0) still cover the whole die, as
for any block, so the chip floorplan must allow the PLL to overlap the
block's outline at that corner. ``make abstract-check`` holds both
abstracts to this, the slice's obstructing M1 to M6 over its whole die.

Pins
----

Top pins are on M4 on the east and west edges and on M5 on the north and
south edges. Offsets run from the west end of the north and south edges
and from the south end of the east and west edges.

.. list-table:: Top pins by edge (run release_1)
   :header-rows: 1

   * - Edge
     - Offset (µm)
     - Pins, in order along the edge
   * - West
     - 6.3 to 266.4
     - Clients 7 to 0, each with 43 pins over about 31 µm, client 0 at the
       north end. Within a client from the south: ``cli_data`` (bit 31
       first), ``cli_sid`` (bit 6 first), ``cli_eof``, ``cli_sof``,
       ``cli_ready``, ``cli_valid``
   * - East
     - 170.8 to 265.8
     - ``odu_data[127]`` up to ``odu_data[0]``, then ``odu_just[7]`` to
       ``odu_just[0]``, ``odu_ts1``, ``odu_mfs`` and ``odu_valid``. All are
       north of the keep-out
   * - North
     - 20.5 to 251.3
     - Scan chain 0, then chains 4 to 19 (slices 0 to 3), ``scan_in``
       before ``scan_out`` of each chain
   * - North
     - 273.3, 274.3, 275.3
     - ``rst_n``, ``clk``, ``scan_en``, over the channel between slice
       columns 1 and 2
   * - North
     - 555.9 to 646.7
     - ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_last``,
       ``cfg_in_data[0]`` to ``[15]``, then the same order for ``cfg_out``
   * - South
     - 2.7 to 479.1
     - Scan chain 1, then chains 20 to 35 (slices 4 to 7), each group of
       four below its slice
   * - South
     - 539.9 to 547.4
     - Scan chains 2 and 3, west of the keep-out

The slice pins matter to the chip only where it reads the slice views. In
the slice as laid out (R0), the client lanes with their readies, the return
lanes, the position, the request chain and the response chain sit on the
east and west edges on M4 in that order from the south, lane ``i`` in and
lane ``i`` out at the same height. ``rst_n``, ``scan_en``, ``clk`` and
``slice_id`` are on the inner (south) edge and the four scan chains on the
outer (north) edge, both on M5. The south row is mirrored (MX), so its
inner edge faces north.

The full orders are in the hand-off folder under ``pin_orders/``. Each order
file has one row for each pin, with its edge, rank along the edge,
direction, layer, offset, bus, bit and lane. From release 1.2 on, the
folder also holds a shape table of each level, with one row for each
rectangle of each pin, supplies included.

Power grid and bumps
--------------------

The block takes VDD and VSS (nominal 0.7 V) on M9. The top grid runs
straps of 1.6 µm on M8 (horizontal) and M9 (vertical) at a pitch of 5.4 µm
for each net over the whole core outside the keep-out. It steps down
through M7, in pairs of straps over each slice column, to the M6 supply
pins of the slices, and through M7 to M5 to the top cells, whose rows have
M1 and M2 rails. The LEF gives the M9 straps as the supply pins,
121 a net. VDD straps are centred at x = 1.89 + 5.4 n µm and VSS straps
2.7 µm east of them. They run from y 0.531 to 272.169 µm, except the 20 a
net east of x 546.4 µm, which start at y 169.48 µm above the keep-out.

The drop figures assume the bumps below, in block coordinates. Each bump
feeds every M9 strap of its rail that runs under its 16 µm pad, at ten
points along the pad one strap width (1.6 µm) apart. We model it this way
because one point at the pad's centre crowds the bump's current into one
strap width of the thin M9 and overstates the drop (run top_ir_1).

.. list-table:: Bumps of the drop analysis
   :header-rows: 1

   * - Rail
     - Bump centres (µm)
     - Bumps
     - Feed points
   * - VDD
     - x = 12.5 + 50 i, y = 25 + 50 j (i from 0 to 12, j from 0 to 4)
     - 57
     - 1,660
   * - VSS
     - x = 37.5 + 50 i, y = 25 + 50 j (i from 0 to 12, j from 0 to 4)
     - 57
     - 1,710

The pitch is 50 µm on each rail. A bump whose pad would reach into the
keep-out is left out, which removes eight on each rail. The analysis is
static, with ideal supplies at the feed points, so the bumps, the package
and any chip grid above M9 are not in the figures. A chip that puts its
bumps elsewhere over the block needs the drop run again with its own feed
points. The floorplan stage writes them from ``flow/top/pdn.tcl``, and the
top's sign-off configuration holds a copy.

The limit is 3% on each rail for the two levels together, 0.5% in the slice
and 2.5% above it.

.. list-table:: Static IR drop and power (run release_1)
   :header-rows: 1

   * - Figure
     - Value
   * - Slice drop, VDD and VSS (limit 0.5%)
     - 0.396% and 0.374%, at the slice's state memory
   * - Top drop, VDD and VSS (limit 2.5%)
     - 1.250% (8.75 mV, u_slice2) and 1.386% (9.70 mV, u_slice1)
   * - Both levels together (limit 3%)
     - 1.65% and 1.76%
   * - Power of one slice, TT, workload
     - 48.9 mW
   * - Power of the block, TT, workload
     - 394.4 mW

With one feed point at the centre of each pad, on the earlier grid with M8
and M9 at 10.8 µm, the top read 3.76% and 4.09% (run signoff_top_1).

Clock
-----

``clk`` enters on the north edge at x 274.284 µm on M5. The top tree runs
down the channel between columns 1 and 2 to a trunk in the middle channel
and taps the ``clk`` pin of each slice, and each slice has a tree of its own
from that pin (Icefall-SSM specification, section Clocking).

The port budgets count from the mean clock arrival at the top's registers,
so the chip tree must reach ``clk`` earlier than the chip registers that
talk to the block by the insertion delay below. The top does the same with
its slices.

.. list-table:: Clock insertion from the ``clk`` pin, release 1.5 (run release_12)
   :header-rows: 1

   * - Corner
     - Top registers, mean (ps)
     - Port registers about the mean (ps)
     - Slice registers against the top mean (ps)
     - Slice tree from its own pin, mean (ps)
     - Worst clock slew (ps)
   * - SS
     - 400.6
     - -16.8 to +9.1
     - +17.9 to +22.5
     - 198.1
     - 52.6
   * - TT
     - 300.1
     - -12.4 to +7.5
     - +13.1 to +16.9
     - 145.1
     - 48.6
   * - FF
     - 243.4
     - -9.8 to +6.3
     - +11.5 to +15.2
     - 115.5
     - 47.9

For the slice offsets, a slice's registers are taken at the arrival on
its pin plus the insertion of the slice's Liberty view (190.2 ps at SS,
142.9 ps at TT and 117.6 ps at FF). The top's figures are those of its
finish stage (``final_clock.txt``), the slice tree's those of the slice's
views.

The slew limit is 60 ps at every pin of the tree, at every corner and in
both modes. The worst slew, 52.6 ps at SS, is at the input of a clock gate
of the client strip (``clk_strip_gate_4``). The root buffer beside the pin
sees the ``BUFx4_ASAP7_75t_L`` that the constraints put on every input,
and a weaker driver in the chip raises its slew.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``, so the chip can drive
it from any source. The block synchronizes both edges in two stages and
resets every register synchronously, so ``clk`` must run through the reset.
``rst_n`` must be low for at least 4 edges of ``clk``, and a shorter pulse
may or may not reset the block. Inside the block the wire from the pin to
the first synchronizer stage is held to one period (941 ps), and hold is
not checked there.

.. list-table:: Reset sequence, in edges of ``clk``
   :header-rows: 1

   * - Edge
     - What is seen
   * - 0
     - First edge at which ``rst_n`` is sampled low
   * - 0 to 2
     - ``cli_ready`` and ``cfg_in_ready`` may still be 1, and a word
       accepted then is discarded
   * - 3 on
     - Both readies are 0 and the logic is in reset
   * - ``r``
     - First edge at which ``rst_n`` is sampled high again
   * - ``r + 3``
     - The logic runs, and each slice starts writing its calendars and
       state memory (256 cycles)
   * - ``r + 264``
     - Both readies are 1 again
   * - ``r + 272``
     - Position 0 of the first multiframe

The full behaviour at the ports is in the Icefall-SSM interface, section
Reset and start-up.

Port budgets and loads
----------------------

A budget is the share of the cycle that the chip takes outside the block,
counted from the mean clock arrival at the top's registers. Every minimum
delay is 0. The block keeps the rest of the 941 ps less 28 ps of setup
uncertainty. Hold uncertainty is 10 ps, and every delay is derated by 5%
each way. For example, a client word must reach ``cli_data`` within 425 ps,
and the block then has 488 ps to its port register.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Edge
     - Direction
     - Budget outside (ps)
     - Load (fF)
   * - ``cli_valid``, ``cli_data``, ``cli_sid``, ``cli_sof``, ``cli_eof``
     - west
     - in
     - 425
     - 5
   * - ``cli_ready``
     - west
     - out
     - 425
     - 5
   * - ``odu_*``
     - east
     - out
     - 470
     - 20
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_in_last``,
       ``cfg_out_ready``
     - north
     - in
     - 510
     - 10
   * - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``,
       ``cfg_out_last``
     - north
     - out
     - 510
     - 10
   * - ``scan_en``, ``scan_in``
     - north, south
     - in
     - 470 (``scan_en`` held at 0)
     - 10
   * - ``scan_out``
     - north, south
     - out
     - 470
     - 10
   * - ``rst_n``
     - north
     - in
     - none, asynchronous
     - 10
   * - ``clk``
     - north
     - in
     -
     - 10

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driving it. The Liberty
views leave that driver out, so the chip's real driver counts when the chip
reads them.

In shift mode every port but ``clk`` and ``rst_n`` has 4.0 ns each way of
the 10 ns cycle, and every port is loaded with 10 fF (``odu_*`` with
20 fF).

Scan
----

Scan is full, with 36 chains. Chains 0 to 3 are in the top and chains
``4 + 4k`` to ``7 + 4k`` in slice ``k``. In shift mode ``scan_en`` is 1 and
``clk`` runs at 100 MHz. All chains shift together, so one load takes as
many cycles as the longest chain.

.. list-table:: Chains (run release_1)
   :header-rows: 1

   * - Chains
     - Flip-flops
   * - 0 and 1, client ports in the west strip
     - 340 and 340
   * - 2 and 3, top region and reset registers
     - 812 and 811
   * - Four in each slice
     - 1,832, 1,832, 1,832 and 1,833
   * - One load at 100 MHz
     - 1,833 cycles, 18.33 µs

``scan_en`` is buffered as a tree to every scan flip-flop and clock gate.
Both modes hold it constant, so a change of ``scan_en`` is timed in
neither. The tester changes it with the clock stopped or at the shift
rate, where it has a whole period of 10 ns.

Hand-off folder
---------------

``make handoff`` builds ``build/handoff/release_1.5/`` from the
hand-off views of both levels, the flat timing of both routed levels, the
pin orders and shapes and the spare tables, with a ``SHA256SUMS`` file.
Release 1.5 has the pins of 1.4 on a new layout of both levels. Release
1.4's folder is built the same way on a clone of commit 5163cff. The power
baseline before 1.4 had its own folder (``power_baseline``, commit 06f8f04)
and was not a release. The top GDS holds the slice GDS in each of its eight places, so it is complete
apart from the memories (see What rests on estimates).

The folders of releases 1.2 and 1.3 are built on a clone of the 1.3
release commit, 958075b, whose ``make handoff`` writes
``build/handoff/release_1.2/`` and whose ``make handoff-1.3`` writes
``build/handoff/release_1.3/``. Every file of the 1.2 folder belongs to
1.2, and a chip takes it whole, since the 1.2 top was laid out on the 1.2
slice views.

The 1.3 folder holds the same files from the ECO tree. Its
spare tables have a column that marks each spare used or free, and its
``mask_layers/ssm_slice.csv`` and ``icefall_ssm.csv`` list each GDS layer of
the level with whether it differs from 1.2, read from the two GDS files
layer by layer. A chip already built from 1.2 takes only the masks that the
lists mark as changed.

The folders of releases 1.0 and 1.1 are built by ``make handoff`` on a clone
of commit 80306e8, which writes ``build/handoff/release_1.0/`` and
``build/handoff/release_1.1/``. They hold the same files as the 1.2 folder
except the shape tables and the spare tables.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ssm_slice/ssm_slice.gds``
     - Slice layout, with the memories as empty cells
   * - ``ssm_slice/ssm_slice.lef``
     - Slice abstract, used by the top layout
   * - ``ssm_slice/ssm_slice_ss.lib``, ``ssm_slice_tt.lib``,
       ``ssm_slice_ff.lib``
     - Slice timing models at SS, TT and FF
   * - ``ssm_slice/ssm_slice.v``
     - Routed slice netlist without fill
   * - ``ssm_slice/ssm_slice.spef``
     - Routed slice parasitics
   * - ``ssm_slice/ssm_slice_func.sdc``, ``ssm_slice_shift.sdc``
     - Slice constraints of both modes as the timer read them
   * - ``icefall_ssm/icefall_ssm.gds``
     - Block layout with the eight slices and the kit cells merged in
   * - ``icefall_ssm/icefall_ssm.lef``
     - Block abstract for the chip floorplan
   * - ``icefall_ssm/icefall_ssm_ss.lib``, ``icefall_ssm_tt.lib``,
       ``icefall_ssm_ff.lib``
     - Block timing models at SS, TT and FF, slices included
   * - ``icefall_ssm/icefall_ssm.v``
     - Routed top netlist without fill, with eight instances of
       ``ssm_slice``
   * - ``icefall_ssm/icefall_ssm.spef``
     - Routed top parasitics, without the slices
   * - ``icefall_ssm/icefall_ssm_func.sdc``, ``icefall_ssm_shift.sdc``
     - Top constraints of both modes as the timer read them
   * - ``flat/func_setup_ss.rpt``, ``flat/shift_setup_ss.rpt``
     - Worst setup paths at SS of the whole block, flat
   * - ``flat/func_hold_ff.rpt``, ``flat/shift_hold_ff.rpt``
     - Worst hold paths at FF of the whole block, flat
   * - ``flat/func_summary.txt``, ``flat/shift_summary.txt``
     - Worst setup and hold slack, TNS, and the slack between registers
   * - ``flat/func_bus_paths.txt``, ``flat/shift_bus_paths.txt``
     - Worst setup and hold of each bus into or out of each slice
   * - ``flat/func_bus_paths.rpt``, ``flat/shift_bus_paths.rpt``
     - The full path of each figure in the bus tables
   * - ``pin_orders/ssm_slice_R0.csv``
     - Every slice pin as laid out
   * - ``pin_orders/ssm_slice_MX.csv``
     - Every slice pin as placed mirrored in the south row
   * - ``pin_orders/icefall_ssm.csv``
     - Every top pin
   * - ``pin_orders/slice_placements.csv``
     - Each slice instance with its orientation, origin and pin order file
   * - ``pin_orders/summary.txt``
     - The pin groups of each edge with their offsets and layers
   * - ``pin_orders/ssm_slice_shapes.csv``, ``icefall_ssm_shapes.csv``
     - Every rectangle of every pin of each level, with its size and its
       offset from the pin's position
   * - ``spares/ssm_slice.csv``, ``spares/icefall_ssm.csv``
     - Every spare cell of each level (section Release 1.2)
   * - ``SHA256SUMS``
     - SHA-256 of every other file in the folder

Each level is extracted at one corner, because the kit's extraction rules
have one, and that SPEF serves SS, TT and FF alike. The Liberty views are
written one corner per session, because with several corners loaded every
view got the slow clock-to-output. They come from the functional
constraints with the input driver left out, so shift timing is found in the
SDC files and the flat reports only. The flat reports time both routed
levels, each with its extracted parasitics and the slice's read into each
of its eight places, setup at SS and hold at FF.

The SDC files of both levels were written by the timer from the finished
layout, one mode a session, with the port budgets placed at the mean clock
arrival and that reference resolved to a clock pin inside the level. They
need no other file and define no procedure, and ``make sdc-check`` holds
them to SDC commands and object queries alone.

Release 1.1
-----------

Release 1.1 changes what software sees at two registers (Icefall-SSM
interface, sections Status counters and Configuration packets). Nothing
that the chip wires or floorplans changes.

- Pins: none is added, lost, moved or turned at either level. The slice LEF
  of 1.1 is the same file as that of 1.0, byte for byte, and the pin orders
  of both levels are equal (run release_4, step pin_orders_kept).
- Top abstract: the pins are the same. The obstruction shapes differ near
  (548 to 563, 200 to 204) µm, where the ECO routed the new read-data decode
  of the top on M1 to M3.
- Outline, keep-out, supply grid, bumps and clock tree: unchanged; the
  sign-off command's frozen check holds ports, pins, pin order, outline,
  placement and clock tree of both levels to 1.0.
- Timing views: the arcs that moved are inside the slice and reach the
  chip only through the top's view, whose arcs moved by 1.8 ps at most
  (``cfg_in_data[15]`` setup at SS). The slice view changed as follows.

.. list-table:: Slice Liberty, 1.1 against 1.0 at SS
   :header-rows: 1

   * - Arc
     - 1.0
     - 1.1
     - Why
   * - ``clk`` minimum period
     - 861.9 ps
     - 911.5 ps
     - The clear path into the counters is the slice's longest
   * - ``rst_n`` setup
     - 97.9 ps
     - 132.2 ps
     - The reset now also reaches the counters through the new logic
   * - ``slice_id`` setup
     - up to 242.8 ps
     - up to 262.7 ps
     - The slice number selects the read that clears; the pins are tied at
       the top and carry no path there
   * - ``creq_out_*`` clock to output
     - up to 456.6 ps
     - up to 489.8 ps
     - The request fields also feed the clear decode

Of the slice's 1,020 arcs, 319 moved by more than 0.5 ps at SS, 29 by more
than 5 ps and 16 by more than 10 ps. All those over 10 ps are on the pins
above; between 5 and 10 ps there are also ``cli_in_sid[4]`` (setup 7.6 ps
more) and three bits of ``creq_out_data`` (up to 6.1 ps). The comparison of
run release_4 listed every arc. The top's view at SS moved on 5 arcs, none
by more than 1.8 ps.

Release 1.2
-----------

Release 1.2 lays both levels out anew from synthesis, with the function of
release 1.1 and islands of spare cells. Software sees no difference from
1.1, and top status register 1 still reads ``0x0000_0101``, because the
function is that of 1.1. For the chip the changes are these.

- Pins: none is added, lost, moved, turned or reshaped at either level.
  ``make pin-orders-kept`` holds every order and shape table of both levels
  to the tables committed from the 1.1 build (7 tables of orders and shapes equal to 1.1).
- Outline, keep-out, supply grid, supply pins and bumps: as in 1.1.
- Layout: new at both levels, so both GDS files and the obstructions of the
  top abstract differ from 1.1. The slice abstract obstructs its whole
  outline, so its obstructions do not depend on the layout
  (the slice LEF equals that of 1.1 byte for byte).
- Clock tree and scan chains: built anew. The chains keep their ports and
  their limit, but they are stitched again by placement, so the flops on
  each chain and their order differ from 1.1, and test patterns must be
  generated again from the 1.2 netlists.
- Timing views: every pin keeps its direction at SS, TT and FF, which
  ``make liberty-compare`` checks against summaries of the 1.1 views. The
  arcs that moved most are at SS. In the slice the minimum clock period
  went from 911.5 to 867.7 ps and the clock to output of ``creq_out`` came
  up to 97.2 ps earlier. At the top the setup of ``cfg_out_ready`` fell by
  66.1 ps, the hold of ``cfg_in_data`` rose by up to 77.4 ps and the clock
  to output of ``cfg_out_data`` by up to 73.9 ps. The hold arcs rose
  because the route stage took out hold buffers on those inputs that the
  top's own timing no longer needs, and the clock to output because the
  top's registers clock 25 ps later on average (423.5 against 398.2 ps at
  SS) and the new placement. The block is signed off against the same port
  budgets as 1.1 (hold from the mean clock arrival with nothing outside,
  setup with the budgets of section Port budgets and loads), so the chip
  meets these arcs wherever it meets the budgets.

.. list-table:: Figures of 1.1 (run release_4) and 1.2 (run release_6)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Power of one slice and of the block, TT, workload
     - 48.86 mW and 394.48 mW
     - 48.93 mW and 395.14 mW
   * - Static IR drop in the slice and above it, worse rail
     - 0.396% and 1.386%
     - 0.396% and 1.388%
   * - Flat setup at SS and hold at FF, functional
     - +11.0 ps and +8.1 ps
     - +28.6 ps and +7.4 ps
   * - Top sign-off, setup and hold
     - +19.6 ps and +8.6 ps
     - +46.6 ps setup, +7.5 ps hold
   * - Clock insertion at SS, top registers and slice tree, mean
     - as 1.0 (table in section Clock)
     - top registers 423.6 ps, slice tree 195.3 ps
   * - Scan chains, flops in the top and in each slice
     - as 1.0 (table in section Scan)
     - slice 1,808 to 1,856, top 340 to 812; all 36 shift through

No decap cells are placed at either level. The kit's decap cells are LEF
spacers with M1 obstructions and no Liberty view, so neither their benefit
nor their leakage can be shown, and placed after routing they can break the
spacing to the wires.

Spare cells
~~~~~~~~~~~

Each level carries islands of spare cells, so that a fix made after
tape-out can change metal alone. The slice has 32 islands, which every one
of the eight copies carries, and the top has 10, six in the top region and
four in the west strip. An island holds two NAND2, two NOR2, two inverters,
a buffer, an AOI22, an OAI22, a ``DFFHQN`` flop and a tie-low and a
tie-high cell, all LVT (Icefall-SSM specification, section Release 1.2).
Every gate input and the flop's D are on the island's tie-low net and every
output is open. The flop's clock is on a leaf of the clock tree.

The hand-off folder holds one table of each level, ``spares/ssm_slice.csv``
and ``spares/icefall_ssm.csv``, written from the final layout after the
spare check has passed. Each row is one spare cell.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``name``
     - ``spare_iNN_KIND_N``, such as ``spare_i07_nand2_1``. The tie net of
       island 7 is ``spare_i07_lo``
   * - ``master``
     - The kit cell as placed. The flow may size a spare flop within the
       ``DFFHQN`` family, and every other spare keeps its master
   * - ``x_um``, ``y_um``
     - The cell's placement point in the DEF, from the lower-left corner of
       the level's die. Slice figures are those of the master as laid out
       (R0), and ``pin_orders/slice_placements.csv`` gives the orientation
       and origin of each copy
   * - ``orientation``
     - The cell's orientation in the DEF, which follows its row
   * - ``island``
     - The island number, as in the name

A metal-only change uses the spares as follows.

#. Pick an island near the logic to be changed. A fix in the slice is made
   in the master, so it uses the same spares in all eight copies.
#. For each spare gate used, take the inputs that the fix needs off the
   island's tie-low net and wire them to their signals, then connect the
   output to its loads. Inputs that the fix does not need stay tied low,
   and a constant 1 comes from the island's tie-high cell.
#. A fix that uses the spare flop wires only its D and QN. Its clock is
   already on a leaf of the tree, so the new register needs no clock wiring
   and is timed like any other. Every register of the block is reset
   synchronously, so a spare flop that needs a reset takes it through a
   spare gate on its D. The spare flop is on no scan chain, and scan test
   does not cover it.
#. Run the ECO stage with each used spare standing in for a new cell, so
   that no cell is added or moved and only the wiring changes.
#. The change's sign-off configuration names the used spares in its
   ``[frozen]`` table, because their connections change while every
   placement holds.

The spare check of release 1.2 holds every spare to its tie-low net and
its outputs open, so it has no list of used spares yet. The first change
that uses them must give the check that list, and the check must then
leave the used spares' connections to the change's own sign-off. Release
1.3 does so (section Release 1.3).

Release 1.3
-----------

Release 1.3 changes what software sees at two registers and changes metal
alone in the 1.2 layouts of both levels (Icefall-SSM specification, section
Release 1.3). Each slice gets an underrun alarm in bit 0 of slice status
register 4, and top status register 1 returns ``0x0000_0102``.

Software can tell the releases apart by top status register 1. A block that
returns ``0x0000_0102`` has the alarm. One that returns ``0x0000_0101`` is
release 1.1 or 1.2, whose register 4 always reads zero, and one that
returns zero is release 1.0. Software written for 1.3 should check the
revision first, because on an earlier block a poll of register 4 finds no
underrun ever.

To poll for underruns, read slice status register 4 (opcode 5, address 4)
of each slice. Bit 0 is 1 when the slice has sent at least one underrun
since the last read of its register 4, or since reset, and bits ``[31:1]``
are 0. The read clears the alarm. An underrun at the edge at which the read
clears it shows in the next read, so none is missed. The alarm says that an
underrun came, not how many. The count is in ``underruns``, bits
``[31:16]`` of register 1, which a read of register 1 clears. Reads of the
two registers do not disturb each other, so a monitor can poll register 4
as often as it likes while another reader collects counts from register 1.

.. list-table:: What a read clears from release 1.3 on
   :header-rows: 1

   * - Read
     - Clears
   * - Slice status 0
     - ``overflow_drops`` and ``range_drops``
   * - Slice status 1
     - ``underruns`` and ``frames``, not the alarm
   * - Slice status 2
     - ``data_words`` and ``just_words``
   * - Slice status 3
     - Nothing (``SERVICES`` and the slice number)
   * - Slice status 4
     - ``underrun_alarm``, no counter
   * - Slice status 5 to 255
     - Nothing, reads zero
   * - Top status read, or any packet answered with ``error = 1``
     - Nothing

A read clears only the slice that it names. A reset clears the alarm with
every counter, so the first read of register 4 after ready time returns 0.
The edges at which an underrun counts and a read clears are in the
Icefall-SSM interface, section Status counters.

For the chip, release 1.3 is a metal-only revision of 1.2. No cell is
added, removed, moved or resized at either level, the fill stays, and the
pins, pin orders and pin shapes are those of 1.2 (and of 1.1). Only the
Metal2, Metal3 and Metal4 masks and the Via1, Via2 and Via3 masks differ
from 1.2 at either level, as the hand-off's mask-layer lists show
(``mask_layers/ssm_slice.csv`` and ``icefall_ssm.csv``, read from the two
GDS files layer by layer). The clock tree keeps its cells and its wiring,
and the slice's clock arrival at every sink is within 0.5 ps of 1.2's at SS
and FF.

.. list-table:: Spares that release 1.3 uses
   :header-rows: 1

   * - Level
     - Used
     - Free
   * - Slice
     - 13 in islands 31 and 32: the alarm flop and its AOI22 scan
       multiplexer, an OAI22 in each island, four NOR2, a NAND2 and four
       inverters
     - 371; every other island is untouched
   * - Top
     - 6 in island 4: two NOR2, two NAND2, two inverters
     - 114; island 1, the other island next to the decoder, is free

The spare tables of the hand-off (``spares/ssm_slice.csv`` and
``spares/icefall_ssm.csv``) mark each spare used or free. The used spare
flop is on a scan chain: chain 3 of every slice is 1,834 flops long, one
more than in 1.2, and the block's scan shift time is unchanged, since the
longest chain is still 1,856 flops.

The Liberty views keep every pin of 1.2. At the top no arc moves by more
than 0.5 ps. In the slice seven arcs move by more than 0.5 ps at SS, three
at FF. The largest are the clock to output of ``creq_out_addr[7]`` (+6.3 ps
at SS, +3.5 ps at FF), whose register's inverter now also feeds the alarm's
decode, and the hold of ``slice_id[2]`` (-5.9 ps at SS), whose claim feeds
the alarm's clear. The minimum clock period is unchanged (867.7 ps at SS).
Flat timing of the two 1.3 layouts equals that of 1.2 in both modes.

Release 1.4
-----------

Release 1.4 has the function, registers, ports, pins and revision of
release 1.3 (``0x0000_0102``), so software and the chip's netlist see no
change, and software cannot tell 1.4 from 1.3. It is a new layout of both
levels from the RTL with clock gates on the memories, on the ingress's
per-service registers and on the top's configuration decoder and client
skid words (Icefall-SSM specification, section Release 1.4). The
floorplan, grid, bumps and spare islands are those of 1.3, every spare is
free, and ``build/handoff/release_1.4`` holds the views, with
``signoff/release_1.4.sha256`` listing both levels' netlists, LEF and GDS.

In steady traffic the block draws 226.94 mW at TT in the power window,
against 399.70 mW in the baseline and 395.13 mW that release 1.3 drew over
its whole workload run. Each slice draws 27.86 mW, of which the memories'
stated figure, which the limits add, is 18.5 mW, and the top's own logic
4.04 mW. The static drop fell with the power: 0.21% in the slice and 0.79%
above it on the worse rail (0.41% and 1.40% in the baseline). The chip's
own power budget should take these figures with the caveats of section
What rests on estimates, since most of the saving is in the memories'
clock power, which rests on the kit's memory model.

In scan shift every new gate is held open by ``scan_en``, so the memories
see every clock edge and their own enables decide, as in 1.3. The scan
chains keep their count and their ports. The slice's four chains are
1,789 to 1,880 flops long (1.3: 1,808 to 1,856), so a load of the longest
chain takes 1,880 shift cycles.

The Liberty views keep every pin of 1.3. Arcs moved, because both levels
were laid out anew, all within the port budgets of section Port budgets
and loads. At SS the slice's minimum period went from 867.7 to 853.0 ps
and the top's from 855.5 to 812.9 ps. The largest moves are the slice's
clock to output of ``creq_out_op[1]`` (+85.0 ps at SS), the top's hold of
``cfg_in_data[10]`` (+80.3 ps at SS, the padding of the gated decoder's
inputs) and the top's setup of ``rst_n`` (-163.1 ps at SS).

Release 1.5
-----------

Release 1.5 is a new layout of both levels from the RTL with one change of
function and three changes to the hand-off. Ports, pins, outline, keep-out,
floorplan, grid, bumps and spare islands are those of 1.4, and every spare
is free.

- Function: a service that is not primed now also starts when its buffer
  is full, whatever its threshold (Icefall-SSM interface, section
  Justification rule). In 1.4 a service with threshold 15 whose read count
  was odd after an underrun held 15 unsent words, never rose above its
  threshold and sent justification until software lowered the threshold
  or reset the block. Thresholds below 15, and 15 with an even read count,
  behave as before. The revision stays ``0x0000_0102``, so software cannot
  tell 1.5 from 1.4 by it.
- Abstract: the top's LEF obstructs M1 to M9 over the whole die less the
  keep-out (section Outline and keep-out). In 1.4 it drew only the block's
  own shapes, which left every gap between them open to the chip's router.
- SDC: the slice's files are written by the timer from the finished slice,
  as the top's are (section Hand-off folder). In 1.4 they were copies of
  the repository's constraints, which a chip's timer can't read alone.
- Bus plan and insertion: the slack tables of the Icefall-SSM bus plan and
  the insertion table of section Clock are those of the 1.5 layout, and
  ``make signoff`` fails when the bus plan's tables differ from its own
  flat run.

The scan chains keep their count and ports. The slice's four chains are
1,705 to 1,912 flops long (1.4: 1,789 to 1,880), so a load of the longest
chain takes 1,912 shift cycles. The Liberty views keep every pin of 1.3.
At SS the slice's minimum period is 875.9 ps and the top's 814.8
ps (1.4: 853.0 and 812.9 ps). The largest moves against 1.3 are the slice's
clock to output of ``creq_out_valid`` (+87.3 ps at SS), the slice's hold of
``slice_id[2]`` (+85.8 ps at SS) and the top's setup of ``rst_n`` (-100.2
ps at SS), all within the port budgets of section Port budgets and loads.
In steady traffic the block draws 226.08 mW at TT in the power
window and each slice 27.77 mW (1.4: 226.94 and 27.86 mW).

The 64-service build takes the same changes in its own layout (section The
64-service build).

What rests on estimates
-----------------------

The three memories of the kit (``fakeram_256x64``, ``fakeram7_256x32`` and
``fakeregfile_128x64``, 56 in the block) are models, and every figure that
depends on them is an estimate.

- Timing: the kit has typical views only. The slice constraints derate the
  memory cells by 10% each way at every corner. The views give an access
  time of 218 ps, and the slice budgets 240 ps.
- Layout: the kit has none, so the memories are empty cells in both GDS
  files. Our DRC and LVS take them as black boxes and judge them by their
  LEF pins only, and a chip DRC or LVS on these files sees them empty as
  well.
- Power: each memory counts with its Liberty power, which charges 1.345 pJ
  on every clock edge whatever the enables are (2.86 mW a clock pin), and
  with the specification's stated figure added on top by the limits: 3.0 mW
  for each 256x64 bank, 2.0 mW for each calendar and 2.5 mW for the state
  memory, 18.5 mW a slice. A slice's memories thus count about 42.3 mW, and
  the power and drop figures rest on both (specification, section Power).
- Simulation: the kit's fakeram model ORs writes into the array and its
  fakeregfile model has other ports, so a gate-level simulation of the
  block needs the behavioural models in ``macros/models/``.

Timing and sign-off figures
---------------------------

.. list-table:: Run release_1
   :header-rows: 1

   * - Figure
     - Value
   * - Flat setup at SS and hold at FF, functional
     - +11.5 ps (``cfg_in_valid`` into the decoder) and +8.1 ps
   * - Flat setup at SS and hold at FF, shift
     - +186.2 ps and +8.1 ps
   * - Tightest bus, setup at SS
     - +129.7 ps (client ready of slice 7)
   * - Tightest bus, hold at FF
     - +45.8 ps (return of slice 3)
   * - Top sign-off, setup and hold
     - +20.2 ps and +8.6 ps
   * - Slice sign-off, setup and hold
     - +52.2 ps and +7.9 ps
   * - Sign-off verdicts
     - ``SIGNOFF PASS`` at ``ssm_slice`` and at ``icefall_ssm``, 29 checks
       each

In release 1.1 (run release_4) the flat figures are +11.0 ps and +8.1 ps
(functional) and +186.2 ps and +8.1 ps (shift), the tightest buses +129.7 ps
setup and +45.9 ps hold, the request bus +382.8 ps setup (400.6 ps in 1.0),
the top's sign-off +19.6 ps and +8.6 ps and the slice's +34.3 ps and
+7.9 ps, with ``SIGNOFF PASS`` at ``ssm_slice_eco`` and ``icefall_ssm_eco``.
The figures of release 1.2 are in section Release 1.2.

The flat run counts the port budgets from the mean clock arrival of the
registers of both levels, which lies later than the top's own mean, so its
functional setup slack is below the top's own. The slack of every bus into
and out of each slice is in the Icefall-SSM bus plan.

The 64-service build
--------------------

The same sources also build the block for at most 64 client services a
slice (``make VARIANT=s64``). Its levels are ``ssm_slice_s64`` and
``icefall_ssm_s64``, and every view carries those names, so both builds
can stand in one library. Ports, revision, latency, throughput and port
budgets are those of the 128-service build. The die is 522.288 x 217.62
µm, the keep-out x 439.744 to 522.288 µm and y 0 to 137.7 µm, and the ODU4
output and the configuration channel sit on the same edges as in 1.4. The
pins follow the order of 1.4 along each edge at their own offsets, which
``signoff/pin_orders_s64`` gives. The specification's limits of both its
levels hold the outline as a goal: at most 113,661 µm² for the die and
9,777 µm² for the slice. Release 1.5 signs it off at both levels with the
changes of section Release 1.5 and with those goals (run release_13_s64,
203.10 mW in the power window), and ``make handoff VARIANT=s64`` collects its views
as for the 128-service build. Its abstract obstructs the die less its own
keep-out in the same way. Its views have no hash list of their own.

Open items
----------

Nothing was on the sign-off pending list at any release, and nothing is
on it for the 128-service build of release 1.5. The one pending row of the
64-service build, an assertion case that its slice runs do not reach, is
given in the README. These weaknesses are listed and not waived:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Memories
     - No layout, typical timing only
     - The kit gives the three memories as models. DRC and LVS judge them
       by their LEF pins, and timing, power and drop rest on typical views
       with a 10% derate, on their Liberty power and on the specification's
       stated power, which the limits add on top.
   * - DRC coverage
     - 370 of the top's 1,848 windows, 36 of the slice's 169
     - The sign-off command runs the deck on a drawn sample of windows.
   * - Top control mutant
     - 19 of 20 caught (limit 70%)
     - A term that keeps swaps off the request chain is not observable at
       any port (Icefall-SSM interface, section on the request chain).
   * - Survivors of the extra mutant draws
     - Five, in the slice and the top
     - No port sees them (design review, rows U1 to U5). The sign-off
       command's own draws pass at both levels.
   * - Slice control mutants
     - 18 of 20 caught in 1.4 and 1.5 (limit 70%)
     - Two hold a calendar gate's request term at 1, which only opens the
       gate more often (design review, row 1.4-U2).
   * - A skid gate held closed
     - Port 5's was missed by every top run of 1.4
     - No top run of 1.4 stalled lane 5 (design review, row 1.4-U1). The
       benches of release 1.5 stall every lane, and every skid gate held
       closed is caught (runs release_12 and release_12_s64).
   * - Memory clock advance
     - 23.1 to 35.3 ps in 1.5 against an aim of 40 ps (calendars 27.1 and
       27.9 ps, aim 15 ps), 19.3 to 35.2 ps in 1.4
     - The gate delays each memory branch, and nets higher up the tree
       exceed the branch slew aim. The slice needed fewer hold buffers than
       the baseline all the same.
   * - Flat hold, functional
     - +8.1 ps in 1.4 and 1.5, +3.5 ps in the baseline, +7.4 ps in 1.2 and
       1.3
     - Positive. The gated decoder's and skid words' data inputs are
       padded to 11 ps at the top.
   * - Flat setup, functional
     - +11.5 ps in 1.0, +11.0 ps in 1.1, +28.6 ps in 1.2 and 1.3, +57.9 ps
       in the baseline, +43.5 ps in 1.4, +50.3 ps in 1.5
     - Positive. In 1.5 the worst path runs from ``rst_n`` into the first
       stage of the reset synchronizer.
   * - Spare cells
     - 1.3 used 13 in the slice and 6 at the top; those of 1.4 and 1.5 are
       all free
     - A metal-only change on the 1.5 layout would start from new net
       names, as section Release 1.3 describes for 1.2.

The sign-off command's antenna check is not applicable at either level,
because the kit has no antenna rules. Its LEF files give no antenna ratios
or gate areas, the layouts hold no antenna diodes, and the abstracts of
both levels carry no antenna figures on their pins. The chip's own antenna
check must therefore cover every net of the block, slices included, with
the chip's rules on the merged GDS. The first place to look is the top's
long wires on M7, 11.6 mm of signal wire in the west strip, the channel
beside the keep-out and the top region, with up to about 100 µm of M7 on
one net (finished top DEF, the same in runs release_1 and release_2).
