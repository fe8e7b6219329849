Run 40: release 2.0 rebuilt again
=================================

``make release-2.0`` ran at ``7b2423e`` in an empty build folder, beside run
39, from 19:47 to 22:04 (2 h 17 min). It unpacked commit ``259cbf1`` and ran
that commit's own ``make signoff``, so none of release 3.0's changes reach
it. Its result equals run 36's.

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1877 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdm-r2: 31 passed; not applicable: lock, frozen, levels
   own-checks: PASS
   check_sdc_views: PASS, 390 paths and the worst slacks within 2% or 1 ps of sign-off in every mode at every corner
   view-checks: PASS
   signoff: PASS

The rebuilt check holds the layout to ``flow/release_2_0_base.txt``, so it
is run 32's base of record, and the record check holds every main figure
within 2% of run 32's row.
