Run 38: release 3.0 built from an empty folder, SIGNOFF OPEN on mutants
=======================================================================

``make signoff SIGNOFF_RECORD=--record`` started from an empty build folder
at ``d2ef19a`` at 15:48, and its flow ran synthesis to the routed database
there. Its placement equals runs 35 and 37 byte for byte. The checkout then
moved to ``40efe9c``, and ``make signoff`` ran again from the routed
database: the ECO (its stamp had changed), the base list, sign-off, the own
checks and the views. The commits between add the shift-mode exception of
the two pin-side first stages (``f5c018b``), the ECO's clock-driver and
early-branch steps (``d4e244a``, ``40efe9c``), the regenerated fault patch
(``2ccee1a``), ``tb/pending`` and documents. The clock tree's hold repair had
read the shift constraints without the exception, on an endpoint whose nets
it may not touch.

.. code-block:: text

   [INFO FLW-9704] Strengthened 3 clock drivers over 0.20 ns of slew at slow
   [INFO FLW-9705] clk_smp: u_buffer_a.g_write[0].u_write_clock_gate.u_cell arrives 0.823 ns before the latest clk_smp register, 3 stages added
   [INFO FLW-9705] clk_smp: u_buffer_b.g_write[0].u_write_clock_gate.u_cell arrives 0.505 ns before the latest clk_smp register, 2 stages added
   [INFO FLW-9703] Hold repair in the shift mode added 33 hold cells
   [INFO FLW-9701] ECO touched 114 nets
   PASS  slack        63 of 63 items passed, 295 s
   PASS  clocks       33 of 33 items passed, 1025 s
   OPEN  mutants      1 of 2 items passed, 1786 s
   PASS  drc          3 of 3 items passed, 2027 s
   PASS  faults       4 of 4 items passed, 67 s
   SIGNOFF OPEN bdm-r3 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record
   own-checks: PASS
   check-liberty: PASS slow typ fast
   check_sdc_views: PASS, 390 paths and the worst slacks within 2% or 1 ps of sign-off in every mode at every corner
   view-checks: PASS

The record check wrote its 15 figures to ``runs/signoff.csv``, since this is
the first run of ``bdm-r3``. The base list that the run wrote is
``flow/release_3_0_base.txt`` (``11553e7``), and ``signoff run --only
rebuilt`` passes on this layout at that commit.

Figures
-------

==========================================  ==================  ======================
Figure                                      Release 3.0         Release 2.0 (run 36)
==========================================  ==================  ======================
Setup, slow, functional                     +0.170 ns           +0.716 ns
Hold, slow / typical / fast                 +0.223 / +0.113 /   +0.156 / +0.085 /
                                            +0.052 ns           +0.050 ns
Power, workload                             38.11 mW (150 MHz)  31.92 mW (120 MHz)
Core cycles per pair                        5,527               5,524
Placed cells, cell area                     68,010, 1,091,013   63,252, 1,013,762 um2
Hold cells                                  940 (1.42%)         645 (1.05%)
clk_core insertion, mean latency, skew      2.311, 2.159,       2.374, 2.118,
                                            0.518 ns            0.525 ns
clk_smp, hclk skew                          0.479, 0.063 ns     0.490, 0.112 ns
hclk mean latency                           1.994 ns            2.253 ns
Clock-pin slew at typical                   94.9 ps             93.7 ps
Static IR drop                              0.105%              0.093%
Mutants, all and control                    22 and 18           26 and 18
==========================================  ==================  ======================

The worst setup paths at slow:

.. code-block:: text

   +0.170  hresetn -> u_sync_core_from_hclk.stage[0]/D        (port, 6.667 ns bound)
   +0.302  rst_smp_n -> u_sync_core_from_smp.stage[0]/D       (port, 6.667 ns bound)
   +0.307  u_aligner.cordic_y[1] -> u_cordic.y_value[31]       (CORDIC add and shift loop)
   +0.325  u_combiner.remainder[25] -> remainder[1]            (divider step loop)
   +0.386  u_aligner.cordic_y[1] -> u_cordic.zero_input

The schedule as built, against its plan:

================  ==========  ==========  ==========
Group             Slow        Fast        Planned
================  ==========  ==========  ==========
``sram_read``     -0.351 ns   -0.160 ns   -0.30, -0.14 ns
``read_capture``  -0.018 ns   -0.028 ns   0, 0
``sram_write``    -0.701 ns   -0.300 ns   -0.60, -0.29 ns
================  ==========  ==========  ==========

The ECO's early-branch step took ``clk_smp``'s skew from 0.627 ns (run 37)
to 0.479 ns. Every own check passed (skew schedule, clock targets, hold
buffers, TopMetal2, four-state, floorplan, scan shift through all eight
chains of 918 registers each, pins and outline against release 1.1).

The run ended at 19:06. Not signed off: the mutants check (22 of 30), listed in ``tb/pending`` and
argued in the design review. ``signoff run --release`` was not run, since
it allows nothing open.

.. image:: images/final_run38.png
