Releases 1.2 and 1.3 rebuilt from their release commit again (rebuild_3)
========================================================================

Release 1.4 changes the RTL, the flow and the benches' lock, so the 1.3
release commit was rebuilt once more to show that it still builds as
released. Commit 958075b was cloned into a folder of its own with no lock
folder beside it, an empty build folder and an empty HOME, and built with
four threads a tool::

    make handoff-slice handoff-top
    make eco-layout-slice eco-layout-top

The two calls took 6 min 56 s and 3 min 50 s (08:24 to 08:35 UTC on
2026-12-27, with a peak of 1.4 GB, beside
the first clean-clone sign-off of release 1.4) and ended without an error.
The views were then compared with the lists committed on main::

    scripts/release_sums.py check --build build --list signoff/release_1.2.sha256
    scripts/release_sums.py check --build build --tree eco --list MAIN/signoff/release_1.3.sha256

.. list-table::
   :header-rows: 1

   * - Release
     - List
     - Result
   * - 1.2
     - signoff/release_1.2.sha256
     - release_sums: PASS, 8 files equal
   * - 1.3
     - signoff/release_1.3.sha256 (main)
     - release_sums: PASS, 8 files equal

Commit 958075b is unchanged. The sign-off command was not run on the
rebuild, since run release_8 signed off these same files.
