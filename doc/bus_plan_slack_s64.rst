The slacks below are written by ``scripts/bus_plan_tables.py`` from the flat run (top stage route, slices finish). Each figure is the worst path of that bus into or out of that slice, in ps.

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
     - 234.2 (4)
     - 524.6 (4)
     - 140.9 (3)
     - 68.3 (3)
   * - Return
     - 177.4 (4)
     - 522.9 (4)
     - 111.1 (7)
     - 50.4 (7)
   * - Client
     - 223.6 (7)
     - 544.2 (7)
     - 110.2 (4)
     - 49.7 (4)
   * - Client ready
     - 95.0 (3)
     - 457.4 (3)
     - 241.2 (4)
     - 118.9 (4)
   * - Request
     - 357.2 (1)
     - 623.5 (1)
     - 124.6 (3)
     - 57.3 (3)
   * - Response
     - 512.7 (7)
     - 700.0 (7)
     - 101.0 (3)
     - 45.0 (3)
   * - Reset
     - 226.5 (4)
     - 516.7 (4)
     - 140.6 (3)
     - 80.5 (3)

In this mode the whole block has 79.9 ps of setup slack at SS and 8.4 ps of hold slack at FF.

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
     - 9293.2 (4)
     - 9583.6 (4)
     - 140.9 (3)
     - 68.3 (3)
   * - Return
     - 9236.4 (4)
     - 9581.9 (4)
     - 111.1 (7)
     - 50.4 (7)
   * - Client
     - 9282.6 (7)
     - 9603.2 (7)
     - 110.2 (4)
     - 49.7 (4)
   * - Client ready
     - 9154.0 (3)
     - 9516.4 (3)
     - 241.2 (4)
     - 118.9 (4)
   * - Request
     - 9416.2 (1)
     - 9682.5 (1)
     - 124.6 (3)
     - 57.3 (3)
   * - Response
     - 9571.7 (7)
     - 9759.0 (7)
     - 101.0 (3)
     - 45.0 (3)
   * - Reset
     - 9285.5 (4)
     - 9575.7 (4)
     - 140.6 (3)
     - 80.5 (3)

In this mode the whole block has 255.6 ps of setup slack at SS and 8.4 ps of hold slack at FF.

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
     - 337.2
     - 589.4
     - 322.8
     - 180.6
   * - 1
     - 410.0
     - 633.6
     - 261.4
     - 143.0
   * - 2
     - 492.2
     - 682.9
     - 204.8
     - 108.6
   * - 3
     - 566.9
     - 727.2
     - 140.9
     - 68.3
   * - 4
     - 234.2
     - 524.6
     - 415.2
     - 237.7
   * - 5
     - 312.1
     - 573.4
     - 357.1
     - 197.9
   * - 6
     - 399.4
     - 627.7
     - 297.1
     - 161.2
   * - 7
     - 479.1
     - 678.6
     - 229.5
     - 118.7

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
     - 250.8
     - 563.5
     - 237.7
     - 126.8
   * - 1
     - 379.3
     - 632.6
     - 176.4
     - 88.8
   * - 2
     - 492.9
     - 694.6
     - 119.8
     - 57.3
   * - 3
     - 565.5
     - 733.6
     - 114.0
     - 51.4
   * - 4
     - 177.4
     - 522.9
     - 349.9
     - 188.9
   * - 5
     - 295.3
     - 591.3
     - 235.7
     - 127.1
   * - 6
     - 383.6
     - 636.2
     - 167.4
     - 87.1
   * - 7
     - 550.2
     - 719.0
     - 111.1
     - 50.4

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
     - 608.4
     - 750.3
     - 142.7
     - 66.8
   * - 1
     - 475.2
     - 682.5
     - 232.3
     - 117.6
   * - 2
     - 356.5
     - 614.3
     - 315.6
     - 166.3
   * - 3
     - 246.7
     - 557.1
     - 389.8
     - 204.4
   * - 4
     - 626.8
     - 763.6
     - 110.2
     - 49.7
   * - 5
     - 491.1
     - 689.5
     - 193.1
     - 96.5
   * - 6
     - 347.3
     - 610.1
     - 296.3
     - 161.0
   * - 7
     - 223.6
     - 544.2
     - 414.1
     - 217.9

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
     - 353.7
     - 612.5
     - 253.9
     - 125.4
   * - 1
     - 230.7
     - 545.4
     - 358.7
     - 182.4
   * - 2
     - 172.6
     - 506.3
     - 423.1
     - 219.5
   * - 3
     - 95.0
     - 457.4
     - 476.8
     - 253.0
   * - 4
     - 376.9
     - 621.4
     - 241.2
     - 118.9
   * - 5
     - 263.3
     - 564.9
     - 332.5
     - 169.0
   * - 6
     - 128.3
     - 494.5
     - 436.2
     - 223.3
   * - 7
     - 132.0
     - 476.0
     - 479.1
     - 255.7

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
     - 367.4
     - 629.5
     - 253.1
     - 124.1
   * - 1
     - 357.2
     - 623.5
     - 248.4
     - 120.9
   * - 2
     - 364.1
     - 626.4
     - 255.3
     - 126.4
   * - 3
     - 586.9
     - 741.8
     - 124.6
     - 57.3
   * - 4
     - 367.8
     - 629.7
     - 254.0
     - 124.3
   * - 5
     - 358.4
     - 624.1
     - 249.3
     - 121.3
   * - 6
     - 365.4
     - 627.2
     - 255.8
     - 126.4
   * - 7
     - 461.7
     - 673.8
     - 204.3
     - 103.4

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
     - 565.9
     - 722.7
     - 140.7
     - 67.7
   * - 1
     - 560.8
     - 719.3
     - 131.3
     - 62.1
   * - 2
     - 567.6
     - 724.7
     - 138.1
     - 65.0
   * - 3
     - 653.2
     - 777.4
     - 101.0
     - 45.0
   * - 4
     - 566.0
     - 722.6
     - 139.6
     - 67.0
   * - 5
     - 561.2
     - 719.4
     - 130.0
     - 61.3
   * - 6
     - 567.7
     - 724.6
     - 137.0
     - 64.4
   * - 7
     - 512.7
     - 700.0
     - 181.0
     - 90.7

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
     - 230.4
     - 518.2
     - 330.7
     - 190.1
   * - 1
     - 284.7
     - 550.0
     - 282.9
     - 162.3
   * - 2
     - 376.4
     - 601.0
     - 215.2
     - 124.2
   * - 3
     - 458.8
     - 648.9
     - 140.6
     - 80.5
   * - 4
     - 226.5
     - 516.7
     - 334.0
     - 191.0
   * - 5
     - 289.0
     - 552.6
     - 278.3
     - 159.1
   * - 6
     - 362.3
     - 595.8
     - 227.9
     - 130.1
   * - 7
     - 420.6
     - 630.9
     - 174.8
     - 97.6

