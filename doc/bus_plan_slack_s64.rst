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
     - 234.3 (4)
     - 530.3 (4)
     - 154.6 (3)
     - 75.5 (3)
   * - Return
     - 206.3 (4)
     - 542.7 (4)
     - 110.0 (7)
     - 49.7 (7)
   * - Client
     - 197.1 (7)
     - 529.0 (7)
     - 137.0 (4)
     - 65.5 (4)
   * - Client ready
     - 141.7 (3)
     - 504.2 (3)
     - 215.1 (4)
     - 104.9 (4)
   * - Request
     - 361.0 (1)
     - 625.0 (1)
     - 153.2 (3)
     - 74.4 (3)
   * - Response
     - 512.5 (7)
     - 702.2 (7)
     - 119.7 (3)
     - 51.7 (3)
   * - Reset
     - 277.4 (0)
     - 534.0 (0)
     - 164.6 (3)
     - 94.3 (3)

In this mode the whole block has 75.4 ps of setup slack at SS and 8.5 ps of hold slack at FF.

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
     - 9293.3 (4)
     - 9589.3 (4)
     - 154.6 (3)
     - 75.5 (3)
   * - Return
     - 9265.3 (4)
     - 9601.7 (4)
     - 110.0 (7)
     - 49.7 (7)
   * - Client
     - 9256.1 (7)
     - 9588.0 (7)
     - 137.0 (4)
     - 65.5 (4)
   * - Client ready
     - 9200.7 (3)
     - 9563.2 (3)
     - 215.1 (4)
     - 104.9 (4)
   * - Request
     - 9420.0 (1)
     - 9684.0 (1)
     - 153.2 (3)
     - 74.4 (3)
   * - Response
     - 9571.5 (7)
     - 9761.2 (7)
     - 119.7 (3)
     - 51.7 (3)
   * - Reset
     - 9336.4 (0)
     - 9593.0 (0)
     - 164.6 (3)
     - 94.3 (3)

In this mode the whole block has 313.6 ps of setup slack at SS and 8.5 ps of hold slack at FF.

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
     - 317.4
     - 575.6
     - 335.4
     - 187.6
   * - 1
     - 390.4
     - 622.8
     - 273.8
     - 149.8
   * - 2
     - 472.3
     - 671.5
     - 218.0
     - 115.3
   * - 3
     - 546.6
     - 715.5
     - 154.6
     - 75.5
   * - 4
     - 234.3
     - 530.3
     - 402.2
     - 235.2
   * - 5
     - 304.6
     - 573.6
     - 343.8
     - 196.3
   * - 6
     - 383.7
     - 622.4
     - 291.1
     - 160.7
   * - 7
     - 455.1
     - 667.1
     - 230.0
     - 119.9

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
     - 273.6
     - 576.0
     - 211.7
     - 112.0
   * - 1
     - 426.3
     - 654.0
     - 153.1
     - 76.5
   * - 2
     - 538.5
     - 715.5
     - 122.2
     - 58.6
   * - 3
     - 588.7
     - 745.9
     - 115.1
     - 51.6
   * - 4
     - 206.3
     - 542.7
     - 322.7
     - 173.9
   * - 5
     - 277.4
     - 582.2
     - 229.1
     - 120.8
   * - 6
     - 438.0
     - 664.3
     - 163.1
     - 83.3
   * - 7
     - 571.7
     - 733.9
     - 110.0
     - 49.7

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
     - 582.7
     - 735.4
     - 174.6
     - 84.4
   * - 1
     - 443.1
     - 663.5
     - 261.8
     - 134.6
   * - 2
     - 333.0
     - 601.3
     - 341.7
     - 179.6
   * - 3
     - 215.6
     - 541.2
     - 416.2
     - 219.0
   * - 4
     - 596.4
     - 746.0
     - 137.0
     - 65.5
   * - 5
     - 469.5
     - 676.3
     - 222.3
     - 113.0
   * - 6
     - 320.9
     - 595.6
     - 324.2
     - 177.2
   * - 7
     - 197.1
     - 529.0
     - 444.4
     - 234.6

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
     - 353.8
     - 613.8
     - 229.7
     - 110.7
   * - 1
     - 303.8
     - 587.4
     - 327.9
     - 165.5
   * - 2
     - 174.2
     - 519.7
     - 443.7
     - 224.7
   * - 3
     - 141.7
     - 504.2
     - 407.2
     - 211.6
   * - 4
     - 440.1
     - 659.2
     - 215.1
     - 104.9
   * - 5
     - 278.5
     - 573.6
     - 307.5
     - 154.7
   * - 6
     - 215.7
     - 544.2
     - 347.2
     - 177.5
   * - 7
     - 190.4
     - 525.4
     - 420.8
     - 221.0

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
     - 370.1
     - 630.7
     - 256.7
     - 126.0
   * - 1
     - 361.0
     - 625.0
     - 251.0
     - 122.7
   * - 2
     - 368.0
     - 628.7
     - 258.2
     - 127.6
   * - 3
     - 549.2
     - 720.6
     - 153.2
     - 74.4
   * - 4
     - 370.7
     - 631.0
     - 257.6
     - 126.2
   * - 5
     - 362.0
     - 625.6
     - 251.9
     - 123.1
   * - 6
     - 369.2
     - 629.4
     - 258.8
     - 127.7
   * - 7
     - 432.5
     - 657.9
     - 227.3
     - 117.4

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
     - 569.6
     - 724.6
     - 143.8
     - 69.1
   * - 1
     - 563.4
     - 721.1
     - 134.9
     - 63.6
   * - 2
     - 570.6
     - 726.0
     - 142.0
     - 67.3
   * - 3
     - 645.0
     - 772.9
     - 119.7
     - 51.7
   * - 4
     - 569.7
     - 724.5
     - 142.7
     - 68.5
   * - 5
     - 563.8
     - 721.2
     - 133.7
     - 62.9
   * - 6
     - 570.7
     - 725.9
     - 140.9
     - 66.6
   * - 7
     - 512.5
     - 702.2
     - 190.0
     - 94.3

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
     - 277.4
     - 534.0
     - 291.9
     - 177.3
   * - 1
     - 311.8
     - 559.0
     - 262.5
     - 156.6
   * - 2
     - 375.3
     - 598.3
     - 219.2
     - 129.4
   * - 3
     - 433.4
     - 635.5
     - 164.6
     - 94.3
   * - 4
     - 290.7
     - 538.3
     - 279.5
     - 172.8
   * - 5
     - 325.7
     - 562.5
     - 249.0
     - 151.9
   * - 6
     - 377.9
     - 600.2
     - 219.0
     - 128.9
   * - 7
     - 434.0
     - 635.4
     - 167.3
     - 96.1

