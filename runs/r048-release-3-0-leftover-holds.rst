Run 48: the staged ECO with delay cells at leftover hold endpoints
==================================================================

Run 47 met the clock targets but missed hold by 2 ps at
``u_capture_b.count[6]/SCD``, an endpoint that both hold repairs left at
+0.007 ns (RSZ-0064). ``09841de`` adds a step after each hold repair that
puts delay cells ahead of any endpoint still under the 0.05 ns margin.
``make flow-eco`` ran the four stages again on run 45's routed database,
in run 47's build folder, from 02:04 to 03:24. The base list of the result
is ``0d6d601``, and ``make signoff SIGNOFF_RECORD=--record`` at that commit
ran from 03:25. The own checks and the views ran beside it once sign-off's
timing was done.

ECO
---

Stages 1 and 2 took the same decisions as in run 47: two clock drivers
strengthened, the clock gate ``u_buffer_a.g_write[1].u_write_clock_gate``
buffered (0.772 ns of slew at its output), one capture net split, the
latest ``clk_smp`` register at 2.713 ns, and six gated branches delayed.

.. code-block:: text

   stage 3  [INFO FLW-9717] u_capture_b.count[6]$_DFFE_PN0P_/SCD: 0.007 ns of hold slack after the repair, 1 delay cells added
            [INFO FLW-9718] Delay cells at 1 endpoints left under the hold margin
            [INFO FLW-9703] Hold repair in the shift mode added 29 hold cells
            [INFO FLW-9701] ECO touched 58 nets
   stage 4  [INFO FLW-9715] Setup repair in the functional mode added or resized 0 cells
            [INFO FLW-9718] Delay cells at 0 endpoints left under the hold margin
            [INFO FLW-9703] Hold repair in the functional mode added 13 hold cells
            [INFO FLW-9714] No antenna violation left after 1 rounds of repair

The extraction of the routed database took 6 minutes, the stages 16, 16,
17 and 18 minutes, those of stages 1 to 3 with the extraction that follows
each, and the final report and GDS 8 minutes.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  bench        17 of 17 items passed, 377 s
   PASS  antenna      1 of 1 items passed, 456 s
   PASS  electrical   28 of 28 items passed, 1434 s
   PASS  slack        63 of 63 items passed, 1437 s
   PASS  lvs          10 of 10 items passed, 1483 s
   PASS  routing      6 of 6 items passed, 2997 s
   PASS  power        5 of 5 items passed, 3148 s
   PASS  gatesim      24 of 24 items passed, 3504 s
   PASS  ir           2 of 2 items passed, 4104 s
   PASS  rtl          7 of 7 items passed, 4394 s
   OPEN  mutants      1 of 2 items passed, 4597 s
   PASS  drc          3 of 3 items passed, 4719 s
   PASS  faults       4 of 4 items passed, 126 s
   SIGNOFF OPEN bdm-r3 (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, record

Every other check passed as well (design, size, structure, crossings,
placement, equivalence, grid, parasitics, corners, constraints, clocks,
exceptions, SDC, macros, coverage, goals). The one open item is the
mutants check, 23 of 30 against 26 and 17 of 20 in the control set, with
the survivors 2, 5, 7, 19, 21, 22 and 23 and its 'tool:' row, as in run 45.
``make proof-survivors`` proves the seven equal to the RTL.

============================  ===========  ===========  ===========
Worst slack (ns)              slow         typical      fast
============================  ===========  ===========  ===========
Setup, functional             +0.152       +1.158       +1.652
Hold, functional              +0.071       +0.058       +0.050
Hold, scan shift              +0.240       +0.131       +0.050
Hold, scan capture            +0.240       +0.131       +0.049
============================  ===========  ===========  ===========

The worst setup path runs from ``rst_smp_n`` to
``u_sync_core_from_smp.stage[0]/D`` under its 6.667 ns bound; the next is
``hresetn`` to ``u_sync_core_from_hclk.stage[0]/D`` (+0.281 ns), and the
worst register path ends at ``u_aligner.issue_index[2]`` (+0.354 ns). The
worst functional hold at slow is at ``u_buffer_a.u_sram_p1_odd``'s
``A_DIN[0]``, whose write registers the gate buffer brought 0.16 ns
earlier, and at fast at ``u_capture_b.sample_data_q[14]/SCD``. The worst
hold in scan capture is at ``u_sequencer.lag_low[6]/D``, as in run 45.

.. code-block:: text

   clock_targets: ok   slow clk_core skew 0.444 ns over 5970 unscheduled sinks, limit 0.6 ns
   clock_targets: ok   slow clk_smp skew 0.471 ns over 1077 unscheduled sinks, limit 0.6 ns
   clock_targets: ok   slow hclk skew 0.083 ns over 132 unscheduled sinks, limit 0.6 ns
   clock_targets: PASS, insertion delay, mean latency, skew and clock slew within their limits
   skew_schedule: ok   slow sram_read    offset -0.370 ns, planned -0.30 ns, off by 0.070 ns
   skew_schedule: ok   slow read_capture offset -0.026 ns, planned +0.00 ns, off by 0.026 ns
   skew_schedule: ok   slow sram_write   offset -0.719 ns, planned -0.60 ns, off by 0.119 ns
   skew_schedule: PASS, every group within 150 ps of its planned offset at the slow and fast corners
   hold_buffers: PASS, 646 hold buffers take 0.96% of the standard-cell area, budget 8.0%

==========================================  ======================  ======================
Figure                                      Run 45                  Run 48
==========================================  ======================  ======================
Setup, slow, functional                     +0.034 ns               +0.152 ns
Hold, fast, functional / scan capture       +0.055 / +0.049 ns      +0.050 / +0.049 ns
``clk_smp`` skew, slow                      0.868 ns                0.471 ns
``sram_write`` off its planned offset       0.271 ns                0.119 ns
Mean ``clk_smp`` latency, slow              2.65 ns                 2.495 ns
Power, workload at 150 MHz                  37.85 mW                37.83 mW
Cell area                                   1,097,988 um2           1,098,213 um2
Static IR drop, VDD / VSS                   0.11% / 0.09%           0.11% / 0.09%
Hold cells                                  625 (0.93%)             646 (0.96%)
==========================================  ======================  ======================

The own checks passed: the clock targets and skew schedule above, the hold
buffers, TopMetal2 (no shape), four-state, the flow check with the
floorplan utilization that ``tb/pending`` lists, scan shift, the pin
outline against release 1.1 (553 lines), the sample buffer proof and the
seven survivor proofs. The hand-off views passed their checks.
``make signoff`` failed on the verdict alone.

The picture is the routed layout of this run, drawn by
``runs/images/picture.tcl``; red circles mark the ECO's clock cells, the
gate buffer at (414, 238) um and the thirteen branch delay stages.

.. image:: images/final_run48.png
