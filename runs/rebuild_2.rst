Releases 1.2 and 1.3 rebuilt from their release commit (rebuild_2)
==================================================================

Once the 1.3 patches are folded into the sources, main no longer builds
1.2 on its own or 1.3 as a metal-only change on it. Both are rebuilt from
the 1.3 release commit, on a clone with no lock folder beside it, so the
sign-off lock check does not apply there (the lock now holds the folded
sources).

Commit 958075b was cloned into a folder of its own with an empty
build folder and an empty HOME, and built with eight threads a tool::

    make handoff-slice handoff-top
    make eco-layout-slice eco-layout-top

The run took 9 minutes 39 seconds (00:53 to 01:03 UTC on 2026-12-27), with
a peak of 1.5 GB, and ended without an error. Its views were then compared
with the lists committed on main. The 1.3 list was committed after the
release commit (in 325a622), so it was taken from main::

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

Each list covers both levels' synthesized and hand-off netlists, LEF and
GDS. The sign-off command was not run on the rebuild, since run release_8
signed off these same files. A metal-only fix to the 1.3 silicon starts
from a branch at commit 958075b, whose ``make signoff`` still runs the
1.2 hash check and the ECO lane.
