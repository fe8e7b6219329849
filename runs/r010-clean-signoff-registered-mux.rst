Run 10: make signoff from a clean checkout, registered bank mux
==============================================================

``make signoff ROUTE_CORES=6 SIGNOFF_CORES=6 ECO_THREADS=6`` ran in a fresh
clone of the branch that registers the bank-mux output (commit ``775fb80``,
variant ``base``), from synthesis through the ECO to the hand-off views in
one invocation, in 2 hours 29 minutes. The checkout was moved to
``dfa0b3a`` while the flow was placing and routing. That commit changed
only ``flow/eco.tcl`` (driver resizing and the shift-mode hold repair) and
the run records, so the ECO stage ran as committed there, and every earlier
stage ran on inputs equal to it. The sign-off configuration still listed
the rows of run 8 as pending, and the clone had no specification lock to
compare, so ``lock`` read N/A.

.. image:: images/final_run10.png

==========================================  ================================
Stage                                       Minutes
==========================================  ================================
Synthesis to placement, clock tree          17
Global route with repair                    24
Detailed route                              37
Finishing and GDS                           9
Extraction for the ECO                      3
ECO (6 threads), its final report and GDS   22
Sign-off (6 cores)                          30
Own checks and views                        8
==========================================  ================================

Sign-off verdict: FAIL, on pending rows alone. Every check that has a limit
passed; ``mutants``, ``slack``, ``clocks`` and ``electrical`` failed only on
rows of ``signoff/pending`` under which nothing failed any more, and
``record`` was open, since ``runs/signoff.csv`` had no row.

==========================================  ================================
Figure                                      Value
==========================================  ================================
Die                                         2,847.84 x 1,436.40 um
Cells, cell area, utilization               66,706, 1,087,468 um2, 57.4%
Synthesized cells, logic cells, registers   110,789, 52,918, 6,711
Setup WNS, func, slow / typical / fast      +0.732 / +2.087 / +2.824 ns
Hold WNS, func, slow / typical / fast       +0.052 / +0.063 / +0.054 ns
Setup WNS, shift, slow                      +16.322 ns
Hold WNS, shift, slow / typical / fast      +0.196 / +0.125 / +0.060 ns
Slew, capacitance, fanout                   none over
Clock-pin slew at typical                   134.8 ps (limit 150)
Power, workload                             64.4 mW (29.9 mW in the clock)
IR drop, at the chip's feed points          0.108% VSS, 0.087% VDD (1.30 mV)
Wire length, vias                           2,894,663 um, 439,539
DRC (main rules), LVS, antennas, routing    pass
Bench, gate-level simulation, equivalence   pass
Line and branch coverage                    99.4%, 97.9%
Mutants, all / control                      26 of 30 (86.7%) / 17 of 20 (85%)
Throughput                                  5,523 core cycles per pair
==========================================  ================================

Own checks, all PASS. The skew schedule at slow and fast:

================  ==========  ===========  ==========  ===========
Group             Slow (ns)   Plan (ns)    Fast (ns)   Plan (ns)
================  ==========  ===========  ==========  ===========
``sram_read``     -0.639      -0.60        -0.307      -0.29
``read_capture``  +0.222      +0.25        +0.062      +0.12
``sram_write``    -0.560      -0.60        -0.249      -0.29
================  ==========  ===========  ==========  ===========

clk_core insertion delay 2.439 ns (limit 2.7), mean latency 2.126 ns, skew
among unscheduled sinks 0.317 ns (clk_core), 0.355 ns (clk_smp) and
0.226 ns (hclk) at slow; hold buffers 6.67% of the standard-cell area; no
TopMetal2; the four-state check, the floorplan and scan check, and the scan
shift through all eight chains on the final netlist. The views (GDS, LEF,
Liberty for each corner in a session of its own, netlist, SPEF, both SDCs,
pin order, skew schedule) were written to ``build/handoff/base``.

Global routing ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          257726        113821           44.16%             0 /  0 /  0
   Metal3          447592        156834           35.04%             0 /  0 /  0
   Metal4          634649         73035           11.51%             0 /  0 /  0
   Metal5          781008         46481            5.95%             0 /  0 /  0

The worst setup path at slow is now a correlator multiplier, from the
reference register behind the lane clock gate to a product register:

.. code-block:: text

   Startpoint: u_correlator.ref_im_q[1]$_DFF_PN0_
   Endpoint: u_correlator.product_re[89]$_DFF_PN0_
   u_correlator.ref_im_q[1]/Q (sg13g2_sdfrbpq_2)      76.1 fF  0.226  0.537   2.676
   place16069/X (sg13g2_buf_1)                        60.3 fF  0.385  0.370   3.131
   ...
   slack (MET)                                                           0.732

With the bank mux registered, the stage that failed in runs 6 and 9 keeps
more than 0.73 ns at slow on sign-off's parasitics before any ECO; the read-data
register now launches the long wire to the readers. The ECO found no setup
miss, resized 9 drivers and buffered 6 nets whose slew reached 0.83 ns at
the SRAM address pins (and 2.9 ns on one logic net), and added 37 hold
buffers for 64 endpoints of the SRAM write pins, whose hold had read
-0.094 ns at slow. It touched 101 nets and needed one round of antenna
repair (8 diodes). The sign-off of this run is the hand-off run's
layout; run 11 repeats the sign-off on it with the pending list emptied.
