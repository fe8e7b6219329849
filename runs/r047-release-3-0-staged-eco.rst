Run 47: the ECO in four stages, each on a new extraction
========================================================

Run 45 missed the own checks ``clock-targets`` and ``skew-schedule``, and
run 46's buffer beside the slow clock gate failed hold, because the ECO
timed the buffered net on the wires extracted before the change.
``67b8b1e`` splits the ECO into four stages. Each reads sign-off's
extraction of the database that the stage before it routed, takes all of
its decisions first, and times no net after changing it:

1. slow clock edges (buffers strengthened, clock gates buffered), slew and
   capacitance drivers, and the fanout split;
2. delays ahead of the early gated branches;
3. hold repair in the shift mode;
4. setup and hold repair in the functional mode, antennas and fill.

``make flow-eco`` ran the four stages on run 45's routed database, in a
build folder copied from run 45's, from 00:15 to 01:38, routing on 12
threads. The base list of the result is ``e1a9e08``. ``make signoff
SIGNOFF_RECORD=--record`` at that commit ran from 01:40. It was stopped at
02:02, after slack had failed, and its later checks (LVS, routing, gate
simulation, IR drop, RTL comparison, mutants and DRC) did not run. The
two clock checks ran on its extraction.

ECO
---

.. code-block:: text

   stage 1  [INFO FLW-9704] Strengthened 2 clock drivers over 0.20 ns of slew at slow
            [INFO FLW-9707] u_buffer_a.g_write[1].u_write_clock_gate.u_cell: 0.772 ns of slew at its output, buffered
            [INFO FLW-9713] Split 1 nets over 8 loads with 1 buffer copies
   stage 2  [INFO FLW-9709] clk_smp: latest unscheduled register u_event_fifo.g_word[2].word_q[18]$_DFF_P_/CLK at 2.713 ns
            [INFO FLW-9705] clk_smp: u_buffer_a.g_write[0].u_write_clock_gate.u_cell arrives 0.828 ns before the latest clk_smp register, 3 stages added
            [INFO FLW-9706] Delayed 6 early gated branches
   stage 3  [INFO FLW-9703] Hold repair in the shift mode added 28 hold cells
   stage 4  [INFO FLW-9715] Setup repair in the functional mode added or resized 0 cells
            [INFO FLW-9703] Hold repair in the functional mode added 13 hold cells
            [INFO FLW-9714] No antenna violation left after 1 rounds of repair

=================================  ===========  ===========  ===========  ===========
Stage                              1            2            3            4
=================================  ===========  ===========  ===========  ===========
Minutes                            17           17           16           17
Nets rerouted                      9            16           56           26
Worst hold before the stage        -0.042 ns    -0.080 ns    -0.092 ns    -0.080 ns
=================================  ===========  ===========  ===========  ===========

Stage 2 found the latest ``clk_smp`` register at 2.713 ns, against
3.080 ns on run 45's routed database before the gate buffer, so it delayed
six gated branches where run 45's ECO delayed twelve. The hold misses
before stages 2 to 4 are those that the stage before made, chiefly at the
``A_DIN`` pins of ``u_buffer_a.u_sram_p1_odd``, whose write registers the
gate buffer moved 0.16 ns earlier (run 46), and the stages after mend them.
The minutes of stages 1 to 3 include the extraction that follows each,
and the final report and GDS took another 10 minutes after stage 4.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 508 s
   PASS  antenna      1 of 1 items passed, 568 s
   PASS  electrical   28 of 28 items passed, 688 s
   FAIL  slack        60 of 63 items passed, 692 s
           fail hold/func/fast_1p32V_m40C: -0.002335 ns (at least 0), u_capture_b.write_index[4]$_DFFE_PN0P_/Q to u_capture_b.count[6]$_DFFE_PN0P_/SCD; 1 of 15166 endpoints miss, by 0.002335 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.00235 ns (at least 0), ...; 1 of 14783 endpoints miss
           fail hold/capture/fast_1p32V_m40C: -0.002335 ns (at least 0), ...; 1 of 14758 endpoints miss
   PASS  bench        17 of 17 items passed, 794 s
   PASS  power        5 of 5 items passed, 1220 s
   clock_targets: ok   slow clk_smp skew 0.471 ns over 1077 unscheduled sinks, limit 0.6 ns
   clock_targets: PASS, insertion delay, mean latency, skew and clock slew within their limits
   skew_schedule: ok   slow sram_write   offset -0.719 ns, planned -0.60 ns, off by 0.119 ns
   skew_schedule: PASS, every group within 150 ps of its planned offset at the slow and fast corners

Lock, design, size, structure, crossings, placement, parasitics, corners,
grid and coverage passed as well.

============================  ===========  ===========  ===========
Worst slack (ns)              slow         typical      fast
============================  ===========  ===========  ===========
Setup, functional             +0.152       +1.158       +1.652
Hold, functional              +0.071       +0.058       -0.002
Hold, scan shift              +0.240       +0.108       -0.002
Hold, scan capture            +0.240       +0.108       -0.002
============================  ===========  ===========  ===========

==========================================  ==============  ==============
Figure at slow, functional mode             Run 45          Run 47
==========================================  ==============  ==============
Latest unscheduled ``clk_smp`` register     3.077 ns        2.713 ns
Mean ``clk_smp`` latency, unscheduled       2.65 ns         2.496 ns
``clk_smp`` skew, unscheduled sinks         0.868 ns        0.471 ns
``sram_write`` offset against the plan      0.271 ns        0.119 ns
Setup, ``rst_smp_n`` to its first stage     +0.034 ns       +0.152 ns
Worst hold, fast                            +0.055 ns       -0.002 ns
==========================================  ==============  ==============

Findings
--------

The clock targets are met: the gate buffer took the gate's registers from
the latest ``clk_smp`` sink, and with six branch delays in place of twelve
the mean latency fell by 0.15 ns, which brings ``sram_write`` within its
150 ps. The ``rst_smp_n`` reference pin's branch,
``u_capture_b.u_write_clock_gate``, is no longer delayed, and that path
gains 0.118 ns.

One endpoint misses hold by 2 ps at fast in all three modes. The launching
register ``u_capture_b.write_index[4]`` sits on that undelayed gated
branch, 0.25 ns before the ungated ``u_capture_b.count[6]`` at fast, and
its Q drives ``count[6]/SCD`` directly. Both hold repairs of the ECO ended
on that endpoint at +0.007 ns with RSZ-0064, unable to reach their 0.05 ns
margin, and the new extraction took 9 ps more. ``09841de`` gives each
endpoint left under the margin after a hold repair delay cells ahead of its
pin. On this run's database with sign-off's extraction, that step put one
``sg13g2_dlygate4sd1_1`` before ``count[6]/SCD`` and took it to +0.088 ns
in the shift mode at fast.

The picture is the routed layout of this run, drawn by
``runs/images/picture.tcl``; red circles mark the ECO's clock cells, the
gate buffer at (414, 238) um and the thirteen branch delay stages.

.. image:: images/final_run47.png
