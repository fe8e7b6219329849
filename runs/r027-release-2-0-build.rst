Run 27: make signoff from an empty build, release 2.0
=====================================================

``make signoff SIGNOFF_RECORD=--record`` ran from an empty ``build/`` in a
clean checkout of commit ``b6b8904``, with the default thread counts (6 for
routing and the ECO, 8 for sign-off). It built release 2.0 to GDS with its
timing ECO, signed it off with ``signoff/bdm_r2.toml``, wrote the
configuration's rows of ``runs/signoff.csv``, and ran every own check and
the hand-off views with their checks, in 2 h 7 min.

.. image:: images/final_run27.png

The red circles mark each spare group's multiplexer, one for each of the 78
groups.

.. code-block:: text

   [INFO FLW-9805] Spare cells: 78 groups of 14 cells, 12313 um2 in all, 1.34% of the 918233 um2 of standard cells
   [INFO FLW-9703] Hold repair in the shift mode added 41 hold cells
   [INFO FLW-9703] Hold repair in the functional mode added 0 hold cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1380 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bdm-r2: 30 passed; not applicable: frozen, rebuilt, levels, record
   skew_schedule: PASS, every group within 150 ps of its planned offset at the slow and fast corners
   clock_targets: PASS, insertion delay, mean latency, skew and clock slew within their limits
   hold_buffers: PASS, 703 hold buffers take 1.14% of the standard-cell area, budget 8.0%
   FOUR_STATE PASS
   SCAN_SHIFT PASS
   pin-outline: PASS 553 lines equal to release 1.1
   own-checks: PASS
   check-liberty: PASS slow: 80 figures within 2.0% or 5.0 ps
   view-checks: PASS
   signoff-release: PASS
   signoff: PASS

The layout is not byte for byte run 26's. The repair at global routing
left one cell fewer (63,319 against 63,320 placed cells at that stage), and
the two layouts differ by a few cells and wires from there on, although the
placement and the tree up to that stage are equal and the thread counts
were the same. Their figures agree within 42 ps of slack and 0.001 mW of
power. Sign-off's mutants check caught 26 of 30, with mutant 6 set aside by
its proof and mutant 20 a survivor, as in run 26.

Release 2.0 against release 1.1
-------------------------------

==================================  ====================  ====================
Figure                              Release 1.1 (run 21)  Release 2.0 (run 27)
==================================  ====================  ====================
Power, workload                     63.89 mW              32.27 mW
Clock network (tree and gates)      29.93 mW              10.79 mW
Registers                           23.55 mW              11.24 mW
Logic and hold cells                8.16 mW               8.00 mW
Macros                              2.24 mW               2.24 mW
Leakage                             0.017 mW              0.096 mW
Clock gates                         15                    43
Placed cells                        62,771                63,358
Cell area                           1,020,197 um2         1,015,667 um2
Hold cells                          558 (0.89%)           703 (1.14%)
Spare cells                         \-                    1,092 in 78 groups
Decoupling cells                    \-                    106,310, 1,283,793 um2
Setup, slow, functional             +0.592 ns             +0.766 ns
Hold, slow / typ / fast, func       +0.050 / +0.060 /     +0.189 / +0.107 /
                                    +0.051 ns             +0.046 ns
Hold, fast, shift                   +0.053 ns             +0.046 ns
clk_core insertion delay, slow      2.451 ns              2.420 ns
Mean clk_core latency, slow         2.117 ns              2.120 ns
Skew, unscheduled, slow, core/smp   0.368 / 0.259 ns      0.556 / 0.572 ns
Static IR drop                      0.084%                0.088%
Coverage, lines / branches          99.4% / 98.0%         99.4% / 97.5%
Mutants, whole draw / control       26 / 18 of 30 / 20    26 / 18 of 30 / 20
==================================  ====================  ====================

Power by group and unit before and after is in the release note and in
run 26's record, whose layout this run rebuilt.

Worst paths
-----------

.. code-block:: text

   setup/func/slow_1p08V_125C  | 0.76618 ns, u_combiner.w_a[1]$_DFFE_PN0P_/Q to u_combiner.count[0]$_DFFE_PN0P_/D
   hold/func/slow_1p08V_125C   | 0.18923 ns, u_peak_search.power_count[3]$_DFFE_PN0P_/Q to u_peak_search.u_cordic.x_value[23]$_DFFE_PN0P_/SCD
   hold/func/typ_1p20V_25C     | 0.1073 ns, u_peak_search.power_count[3]$_DFFE_PN0P_/Q to u_peak_search.u_cordic.x_value[23]$_DFFE_PN0P_/SCD
   hold/func/fast_1p32V_m40C   | 0.046115 ns, u_buffer_a.read_addr_q[0]$_DFFE_PN0P_/Q to u_aligner.g_entry[4].entry_q[14]$_DFF_PN0_/SCD
   setup/shift/slow_1p08V_125C | 16.588 ns, scan_lockup_clk_smp_to_clk_core_6_26/Q to u_buffer_b.read_capture_q[73]$_DFF_PN0_/SCD
   hold/shift/fast_1p32V_m40C  | 0.046112 ns, u_buffer_a.read_addr_q[0]$_DFFE_PN0P_/Q to u_aligner.g_entry[4].entry_q[14]$_DFF_PN0_/SCD

Clock latencies
---------------

.. code-block:: text

   sram_read     clk_core   8  planned -0.60/-0.29  offset -0.673/-0.310 ns (slow/fast)
   read_capture  clk_core 208  planned +0.25/+0.12  offset +0.189/+0.063 ns
   sram_write    clk_smp    8  planned -0.60/-0.29  offset -0.634/-0.275 ns
   clk_core  insertion 2.420/1.055  mean 2.120/0.939  skew 0.556/0.237 ns
   clk_smp   insertion 2.562/1.148  mean 2.387/1.045  skew 0.572/0.291 ns
   hclk      insertion 2.345/1.001  mean 2.264/0.975  skew 0.127/0.045 ns
