Release 1.4: make signoff on a clean clone (release_10)
=======================================================

``make signoff`` on a clean clone of commit f727b8d, beside the lock, with
an empty ``build`` and an empty HOME, from 09:05 to 10:52 UTC, 106 minutes
(8 threads for the layout, 6 jobs for each sign-off run, the whole-run
power and own checks beside them at 2 threads; the last 75 minutes beside
the end of run release_9). Peak memory of one process was 10.7 GB. It
ended ``signoff: PASS, 60 checks``: 25 steps, each passing, with their
detail lines. Both levels were compared with their records in
``runs/signoff.csv`` (``record`` passed, 41 of 41 items at the top), and
the goals of both levels passed (3 of 3 in the slice, 6 of 6 at the top).

.. code-block:: text

   PASS layout                   471 s  gds_merge: wrote build/ssm_slice/handoff/ssm_slice.gds (ssm_slice, 143 cells)
   PASS signoff_slice           1249 s  SIGNOFF PASS ssm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_top             4652 s  SIGNOFF PASS icefall_ssm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS latency                    0 s  latency PASS word 11 upper 10 (8 slices, 9 runs)
   PASS power_whole_slice        454 s  power_whole: ssm_slice 27.50 mW over 5383 ns of the workload run
   PASS power_whole_top          376 s  power_whole: icefall_ssm 223.21 mW over 59138 ns of the workload run (3.19 mW of its own logic and 8 slices at 27.50 mW)
   PASS power_study               27 s  power_study: icefall_ssm 226.94 mW in the window, 12 tables, from build/signoff/icefall_ssm
   PASS flat_func                 55 s  flat func PASS setup_ss +43.5 ps hold_ff +8.1 ps (stage route, slices finish)
   PASS flat_shift                60 s  flat shift PASS setup_ss +287.9 ps hold_ff +8.1 ps (stage route, slices finish)
   PASS scan_shift                35 s  scan: 36 chains, 60943 flops on them, 60943 scan flops in the netlist, longest 1880, 2256 shifts at 10000 ps
   PASS fourstate_rtl              2 s  FOURSTATE PASS
   PASS fourstate_gates           13 s  FOURSTATE PASS
   PASS floorplan_slice           19 s  check_floorplan: ssm_slice, 0 rules failed
   PASS floorplan_top             70 s  check_floorplan: icefall_ssm, 0 rules failed
   PASS measure_slice            184 s  measure_targets: ssm_slice finish, 0 targets failed, figures in build/ssm_slice/finish/targets.txt
   PASS measure_top              114 s  measure_targets: icefall_ssm finish, 0 targets failed, figures in build/icefall_ssm/finish/targets.txt
   PASS clock_slew_slice          19 s  clock_slew slice shift ff PASS worst 41.6 at clkbuf_macro_feed_u_calendar_g_bank_1_u_bank_u_macro/A (8411 pins)
   PASS clock_slew_top            21 s  clock_slew top shift ff PASS worst 44.8 at clk_strip_gate_4/A (2700 pins)
   PASS pin_orders, bus_plan, pin_orders_kept (7 tables equal to release 1.1), spare_tables (384 and 120 cells)
   PASS spare_check               13 s  spare_check: PASS, icefall_ssm: 10 islands, 120 cells, 200 inputs tied low, 110 outputs open, 10 flops clocked from clk
   PASS liberty_moves              4 s  liberty_compare: PASS, 6 views keep every pin of release 1.3; largest moves: clk min period 855.5 -> 812.9 ps (icefall_ssm ss), setup -163.1 ps (icefa
   PASS bad_inputs               238 s  bad_inputs: PASS, 17 checks and the verdict check rejected their bad inputs

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup and hold
     - +50.1 ps and +7.9 ps
     - +58.3 ps and +8.6 ps
   * - Power in the window (one multiframe of steady traffic)
     - 27.86 mW (9.36 mW without the memory budget)
     - 226.94 mW (own logic 4.04 mW)
   * - Power over the whole workload run
     - 27.50 mW
     - 223.21 mW (own logic 3.19 mW)
   * - Static IR drop, worse rail
     - 0.206%
     - 0.790%
   * - Utilization
     - 51.97%
     - 73.0%
   * - SLVT share of cells
     - 10.5%
     - 1.5%
   * - Cells (synthesized)
     - 18,688, with 162 clock gates
     - 5,385, with 14 clock gates

The layouts equal those of the working build and of run release_9 byte for
byte (both GDS files), and so do the power study's tables, which are kept
in ``doc/power/release_1.4``. The Liberty views keep every pin of 1.3.

Afterwards, in the same clone on the same build, ``make handoff`` wrote
``build/handoff/release_1.4`` with 38 files and their ``SHA256SUMS`` (15
s), ``make release-sums`` wrote ``signoff/release_1.4.sha256`` (8 files,
committed from this build) and ``make release-sums-check`` ended
``release_sums: PASS, 8 files equal``. ``make memory-gates`` wrote the
memory gate table of the specification's section Release 1.4, equal to
the working build's:

.. code-block:: text

   # SS, func, mean register clock arrival 681.6 ps, layout build/ssm_slice/finish/ssm_slice.odb, parasitics build/signoff/ssm_slice/parasitics/SS.spef
   gate                                         macro pin                                 gate ps   pin ps  advance  ENA slack  enable slack
   u_buffer.g_bank[0].u_bank.u_gate.u_cell      u_buffer.g_bank[0].u_bank.u_macro/clk       589.4    655.5     26.0      104.4         163.0 (ce_in)
   u_buffer.g_bank[1].u_bank.u_gate.u_cell      u_buffer.g_bank[1].u_bank.u_macro/clk       593.6    656.4     25.2       99.3         153.9 (ce_in)
   u_buffer.g_bank[2].u_bank.u_gate.u_cell      u_buffer.g_bank[2].u_bank.u_macro/clk       587.6    652.2     29.3      151.2         212.6 (ce_in)
   u_buffer.g_bank[3].u_bank.u_gate.u_cell      u_buffer.g_bank[3].u_bank.u_macro/clk       585.2    646.4     35.2      125.1         176.9 (ce_in)
   u_calendar.g_bank[0].u_bank.u_gate.u_cell    u_calendar.g_bank[0].u_bank.u_macro/clk     597.5    659.2     22.3      354.7          84.7 (ce_in)
   u_calendar.g_bank[1].u_bank.u_gate.u_cell    u_calendar.g_bank[1].u_bank.u_macro/clk     599.6    662.2     19.4      351.7          85.9 (ce_in)
   u_engine.u_state.u_read_gate.u_cell          u_engine.u_state.u_macro/rclk               599.0    662.2     19.3      412.2         467.2 (ren_in)
   u_engine.u_state.u_write_gate.u_cell         u_engine.u_state.u_macro/wclk               599.0    662.2     19.3      497.2         552.4 (wen_in)

Not run here: ``make gates-closed`` (run gates_closed_1, by hand, on the
same RTL) and extra mutant draws beyond the sign-off command's own.
