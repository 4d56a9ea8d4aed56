Power study tables of the baseline
==================================

Generated files: ``make power-study`` (``scripts/power_study.py`` with the
timing session ``scripts/power_slack.tcl``) wrote ``ssm_slice.txt`` and
``icefall_ssm.txt`` in run baseline_3, the clean-clone ``make signoff`` of
the power baseline, from the sign-off folders of both levels
(``build/signoff/ssm_slice`` and ``build/signoff/icefall_ssm``) and the
finished layouts. Every figure is in the power window, one multiframe of
steady traffic in the workload run. The specification's section Power
reads them and sets out the levers.
