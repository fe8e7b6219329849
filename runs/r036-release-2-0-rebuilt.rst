Run 36: release 2.0 rebuilt from its own commit
===============================================

``make release-2.0`` at ``2338981`` unpacked commit ``259cbf1`` into
``build/release-2/tree``, an empty build folder, and ran that commit's own
``make signoff``: the flow of flow variant ``r2`` to GDS, the timing ECO,
the base list, the whole sign-off with ``signoff/bdm_r2.toml`` (three modes,
the complete DRC deck), the project's own checks and the hand-off views. It
ran beside the release 3.0 work, from 14:15 to 16:42, 2 h 27 min.

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1913 s
   PASS  drc          3 of 3 items passed, 2053 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdm-r2: 31 passed; not applicable: lock, frozen, levels
   own-checks: PASS
   view-checks: PASS
   signoff: PASS

The base list written by the build equals ``flow/release_2_0_base.txt``
line for line (203,766 lines), so the layout is run 32's base of record, and
every figure of the record check is within 2% of run 32's row:

==============================  ==========  ==========
Figure                          Run 32      Run 36
==============================  ==========  ==========
Setup, slow corner              +0.716 ns   +0.716 ns
Hold, fast corner               +0.050 ns   +0.050 ns
Power, workload                 31.92 mW    31.92 mW
Cell area                       1,013,762   1,013,762 um2
Mutants, all and control        26 and 18   26 and 18 of 30 and 20
==============================  ==========  ==========

The tree under ``build/release-2`` has no lock folder beside it, so the lock
check had nothing to compare and reads not applicable, as in run 25 for release 1.1. The
mutants check passed although the machine carried two other flows.
