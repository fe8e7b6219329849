Run 39: release 3.0 from an empty folder at one commit
======================================================

``make signoff`` ran from an empty build folder at ``7b2423e``, with no
change of checkout during the run, from 19:36 to 22:04 (2 h 28 min) beside
run 40. Run 38 had moved its checkout from ``d2ef19a`` to ``40efe9c`` after
its flow stages, so it left open whether the current commit gives the same
layout from nothing. It does. Placement and the clock tree equal run 38's
databases byte for byte, the ECO touched the same 114 nets, and the base
list written by the build equals ``flow/release_3_0_base.txt`` line for
line, which sign-off's rebuilt check confirms.

.. code-block:: text

   [INFO FLW-9706] Delayed 5 early gated branches
   [INFO FLW-9703] Hold repair in the shift mode added 33 hold cells
   [INFO FLW-9701] ECO touched 114 nets
   PASS  rebuilt      1 of 1 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1920 s
   PASS  drc          3 of 3 items passed, 2189 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN bdm-r3 (not signed off): 31 passed; open: mutants; not applicable: frozen, levels
   own-checks: PASS
   check_sdc_views: PASS, 390 paths and the worst slacks within 2% or 1 ps of sign-off in every mode at every corner
   view-checks: PASS

Against run 38, the rebuilt and record checks now apply and pass, so 31
checks pass instead of 29. The mutants check still catches 22 of 30, the
one open item of ``tb/pending``. Every figure equals run 38's.

==========================================  ======================  ======================
Figure                                      Run 38                  Run 39
==========================================  ======================  ======================
Setup, slow, functional                     +0.170 ns               +0.170 ns
Hold, slow / typical / fast                 +0.223 / +0.113 /       +0.223 / +0.113 /
                                            +0.052 ns               +0.052 ns
Power, workload at 150 MHz                  38.11 mW                38.11 mW
Cell area, placed cells                     1,091,013 um2, 68,010   1,091,013 um2, 68,010
Hold cells                                  940 (1.42%)             940 (1.42%)
clk_core insertion, mean latency, skew      2.311, 2.159, 0.518 ns  2.311, 2.159, 0.518 ns
clk_smp, hclk skew                          0.479, 0.063 ns         0.479, 0.063 ns
Static IR drop                              0.105%                  0.105%
Mutants, all and control                    22 and 18               22 and 18
==========================================  ======================  ======================

The worst setup path is still the ``hresetn`` port path into
``u_sync_core_from_hclk.stage[0]`` (+0.170 ns), and the worst path between
registers the tracking CORDIC's add and shift loop (+0.307 ns). At the fast
corner, ``clk_core``'s unscheduled sinks arrive between 0.784 and 1.045 ns
(mean 0.949 ns).

Not covered by this run: ``make proof-survivors``, which came after
``7b2423e`` and passes 8 of 8 at ``0329aef``, and ``--release``, which is
run 41.

.. image:: images/final_run39.png
