Run 46: a buffer at the slow clock gate, by ECO
===============================================

Run 45 missed the own checks ``clock-targets`` (``clk_smp`` skew 0.868 ns
against 0.6 ns at slow) and ``skew-schedule`` (``sram_write`` 0.271 ns off
its plan), because ``u_buffer_a.g_write[1].u_write_clock_gate`` drives the
310 um net to the root of its gated tree with 0.766 ns of slew. ``731d8c1``
added a step to the ECO that puts ``sg13g2_buf_8`` beside each clock gate
whose output slew is over 0.20 ns at slow, before the branch delays. The
ECO ran on run 45's routed database from 22:04 to 22:54 in a build folder
of its own, and ``make signoff SIGNOFF_RECORD=--record`` at ``71d8e3b``,
with that ECO's base list, started at 22:55.

.. code-block:: text

   [INFO FLW-9707] u_buffer_a.g_write[1].u_write_clock_gate.u_cell: 0.772 ns of slew at its output, buffered
   [INFO FLW-9708] Buffered 1 clock gates over 0.20 ns of slew at slow
   [INFO FLW-9706] Delayed 12 early gated branches
   [INFO FLW-9703] Hold repair in the shift mode added 20 hold cells
   [INFO FLW-9703] Hold repair in the functional mode added 1 hold cells
   FAIL  slack        60 of 63 items passed, 640 s
           fail hold/func/slow_1p08V_125C: -0.081426 ns (at least 0), u_buffer_a.g_write[1].write_data_q[26]$_DFFE_PN0P_/Q to u_buffer_a.u_sram_p1_odd.u_macro/A_DIN[26]; 8 of 15166 endpoints miss, by 0.3281 ns in all
           fail hold/func/typ_1p20V_25C: -0.033983 ns (at least 0), ...; 4 of 15166 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.007545 ns (at least 0), ...; 3 of 15166 endpoints miss
   clock_targets: MISS slow clk_smp skew 0.704 ns over 1077 unscheduled sinks, limit 0.6 ns
   skew_schedule: MISS slow sram_write   offset -0.864 ns, planned -0.60 ns, off by 0.264 ns

========================================  ==============  ==============
Figure at slow, functional mode           Run 45          Run 46
========================================  ==============  ==============
Latest ``clk_smp`` register               3.077 ns        2.916 ns
Mean ``clk_smp`` latency, every sink      2.642 ns        2.634 ns
``clk_smp`` skew, unscheduled sinks       0.868 ns        0.704 ns
``sram_write`` offset against the plan    0.271 ns        0.264 ns
Worst hold                                +0.240 ns       -0.081 ns
Worst setup                               +0.034 ns       +0.039 ns
========================================  ==============  ==============

The ECO reads sign-off's extracted wires, and the net that the new buffer
drives keeps the wires extracted for the gate. On them the branch came out
0.07 ns later instead of earlier (3.148 ns against 3.080 ns in a trial of
the step on run 45's database), so the branch delays chased it again, as
in run 45, and the functional hold repair saw no miss behind it. Extracted
again by sign-off, the branch arrives 0.16 ns earlier, which brings its
write registers that much closer to the macro's clock and fails hold on
eight ``A_DIN`` pins of ``u_buffer_a.u_sram_p1_odd``.

The sign-off run was stopped once slack had failed, after 20 minutes, and
its remaining checks did not run. The own checks ran on its extraction.
``8db3be6`` takes the step back and restores run 45's base list, so that
``make signoff`` rebuilds run 45, the better layout. A mend needs the
buffered net timed on estimated wires, or a second extraction, before the
branch delays and the hold repair.

The picture is the routed layout of this run; the red circle marks the new
buffer, at (414, 238) um, 310 um south of the root of the gated tree.

.. image:: images/final_run46.png
