Release run of make signoff (release_1)
=======================================

``SIGNOFF_TOP_FLAGS=--record make signoff`` on a clean clone of commit
5eff6d8, with ``build`` empty. It rebuilt both levels from the RTL to GDS
and views in 5 minutes, ran the sign-off command whole on the slice
(17 minutes) and then on the top (59 minutes, drc 3,524 s and mutants
2,258 s of it), and ran the project's own checks beside them. It ended
PASS on all 53 lines in 80 minutes. The top's run wrote the top's rows of
``runs/signoff.csv`` (the only file of the clone that the run changed,
hence "with changes" in its last lines); the slice's rows, written by
signoff_slice_4, were compared and held.

.. code-block:: text

   PASS layout             302 s  gds_merge: wrote build/ssm_slice/handoff/ssm_slice.gds (ssm_slice, 146 cells)
   PASS signoff_slice     1020 s  SIGNOFF PASS ssm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff_top       3531 s  SIGNOFF PASS icefall_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS latency              0 s  latency PASS word 11 upper 10 (8 slices, 9 runs)
   PASS flat_func           25 s  flat func PASS setup_ss +11.5 ps hold_ff +8.1 ps (stage route, slices finish)
   PASS flat_shift          33 s  flat shift PASS setup_ss +186.2 ps hold_ff +8.1 ps (stage route, slices finish)
   PASS scan_shift          27 s  scan: 36 chains, 60935 flops on them, 60935 scan flops in the netlist, longest 1833, 2256 shifts at 10000 ps
   PASS fourstate_rtl        1 s  FOURSTATE PASS
   PASS fourstate_gates     14 s  FOURSTATE PASS
   PASS floorplan_slice     22 s  check_floorplan: ssm_slice, 0 rules failed
   PASS floorplan_top       51 s  check_floorplan: icefall_ssm, 0 rules failed
   PASS measure_slice      145 s  measure_targets: ssm_slice finish, 0 targets failed
   PASS measure_top        117 s  measure_targets: icefall_ssm finish, 0 targets failed
   PASS clock_slew_slice    14 s  clock_slew slice shift ff PASS worst 35.6 at clkbuf_leaf_1_clk/A (8280 pins)
   PASS clock_slew_top      13 s  clock_slew top shift ff PASS worst 25.7 at clk_strip_1/A (2582 pins)
   PASS pin_orders           2 s  pin_order: PASS, files in build/handoff/pin_orders
   PASS bus_plan             0 s  bus_plan_tables: PASS, 7 buses x 8 slices x 4 checks in 2 modes
   PASS bad_inputs          31 s  bad_inputs: PASS, 11 checks rejected their bad inputs
   signoff: wall time 80 min, at commit 5eff6d8 with changes
   signoff: PASS, 53 checks

The summary's line for the layout quotes the slice's GDS line, the last
line that its pattern matched; the top's GDS was written in the same step
(``gds_merge_top: wrote build/icefall_ssm/handoff/icefall_ssm.gds``).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ssm_slice
     - icefall_ssm
   * - Setup slack (slow corner, extracted)
     - +52.2 ps
     - +20.2 ps (cfg_in_valid to the decoder's header)
   * - Hold slack (fast corner)
     - +7.9 ps
     - +8.6 ps
   * - Static drop, VDD and VSS
     - 0.396% and 0.374% (limit 0.5%)
     - 1.250% and 1.386% (limit 2.5%)
   * - Clock slew at register pins, TT
     - 27.4 ps
     - 25.7 ps
   * - Port registers about their mean, SS
     - 12.7 ps
     - 8.7 ps
   * - Power at TT on the workload
     - 48.9 mW
     - 394.4 mW
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - Lines and branches covered
     - 236 of 236, 109 of 109
     - 483 of 483, 239 of 239
   * - drc
     - 0 judged markers in 36 of 169 windows
     - 0 judged markers in 370 of 1,848 windows

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3524 s
         note: the deck ran on 370 of the die's 1848 windows; --seed draws others
         note: 372315 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       build/signoff/ssm_slice/report.json says PASS
   PASS  goals        81.92 (at least 81.9); 11 (at most 13); 0 (at most 0)
   PASS  mutants      note: survivor 97 (control): rtl/top/ssm_cfg_decoder.sv:121:
                      'opcode != OP_SWAP' stuck at 1, in the logic of u_cfg_decoder.to_slice

What was not checked
--------------------

- drc runs on a sample of windows: 370 of the top's 1,848 and 36 of the
  slice's 169, drawn by the sign-off command.
- The memories have no layout in the kit, so drc and lvs judge them by
  their LEF pins, and their timing, power and drop rest on typical views
  and stated figures.
- Survivor 97 is a term that keeps swaps off the request chain, which no
  port can observe; the interface says why it is there.
- ``make handoff`` was run on the same clone after the run: 33 files and
  their checksums in ``build/handoff``, every checksum verified.
