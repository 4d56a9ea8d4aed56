Metal-only ECO stages of release 1.3 (metal_1)
==============================================

Trials of the two ECO stages at commits 0245417 to 5cab27c, on the 1.2
finished databases of run release_6's build, at eight threads. A stage
takes under a minute at either level (patch, route of the changed nets
with 21,800 slice nets or 15,200 top nets held, load), and the release's
finish and view steps after it about 2 minutes at the slice and 3 at the
top. Each trial was judged on the flow's final timing, then with the
sign-off command's ``frozen``, ``equiv``, ``structure``, ``routing`` and
``slack`` checks alone (``--only``), and on the slice views against 1.2's.

Taps and the slice's thin paths
-------------------------------

The first slice change ORed the alarm into B3 of the response gate through
a NAND2 of the read of register 4 with the claim, taken from the claim's
last inverter (``net1539``, INVx1). The flow's final setup fell from
+28.1 ps to +1.4 ps, on the path the review had warned of:

.. code-block:: text

   465.0  678.5 ^ input external delay
    ...
    36.0  916.0 v rebuffer1539/Y (INVx1_ASAP7_75t_SL)
    49.0  964.9 ^ spare_i31_nand2_2/Y (NAND2x1_ASAP7_75t_L)
    32.3  997.2 v spare_i31_oai22_1/Y (OAI22x1_ASAP7_75t_L)
    53.2 1050.4 v _20751_/Y (AO332x1_ASAP7_75t_L)
                   1.4   slack (MET)

The B term of the response gate already holds the claim and the reset, so
the new OR only needs the address decode and the alarm, and the claim goes
to the alarm's clear alone, from its first inverter (``net881``, INVx4)
to a NAND2 in island 32. Through B3 the response register then had
+66.0 ps in the flow (1.2: +71.4 ps through its slowest pin, C2), and the
alarm register +104.6 ps.

The sign-off command then read +30.5 ps of setup at the slice (1.2:
+46.6 ps), on the reset: ``rst_n`` through ``rebuffer1817`` (INVx1, 36.3 ps)
to ``creq_out_data[31]``, whose branch the alarm's next state had been
given. Taking the reset from an INVx4 branch (``net1046``, 133.5 ps of
slack in 1.2) brought the slice back to +46.6 ps, on the 1.2 path.

The Liberty views of the 1.3 slice then showed ``creq_out_addr[7]``
30.4 ps later at SS, because address bit 7 came from the request
register's output itself (``_00008_``), routed again to island 31. From the
register's INVx6 (``net464``) and the decode inverter ``net439`` the move is
+6.3 ps at SS, and no other arc moves by more than 6 ps.

Held wiring
-----------

Nets that only gain a pin and have wiring above Metal4 keep their wire and
get a branch from one of their loads. From the nearest load the router
could not close twice: on ``net466`` (``_20745_``, next to the decode net
``_08464_`` that was routed whole) and on ``net881`` (``_21048_/C``, next to
held wiring, 3 violations after 6 rounds); from ``rebuffer1538/A`` it found
no access point. ``eco_anchors`` names ``_20918_/A``, from which it closed.
Branching every net that gains a pin, instead of only those above Metal4,
left 5 violations and was dropped.

The first stages spliced the routed nets into DEF text and read the DEF
back. The held wires were then the same to the nanometre, but the flow's
extraction of wires read from DEF gave the clock nets 9 to 28% more
resistance than its extraction of the routed database (``clk``: 1,118.5
against 1,023.6 ohm), the same as re-extracting the 1.2 DEF read back, and
the slice views showed 2 to 4 ps more clock insertion. The stages now encode
the routed wires into the 1.2 database itself, and the views' latency
reports equal 1.2's.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Changed cells and nets, slice
     - 
     - 13 spares, 24 nets (20 routed whole, 4 branches)
   * - Changed cells and nets, top
     - 
     - 6 spares, 11 nets
   * - Router violations after the load (both levels)
     - 0
     - 0
   * - Slice final setup / hold (flow, SS / FF)
     - +28.1 / +4.4 ps
     - +28.1 / +4.4 ps
   * - Top final setup / hold (flow, SS / FF)
     - +41.0 / +7.4 ps
     - +40.9 / +7.4 ps
   * - Slice sign-off setup / hold (``--only slack``)
     - +46.6 / +10.7 ps
     - +46.6 / +10.7 ps
   * - Flat functional setup / hold
     - +28.6 / +7.4 ps
     - +28.6 / +7.4 ps
   * - Flat shift setup / hold
     - +169.2 / +7.4 ps
     - +169.2 / +7.4 ps
   * - Slice clock insertion, largest move of one sink
     - 
     - +0.49 ps (SS), +0.24 ps (FF)
   * - Mask layers that differ
     - 
     - M2, M3, M4, V1, V2, V3 at both levels

``frozen`` passed 19 of 19 at both levels on every trial, and ``equiv``
6 of 6; the slice also passed ``routing`` and ``structure``, and the top
``structure``. The scan shift passed through all 36 chains with the alarm
flops (chain 3 of each slice now 1,834 flops). Not run here: the whole
sign-off of the ECO levels, which has a record of its own.
