Release 1.3: first make signoff, stopped on the used-spare list (release_7)
===========================================================================

``make signoff`` on a clean clone of commit fbd02d2, beside the lock, with
an empty ``build`` and an empty HOME, from 21:31 UTC. It rebuilt release 1.2
and found its eight views equal to ``signoff/release_1.2.sha256``, built both
ECO stages (82 s and 172 s), and the 1.3 layouts came out equal, file for
file, to those of run metal_1's working build (finished DEFs, GDS, netlists
and LEF of both levels). By 22:06 the sign-off command had passed
``ssm_slice`` (1,429 s) and ``ssm_slice_eco`` (1,463 s), and every own
check of both releases had passed but two:

.. code-block:: text

   FAIL spare_check_eco           16 s  spare_check: PASS, icefall_ssm: ... 6 used as listed in eco/icefall_ssm.spares
     spare_check: FAIL, ssm_slice: 32 islands, 384 cells, 6 faults
   FAIL spare_tables_eco           4 s  no figure line

The slice's used-spare list still named ``spare_i31_nand2_1``, which the
last layout change (commit 5cab27c, address bit 7 from ``net464``) no longer
uses, and left out ``spare_i31_nor2_2`` and ``spare_i31_inv_2``, which took
over the decode:

.. code-block:: text

   spare_i31_nand2_1: listed as used, but still tied low and open
   spare_i31_nor2_2 A: on net eco_addr_high_n, not on the tie-low spare_i31_tielo_1 L
   spare_i31_nor2_2 Y: drives 2 loads on net eco_addr4 (spare_i31_inv_1 A, spare_i32_nand2_1 A)
   spare_i31_inv_2 Y: drives 1 load on net eco_addr_high_n (spare_i31_nor2_2 A)

The run was stopped there, with both tops still signing off, so that a
whole run could be made on the corrected list (commit 24840f0: 13 spares
used in the slice). Run release_8 is that run. Not reached here: the two
top sign-off runs, the mask layers and the bad inputs.
