First full pass of the 64-service build (s64_pass_1)
===================================================

The 64-service build (``VARIANT=s64``: ``ssm_slice_s64`` and
``icefall_ssm_s64``) was taken from its first synthesis to GDS and signed
off in the working build, with eight threads for layout and six jobs for
the sign-off command, on commits faafff1 to 3690850 of main. The layouts
were then rebuilt on a clean clone of commit 7b656ee with four threads
(6 minutes 5 seconds), and every own check of 1.4 ran there. The views of
the clean clone equal those of the working build in all eight files, so
the sign-off runs below hold for the committed sources.

Synthesis and trial
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Slice synthesis
     - 11,022 cells and 7 macros, 4,146 flip-flops, 90 clock gates, 2.7%
       SLVT, 1,907.4 µm² of cells (planned about 10,700)
   * - Top synthesis
     - 5,385 cells, 2,303 flip-flops, 14 clock gates, as at 128 services
   * - Trial on 100.224 x 99.9 µm, through the tree and hold repair
     - 13,331 cells, 2,460.3 µm² and 61.6 µm² of taps, 50.65%; setup
       +24.3 ps at SS, hold +16.6 and +8.2 ps at SS and FF
   * - Outline that the trial implies at 52%
     - core 9,428.5 µm², slice 98.928 x 98.82 µm
   * - 128-service synthesis with the same sources
     - both netlists equal ``signoff/release_1.4.sha256``

Floorplan trials
----------------

Each line changed one thing after reading the last result.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Trial
     - What it showed
     - Change
   * - Banks abutting in their columns, rows 0.54 µm from macros
     - The floorplan warned that the top rail under the state memory had
       lost every via to the straps (the memory ends higher than the
       banks and calendars, and the rail met its obstruction)
     - Rows stop 0.81 µm short of a macro
   * - Rows at 0.81 µm
     - Routed with four violations, shorts and spacing between bank pin
       wires and the supply bars at the common edge of the stacked banks
       (y 76.37 to 76.44 µm)
     - 1.08 µm between the banks of a column
   * - Banks 1.08 µm apart
     - No router violation, 51.72% finished; side pins 1.08 to 49.37 µm
       under a macro floor of 52.854 µm
     - Kept

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Result
   * - Slice, placed
     - 11,918 cells, 50.23%, setup +42.7 ps at SS with scan flops, gates,
       derates and uncertainty
   * - Slice, finished
     - 13,164 cells, 51.72%, no router violation; flow timing +30.7 ps
       setup at SS, +0.9 ps hold at FF on a feedthrough (+3.0 at SS)
   * - Top, placed
     - die 522.288 x 217.62 µm, keep-out 10.0%; 6,759 cells, setup
       +121.4 ps at SS; top region 12.4% full, west strip 18.8%
   * - Top, finished
     - 13,444 cells; functional +83.1 / +8.8 ps, shift +301.8 / +8.8 ps;
       clock slew 50.5 ps at SS

Sign-off
--------

::

    SIGNOFF PASS ssm_slice_s64: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS icefall_ssm_s64: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both whole runs wrote their records (``--record``) into
``runs/signoff.csv``. Slice: setup +54.8 ps, hold +8.6 ps, IR 0.364%,
25.04 mW in the window, mutants 30 of 30 and 18 of 20. Top: setup
+86.1 ps, hold +8.6 ps, IR 0.912%, 204.24 mW in the window (the slices
200.31 mW), latency 11 cycles with spread 0, 81.92 Gb/s, mutants 30 of 30
and 18 of 20 (survivors: the known ``to_slice`` term and bit 10 of
``range_drops`` in slice 5, a long counter). The top bench then sent half
of the odd slices' flood in the counters run to service 127, so that
``range_drops`` saturates (commit 6fbdd25), and the function checks of the
top, run again with ``--only lock,design,bench,coverage,mutants,gatesim,
power,levels,goals --record``, passed with 19 of 20, only ``to_slice``
left. The slice's two survivors are the calendar gate terms of design
review row 1.4-U2. A first slice run had read
0 of 30 mutants caught: the module header then was a macro that the
command's renaming of the unmutated design could not find, so every
mutant run simulated the unmutated slice. The headers now name both
modules literally (commit d3104e2), and the rerun caught 30 of 30.

Own checks
----------

On the clean clone, with ``VARIANT=s64``:

::

    flat func PASS setup_ss +71.4 ps hold_ff +8.5 ps (stage route, slices finish)
    flat shift PASS setup_ss +290.2 ps hold_ff +8.5 ps (stage route, slices finish)
    scan: 36 chains, 35471 flops on them, 35471 scan flops in the netlist, longest 1071, 2256 shifts at 10000 ps
    FOURSTATE PASS (RTL, synthesized and finished netlists, both levels)
    check_floorplan: ssm_slice_s64, 0 rules failed
    check_floorplan: icefall_ssm_s64, 0 rules failed
    measure_targets: ssm_slice_s64 finish, 0 targets failed
    measure_targets: icefall_ssm_s64 finish, 0 targets failed
    clock_slew slice shift ss PASS worst 50.5 at clkbuf_macro_feed_u_buffer_g_bank_0_u_bank_u_macro/A (4877 pins)
    clock_slew top shift ss PASS worst 50.5 at clk_strip_gate_7/A (2646 pins)
    latency PASS word 11 upper 10 (8 slices, 9 runs)
    pin_order: PASS
    pin_edge_order: PASS, 3 tables keep the order of release 1.4 along every edge
    bus_plan_tables: PASS, 7 buses x 8 slices x 4 checks in 2 modes
    spare_check: PASS, ssm_slice_s64: 20 islands, 240 cells
    spare_check: PASS, icefall_ssm_s64: 8 islands, 96 cells
    memory_gates: 8 gated macro clock pins
    power_study: ssm_slice_s64 25.04 mW in the window, 12 tables
    power_study: icefall_ssm_s64 204.24 mW in the window, 12 tables

The latency table, memory gates and power study read the sign-off folders
of the working build, copied into the clone. The four-state run of the
netlists first failed to build, because its bench named the slice by a
macro that only the RTL defines; the bench now follows the build's
define. The slice's port registers stand within 28.7 ps of their mean at
SS, against the 30 ps limit, which is the tightest margin of the pass.

The 128-service build
---------------------

With the same sources the 128-service build is that of release 1.4. A
clean clone of commit 5163cff, laid out with six threads in 6 minutes 30
seconds, ended ``release_sums: PASS, 8 files equal`` against
``signoff/release_1.4.sha256`` (run rebuild_5). Both levels were signed
off whole again in the working build with the benches of both sizes:

::

    SIGNOFF PASS ssm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS icefall_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures are those of release_10: slice +50.1 / +7.9 ps and 27.86 mW,
top +58.3 / +8.6 ps and 226.94 mW in the same window. The top's run wrote
its records, since its bench now runs longer (``bench_cycles`` 63,406).
``make gates-closed`` caught 12 of 12 cases at each size.

Not run in this pass: ``make signoff VARIANT=s64`` as one run, and the
extra mutant draws with other seeds at both levels.
