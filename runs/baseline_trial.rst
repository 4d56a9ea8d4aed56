Power baseline: trial sign-off in the working build (baseline_trial)
====================================================================

The folded sources were laid out in the working build at commit 5249584
with eight threads a tool (``make handoff-slice handoff-top
picture-top-routed``, 6 minutes), and the sign-off command was run on the
result in parts while the benches were still taking their new cases. The
parts that judge the benches ran after both benches were final. The same
layout was built again at two threads once ``tools/tools.mk`` had changed
(commit 618de39), and the finished slice netlist and every figure of both
levels came out equal, so the layout does not depend on the thread count.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - Slice, physical (``--only`` size to exceptions)
     - 18 checks, DRC and LVS included
     - all passed; setup +54.4 ps, hold +8.3 ps
   * - Top, physical, ``--record``
     - 18 checks, DRC and LVS included
     - all passed; setup +54.3 ps, hold +7.6 ps
   * - Slice whole, ``--record`` (commit 522afd0)
     - every check
     - ``SIGNOFF PASS ssm_slice: 28 passed``
   * - Top bench, power and IR, ``--record`` (commit 522afd0 and the final
       top bench)
     - bench, power, ir
     - all passed; 399.70 mW in the window, each slice at 49.36 mW
   * - Slice whole run (``signoff/ssm_slice_whole_run.toml``)
     - power
     - 49.45 mW over 5,391 ns
   * - Top whole run (``signoff/icefall_ssm_whole_run.toml``)
     - power
     - 3.59 mW of the top's own logic over 59,138 ns

The first trial of the window power at the top read 4.58 mW: it took the
slice's figure from a report of a ``--only power,ir`` run, and the sign-off
command counts a hardened block at its own figure only from a whole
sign-off report (note ``the power of ssm_slice is only what Liberty and
power.macro_mw state``). After the whole slice run, the top counted each
slice at 49.36 mW. For the same reason ``make signoff`` adds the slices to
the top's whole-run figure itself. An attempt to set the window from
``[vars]`` on the command line (``-D``) was refused by the power check,
which reads ``from_ns`` as written, so each level got a second sign-off
file for the whole run.

The records of both levels in ``runs/signoff.csv`` were written by these
runs (commit d1596c0). Every own check of ``make signoff`` also passed on
this layout, run one by one at two threads: flat timing (functional setup
+57.9 ps and hold +3.5 ps, shift +224.7 ps and +6.4 ps), scan shift through
36 chains, four-state on the RTL and both netlists, both floorplan checks,
the measured targets, clock slew, pin orders, bus tables, pin orders kept,
the spare check with every spare free and the Liberty views against 1.3
(every pin kept).
