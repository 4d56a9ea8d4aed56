Power baseline: the first two make signoff runs, stopped (baseline_1, baseline_2)
=================================================================================

``make signoff`` on a clean clone of commit d1596c0, beside the lock, with
an empty ``build`` and an empty HOME, started at 03:39 UTC. It was stopped
at 04:02, 23 minutes in, on its first failure, while the slice's sign-off
run was still going.

The layout (292 s), both whole-run power steps and every own check on the
final layouts passed, with the figures of run baseline_trial: flat
functional setup +57.9 ps and hold +3.5 ps, shift +224.7 ps and +6.4 ps,
scan shift through 36 chains, whole-run power 49.45 mW in the slice and
399.30 mW at the top (3.69 mW of the top's own logic and eight slices at
49.45 mW). The GDS of both levels equals that of the working build byte for
byte.

The bad-input step failed on one target::

    rtl/slice/ssm_slice.sv:310: error: ssm_slice_cfg has no port underrun_alarm
    assertions-bad: cfg_waiting_held did not stop the bench on an assertion
    bad_inputs: FAIL, not rejected or not run: assertions-bad

The case ``tests/cases/cfg_waiting_held`` holds a copy of
``ssm_slice_cfg.sv`` with one planted change, and the copy was still the
1.2 file, which lacks the alarm input and status word 4. With the 1.3
patches in ``eco/`` the check always ran on the unpatched sources, so the
old copy compiled until the fold. The case is now the folded file with the
same change (commit 37b9583), and ``make assertions-bad`` stops the bench
on its assertion again (``tests/cases/cfg_waiting_held/ssm_slice_cfg.sv:155:
[ProcAssertFail]``). The other three copies of RTL in ``tests/cases`` are of
units that 1.3 did not change. Run baseline_2 is the make signoff of the
fixed commit.

The second make signoff of the baseline (run baseline_2, commit 37b9583,
from 04:03 UTC) was stopped after ten minutes, with its layout and flat
timing passed, once a trial of the power study on the working build
(``make power-study`` on the trial's sign-off folders) refused the slice::

    power_study: FAIL, ssm_slice: FIGURE window_client_frames is 402.0 in
    build/signoff/ssm_slice/activity/run.log and 388.0 in
    build/signoff/ssm_slice/bench/run.test=workload,seed=9.log

The sign-off command's gate runs reseed the bench's random numbers, so the
client frames offered in the window differ between the RTL run and the
netlist run that gave the activity, while the window's edges, cycles and
data words agree. The study now compares only those and reports the
netlist run's figures (commit 06f8f04), and it then passed at both levels
on the trial's folders (49.36 and 399.70 mW). Run baseline_3 is the make
signoff of that commit.
