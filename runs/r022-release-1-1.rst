Run 22: the release run of release 1.1
======================================

``signoff run signoff/bdm_eco1.toml --release`` ran on run 21's ECO layout,
in run 21's checkout at commit ``9ff413c``, with the record of run 21
(commit ``4510135``) beside it. It took 24 minutes.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 242 s
   PASS  slack        42 of 42 items passed, 210 s
   PASS  drc          3 of 3 items passed, 701 s
   PASS  lvs          10 of 10 items passed, 685 s
   PASS  mutants      2 of 2 items passed, 941 s
           note: all: set aside by rule, without proof, and redrawn: 8.
   PASS  rtl          7 of 7 items passed, 1453 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdm-eco1: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open, and every figure of the record matched run 21's. The
mutants check caught 26 of 30 of the whole draw and 18 of 20 in control
logic, as in run 21's sign-off of release 1.1. Mutant 5 was not set aside,
because its bounded proof was cut off at the processor limit while the
check's own eight jobs ran (R5-5 in the design review).
