Power study tables
==================

Generated files: ``make power-study`` (``scripts/power_study.py`` with the
timing session ``scripts/power_slack.tcl``) writes ``ssm_slice.txt`` and
``icefall_ssm.txt`` from the sign-off folders of both levels
(``build/signoff/ssm_slice`` and ``build/signoff/icefall_ssm``) and the
finished layouts, and the files named after the 64-service levels with
``VARIANT=s64``. Every figure is in the power window, one multiframe of
steady traffic in the workload run.

.. list-table::
   :header-rows: 1

   * - Folder
     - Layout
     - Run
   * - ``doc/power``
     - the power baseline, commit 06f8f04
     - baseline_3
   * - ``doc/power/release_1.4``
     - release 1.4
     - release_10
   * - ``doc/power/s64_pass_1``
     - the 64-service build at its first full pass
     - s64_pass_1
   * - ``doc/power/release_1.5``
     - release 1.5, 128 services
     - release_12
   * - ``doc/power/release_1.5_s64``
     - release 1.5, 64 services
     - release_12_s64

The specification reads them in section Power, which sets out the levers,
in section Release 1.4, which sets the release beside the baseline by
class and by unit, and in section Release 1.5, which sets the two builds
side by side.
