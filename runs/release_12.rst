Release 1.5: make signoff of both builds on clean clones (release_12, release_12_s64)
=====================================================================================

Two clean clones of commit 9f81e59, beside the lock, each with an empty
``build`` and an empty HOME, started at 03:07 UTC side by side: ``make
signoff`` of the 128-service build (release_12) and ``make signoff
VARIANT=s64`` (release_12_s64). Each ran with 7 threads for the layout, 4
jobs for each sign-off run and ``--record`` at both levels, since the slice
bench's overflow run now holds the ``full`` case and its figures moved. The
clone of release_12 also ran ``make memory-gates`` by hand once its slice
was signed off.

Release_12_s64 ended ``signoff s64: PASS, 59 checks`` after 56 minutes.
Release_12 ended ``signoff default: PASS, 64 checks`` after 84 minutes,
with every goal of both levels passing (3 of 3 in the slice, 6 of 6 at the
top, among them the block's 226.08 mW against 236 and the top's own logic
at 3.96 mW against 4.1).

Before them, run release_11 on commit 23588d5 ran the same two builds.
Its 128-service build passed every step up to the top's sign-off, and its
64-service slice ended ``SIGNOFF FAIL ssm_slice_s64: 26 passed; failed:
electrical``:

.. code-block:: text

   slew/func/SS  fail  3 pins over; worst hold1222/A 0.3277 ns (at most 0.32), hold1219/A 0.3264 ns (at most 0.32)

Both drivers were NAND2x1 cells on memory write-data nets to three banks
and a hold buffer. The routed slice ECO repaired only setup and hold.
Commit 7ed4415 gives it a slew round where the extracted slew is over,
which resized 5 cells of the 64-service slice and none of the
128-service slice. Both runs of release_11 were then stopped, the
128-service top's sign-off with them, and release_12 started on the new
commit.

128 services (release_12)
-------------------------

.. code-block:: text

   PASS layout                   243 s  gds_merge: wrote build/ssm_slice/handoff/ssm_slice.gds (ssm_slice, 133 cells)
   PASS signoff_slice           1039 s  SIGNOFF PASS ssm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS signoff_top             3780 s  SIGNOFF PASS icefall_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS latency                    0 s  latency PASS word 11 upper 10 (8 slices, 9 runs)
   PASS power_whole_slice        228 s  power_whole: ssm_slice 27.40 mW over 5383 ns of the workload run
   PASS power_whole_top          219 s  power_whole: icefall_ssm 222.38 mW over 59665 ns of the workload run (3.15 mW of its own logic and 8 slices at 27.40 mW)
   PASS power_study               16 s  power_study: icefall_ssm 226.08 mW in the window, 12 tables, from build/signoff/icefall_ssm
   PASS flat_func                 23 s  flat func PASS setup_ss +50.3 ps hold_ff +8.1 ps (stage route, slices finish)
   PASS flat_shift                23 s  flat shift PASS setup_ss +297.9 ps hold_ff +8.1 ps (stage route, slices finish)
   PASS scan_shift                15 s  scan: 36 chains, 60943 flops on them, 60943 scan flops in the netlist, longest 1912, 2256 shifts at 10000 ps
   PASS fourstate_rtl              1 s  FOURSTATE PASS
   PASS fourstate_gates            5 s  FOURSTATE PASS
   PASS floorplan_slice           10 s  check_floorplan: ssm_slice, 0 rules failed
   PASS floorplan_top             29 s  check_floorplan: icefall_ssm, 0 rules failed
   PASS measure_slice             98 s  measure_targets: ssm_slice finish, 0 targets failed, figures in build/ssm_slice/finish/targets.txt
   PASS measure_top               69 s  measure_targets: icefall_ssm finish, 0 targets failed, figures in build/icefall_ssm/finish/targets.txt
   PASS clock_slew_slice          10 s  clock_slew slice shift ff PASS worst 39.2 at clkbuf_macro_feed_u_engine_u_state_u_macro/A (8515 pins)
   PASS clock_slew_top             9 s  clock_slew top shift ff PASS worst 47.9 at clk_strip_gate_4/A (2656 pins)
   PASS pin_orders                 1 s  pin_order: PASS, files in build/pin_orders
   PASS bus_plan                   0 s  bus_plan_tables: PASS, 7 buses x 8 slices x 4 checks in 2 modes, equal to doc/bus_plan_slack.rst
   PASS abstracts                  1 s  abstract_check: PASS icefall_ssm, M1,M2,M3,M4,M5,M6,M7,M8,M9 obstructed over the die less the keep-out (548.608, 0.0, 654.48, 168.48)
   PASS pin_orders_kept            1 s  pin_orders_kept: PASS, 7 tables equal to release 1.1
   PASS spare_check                6 s  spare_check: PASS, icefall_ssm: 10 islands, 120 cells, 200 inputs tied low, 110 outputs open, 10 flops clocked from clk
   PASS spare_tables               6 s  spare_tables: 384 cells in build/spares/ssm_slice.csv, 120 cells in build/spares/icefall_ssm.csv
   PASS release_sums               0 s  release_sums: PASS, 8 files equal
   PASS liberty_moves              2 s  liberty_compare: PASS, 6 views keep every pin of release 1.3; largest moves: clk min period 855.5 -> 814.8 ps (icefall_ssm ss), setup -100.2 ps (icefall_ssm ss, rs
   PASS sizes                      2 s  elaboration_sizes: PASS, 9 cases
   PASS bad_inputs               133 s  bad_inputs: PASS, 19 checks and the verdict check rejected their bad inputs
   PASS gates_closed             819 s  gates-closed: PASS, 12 of 12 cases caught

64 services (release_12_s64)
----------------------------

.. code-block:: text

   PASS layout                   177 s  gds_merge: wrote build/ssm_slice_s64/handoff/ssm_slice_s64.gds (ssm_slice_s64, 134 cells)
   PASS signoff_slice            722 s  SIGNOFF PASS ssm_slice_s64: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS signoff_top             2500 s  SIGNOFF PASS icefall_ssm_s64: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS latency                    0 s  latency PASS word 11 upper 10 (8 slices, 9 runs)
   PASS power_study               12 s  power_study: icefall_ssm_s64 203.10 mW in the window, 12 tables, from build/signoff/icefall_ssm_s64
   PASS flat_func                 14 s  flat func PASS setup_ss +79.9 ps hold_ff +8.4 ps (stage route, slices finish)
   PASS flat_shift                11 s  flat shift PASS setup_ss +255.6 ps hold_ff +8.4 ps (stage route, slices finish)
   PASS scan_shift                12 s  scan: 36 chains, 35471 flops on them, 35471 scan flops in the netlist, longest 1076, 2256 shifts at 10000 ps
   PASS fourstate_rtl, fourstate_gates, floorplan_slice, floorplan_top, measure_slice, measure_top
   PASS clock_slew_slice           8 s  clock_slew slice func ss PASS worst 50.7 at clkbuf_macro_feed_u_buffer_g_bank_2_u_bank_u_macro/A (4775 pins)
   PASS clock_slew_top             9 s  clock_slew top func ss PASS worst 45.5 at clk_strip_gate_7/A (2640 pins)
   PASS bus_plan                   1 s  bus_plan_tables: PASS, 7 buses x 8 slices x 4 checks in 2 modes, equal to doc/bus_plan_slack_s64.rst
   PASS abstracts                  1 s  abstract_check: PASS icefall_ssm_s64, M1,M2,M3,M4,M5,M6,M7,M8,M9 obstructed over the die less the keep-out (439.744, 0.0, 522.288, 137.7)
   PASS pin_orders, pin_orders_kept (7 tables equal to release 1.5, the order of 1.4 along every edge), spare_check, spare_tables
   PASS bad_inputs                59 s  bad_inputs: PASS, 17 checks and the verdict check rejected their bad inputs
   PASS gates_closed             678 s  gates-closed: PASS, 12 of 12 cases caught

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Slice, 128
     - Top, 128
     - Slice, 64
     - Top, 64
   * - Setup and hold
     - +50.3 ps and +7.5 ps
     - +60.9 ps setup, +8.5 ps hold
     - +51.7 ps and +8.9 ps
     - +91.3 ps and +8.2 ps
   * - Power in the window
     - 27.77 mW (9.27 mW without the memory budget)
     - 226.08 mW (top's own logic 3.96 mW)
     - 24.86 mW (8.36 mW without the budget)
     - 203.10 mW (own logic 4.18 mW)
   * - Static IR drop, worse rail
     - 0.206%
     - 0.788%, worse rail
     - 0.364%
     - 0.905%
   * - Cells at synthesis and placed
     - 18,736 and 21,582
     - 5,385 (2,303 flip-flops), 13,043 placed
     - 10,958 and 12,786
     - 5,385 and 14,222
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30 and 19 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20

Reproduction
------------

The layouts of both builds equal those of the working builds from which
the committed tables were written: ``release_sums: PASS, 8 files equal``
against ``signoff/release_1.5.sha256`` in release_12, both bus plan tables
equal in both runs, and the finished DEF and GDS of every 64-service level
equal to the working build's by SHA-256. On commit 1933fe0, whose only
change to the build names the 64-service hand-off folder, a clean clone
rebuilt the 128-service views in 4 minutes 32 seconds with six threads and
ended ``release_sums: PASS, 8 files equal`` (run rebuild_6).

``make memory-gates`` on the slice of release_12, against its sign-off
parasitics at SS:

.. code-block:: text

   gate                                         macro pin                                 gate ps   pin ps  advance  ENA slack  enable slack
   u_buffer.g_bank[0].u_bank.u_gate.u_cell      u_buffer.g_bank[0].u_bank.u_macro/clk       591.3    656.8     29.2      113.9         171.4 (ce_in)
   u_buffer.g_bank[3].u_bank.u_gate.u_cell      u_buffer.g_bank[3].u_bank.u_macro/clk       589.2    650.7     35.3      123.5         176.1 (ce_in)
   u_calendar.g_bank[0].u_bank.u_gate.u_cell    u_calendar.g_bank[0].u_bank.u_macro/clk     596.5    658.9     27.1      353.3          75.6 (ce_in)
   u_engine.u_state.u_read_gate.u_cell          u_engine.u_state.u_macro/rclk               597.8    662.9     23.1      417.8         425.5 (ren_in)

``make sdc-check``, added to ``make signoff`` after these runs (commit
24413cf), was run by hand on the hand-off folders of both runs: each
ended ``sdc_check: PASS, 4 files, 9620 commands, SDC commands and object
queries alone``. Its bad input, the repository's slice constraints, is
refused (``source is not an SDC command``, 33 lines).

Not run: ``make signoff`` of both builds in one run (each build ran in a
clone of its own, side by side), and no extra mutant draws.
