Run 26: release 2.0's first full build, with the clock gates and spare cells
============================================================================

This run was release 2.0's second attempt at the power target, and its
first full build: the RTL with 28 more clock gates (R5-4), the tree setting
of run 24, spare cells after global placement (R5-2) and decoupling fill
(R5-3). ``make signoff`` ran from an empty ``build/`` in a clean checkout
of commit ``ee10d70``, with 6 threads for routing, the ECO and sign-off.

.. image:: images/final_run26.png

The red circles mark each spare group's multiplexer, one for each of the 78
groups.

.. code-block:: text

   [INFO FLW-9805] Spare cells: 78 groups of 14 cells, 12313 um2 in all, 1.34% of the 918233 um2 of standard cells
   [INFO FLW-9807] Largest distance to a spare group: 145.0 um from the standard-cell area (2389931 um2), 175.8 um from a cell centre, limit 150 um
   [INFO FLW-9505] Split 2 tree nets over eight loads with 8 buffers
   [INFO FLW-9703] Hold repair in the shift mode added 39 hold cells
   [INFO FLW-9703] Hold repair in the functional mode added 0 hold cells
   SIGNOFF FAIL bdm-r2 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
   hold_buffers: PASS, 702 hold buffers take 1.14% of the standard-cell area, budget 8.0%
   pin-outline: PASS 553 lines equal to release 1.1
   own-checks: PASS

As in run 24, the record check failed only because ``runs/signoff.csv`` had
no row for ``bdm-r2``. The goal on ``power_mw`` and every other check of
sign-off passed, and so did every own check. The spare-cell share in the
flow's message is of the cells at global placement. Against release 1.1's
1,019,598 um2 of standard cells it is 1.21%. The 175.8 um from a cell
centre is at global placement; on the routed layout every placed cell lies
within 144.7 um of a group's centre.

Results
-------

=========================================  ====================  ======================  ======================
Figure                                     Release 1.1 (run 21)  Run 24                  Run 26
=========================================  ====================  ======================  ======================
Power, workload                            63.89 mW              52.78 mW                32.27 mW (-49.5%)
Clock network (tree and gates)             29.93 mW              19.00 mW                10.79 mW
Registers                                  23.55 mW              23.43 mW                11.24 mW
Logic and hold cells                       8.16 mW               8.11 mW                 8.00 mW
Macros                                     2.24 mW               2.24 mW                 2.24 mW
Clock gates                                15                    15                      43
Placed cells                               62,771                62,397                  63,356
Hold cells                                 558 (0.89%)           476 (0.79%)             702 (1.14%)
Setup, slow, functional                    +0.592 ns             +0.745 ns               +0.724 ns
Hold, fast, functional / shift             +0.051 / +0.053 ns    +0.042 / +0.042 ns      +0.042 / +0.042 ns
clk_core insertion delay, slow             2.451 ns              2.420 ns                2.402 ns
Skew, unscheduled, slow (core / smp)       0.368 / 0.259 ns      0.460 / 0.434 ns        0.556 / 0.581 ns
Mutants, whole draw / control              26 / 18               26 / 18                 26 / 18
=========================================  ====================  ======================  ======================

By unit, from ``make power-groups`` on this run against run 23:

==================  ===========  ======
Unit                Release 1.1  Run 26
==================  ===========  ======
``u_aligner``       14.52 mW     4.15 mW
``u_correlator``    11.43 mW     10.15 mW
Shared trunk        9.62 mW      2.37 mW
``u_peak_search``   5.07 mW      0.57 mW
``u_combiner``      4.81 mW      0.86 mW
``u_buffer_b``      3.81 mW      3.74 mW
``u_rotator``       3.72 mW      2.54 mW
``u_buffer_a``      3.65 mW      3.68 mW
``u_sequencer``     2.21 mW      0.26 mW
``u_capture_a``     1.34 mW      1.09 mW
``u_capture_b``     1.26 mW      1.13 mW
==================  ===========  ======

The tree now has 640 ``sg13g2_buf_4`` and 627 ``sg13g2_buf_16`` leaves. The
gates' branches are built by the tree builder from its root buffer, and the
post-tree step splits the crowded gated nets with ``sg13g2_buf_16``. The
correlator and the sample buffers, whose banks were gated already or feed
the ``read_capture`` group, changed little.

The skew among unscheduled sinks rose to 0.556 ns on ``clk_core`` and
0.581 ns on ``clk_smp``, within the 0.6 ns limit but close to it. The
``clk_smp`` tree's mean latency rose from 2.09 to 2.39 ns at slow, as the
root delays now balance its gated branches with the other two trees.
Sign-off's port budgets still hold, but the ``smp_*`` hold times of the
Liberty views grew (see the integration notes).

Worst paths
-----------

.. code-block:: text

   setup/func/slow_1p08V_125C  | 0.72424 ns, u_combiner.w_a[1]$_DFFE_PN0P_/Q to u_combiner.count[0]$_DFFE_PN0P_/D
   hold/func/slow_1p08V_125C   | 0.20163 ns, u_buffer_a.read_data[15]$_DFF_PN0_/Q to u_rotator.a6_re[5]$_DFF_PN0_/D
   hold/func/typ_1p20V_25C     | 0.11332 ns, u_buffer_a.read_data[15]$_DFF_PN0_/Q to u_rotator.a6_re[5]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C   | 0.041949 ns, u_buffer_a.read_addr_q[0]$_DFFE_PN0P_/Q to u_aligner.g_entry[4].entry_q[14]$_DFF_PN0_/SCD
   setup/shift/slow_1p08V_125C | 16.579 ns, scan_lockup_clk_smp_to_clk_core_6_26/Q to u_buffer_b.read_capture_q[73]$_DFF_PN0_/SCD
   hold/shift/fast_1p32V_m40C  | 0.041946 ns, u_buffer_a.read_addr_q[0]$_DFFE_PN0P_/Q to u_aligner.g_entry[4].entry_q[14]$_DFF_PN0_/SCD

Clock latencies
---------------

.. code-block:: text

   sram_read     clk_core   8  planned -0.60/-0.29  offset -0.691/-0.323 ns (slow/fast)
   read_capture  clk_core 208  planned +0.25/+0.12  offset +0.170/+0.049 ns
   sram_write    clk_smp    8  planned -0.60/-0.29  offset -0.635/-0.275 ns
   clk_core  insertion 2.402/1.066  mean 2.132/0.950  skew 0.556/0.240 ns
   clk_smp   insertion 2.566/1.150  mean 2.386/1.045  skew 0.581/0.294 ns
   hclk      insertion 2.346/1.001  mean 2.264/0.974  skew 0.128/0.044 ns

Decision
--------

Release 2.0 meets its power target with 25 mW to spare, and every other
check passes. Its layout goes to the release run (run 27) unchanged. The
skew margins are the weakest figures and are listed in the README.
