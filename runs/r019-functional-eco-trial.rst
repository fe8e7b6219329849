Run 19: the functional ECO of release 1.1 on run 17's database
==============================================================

Review item R5-1 found that a ``RESULT`` read on the first or second
``hclk`` edge after ``rst_core_n`` fell was answered OKAY with zeros. The
fix keeps the queue words through a reset. This run applied it as a patch
to a copy of the sources, synthesized the copy with the release's settings,
carried the changed connections into run 17's routed database and signed
the result off with ``signoff/bdm_eco1.toml``. The scripts are those of
commit ``c981f1b``, run stage by stage by hand on run 17's build.

The probe on the release RTL
----------------------------

The patched bench, run on release 1.0's RTL, fails in its two
``+test=window`` runs and passes in the other ten
(``make eco1-probe-release``):

.. code-block:: text

   bench-misses: run/test=window,reset=both,case=unequal_snr,seed=11: fail (must fail)
   bench-misses:   BENCH FAIL window 0: RESULT6 read on hclk edge 1 after rst_core_n fell 6.75 ns after an hclk edge, 1 queued and 0 popped in the window: OKAY with 0x00000000, expected 0x001d5fd4 (word 6 of record 0 as queued)
   bench-misses: run/test=window,reset=both,case=unequal_snr,seed=12: fail (must fail)
   bench-misses:   BENCH FAIL window 0: RESULT2 read on hclk edge 2 after rst_core_n fell 0.68 ns after an hclk edge, 4 queued and 0 popped in the window: OKAY with 0x00000000, expected 0x00473e06 (word 2 of record 0 as queued)
   bench-misses: PASS the runs that match run/test=window* fail, and only those

Every failing read was answered OKAY with zeros. A fall of ``rst_core_n``
failed on edges 1 and 2 at every phase, and a fall of ``rst_smp_n`` on
edge 2 when it came up to about 10 ns after an ``hclk`` edge. On the
patched RTL every bench run passes.

The ECO
-------

``scripts/eco_changes.py`` found that the two synthesized netlists differ
only in the reset pins of the 1,092 queue-word registers (776 in the result
queue, 268 in the event queue and 48 in the descriptor queue), which the
patched netlist ties high. The ECO took 7 minutes, and the final report and
GDS another 8.

.. image:: images/eco_ties_run19.png

The red circles mark the 276 tie cells, next to the queue words in the
lower middle of the core.

.. code-block:: text

   [INFO FLW-9713] Tied 1092 pins to logic 1 and 0 to logic 0 through 276 tie cells
   [INFO FLW-9703] Hold repair in the shift mode added 2 hold cells
   [INFO FLW-9703] Hold repair in the functional mode added 0 hold cells
   [INFO FLW-9701] ECO touched 494 nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The shift-mode repair added two hold cells on scan paths into result-queue
words that were 3 ps inside the ECO's 0.05 ns margin in release 1.0.

Sign-off
--------

Every check passed except two. ``frozen`` failed because its ``except``
entry for fill cells matched nothing, since sign-off does not count fill,
and the entry was removed. ``record`` failed because ``runs/signoff.csv``
had no row for ``bdm-eco1`` yet. DRC and LVS ran on their own once the GDS
was written, and passed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        42 of 42 items passed
   FAIL  frozen       6 of 7 items passed
           fail listed: 1 frozen.except names that match no change: FILLER_*
   ERROR record       0 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed

Every own check passed on the ECO layout, with the four-state check on the
patched RTL and the scan shift on the ECO's netlist. The hold-cell count
gives the functional ECO its own row (2 cells, 558 in all).

Against run 17
--------------

==============================  ===================  ===================
Figure                          Run 17 (1.0)         Run 19 (1.1 trial)
==============================  ===================  ===================
Cells added, removed, moved     \-                   278, 0, 0
Cells resized                   \-                   0
Nets rerouted                   \-                   610
Placed cells                    62,493               62,771
Hold cells                      556                  558
Setup, slow, functional         +0.592 ns            +0.592 ns
Hold, slow / typ / fast, func   +0.051 / +0.060 /    +0.050 / +0.060 /
                                +0.047 ns            +0.051 ns
Hold, fast, shift               +0.047 ns            +0.053 ns
Timed endpoints                 40,968               38,784
Power, workload                 63.89 mW             63.89 mW
Wire length                     2,801,357 um         2,802,886 um
==============================  ===================  ===================

The 2,184 fewer timed endpoints are the recovery and removal checks of the
1,092 registers that lost their reset. Sign-off counts 610 rerouted nets
where the ECO destroyed the wires of 494, since the router also moved
neighbouring wires.
