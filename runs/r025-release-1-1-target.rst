Run 25: release 1.1 rebuilt by its own make target
===================================================

Release 2.0 changes ``rtl/``, the flow's settings and the sign-off
configuration, so releases 1.0 and 1.1 now build from the files of their
build commit ``9ff413c``, unpacked under ``build/release-1`` (R6-3).
``make release-1.1`` at commit ``620d360`` ran from an empty ``build/``
beside release 2.0's runs 24 and 26, on a machine loaded with them, in
2 h 31 min. The commit's own ``make signoff`` rebuilt release 1.0 with its
timing ECO, carried release 1.1's patch in as the functional ECO, and
signed off both.

.. code-block:: text

   SIGNOFF PASS bdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff-release: PASS
           error run: runs/signoff.csv has no row for bdm-eco1: run once with --record, and commit it
   SIGNOFF FAIL bdm-eco1 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
   own-checks: PASS
   bench-misses: PASS the runs that match run/test=window* fail, and only those
   view-checks: PASS
   signoff-eco1: FAIL, see the lines above

Release 1.1's rows of ``runs/signoff.csv`` came in a commit after the build
commit, with the record of run 21, so the unpacked tree had none. The
target now copies the checkout's table into the tree (commit ``bdffd9c``),
and ``make release-1.1`` ran again on the same ``build/``. The flow, the
ECOs, the own checks and the views were kept by their stamps, and both
sign-off runs were redone:

.. code-block:: text

   SIGNOFF PASS bdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bdm-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff-release: PASS
   signoff-eco1: PASS
   signoff: PASS

The lock check is not applicable in the unpacked tree, which has no lock
beside it. The working tree's lock check covers the same limits file.

Against run 21
--------------

Release 1.0's netlist and release 1.1's netlist and database are identical
to run 21's (compared byte for byte). Of sign-off's 94 figures of release
1.0 and 99 of release 1.1, only ``rtl_simulation_s`` differs, as a time
must. Both runs caught 27 of 30 mutants of release 1.0's draw and 26 of 30
of release 1.1's. Release 1.1 gives 63.886 mW, setup +0.592 ns and hold
+0.050 ns, as in run 21.
