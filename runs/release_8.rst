Release 1.3: make signoff on a clean clone (release_8)
======================================================

``make signoff`` on a clean clone of commit 958075b, beside the lock, with an
empty ``build`` and an empty HOME, from 22:08 to 00:04 UTC, 115 minutes (8
threads for the 1.2 layout, 6 for the ECO stages, 6 jobs for each sign-off
run, two runs side by side, the own checks at 2 threads). It ended
``signoff: PASS, 117 checks``: 47 steps, each passing, with their detail
lines. Peak memory of the machine was 31 GB, with both tops signing off.

.. code-block:: text

   PASS layout                   453 s  gds_merge: wrote build/ssm_slice/handoff/ssm_slice.gds (ssm_slice, 157 cells)
   PASS release_sums               1 s  release_sums: PASS, 8 files equal
   PASS signoff_slice           1489 s  SIGNOFF PASS ssm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_top             4678 s  SIGNOFF PASS icefall_ssm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS latency                    0 s  latency PASS word 11 upper 10 (8 slices, 9 runs)
   PASS flat_func                 57 s  flat func PASS setup_ss +28.6 ps hold_ff +7.4 ps (stage route, slices finish)
   PASS flat_shift                54 s  flat shift PASS setup_ss +169.2 ps hold_ff +7.4 ps (stage route, slices finish)
   PASS scan_shift                35 s  scan: 36 chains, 60935 flops on them, 60935 scan flops in the netlist, longest 1856, 2256 shifts at 10000 ps
   PASS fourstate_rtl              2 s  FOURSTATE PASS
   PASS fourstate_gates           13 s  FOURSTATE PASS
   PASS floorplan_slice           24 s  check_floorplan: ssm_slice, 0 rules failed
   PASS floorplan_top             66 s  check_floorplan: icefall_ssm, 0 rules failed
   PASS measure_slice            245 s  measure_targets: ssm_slice finish, 0 targets failed, figures in build/ssm_slice/finish/targets.txt
   PASS measure_top              175 s  measure_targets: icefall_ssm finish, 0 targets failed, figures in build/icefall_ssm/finish/targets.txt
   PASS clock_slew_slice          25 s  clock_slew slice shift ff PASS worst 38.0 at clkbuf_macro_u_buffer_g_bank_2_u_bank_u_macro_clk/A (8368 pins)
   PASS clock_slew_top            23 s  clock_slew top shift ff PASS worst 26.6 at clkbuf_3_0__f_clknet_clk_region_5/A (2626 pins)
   PASS pin_orders                 3 s  pin_order: PASS, files in build/pin_orders
   PASS bus_plan                   0 s  bus_plan_tables: PASS, 7 buses x 8 slices x 4 checks in 2 modes, written to build/bus_plan/slack_tables.rst
   PASS pin_orders_kept            2 s  pin_orders_kept: PASS, 7 tables equal to release 1.1
   PASS spare_check               15 s  spare_check: PASS, icefall_ssm: 10 islands, 120 cells, 200 inputs tied low, 110 outputs open, 10 flops clocked fr
   PASS spare_tables              13 s  spare_tables: 384 cells in build/spares/ssm_slice.csv, 120 cells in build/spares/icefall_ssm.csv
   PASS liberty_moves              4 s  liberty_compare: PASS, 6 views keep every pin of release 1.1; largest moves: clk min period 911.5 -> 867.7 ps (ss
   PASS bad_inputs               250 s  bad_inputs: PASS, 19 checks and the verdict check rejected their bad inputs
   PASS eco_layout_slice          95 s  gds_merge: wrote build/eco/ssm_slice/handoff/ssm_slice.gds (ssm_slice, 157 cells)
   PASS eco_layout_top           174 s  no figure line
   PASS signoff_slice_eco       1596 s  SIGNOFF PASS ssm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS signoff_top_eco         4618 s  SIGNOFF PASS icefall_ssm_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS latency_eco                0 s  latency PASS word 11 upper 10 (8 slices, 9 runs)
   PASS flat_func_eco             59 s  flat func PASS setup_ss +28.6 ps hold_ff +7.4 ps (stage route, slices finish)
   PASS flat_shift_eco            55 s  flat shift PASS setup_ss +169.2 ps hold_ff +7.4 ps (stage route, slices finish)
   PASS scan_shift_eco            42 s  scan: 36 chains, 60943 flops on them, 60943 scan flops in the netlist, longest 1856, 2256 shifts at 10000 ps
   PASS fourstate_rtl_eco          2 s  FOURSTATE PASS
   PASS fourstate_gates_eco       13 s  FOURSTATE PASS
   PASS floorplan_slice_eco       24 s  check_floorplan: ssm_slice, 0 rules failed
   PASS floorplan_top_eco         60 s  check_floorplan: icefall_ssm, 0 rules failed
   PASS measure_slice_eco        235 s  measure_targets: ssm_slice finish, 0 targets failed, figures in build/eco/ssm_slice/finish/targets.txt
   PASS measure_top_eco          164 s  measure_targets: icefall_ssm finish, 0 targets failed, figures in build/eco/icefall_ssm/finish/targets.txt
   PASS clock_slew_slice_eco      19 s  clock_slew slice shift ff PASS worst 38.0 at clkbuf_macro_u_buffer_g_bank_2_u_bank_u_macro_clk/A (8368 pins)
   PASS clock_slew_top_eco        18 s  clock_slew top shift ff PASS worst 26.6 at clkbuf_3_0__f_clknet_clk_region_5/A (2626 pins)
   PASS pin_orders_eco             3 s  pin_order: PASS, files in build/eco/pin_orders
   PASS bus_plan_eco               0 s  bus_plan_tables: PASS, 7 buses x 8 slices x 4 checks in 2 modes, written to build/eco/bus_plan/slack_tables.rst
   PASS pin_orders_kept_eco        2 s  pin_orders_kept: PASS, 7 tables equal to release 1.1
   PASS spare_check_eco           14 s  spare_check: PASS, icefall_ssm: 10 islands, 120 cells, 190 inputs tied low, 104 outputs open, 10 flops clocked fr
   PASS spare_tables_eco          14 s  spare_tables: 120 cells, 6 used in build/eco/spares/icefall_ssm.csv
   PASS liberty_moves_eco          4 s  liberty_compare: PASS, 6 views keep every pin of release 1.2; largest moves: clk min period 867.7 -> 867.7 ps (ss
   PASS clock_insertion           15 s  clock_insertion: PASS, ssm_slice 1.3 against 1.2 at ss and ff: every figure and every sink within 1 ps; largest m
   PASS mask_layers              575 s  mask_layers: PASS, icefall_ssm: 6 of 44 layers differ, all in the metal stack (20/0 M2 drawing, 21/0 V1 drawing, 

Release 1.2 was rebuilt and its eight views equal ``signoff/release_1.2.sha256``.
The 1.3 views equal those of runs release_7 and metal_1, and
``signoff/release_1.3.sha256`` is written from this build. All four levels
compared their figures with ``runs/signoff.csv`` (the 1.2 rows of run
release_5, the 1.3 rows of run signoff_eco_1): slice 14 of 14, top 20 of 20
at each release. ``make handoff-1.3``, run in the working build whose 1.2 and
1.3 files equal this run's by hash, wrote 40 files into
``build/handoff/release_1.3``; its mask-layer lists mark M2, M3, M4, V1, V2
and V3 as changed at both levels and every other layer the same, and its
spare tables mark 13 slice spares and 6 top spares used.

Not run here: DRC outside the windows that the sign-off command draws, and
the hand mutants of the alarm and revision logic (run once by hand, section
Release 1.3 of the specification). The extra mutant draws with other seeds
left survivors in logic that 1.3 does not change, listed in the Icefall-SSM
release history.
