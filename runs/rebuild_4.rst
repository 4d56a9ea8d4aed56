Release 1.4 rebuilt from main after the ECO hook (rebuild_4)
============================================================

After the release run (release_10, commit f727b8d), commit 3d6cdf8 moved
the routed slice ECO's repair of the ends under the hold margin into the
tool set's hook, so that the flow itself keeps to plain repair commands.
The commands that run are the same, so the views must not change. Commit
3d6cdf8 was cloned beside the lock with an empty build folder and an empty
HOME and built with eight threads a tool::

    make handoff-slice handoff-top
    make release-sums-check

The build took 6 minutes 53 seconds (11:20 to 11:27 UTC, beside a CI run)
with a peak of 1.7 GB, and its ECO stage again added 2 cells. The check
ended ``release_sums: PASS, 8 files equal``: both levels' synthesized and
hand-off netlists, LEF and GDS equal ``signoff/release_1.4.sha256``. The
sign-off command was not run on the rebuild, since run release_10 signed
off these same files.
