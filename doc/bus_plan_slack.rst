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
     - 161.2 (4)
     - 497.5 (4)
     - 128.1 (3)
     - 59.6 (3)
   * - Return
     - 353.1 (4)
     - 598.3 (4)
     - 92.1 (3)
     - 42.3 (3)
   * - Client
     - 352.3 (7)
     - 595.8 (7)
     - 133.1 (4)
     - 61.6 (4)
   * - Client ready
     - 146.9 (7)
     - 492.5 (3)
     - 214.3 (4)
     - 101.0 (4)
   * - Request
     - 412.6 (5)
     - 650.6 (5)
     - 91.4 (3)
     - 39.7 (3)
   * - Response
     - 490.9 (7)
     - 690.3 (7)
     - 99.6 (3)
     - 43.5 (3)
   * - Reset
     - 226.9 (0)
     - 504.5 (0)
     - 132.6 (7)
     - 76.3 (7)

In this mode the whole block has 50.3 ps of setup slack at SS and 8.1 ps of hold slack at FF.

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
     - 9220.2 (4)
     - 9556.5 (4)
     - 128.1 (3)
     - 59.6 (3)
   * - Return
     - 9412.1 (4)
     - 9657.3 (4)
     - 92.1 (3)
     - 42.3 (3)
   * - Client
     - 9411.3 (7)
     - 9654.8 (7)
     - 133.1 (4)
     - 61.6 (4)
   * - Client ready
     - 9205.9 (7)
     - 9551.5 (3)
     - 214.3 (4)
     - 101.0 (4)
   * - Request
     - 9471.6 (5)
     - 9709.6 (5)
     - 91.4 (3)
     - 39.7 (3)
   * - Response
     - 9549.9 (7)
     - 9749.3 (7)
     - 99.6 (3)
     - 43.5 (3)
   * - Reset
     - 9285.9 (0)
     - 9563.5 (0)
     - 132.6 (7)
     - 76.3 (7)

In this mode the whole block has 297.9 ps of setup slack at SS and 8.1 ps of hold slack at FF.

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
     - 284.2
     - 554.2
     - 332.8
     - 186.7
   * - 1
     - 383.2
     - 615.0
     - 266.3
     - 145.8
   * - 2
     - 494.6
     - 683.8
     - 200.4
     - 106.4
   * - 3
     - 594.6
     - 740.5
     - 128.1
     - 59.6
   * - 4
     - 161.2
     - 497.5
     - 420.5
     - 237.0
   * - 5
     - 249.2
     - 550.1
     - 354.2
     - 196.1
   * - 6
     - 345.2
     - 608.0
     - 290.7
     - 156.7
   * - 7
     - 429.7
     - 660.3
     - 220.0
     - 112.6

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
     - 462.2
     - 655.8
     - 234.5
     - 128.7
   * - 1
     - 524.6
     - 695.5
     - 171.9
     - 90.7
   * - 2
     - 598.7
     - 742.0
     - 125.9
     - 61.4
   * - 3
     - 650.0
     - 775.9
     - 92.1
     - 42.3
   * - 4
     - 353.1
     - 598.3
     - 294.4
     - 161.2
   * - 5
     - 427.3
     - 646.2
     - 230.0
     - 123.1
   * - 6
     - 506.4
     - 693.9
     - 177.6
     - 88.1
   * - 7
     - 581.4
     - 739.4
     - 116.8
     - 56.1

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
     - 538.1
     - 716.2
     - 183.9
     - 87.8
   * - 1
     - 465.6
     - 671.7
     - 246.4
     - 126.5
   * - 2
     - 421.7
     - 638.7
     - 269.1
     - 143.6
   * - 3
     - 355.7
     - 599.9
     - 319.4
     - 175.9
   * - 4
     - 597.8
     - 746.7
     - 133.1
     - 61.6
   * - 5
     - 507.7
     - 693.5
     - 216.4
     - 111.5
   * - 6
     - 430.8
     - 644.7
     - 271.2
     - 143.4
   * - 7
     - 352.3
     - 595.8
     - 330.6
     - 181.4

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
     - 364.6
     - 622.8
     - 232.3
     - 110.8
   * - 1
     - 296.2
     - 585.3
     - 279.3
     - 140.4
   * - 2
     - 215.7
     - 537.6
     - 331.8
     - 173.8
   * - 3
     - 148.6
     - 492.5
     - 391.1
     - 211.4
   * - 4
     - 378.0
     - 632.5
     - 214.3
     - 101.0
   * - 5
     - 307.8
     - 593.6
     - 265.3
     - 131.5
   * - 6
     - 241.3
     - 548.5
     - 316.7
     - 165.8
   * - 7
     - 146.9
     - 497.3
     - 395.0
     - 213.0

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
     - 426.3
     - 659.1
     - 235.5
     - 112.2
   * - 1
     - 413.6
     - 651.0
     - 231.8
     - 110.3
   * - 2
     - 423.1
     - 656.1
     - 237.3
     - 114.5
   * - 3
     - 592.5
     - 745.3
     - 91.4
     - 39.7
   * - 4
     - 425.4
     - 658.8
     - 235.3
     - 112.1
   * - 5
     - 412.6
     - 650.6
     - 232.0
     - 110.5
   * - 6
     - 422.2
     - 655.6
     - 237.5
     - 114.6
   * - 7
     - 452.2
     - 669.1
     - 195.8
     - 104.8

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
     - 499.3
     - 693.7
     - 135.9
     - 65.5
   * - 1
     - 495.9
     - 692.0
     - 122.1
     - 56.7
   * - 2
     - 501.6
     - 696.3
     - 132.6
     - 62.4
   * - 3
     - 663.6
     - 780.5
     - 99.6
     - 43.5
   * - 4
     - 499.1
     - 693.6
     - 137.3
     - 66.4
   * - 5
     - 495.8
     - 691.9
     - 123.5
     - 57.6
   * - 6
     - 501.3
     - 696.2
     - 134.1
     - 63.2
   * - 7
     - 490.9
     - 690.3
     - 197.2
     - 103.2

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
     - 226.9
     - 504.5
     - 319.8
     - 194.7
   * - 1
     - 283.3
     - 540.8
     - 272.1
     - 163.7
   * - 2
     - 378.4
     - 596.3
     - 203.6
     - 123.7
   * - 3
     - 453.7
     - 644.5
     - 136.0
     - 80.8
   * - 4
     - 240.4
     - 510.6
     - 313.5
     - 188.5
   * - 5
     - 310.0
     - 555.2
     - 252.0
     - 150.3
   * - 6
     - 348.4
     - 584.1
     - 229.0
     - 133.3
   * - 7
     - 457.7
     - 648.8
     - 132.6
     - 76.3

