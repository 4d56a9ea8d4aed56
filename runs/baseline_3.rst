Power baseline: make signoff on a clean clone (baseline_3)
==========================================================

``make signoff`` on a clean clone of commit 06f8f04, beside the lock, with
an empty ``build`` and an empty HOME, from 04:13 to 05:50 UTC, 97 minutes
(8 threads for the layout, 6 jobs for each sign-off run, the whole-run
power and own checks beside them at 2 threads). Peak memory of one process
was 11 GB. It ended ``signoff: PASS, 60 checks``: 25 steps, each passing,
with their detail lines. Both levels were compared with their records in
``runs/signoff.csv`` (``record`` passed, 40 of 40 items at the top).

.. code-block:: text

   PASS layout                   304 s  gds_merge: wrote build/ssm_slice/handoff/ssm_slice.gds (ssm_slice, 153 cells)
   PASS signoff_slice           1197 s  SIGNOFF PASS ssm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_top             4304 s  SIGNOFF PASS icefall_ssm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS latency                    0 s  latency PASS word 11 upper 10 (8 slices, 9 runs)
   PASS power_whole_slice        456 s  power_whole: ssm_slice 49.45 mW over 5383 ns of the workload run
   PASS power_whole_top          356 s  power_whole: icefall_ssm 399.30 mW over 59138 ns of the workload run (3.69 mW of its own logic and 8 slices at 49.45 mW)
   PASS power_study               28 s  power_study: icefall_ssm 399.70 mW in the window, 12 tables, from build/signoff/icefall_ssm
   PASS flat_func                 41 s  flat func PASS setup_ss +57.9 ps hold_ff +3.5 ps (stage route, slices finish)
   PASS flat_shift                40 s  flat shift PASS setup_ss +224.7 ps hold_ff +6.4 ps (stage route, slices finish)
   PASS scan_shift                34 s  scan: 36 chains, 60943 flops on them, 60943 scan flops in the netlist, longest 1838, 2256 shifts at 10000 ps
   PASS fourstate_rtl              1 s  FOURSTATE PASS
   PASS fourstate_gates           12 s  FOURSTATE PASS
   PASS floorplan_slice           20 s  check_floorplan: ssm_slice, 0 rules failed
   PASS floorplan_top             63 s  check_floorplan: icefall_ssm, 0 rules failed
   PASS measure_slice            204 s  measure_targets: ssm_slice finish, 0 targets failed
   PASS measure_top              129 s  measure_targets: icefall_ssm finish, 0 targets failed
   PASS clock_slew_slice          20 s  clock_slew slice shift ff PASS worst 35.2 at clkbuf_macro_u_buffer_g_bank_0_u_bank_u_macro_clk/A (8427 pins)
   PASS clock_slew_top            18 s  clock_slew top shift ff PASS worst 30.1 at clk_strip_1/A (2592 pins)
   PASS pin_orders, bus_plan, pin_orders_kept (7 tables equal to release 1.1)
   PASS spare_check, spare_tables (every spare free: 384 in the slice, 120 at the top)
   PASS liberty_moves              3 s  liberty_compare: PASS, 6 views keep every pin of release 1.3; largest moves: clk min period 855.5 -> 824.8 ps (icefall_ssm ss), setup +87.1 ps (ssm_slice ss, crsp_in_data[31:0]), hold -72.1 ps
   PASS bad_inputs               200 s  bad_inputs: PASS, 17 checks and the verdict check rejected their bad inputs

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup and hold
     - +54.4 ps and +8.3 ps
     - +54.3 ps and +7.6 ps
   * - Power in the window (one multiframe of steady traffic)
     - 49.36 mW
     - 399.70 mW
   * - Power over the whole workload run
     - 49.45 mW
     - 399.30 mW
   * - Static IR drop, worse rail
     - 0.406%
     - 1.400%
   * - Utilization
     - 51.97%
     - 73.00%
   * - SLVT share of cells
     - 7.96%
     - 2.17%
   * - Cells (placed)
     - 21,546 (18,702 synthesized)
     - 12,418 besides the slices

The layouts equal those of the working build's trial byte for byte (both
GDS files), and the power study's slice tables equal the trial's. The
study's tables of both levels are kept in ``doc/power``. The Liberty views
keep every pin of 1.3, and their arcs moved as a new layout moves them
(slice minimum period at SS 867.7 to 846.5 ps).

``make handoff``, run afterwards in the same clone on the same build,
wrote ``build/handoff/power_baseline`` with 38 files and their
``SHA256SUMS``. Not run here: the extra mutant draws, which runs
mutants_slice_1 and mutants_top_1 made by hand.
