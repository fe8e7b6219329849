Run 18: release 1.0
===================

``signoff run signoff/bdm.toml --release -j 6 -D
results=build/flow/results/ihp-sg13g2/bdm/base_eco`` ran on the layout of
runs 16 and 17 at commit ``8857e93``, in the checkout of run 16, with the
record that run 16 wrote in ``runs/signoff.csv``. Runs 16 and 17 give the
same layout: their netlists are identical and their DEF files differ only in
the header's date. A release runs every check, allows nothing open, and
compares the figures with the record. It took 26 minutes, most of them in
the RTL comparison.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 859 s
   PASS  drc          3 of 3 items passed, 748 s
   PASS  lvs          10 of 10 items passed, 831 s
   PASS  mutants      2 of 2 items passed, 1096 s
   PASS  rtl          7 of 7 items passed, 1544 s
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 381 of 22904 compare points rest on 20000 random cycles
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

As a release of over 10,000 cells, it ran the kit's main DRC rules and not
the extra ones. The RTL comparison rests 381 of its 22,904 compare points on
20,000 random cycles rather than a proof, and compares the functional mode
alone, as its notes say.

After the release, every file of the checkout outside ``build/`` was
touched, as when a checkout is laid anew, and ``make stamps`` kept every
stage that it stamps:

.. code-block:: text

   flow-eco: inputs unchanged since the last run (stamp build/stamps/base/flow-eco.sha256), kept
   hold-buffers: inputs unchanged since the last run (stamp build/stamps/base/hold-buffers.sha256), kept
   handoff-views: inputs unchanged since the last run (stamp build/stamps/base/handoff-views.sha256), kept

Run 16 had shown the other case: its ``make signoff`` found ``flow/eco.tcl``
changed and ran the ECO again. The flow's own stages, synthesis to the
routed database, are not stamped, and OpenROAD-flow-scripts would redo them
on a checkout laid anew, because the RTL's dates are then newer than its
results.
