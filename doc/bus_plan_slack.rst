The slacks below are written by ``scripts/bus_plan_tables.py`` from the flat run release_1 (top stage route, slices finish, files of 2026-12-26 02:35 UTC). Each figure is the worst path of that bus into or out of that slice, in ps.

Worst slack by bus, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bus
     - Setup at SS (ps, slice)
     - Setup at FF (ps, slice)
     - Hold at SS (ps, slice)
     - Hold at FF (ps, slice)
   * - Position
     - 204.4 (4)
     - 516.2 (4)
     - 148.3 (3)
     - 68.2 (3)
   * - Return
     - 324.6 (4)
     - 589.7 (4)
     - 104.7 (3)
     - 45.8 (3)
   * - Client
     - 345.9 (7)
     - 593.3 (7)
     - 116.3 (4)
     - 55.9 (4)
   * - Client ready
     - 129.7 (7)
     - 474.3 (7)
     - 211.6 (4)
     - 105.7 (4)
   * - Request
     - 400.6 (5)
     - 646.7 (5)
     - 132.9 (3)
     - 63.3 (3)
   * - Response
     - 464.9 (7)
     - 677.9 (7)
     - 113.7 (3)
     - 48.2 (3)
   * - Reset
     - 227.8 (0)
     - 508.8 (0)
     - 142.0 (7)
     - 84.1 (7)

In this mode the whole block has 11.5 ps of setup slack at SS and 8.1 ps of hold slack at FF.

Worst slack by bus, scan shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bus
     - Setup at SS (ps, slice)
     - Setup at FF (ps, slice)
     - Hold at SS (ps, slice)
     - Hold at FF (ps, slice)
   * - Position
     - 9263.4 (4)
     - 9575.2 (4)
     - 148.3 (3)
     - 68.2 (3)
   * - Return
     - 9383.6 (4)
     - 9648.7 (4)
     - 104.7 (3)
     - 45.8 (3)
   * - Client
     - 9404.9 (7)
     - 9652.3 (7)
     - 116.3 (4)
     - 55.9 (4)
   * - Client ready
     - 9188.6 (7)
     - 9533.3 (7)
     - 211.6 (4)
     - 105.7 (4)
   * - Request
     - 9459.6 (5)
     - 9705.7 (5)
     - 132.9 (3)
     - 63.3 (3)
   * - Response
     - 9523.9 (7)
     - 9736.9 (7)
     - 113.7 (3)
     - 48.2 (3)
   * - Reset
     - 9286.8 (0)
     - 9567.8 (0)
     - 142.0 (7)
     - 84.1 (7)

In this mode the whole block has 186.2 ps of setup slack at SS and 8.1 ps of hold slack at FF.

Position, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup at SS (ps)
     - Setup at FF (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - 0
     - 300.7
     - 570.2
     - 347.7
     - 190.6
   * - 1
     - 382.6
     - 620.1
     - 283.7
     - 150.8
   * - 2
     - 471.1
     - 674.6
     - 223.5
     - 114.6
   * - 3
     - 553.9
     - 724.9
     - 148.3
     - 68.2
   * - 4
     - 204.4
     - 516.2
     - 454.6
     - 245.4
   * - 5
     - 288.8
     - 566.0
     - 384.1
     - 204.9
   * - 6
     - 379.1
     - 621.4
     - 321.4
     - 167.9
   * - 7
     - 463.1
     - 674.6
     - 246.7
     - 122.7

Return, functional mode
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup at SS (ps)
     - Setup at FF (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - 0
     - 432.4
     - 642.4
     - 239.7
     - 132.2
   * - 1
     - 502.0
     - 687.5
     - 183.0
     - 93.3
   * - 2
     - 580.5
     - 737.5
     - 133.2
     - 63.2
   * - 3
     - 641.3
     - 774.7
     - 104.7
     - 45.8
   * - 4
     - 324.6
     - 589.7
     - 295.5
     - 165.9
   * - 5
     - 392.1
     - 636.1
     - 236.4
     - 126.9
   * - 6
     - 481.6
     - 687.0
     - 185.2
     - 92.8
   * - 7
     - 550.2
     - 730.0
     - 124.5
     - 55.8

Client, functional mode
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup at SS (ps)
     - Setup at FF (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - 0
     - 552.7
     - 720.4
     - 166.4
     - 81.6
   * - 1
     - 482.9
     - 682.2
     - 242.1
     - 126.7
   * - 2
     - 418.4
     - 636.7
     - 269.8
     - 149.9
   * - 3
     - 356.0
     - 602.6
     - 298.5
     - 171.3
   * - 4
     - 623.0
     - 757.1
     - 116.3
     - 55.9
   * - 5
     - 520.8
     - 702.5
     - 199.6
     - 106.6
   * - 6
     - 427.9
     - 644.2
     - 263.5
     - 146.5
   * - 7
     - 345.9
     - 593.3
     - 313.4
     - 178.3

Client ready, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup at SS (ps)
     - Setup at FF (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - 0
     - 325.3
     - 593.7
     - 230.1
     - 116.0
   * - 1
     - 263.4
     - 555.0
     - 282.4
     - 146.8
   * - 2
     - 199.6
     - 518.8
     - 324.6
     - 173.4
   * - 3
     - 132.4
     - 476.3
     - 377.1
     - 206.3
   * - 4
     - 305.5
     - 586.8
     - 211.6
     - 105.7
   * - 5
     - 278.7
     - 568.1
     - 269.3
     - 139.7
   * - 6
     - 204.7
     - 523.2
     - 320.0
     - 170.2
   * - 7
     - 129.7
     - 474.3
     - 374.3
     - 204.2

Request, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup at SS (ps)
     - Setup at FF (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - 0
     - 408.4
     - 652.5
     - 225.2
     - 109.2
   * - 1
     - 401.4
     - 647.1
     - 217.5
     - 105.6
   * - 2
     - 404.8
     - 648.5
     - 229.0
     - 113.4
   * - 3
     - 576.5
     - 732.3
     - 132.9
     - 63.3
   * - 4
     - 407.3
     - 651.9
     - 225.1
     - 109.1
   * - 5
     - 400.6
     - 646.7
     - 217.4
     - 105.6
   * - 6
     - 404.4
     - 648.2
     - 228.9
     - 113.3
   * - 7
     - 457.0
     - 665.1
     - 214.7
     - 115.6

Response, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup at SS (ps)
     - Setup at FF (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - 0
     - 552.0
     - 709.6
     - 126.4
     - 63.0
   * - 1
     - 544.2
     - 705.9
     - 118.9
     - 57.3
   * - 2
     - 555.8
     - 713.7
     - 122.6
     - 58.8
   * - 3
     - 642.8
     - 771.3
     - 113.7
     - 48.2
   * - 4
     - 552.4
     - 710.7
     - 127.6
     - 63.7
   * - 5
     - 544.5
     - 707.1
     - 120.2
     - 58.1
   * - 6
     - 556.3
     - 714.8
     - 124.0
     - 59.7
   * - 7
     - 464.9
     - 677.9
     - 206.6
     - 105.1

Reset, functional mode
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup at SS (ps)
     - Setup at FF (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - 0
     - 227.8
     - 508.8
     - 344.2
     - 201.1
   * - 1
     - 276.8
     - 542.7
     - 303.1
     - 173.3
   * - 2
     - 357.8
     - 590.0
     - 247.0
     - 141.0
   * - 3
     - 439.5
     - 639.9
     - 173.5
     - 96.3
   * - 4
     - 258.9
     - 515.7
     - 316.3
     - 194.3
   * - 5
     - 309.9
     - 550.9
     - 273.2
     - 165.0
   * - 6
     - 395.5
     - 602.5
     - 212.9
     - 129.0
   * - 7
     - 475.8
     - 653.2
     - 142.0
     - 84.1

