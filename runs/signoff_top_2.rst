Second whole sign-off run of the top (signoff_top_2)
====================================================

``signoff run signoff/icefall_ssm.toml -j 5`` on the top rebuilt at commit
4619369 on the slice of signoff_slice_4, while that slice run was still
going. It took 83 minutes, drc (4,946 s on 370 of 1,848 windows) and
mutants (3,406 s) the longest. 22 checks passed, among them slack
(+32.6 ps setup, +7.9 ps hold), clocks, sdc, equiv, crossings, lvs,
routing, coverage and bench (81.92 Gb/s, latency 11 cycles to the whole
word and 10 to the upper half, spread 0).

.. code-block:: text

   FAIL  drc          fail pending/*: nothing fails under the pending row icefall_ssm:drc: remove the row
                      note: 372387 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  electrical   fail port_buffers: 5 ports meet logic with no buffer or pad between:
                      scan_out[28], scan_out[31], scan_out[32], scan_out[35], scan_out[8]
   ERROR power        error run: macro.report: there is no file build/signoff/ssm_slice/report.json
   OPEN  gatesim      0 of 12 items passed
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught

What each line meant and what followed:

- drc: no V1.S.3 marker is left, and nothing is judged. The 181 markers
  of signoff_top_1 lay inside the slices (the first at 145.26, 74.83, in
  u_slice5) and came from the slice GDS of before its M2 rails; the top
  grid had M2 rails already, so the cause given in that run's record was
  wrong. The pending row was removed (5eff6d8).
- electrical: five slice scan outputs near the south and north edges met
  their ports with no buffer. The clock-tree stage now puts a port buffer
  beside every output that a slice pin drives straight, as it did for
  inputs (commit fc3b718, 387 port buffers for 362).
- power and ir: the slice's report was being rewritten by signoff_slice_4.
  ``--only power,ir`` on the same layout once that run had ended
  (run top_ir_2) passed: 1.2501% on VDD (8.75 mV at u_slice2) and 1.3856%
  on VSS (9.7 mV at u_slice1) against 2.5%, 394.47 mW.
- gatesim: the run failed at the model's check of ``cfg_out`` one edge
  before the interface defines it. With the model fixed (2b59cc9), all
  gate runs passed from three random starts and from all ones, the slice
  assertions armed, none firing.
- mutants: the bench of this run predates the counter, threshold and
  calendar-sweep runs; with them the top catches 30 of 30 and 19 of 20
  (commit e35061c).
- levels and record could not pass in this run: the slice's report was not
  written yet, and the top had no rows in ``runs/signoff.csv``.
