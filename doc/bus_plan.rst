Icefall-SSM bus plan
====================

Every bus between the slices and the top is a one-cycle path. East-west
traffic crosses the slices through the feedthroughs of the slice master,
because the top may cross a slice only on M7, which runs north-south. The
lanes shift by one place in every slice, so one master serves all four
columns, and no bus has a station: each word passes exactly the registers
named below, whatever its slice. The plan's lane-indexed stations were kept
in reserve and are not needed, since every bus keeps more than 140 ps of
setup slack at SS and 39 ps of hold slack at FF after routing in release
1.5 (run release_12).

The slacks at the end are from the project's flat timing script
(``scripts/flat_timing.tcl``) on the routed and extracted top with the
routed and extracted slice read into each of its eight places, in both
modes, with 5% derates and the clock uncertainty. They are the tables of
the layout of release 1.5, for each build. ``make signoff`` writes them
again from its own flat run and fails when they differ from those below
(run release_12).

Buses
-----

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - From, to
     - Stations
     - Feedthrough route
     - Layers
   * - Position ``pos_*``
     - 13
     - Sequencer register in the top region to the position register of
       every slice
     - none
     - From the top region to the east pins of column 3 in both rows, then
       west through the feedthrough of each slice (``pos_in`` to
       ``pos_out``) and across each 8 um channel
     - M4 pins; M4 to M6 inside the slices; M2 to M7 in the top region
   * - Return ``sub_*``
     - 34 a lane, 4 lanes
     - Output register of each slice to the return registers of the
       assembler
     - none
     - East through the return lanes of the slices to the east of it (lane
       ``i`` in, lane ``i + 1`` out), then from column 3 to the assembler;
       the south row goes north in the channel west of the keep-out
     - M4 pins and channel hops; M1 to M4 with repeaters in the top region
   * - Client ``cli_*``
     - 42 a lane, 4 lanes
     - Port register in the west strip to the ingress of each slice
     - none
     - From the west strip into column 0 on lane ``k mod 4``, then east
       through the client lanes of each slice (lane ``i + 1`` in, lane
       ``i`` out)
     - M4 pins and channel hops, M1 to M4 in the west strip
   * - Client ready
     - 1 a lane
     - Ingress ready register of each slice to the skid buffer in the west
       strip
     - none
     - Against its lane, west through the ready feedthrough of each slice
     - M4 pins and channel hops, M1 to M5 in the west strip
   * - Request ``creq_*``
     - 49
     - Decoder register to the chain register of each slice
     - one in every slice
     - From the top region to the east pins of column 3, then from slice to
       slice across each channel
     - M4 pins; M1 to M7 in the top region
   * - Response ``crsp_*``
     - 33
     - Chain register of each slice to the decoder's response register
     - one in every slice
     - From slice to slice east across each channel, then from column 3 to
       the top region
     - M4 pins; M1 to M6 in the top region

   * - Reset ``rst_n``
     - 1 a row
     - The reset synchronizer's register for each row to every register
       of the row's slices that has a reset
     - none
     - From the two registers in the middle channel, near column 3, west
       along the channel to the ``rst_n`` pin on each slice's inner edge,
       which faces the middle channel in both rows
     - M5 pins; M2 to M5 in the middle channel
   * - Scan enable ``scan_en``
     - 1
     - The ``scan_en`` port to every scan flop and clock gate
     - none
     - A buffer tree from the north pin down the channel between columns 1
       and 2 and along the middle channel to the ``scan_en`` pin on each
       slice's inner edge
     - M5 pins; M2 to M5 in the channels

The layers are those of the routed wires of sample nets into slices 0, 3, 4
and 7 (read from the finished DEF). No top signal wire lies over a slice,
so the M7 crossing that the plan allows is used only by the supply grid,
and nothing lies in the keep-out.

``scan_en`` is held constant in each mode (0 in ``func``, 1 in ``shift``), so
neither mode times it, and it has no row in the slack tables. The tester
changes it with the clock stopped or at the 100 MHz shift rate, where it has
a whole period of 10 ns.

Placements
~~~~~~~~~~

The north row is placed as laid out (R0) and the south row mirrored about
the x axis (MX). A mirror about the x axis keeps every pin on its east or
west edge, so the east-west feedthroughs of position, client, ready,
return, request and response run the same way in all eight places: lane
``i`` leaves a slice at the height where lane ``i`` (or ``i + 1``) of its
neighbour enters, across the 8 um channel. In the south row the order of
the lanes along the edge is reversed, and the inner edge, with ``clk``,
``rst_n``, ``scan_en`` and ``slice_id``, faces north, again towards the
middle channel. The pin orders of the slice as laid out and as placed in R0
and MX are in the hand-off folder (``make pin-orders``).

.. list-table:: Route of each bus through the eight places
   :header-rows: 1

   * - Slices (column)
     - Position and request in
     - Client lanes in, own client on lane 0
     - Return lanes out, own word on lane 0
     - Response out
   * - 0 and 4 (0)
     - from slice 1 or 5
     - lanes 0 to 3 from the west strip
     - lane 0 to slice 1 or 5
     - to slice 1 or 5
   * - 1 and 5 (1)
     - from slice 2 or 6
     - lanes 0 to 2 from slice 0 or 4
     - lanes 0 and 1 to slice 2 or 6
     - to slice 2 or 6
   * - 2 and 6 (2)
     - from slice 3 or 7
     - lanes 0 and 1 from slice 1 or 5
     - lanes 0 to 2 to slice 3 or 7
     - to slice 3 or 7
   * - 3 and 7 (3)
     - from the top region
     - lane 0 from slice 2 or 6
     - lanes 0 to 3 to the assembler
     - to the decoder

The south row's return and response lanes reach the top region through
the channel west of the keep-out.

Latency
-------

The latency of every slice, from the sequencer's position register to the
word at the east output register, is the same because every bus has the
same registers for every slice. The testbench's measured figures for each
slice are in the Icefall-SSM interface, section Latency per slice: 10
cycles to the upper half and 11 to the whole word, in every slice, against
13.

Slack by bus and slice
----------------------

.. include:: bus_plan_slack.rst

Slack by bus and slice, 64-service build
----------------------------------------

The 64-service build has the same buses, registers and routes in a
smaller die (Icefall-SSM specification, section Release 1.5).

.. include:: bus_plan_slack_s64.rst
