Releases 1.0 and 1.1 rebuilt from their release commit (rebuild_1)
==================================================================

Once the sources carry the 1.1 change, main no longer builds 1.0 or 1.1. An
earlier release is rebuilt from its release commit, on a clone that has no
lock folder beside it, so the sign-off lock check does not apply there (the
lock now holds the 1.2 sources).

Commit 80306e8 (release 1.1) was cloned into a folder of its own with an
empty build folder, and built with four threads a tool::

    make handoff-slice handoff-top pin-orders
    make eco-top eco-run-pin-orders

The run took 12 minutes 20 seconds (13:14 to 13:26 UTC) and ended without an
error. Its views were then compared with the lists committed on main::

    scripts/release_sums.py check --build BUILD --tree eco --list signoff/release_1.1.sha256
    scripts/release_sums.py check --build BUILD --list signoff/release_1.0.sha256

.. list-table::
   :header-rows: 1

   * - Release
     - List
     - Result
   * - 1.1
     - signoff/release_1.1.sha256
     - release_sums: PASS, 8 files equal
   * - 1.0
     - signoff/release_1.0.sha256
     - release_sums: PASS, 8 files equal

The 1.1 pin-order tables of the rebuild (build/eco/pin_orders, the four
order tables and the summary) equal those in signoff/pin_orders_1.1. The
shape tables there were added later from the release_4 build, since the
1.1 scripts write none. The sign-off command was not run on the
rebuild; release_4 signed off these same files.
