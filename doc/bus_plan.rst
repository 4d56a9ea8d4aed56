Icefall-SSM bus plan
====================

Every bus between the slices and the top is a one-cycle path. East-west
traffic crosses the slices through the feedthroughs of the slice master,
because the top may cross a slice only on M7, which runs north-south. The
lanes shift by one place in every slice, so one master serves all four
columns, and no bus has a station: each word passes exactly the registers
named below, whatever its slice. The plan's lane-indexed stations were kept
in reserve and are not needed, since every bus keeps more than 100 ps of
setup slack after routing (run top_route_1).

The slacks below are from the project's flat timing script
(``scripts/flat_timing.tcl``) on the routed and extracted top with the
routed and extracted slice read into each of its eight places (run
top_route_1, commit 3c816ef, ``func`` mode, setup at SS and hold at FF with
5% derates and the clock uncertainty). Each figure is the worst path of that
bus into or out of that slice.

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

The layers are those of the routed wires of sample nets into slices 0, 3, 4
and 7 (read from the finished DEF). No top wire lies over a slice at all,
so the M7 crossing that the plan allows is not used, and nothing lies in the
keep-out.

Latency
-------

The top testbench measures the latency from the sequencer's position
register to each slice's word at the east output register, by content, in
its sustained workload (``ssm_tb`` run ``test=workload``, commit 9c87092).
Every slice gives the same figures, so the spread is 0 and the worst case is
within the 13 cycles allowed.

.. list-table::
   :header-rows: 1

   * - Slice
     - Upper half (cycles)
     - Lower half (cycles)
   * - 0
     - 7 to 10
     - 8 to 11
   * - 1
     - 7 to 10
     - 8 to 11
   * - 2
     - 7 to 10
     - 8 to 11
   * - 3
     - 7 to 10
     - 8 to 11
   * - 4
     - 7 to 10
     - 8 to 11
   * - 5
     - 7 to 10
     - 8 to 11
   * - 6
     - 7 to 10
     - 8 to 11
   * - 7
     - 7 to 10
     - 8 to 11

Slack by bus and slice
----------------------

Position
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 0
     - 312.8
     - 206.5
   * - 1
     - 392.3
     - 165.5
   * - 2
     - 481.5
     - 127.3
   * - 3
     - 563.3
     - 81.4
   * - 4
     - 189.0
     - 257.9
   * - 5
     - 270.1
     - 216.9
   * - 6
     - 360.7
     - 178.5
   * - 7
     - 440.5
     - 133.5

Return
~~~~~~

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 0
     - 448.5
     - 112.3
   * - 1
     - 520.4
     - 77.7
   * - 2
     - 560.4
     - 62.0
   * - 3
     - 613.4
     - 61.2
   * - 4
     - 346.9
     - 144.3
   * - 5
     - 393.0
     - 104.4
   * - 6
     - 528.5
     - 64.8
   * - 7
     - 600.5
     - 53.1

Client
~~~~~~

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 0
     - 544.9
     - 86.0
   * - 1
     - 448.5
     - 131.3
   * - 2
     - 342.0
     - 151.4
   * - 3
     - 257.1
     - 179.2
   * - 4
     - 607.8
     - 62.0
   * - 5
     - 489.9
     - 106.1
   * - 6
     - 362.2
     - 150.5
   * - 7
     - 238.8
     - 188.3

Client ready
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 0
     - 363.1
     - 116.9
   * - 1
     - 309.4
     - 154.2
   * - 2
     - 246.4
     - 178.8
   * - 3
     - 110.7
     - 217.4
   * - 4
     - 377.6
     - 108.0
   * - 5
     - 306.7
     - 139.4
   * - 6
     - 223.0
     - 169.7
   * - 7
     - 138.1
     - 217.2

Request
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 0
     - 406.9
     - 113.5
   * - 1
     - 397.2
     - 110.8
   * - 2
     - 404.4
     - 116.9
   * - 3
     - 540.9
     - 78.4
   * - 4
     - 407.6
     - 113.4
   * - 5
     - 397.2
     - 110.7
   * - 6
     - 404.0
     - 116.8
   * - 7
     - 416.3
     - 130.7

Response
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 0
     - 553.9
     - 69.2
   * - 1
     - 540.0
     - 62.5
   * - 2
     - 556.8
     - 65.8
   * - 3
     - 622.5
     - 62.6
   * - 4
     - 548.5
     - 70.1
   * - 5
     - 548.8
     - 63.4
   * - 6
     - 553.7
     - 66.7
   * - 7
     - 455.5
     - 114.8

The tightest setup is the client ready from the eastern slices (3 and 7)
back to the west strip, which crosses three slices and the whole row. The
tightest hold is on the return lanes from the eastern slices, which reach the
assembler after a short wire. In ``shift`` the whole block meets +257.9 ps
of setup and +8.0 ps of hold.
