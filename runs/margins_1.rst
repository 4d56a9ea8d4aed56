Spare islands and the two thin paths of 1.1 (margins_1)
=======================================================

Trials of the 1.2 layout at commits 052313f to 68d9fc1, each rebuilding
both levels from synthesis with eight threads (about 3 minutes for the
slice to its views and 4 for the top). They placed the spare islands and
read the two thinnest paths of release 1.1 on the new layouts: the slice's
setup on the path from ``slice_id`` (1.1 at sign-off: +34.3 ps, 1.0:
+52.2 ps) and the flat functional setup from ``cfg_in_valid`` into the
decoder (1.1: +11.0 ps).

Spare islands
-------------

The slice placed 32 islands of 12 cells and the top 10. After detailed
placement every spare stood inside its island's box at both levels, and
the slice measured 50.91% at placement and 51.95% at finish (target at most
52%). The floorplan check's chain cover failed on the 32 plain spare flops
of the slice until it learnt to leave out ``spare_`` names; the spare check
then passed at placement and at finish at both levels.

A first try put the top's islands at the centroids of the decoder,
sequencer and assembler cells. Two of them landed 3 um apart, with their
boxes overlapping, because the three modules share the west end of the top
region. The top region now has a grid of six instead, and the west strip
keeps the four centroids of the client-port pairs.

The slice path from slice_id
----------------------------

The new slice synthesizes the clear logic with the rest, and the counters'
clear path is no longer the worst. At placement the worst path from
``slice_id`` reached ``u_engine``'s service registers with +55.1 ps (ideal
clocks). On the finished layout the worst was ``slice_id[0]`` into the
chip enable of calendar bank 1:

.. code-block:: text

   465.00  681.27 v input external delay
    37.65  728.96 v portbuf2538/Y (BUFx4_ASAP7_75t_L)
   ...
    35.96  861.14 v _18747_/Y (AO32x1_ASAP7_75t_SL)
    23.19  884.34 v hold3026/Y (BUFx2_ASAP7_75t_L)
    22.80  907.14 v hold3498/Y (BUFx2_ASAP7_75t_L)
   ...
                   35.70   slack (MET)

The sign-off command, run on this layout (trial, all 29 checks passed),
read +45.8 ps on the same path. The two hold buffers on it had 32.5 ps of
hold slack at FF in both modes, so they were surplus by more than their own
delay.

The flat path from cfg_in_valid
-------------------------------

At placement the path had +141.6 ps (ideal clocks). On the finished top
alone it had +16.2 ps and in flat timing +3.7 ps. The clock tree takes part
of it, since the input budget counts from the mean arrival and the
decoder's registers clock about 70 ps before the mean at SS, derates
included. The rest was three hold buffers, 77 ps of the 290 ps that the
path spends inside the top:

.. code-block:: text

    36.9 1015.1 v port_buffer_cfg_in_valid1554/Y (BUFx4_ASAP7_75t_L)
    23.4 1038.5 v hold7164/Y (BUFx2_ASAP7_75t_L)
   ...
    31.4 1242.5 v hold6071/Y (BUFx4_ASAP7_75t_L)
    22.4 1264.9 v hold7172/Y (BUFx2_ASAP7_75t_L)
                            16.2   slack (MET)

At FF, hold through ``hold6071`` and ``hold7172`` was +34.4 ps in the
functional mode and +36.3 ps in shift, and through ``hold7164`` +36.9 and
+38.8 ps. The route stage's hold repair had padded these paths on
global-route estimates after its setup repair had buffered the same inputs
(``rebuffer67``, ``rebuffer760``), and the final wires left the padding far
beyond the margin.

Fix and result
--------------

Both route stages now take out, after their last hold repair, each hold
buffer on a path under 40 ps of setup whose hold in both modes keeps the
margin (8 ps in the slice, 5 ps at the top) plus 3 ps without it
(``flow/common/hold_recovery.tcl``). Placement, sizing and the floorplan
stay as they were.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Top only
     - Both levels
   * - Hold buffers taken out, slice
     - 
     - 
     - 5 of 12
   * - Hold buffers taken out, top
     - 
     - 4 of 30
     - 15 of 73
   * - Top functional setup at SS (flow)
     - +16.2 ps
     - +46.8 ps
     - +41.0 ps
   * - Flat functional setup at SS
     - +3.7 ps
     - +33.6 ps
     - +28.6 ps
   * - Flat hold at FF
     - +8.6 ps
     - +8.4 ps
     - +7.4 ps
   * - Slice utilization at finish
     - 51.95%
     - 51.95%
     - 51.94%

With both levels recovered, the flat path is again ``cfg_in_valid`` into a
header register, now with one hold buffer left and +28.6 ps. The sign-off
figures of the release run are in its own record.

Release run and one more trial
------------------------------

The release layout (run release_5, the layout of this record's last
column) signed off the slice at +46.6 ps setup, on ``slice_id[0]`` into the
chip enable of calendar bank 0. The two hold buffers of bank 1's path were
gone, and bank 0's path kept two (``hold3763`` and ``hold3679``). On the
final wires they had 26.8 and 35.4 ps of hold at FF, so either alone was
surplus but not both, and at the route stage their setup was just over the
40 ps goal. A trial with the goal at 60 ps at both levels (commit 512dcf4
with that one change) took out 7 buffers in the slice and 18 at the top:
the slice's sign-off setup stayed at +46.5 ps (``--only slack``), the flat
functional setup rose to +59.7 ps, but the flat hold fell to +2.3 ps, on
``cfg_in_data[7]`` into the decoder, since the flat run reads hold at the
top's inputs about 6 ps worse than the top alone. The goal stays at 40 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2, goal 40 ps (release)
     - goal 60 ps (trial)
   * - Slice sign-off setup
     - +34.3 ps
     - +46.6 ps
     - +46.5 ps
   * - Flat functional setup, hold
     - +11.0, +8.1 ps
     - +28.6, +7.4 ps
     - +59.7, +2.3 ps
