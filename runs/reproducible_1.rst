Release 1.0 rebuilt byte for byte (reproducible_1)
==================================================

The two release builds of 1.0, release_1 (commit 5eff6d8) and release_2
(commit dd20180), were compared file by file, and 1.0 was rebuilt twice
more from scratch on this machine with the scripts of commit d4c7717 and
later.

Before the change, only the GDS of the two release builds differed. Both
levels' files had the same size and record count (5,326,127 records for the
slice, 13,963,820 for the top), and only the time-stamp records differed:
the library header and every cell header (144 cells in the slice GDS, 163
in the top's). Every other view was already equal between the two builds:
LEF, Liberty at SS, TT and FF, SPEF, SDC, the final and the synthesized
netlists and the finished DEF, at both levels.

Both GDS merges now write without time stamps. Merged again from each
release build's final DEF, both builds gave the same GDS at each level.
Against the old GDS of its own build, the new one has the same record
layout, the same shape counts in every cell and layer (279,818 shapes in
the slice, 480,966 in the top), and a KLayout XOR over every layer of zero
polygons.

.. list-table::
   :header-rows: 1

   * - GDS
     - release_1
     - release_2
   * - slice, with time stamps
     - 3f6a8cf3...
     - 2b85f2fc...
   * - top, with time stamps
     - eb4f4400...
     - 3932023b...
   * - slice, without
     - 27aa1c8d...
     - 27aa1c8d...
   * - top, without
     - aef0acd8...
     - aef0acd8...

``signoff/release_1.0.sha256`` holds the hashes of both levels'
synthesized and final netlists, LEF and GDS, written by
scripts/release_sums.py from a full rebuild at this session's scripts; it
equals the list made from release_2's files with the GDS merged again.
``make release-sums-check`` compares a build with it, and ``make signoff``
runs it. The bad case, the list with one hash changed, is refused on that
file alone.
