Release 1.5 signed off with the 64-service outline goals (release_13, release_13_s64)
=====================================================================================

Two clean clones of commit 5fb8817, beside the lock, each with an empty
``build`` and an empty HOME, started at 05:29 UTC side by side: ``make
signoff VARIANT=s64`` (release_13_s64) and ``make signoff`` of the
128-service build (release_13). Each ran with 7 threads for the layout, 4
jobs for each sign-off run and ``--record`` at both levels. Commit 5fb8817
takes the specification's limits of ``icefall_ssm_s64`` and
``ssm_slice_s64`` with their new ``die_area_um2`` goals and drops the
pending row ``die_area_goals_s64``. It changes no RTL, constraint, flow or
setting, so both builds were laid out again from the sources of release
1.5 (commit 9f81e59).

Release_13_s64 ended ``signoff s64: PASS, 60 checks`` after 60 minutes,
and release_13 ended ``signoff default: PASS, 65 checks`` after 90
minutes. Each has one line more than its run of release_12, the hand-off
SDC check (``make sdc-check``, commit 24413cf), which had not yet run in a
whole ``make signoff``.

The layouts are those of release 1.5:

- 128 services: ``release_sums: PASS, 8 files equal`` to
  ``signoff/release_1.5.sha256``.
- 64 services: the build has no hash list. Every figure that the sign-off
  command records for both levels equals the row of run release_12_s64:
  ``--record`` left ``runs/signoff.csv`` unchanged. Slack, power, drop,
  wire length and the own checks' figures below are those of
  release_12_s64.

The outline goals, from each level's ``report.json``:

.. code-block:: text

   ssm_slice_s64    goals  pass  die_area_um2  9776.1 (at most 9777)
   icefall_ssm_s64  goals  pass  die_area_um2  1.1366e+05 (at most 1.1366e+05)    figure 113660.31456

The 64-service slice's goal check, not applicable in release_12_s64 since
its limits held no goal, now runs: 28 checks passed in place of 27.

64 services (release_13_s64)
----------------------------

.. code-block:: text

   PASS layout                   188 s  gds_merge: wrote build/ssm_slice_s64/handoff/ssm_slice_s64.gds (ssm_slice_s64, 134 cells)
   PASS signoff_slice            772 s  SIGNOFF PASS ssm_slice_s64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS signoff_top             2652 s  SIGNOFF PASS icefall_ssm_s64: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS latency                    0 s  latency PASS word 11 upper 10 (8 slices, 9 runs)
   PASS power_study               12 s  power_study: icefall_ssm_s64 203.10 mW in the window, 12 tables, from build/signoff/icefall_ssm_s64
   PASS flat_func                 18 s  flat func PASS setup_ss +79.9 ps hold_ff +8.4 ps (stage route, slices finish)
   PASS flat_shift                16 s  flat shift PASS setup_ss +255.6 ps hold_ff +8.4 ps (stage route, slices finish)
   PASS scan_shift                13 s  scan: 36 chains, 35471 flops on them, 35471 scan flops in the netlist, longest 1076, 2256 shifts at 10000 ps
   PASS fourstate_rtl, fourstate_gates, floorplan_slice, floorplan_top, measure_slice, measure_top
   PASS floorplan_slice/outline: 98.928 x 98.820 um, settings 98.928 x 98.82
   PASS clock_slew_slice           8 s  clock_slew slice shift ff PASS worst 38.1 at u_buffer.g_bank[2].u_bank.u_gate.u_cell/CLK (4775 pins)
   PASS clock_slew_top             8 s  clock_slew top shift ff PASS worst 38.3 at clk_gates/A (2640 pins)
   PASS bus_plan                   0 s  bus_plan_tables: PASS, 7 buses x 8 slices x 4 checks in 2 modes, equal to doc/bus_plan_slack_s64.rst
   PASS abstracts                  1 s  abstract_check: PASS icefall_ssm_s64, M1,M2,M3,M4,M5,M6,M7,M8,M9 obstructed over the die less the keep-out (439.744, 0.0, 522.288, 137.7)
   PASS handoff_sdc                0 s  sdc_check: PASS, 4 files, 9620 commands, SDC commands and object queries alone
   PASS pin_orders, pin_orders_kept (7 tables equal to release 1.5, the order of 1.4 along every edge), spare_check, spare_tables
   PASS bad_inputs                77 s  bad_inputs: PASS, 18 checks and the verdict check rejected their bad inputs
   PASS gates_closed             678 s  gates-closed: PASS, 12 of 12 cases caught
   signoff s64: PASS, 60 checks (ssm_slice_s64 and icefall_ssm_s64, 60 min)

128 services (release_13)
-------------------------

.. code-block:: text

   PASS layout                   266 s  gds_merge: wrote build/ssm_slice/handoff/ssm_slice.gds (ssm_slice, 133 cells)
   PASS signoff_slice           1110 s  SIGNOFF PASS ssm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS signoff_top             4023 s  SIGNOFF PASS icefall_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS latency                    0 s  latency PASS word 11 upper 10 (8 slices, 9 runs)
   PASS power_whole_slice        269 s  power_whole: ssm_slice 27.40 mW over 5383 ns of the workload run
   PASS power_whole_top          243 s  power_whole: icefall_ssm 222.38 mW over 59665 ns of the workload run (3.15 mW of its own logic and 8 slices at 27.40 mW)
   PASS power_study               24 s  power_study: icefall_ssm 226.08 mW in the window, 12 tables, from build/signoff/icefall_ssm
   PASS flat_func                 22 s  flat func PASS setup_ss +50.3 ps hold_ff +8.1 ps (stage route, slices finish)
   PASS flat_shift                23 s  flat shift PASS setup_ss +297.9 ps hold_ff +8.1 ps (stage route, slices finish)
   PASS scan_shift                16 s  scan: 36 chains, 60943 flops on them, 60943 scan flops in the netlist, longest 1912, 2256 shifts at 10000 ps
   PASS fourstate_rtl, fourstate_gates, floorplan_slice, floorplan_top, measure_slice, measure_top
   PASS clock_slew_slice          12 s  clock_slew slice shift ff PASS worst 39.2 at clkbuf_macro_feed_u_engine_u_state_u_macro/A (8515 pins)
   PASS clock_slew_top            10 s  clock_slew top shift ff PASS worst 47.9 at clk_strip_gate_4/A (2656 pins)
   PASS bus_plan                   0 s  bus_plan_tables: PASS, 7 buses x 8 slices x 4 checks in 2 modes, equal to doc/bus_plan_slack.rst
   PASS abstracts                  3 s  abstract_check: PASS icefall_ssm, M1,M2,M3,M4,M5,M6,M7,M8,M9 obstructed over the die less the keep-out (548.608, 0.0, 654.48, 168.48)
   PASS handoff_sdc                0 s  sdc_check: PASS, 4 files, 9620 commands, SDC commands and object queries alone
   PASS pin_orders, pin_orders_kept (7 tables equal to release 1.1), spare_check, spare_tables
   PASS release_sums               0 s  release_sums: PASS, 8 files equal
   PASS liberty_moves, sizes (9 cases)
   PASS bad_inputs               123 s  bad_inputs: PASS, 20 checks and the verdict check rejected their bad inputs
   PASS gates_closed             840 s  gates-closed: PASS, 12 of 12 cases caught
   signoff default: PASS, 65 checks (ssm_slice and icefall_ssm, 90 min)

Both clones' ``--record`` left ``runs/signoff.csv`` unchanged. The
sign-off figures of all four levels are those of run release_12
(``runs/release_12.rst``).
