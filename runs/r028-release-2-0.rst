Run 28: release run of release 2.0
==================================

``signoff run signoff/bdm_r2.toml --release`` ran on run 27's layout, in
run 27's ``build/``, after run 27 had written the configuration's rows of
``runs/signoff.csv``, with 8 jobs beside run 27's own checks and views. A
release allows nothing open and checks the record.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 120 s
   PASS  drc          3 of 3 items passed, 947 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1236 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 53 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdm-r2: 31 passed; not applicable: frozen, rebuilt, levels

Every figure lay within 2% of run 27's rows, and nothing was open. The
mutants check caught 26 of 30 of the whole draw and 18 of 20 in control
logic, by the locked bench alone, since an extra bench does not count at a
release. The power goal gave 32.27 mW against 57.5 mW.
