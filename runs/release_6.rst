Release 1.2: make signoff on a clean clone (release_6)
======================================================

``make signoff`` on a clean clone of commit 56b8e29, beside the lock, with an
empty ``build`` and an empty HOME, from 15:53 to 17:28 UTC, 95 minutes (8
threads for layout, 6 jobs for each sign-off run). It ended
``signoff: PASS, 57 checks``: 22 steps, each passing, with their detail
lines. ``make handoff`` in the same clone then wrote 38 files into
``build/handoff/release_1.2`` (with ``SHA256SUMS``).

.. code-block:: text

   PASS layout                   365 s  gds_merge: wrote build/ssm_slice/handoff/ssm_slice.gds (ssm_slice, 157 cells)
   PASS signoff_slice           1108 s  SIGNOFF PASS ssm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_top             4267 s  SIGNOFF PASS icefall_ssm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS latency                    0 s  latency PASS word 11 upper 10 (8 slices, 9 runs)
   PASS flat_func                 22 s  flat func PASS setup_ss +28.6 ps hold_ff +7.4 ps (stage route, slices finish)
   PASS flat_shift                22 s  flat shift PASS setup_ss +169.2 ps hold_ff +7.4 ps (stage route, slices finish)
   PASS scan_shift                21 s  scan: 36 chains, 60935 flops on them, 60935 scan flops in the netlist, longest 1856, 2256 shifts at 10000 ps
   PASS fourstate_rtl              1 s  FOURSTATE PASS
   PASS fourstate_gates            8 s  FOURSTATE PASS
   PASS floorplan_slice           16 s  check_floorplan: ssm_slice, 0 rules failed
   PASS floorplan_top             45 s  check_floorplan: icefall_ssm, 0 rules failed
   PASS measure_slice            169 s  measure_targets: ssm_slice finish, 0 targets failed, figures in build/ssm_slice/finish/targets.txt
   PASS measure_top              125 s  measure_targets: icefall_ssm finish, 0 targets failed, figures in build/icefall_ssm/finish/targets.txt
   PASS clock_slew_slice          15 s  clock_slew slice shift ff PASS worst 38.0 at clkbuf_macro_u_buffer_g_bank_2_u_bank_u_macro_clk/A (8368 pins)
   PASS clock_slew_top            15 s  clock_slew top shift ff PASS worst 26.6 at clkbuf_3_0__f_clknet_clk_region_5/A (2626 pins)
   PASS pin_orders                 2 s  pin_order: PASS, files in build/pin_orders
   PASS bus_plan                   0 s  bus_plan_tables: PASS, 7 buses x 8 slices x 4 checks in 2 modes, written to build/bus_plan/slack_tables.rst
   PASS spare_check               14 s  spare_check: PASS, icefall_ssm: 10 islands, 120 cells, 200 inputs tied low, 110 outputs open, 10 flops clocked from clk
   PASS spare_tables              12 s  spare_tables: 384 cells in build/spares/ssm_slice.csv, 120 cells in build/spares/icefall_ssm.csv
   PASS pin_orders_kept            1 s  pin_orders_kept: PASS, 7 tables equal to release 1.1
   PASS liberty_moves              5 s  liberty_compare: PASS, 6 views keep every pin of release 1.1; largest moves: clk min period 911.5 -> 867.7 ps (ssm_slice ss), setup -66.1 ps (icefall_ssm ss, cfg_out_ready), hold +77.4 ps (icefall_ssm ss, cfg_in_data[14]), clock to output -97.2 ps (ssm_slice ss, creq_out_addr[7])
   PASS bad_inputs                99 s  bad_inputs: PASS, 17 checks and the verdict check rejected their bad inputs

Both levels compared their figures with the rows that run release_5 wrote
(slice 14 of 14, top 20 of 20 within 2%), and the top's levels check read
the slice's report as PASS. The eight views of both levels have the hashes
of release_5's build, another clean clone of the same layout scripts, and
``signoff/release_1.2.sha256`` is written from this build.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ssm_slice`` 1.1
     - ``ssm_slice`` 1.2
     - ``icefall_ssm`` 1.1
     - ``icefall_ssm`` 1.2
   * - Setup, hold at sign-off
     - +34.3, +7.9 ps
     - +46.6, +10.7 ps
     - +19.6, +8.6 ps
     - +46.6, +7.5 ps
   * - Worst static drop
     - 0.396%
     - 0.396%
     - 1.386%
     - 1.388%
   * - Power at TT, workload
     - 48.86 mW
     - 48.93 mW
     - 394.48 mW
     - 395.14 mW
   * - Spare cells (islands)
     - none
     - 384 (32)
     - none
     - 120 (10)

The slice's worst setup path is ``slice_id[0]`` into the chip enable of
calendar bank 0 and the top's is ``cfg_in_valid`` into
``u_cfg_decoder.header[11]``; run record margins_1 has both. The first lines
of the slice's spare table::

   name,master,x_um,y_um,orientation,island
   spare_i01_aoi22_1,AOI22x1_ASAP7_75t_L,9.882,8.910,N,1
   spare_i01_buf_1,BUFx2_ASAP7_75t_L,10.584,9.180,FS,1

Not run here: DRC outside the windows that the sign-off command draws (as in
every run), and the memories' layout, which the kit does not have. The
ECO stage was not run, since release 1.2 has no change on a frozen layout.
