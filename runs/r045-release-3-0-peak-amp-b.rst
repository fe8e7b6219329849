Run 45: release 3.0 with amp_b at the correlation peak
=====================================================

The repair of ``817f594`` takes ``amp_b`` from the peak CORDIC's magnitude
over beam A's rms and the products in the bank (R9-5), and removes beam B's
pilot power from the aligner. It changes the RTL, so release 3.0 was laid
out again. Synthesis, floorplan, placement, clock tree and routing ran from
an empty build folder on the RTL of ``817f594`` with the flow of
``c356ff9``, from 18:50 to 20:54, routing on 12 threads. The checkout then
moved to ``dc8b88b``, which changes none of those stages' inputs, and
``make flow-eco`` and ``make base-list`` ran from 20:54 to 21:31. The base
list of the result is ``eedf7b6``, and ``make signoff
SIGNOFF_RECORD=--record`` at that commit ran sign-off from 21:31. The own
checks and the views ran beside it once sign-off's extraction was done.

Placement to routing
--------------------

==========================================  ======================  ======================
Figure                                      Run 43                  Run 45
==========================================  ======================  ======================
Synthesized cells                           122,197                 118,794
Standard cells after scan, floorplan        962,844 um2             939,776 um2
Utilization, floorplan check (placed)       54.2% (55.8%)           53.6% (55.1%)
Global route overflow                       0                       0
Global route Metal2 / Metal3                47.7% / 39.1%           47.6% / 38.0%
Global route wire length                    4,293,360 um            4,185,684 um
Flow's setup slack after routing            +0.43 ns                +0.15 ns
Detailed route                              77 min (6 threads)      58 min (12 threads)
==========================================  ======================  ======================

The cells after scan at the floorplan fell by 23,068 um2, since beam B's
pilot power and its split squares are gone, and the new estimate steps
reuse the combiner's root, product and divider. The floorplan check still
fails on utilization, 0.1 point above 53.5%, which stays in ``tb/pending``.
Global routing had no overflow, and detailed routing ended with no
violation after four antenna rounds of one or two diodes each.

ECO
---

.. code-block:: text

   [INFO FLW-9712] clk_core_west_566_capture_net: 16 loads shared over clk_core_west_566_capture and 1 copies
   [INFO FLW-9713] Split 1 nets over 8 loads with 1 buffer copies
   [INFO FLW-9704] Strengthened 2 clock drivers over 0.20 ns of slew at slow
   [INFO FLW-9705] clk_smp: u_buffer_a.g_write[0].u_write_clock_gate.u_cell arrives 1.184 ns before the latest clk_smp register, 3 stages added
   [INFO FLW-9706] Delayed 12 early gated branches
   [INFO FLW-9703] Hold repair in the shift mode added 20 hold cells
   [INFO FLW-9703] Hold repair in the functional mode added 1 hold cells
   [INFO FLW-9701] ECO touched 83 nets
   [INFO FLW-9714] No antenna violation left after 1 rounds of repair

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  antenna      1 of 1 items passed, 316 s
   PASS  bench        17 of 17 items passed, 419 s
   PASS  electrical   28 of 28 items passed, 606 s
   PASS  slack        63 of 63 items passed, 610 s
   PASS  lvs          10 of 10 items passed, 1515 s
   PASS  power        5 of 5 items passed, 1754 s
   PASS  routing      6 of 6 items passed, 3199 s
   PASS  gatesim      24 of 24 items passed, 3483 s
   PASS  ir           2 of 2 items passed, 3577 s
   PASS  rtl          7 of 7 items passed, 4370 s
   OPEN  mutants      1 of 2 items passed, 4482 s
   PASS  drc          3 of 3 items passed, 4708 s
   PASS  faults       4 of 4 items passed, 138 s
   SIGNOFF OPEN bdm-r3 (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, record

Every other check passed as well (design, size, structure, crossings,
placement, equivalence, grid, parasitics, corners, constraints, clocks,
exceptions, SDC, macros, coverage, goals). The one open item is the
mutants check, 23 of 30 against 26 and 17 of 20 in the control set, with
the survivors 2, 5, 7, 19, 21, 22 and 23 of the new draw and its 'tool:'
row. ``make proof-survivors`` proves the seven equal to the RTL.

============================  ===========  ===========  ===========
Worst slack (ns)              slow         typical      fast
============================  ===========  ===========  ===========
Setup, functional             +0.034       +1.159       +1.652
Hold, functional              +0.240       +0.131       +0.055
Hold, scan shift              +0.240       +0.131       +0.055
Hold, scan capture            +0.240       +0.131       +0.049
============================  ===========  ===========  ===========

The worst setup path runs from ``rst_smp_n`` to
``u_sync_core_from_smp.stage[0]/D`` under its 6.667 ns bound (see
Findings). The next is ``hresetn`` to ``u_sync_core_from_hclk.stage[0]/D``
(+0.282 ns), and the worst register path ends at
``u_aligner.issue_index[2]`` (+0.357 ns). The worst hold is in scan capture
at fast, at ``u_sequencer.lag_low[6]/D``.

==========================================  ======================  ======================
Figure                                      Run 44                  Run 45
==========================================  ======================  ======================
Core cycles per pair                        5,522                   5,557
Setup, slow, functional                     +0.374 ns               +0.034 ns
Hold, fast, functional / scan capture       +0.045 / +0.014 ns      +0.055 / +0.049 ns
Power, workload at 150 MHz                  38.86 mW                37.85 mW
Cell area                                   1,134,724 um2           1,097,988 um2
Static IR drop, VDD / VSS                   0.11% / 0.10%           0.11% / 0.09%
Hold cells                                  557 (0.81%)             625 (0.93%)
==========================================  ======================  ======================

The own checks passed except ``clock-targets`` and ``skew-schedule`` (see
Findings): the hold buffers, TopMetal2 (no shape), four-state, the flow
check with the floorplan utilization that ``tb/pending`` lists, scan shift,
the pin outline against release 1.1 (553 lines), the sample buffer proof
and the seven survivor proofs. The hand-off views passed their checks.
``make signoff`` failed on the verdict and on those two own checks.

Findings
--------

The own checks ``clock-targets`` and ``skew-schedule`` fail on this layout:

.. code-block:: text

   clock_targets: MISS slow clk_smp skew 0.868 ns over 1077 unscheduled sinks, limit 0.6 ns
   skew_schedule: MISS slow sram_write   offset -0.871 ns, planned -0.60 ns, off by 0.271 ns

The latest ``clk_smp`` registers are the 62 behind
``u_buffer_a.g_write[1].u_write_clock_gate``, at 3.08 ns against a mean of
2.65 ns. That gate, an ``sg13g2_slgcp_1``, the kit's only clock gate with a
test enable, drives 0.121 pF to the root of its gated tree with 0.766 ns of
slew at slow, so the gate takes 0.602 ns and the root buffer 0.346 ns. The
ECO's strengthening step resizes only buffers, and the branch step then
delayed twelve other gated branches of ``clk_smp`` by up to three stages
towards that latest register. The mean ``clk_smp`` latency rose from
2.40 ns in run 44 to 2.65 ns, which moves ``sram_write`` 0.27 ns off its
planned offset. One of the delayed branches holds the reference pin of the
``rst_smp_n`` input delay, ``u_capture_b.write_data[31]``, whose clock came
0.35 ns later, and the path from ``rst_smp_n`` to its ``clk_core`` first
stage fell from +0.374 to +0.034 ns.

A strong buffer beside each clock gate whose output edge is slow, before
the branch delays (``731d8c1``), was tried as an ECO on this run's routed
database in run 46. It failed hold, and ``8db3be6`` takes it back, so this
run's layout stands as release 3.0's.

The picture is the routed layout of this run, drawn by
``runs/images/picture.tcl``; red circles mark the combiner's named cells.

.. image:: images/final_run45.png
