Run 42: release 3.0 at the commit of the survivor proofs
========================================================

``make signoff`` ran again on run 39's build after its checkout moved to
``2a32858``, which adds the survivor proofs to the own checks and makes the
target fail unless sign-off's verdict is PASS. The ECO was redone, since
``flow/signoff.mk`` had changed, and gave the same layout: it touched the
same 114 nets, and the base list equals ``flow/release_3_0_base.txt``. The
flow's own stages were not redone. It ran from 22:21 to 23:46 (1 h 30 min).

.. code-block:: text

   [INFO FLW-9701] ECO touched 114 nets
   PASS  rebuilt      1 of 1 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1964 s
   SIGNOFF OPEN bdm-r3 (not signed off): 31 passed; open: mutants; not applicable: frozen, levels
   signoff-release: the verdict is OPEN, not PASS
   PROOF PASS sample_buffer: every property holds by k-induction
   PROOF PASS survivor 5: mutant equals the original (smtbmc z3, depth 3, 11 s), assuming environment of survivor_5_props.sv
   PROOF PASS survivor 22: mutant equals the original (smtbmc z3, depth 3, 10 s), assuming scan_en low, environment of survivor_22_props.sv
   survivor proofs: all 8 passed
   own-checks: PASS
   check-liberty: PASS slow typ fast
   check_sdc_views: PASS, 390 paths and the worst slacks within 2% or 1 ps of sign-off in every mode at every corner
   view-checks: PASS
   signoff-release: FAIL, see the lines above
   signoff: FAIL, see the lines above

``make signoff`` now ends in FAIL while the verdict is OPEN, as it must,
where runs 38 and 39 printed PASS. Every own check passed, the sample
buffer proof and the eight survivor proofs among them, and every view
check passed. The figures equal run 39's, and release 3.0 is not signed
off while the mutants check stands open.

.. image:: images/final_run39.png
