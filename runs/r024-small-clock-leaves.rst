Run 24: smaller clock leaves and decoupling fill on release 1.1's RTL
====================================================================

Run 23 found 16.2 mW of release 1.1's 63.9 mW in 1,095 ``sg13g2_buf_16``
leaves of the clock tree, each driving six registers on average, and 11.3
mW in 514 ``sg13g2_buf_16`` trunk cells. The tree builder had been given no
buffer list, so it characterized and used ``sg13g2_buf_16`` alone. This run
was release 2.0's first attempt at the power target: release 1.1's RTL
unchanged, the leaves built from ``sg13g2_buf_4`` with ``sg13g2_buf_16`` at
the root, and the fill led by the kit's decoupling cells.

A trial on run 21's placed database first compared three settings at the
tree stage (typical corner, placement parasitics, default data activity):

===================================================  ==============  ======================
Tree builder's buffers                               Clock group     Scheduled groups
===================================================  ==============  ======================
``sg13g2_buf_16`` only (release 1.1)                 29.0 mW         as run 21
Leaves ``sg13g2_buf_8``, list ``buf_8``, ``buf_16``  21.4 mW         within 20 ps of before
Leaves ``sg13g2_buf_4``, list ``buf_4`` to ``buf_16``  17.5 mW       within 12 ps of before
===================================================  ==============  ======================

The flow took the last setting (commit ``51907ff``). ``make signoff`` then
ran from an empty ``build/`` in a clean checkout of that commit, with 6
threads for routing, the ECO and sign-off.

.. image:: images/final_run24.png

.. code-block:: text

   [INFO FLW-9703] Hold repair in the shift mode added 14 hold cells
   [INFO FLW-9703] Hold repair in the functional mode added 7 hold cells
   SIGNOFF FAIL bdm-r2 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   own-checks: PASS
   view-checks: PASS

The record check failed because ``runs/signoff.csv`` had no row for the new
configuration yet. Every other check of sign-off, every own check and every
view check passed.

Results
-------

=========================================  ====================  ======================
Figure                                     Release 1.1 (run 21)  Run 24
=========================================  ====================  ======================
Power, workload                            63.89 mW              52.78 mW (-17.4%)
Clock network                              29.93 mW              19.00 mW
Registers                                  23.55 mW              23.43 mW
Logic and hold cells                       8.16 mW               8.11 mW
Macros                                     2.24 mW               2.24 mW
Leakage                                    0.017 mW              0.097 mW
Leaf buffers (``buf_4`` / ``buf_16``)      6 / 1,095             813 / 288
Cell area                                  1,020,197 um2         987,404 um2
Hold cells                                 558 (0.89%)           476 (0.79%)
Setup, slow, functional                    +0.592 ns             +0.745 ns
Hold, fast, functional / shift             +0.051 / +0.053 ns    +0.042 / +0.042 ns
clk_core insertion delay, slow             2.451 ns              2.420 ns
Mean clk_core latency, slow                2.117 ns              2.145 ns
Skew among unscheduled sinks, slow         0.368 ns              0.460 ns
Scheduled groups, worst distance           49 ps                 66 ps
Static IR drop                             0.084%                0.123%
=========================================  ====================  ======================

The leaves left as ``sg13g2_buf_16`` (288) drive the scheduled branches and
the nets that the post-tree step splits, which it builds from that cell
itself. The trunk still holds 460 ``sg13g2_buf_16`` cells and takes 9.8 mW.
Skew among the unscheduled ``clk_core`` sinks rose by 92 ps, within the
0.6 ns limit.

Fill placed 12,365 ``sg13g2_decap_4`` and 96,266 ``sg13g2_decap_8`` cells
(1,312,395 um2), which add 0.080 mW of leakage. Sign-off's DRC and LVS
passed with them.

Worst paths
-----------

.. code-block:: text

   setup/func/slow_1p08V_125C  | 0.74491 ns, hresetn to u_sync_core_from_hclk.stage[0]$_DFF_PN0_/D
   hold/func/slow_1p08V_125C   | 0.1546 ns, u_buffer_a.write_data_q[42]$_DFFE_PN0P_/Q to u_buffer_a.u_sram_p0_lo.u_macro/A_DIN[10]
   hold/func/typ_1p20V_25C     | 0.10513 ns, u_sequencer.result_data[24]$_DFFE_PN0P_/Q to u_ahb_regs.u_result_fifo.g_word[1].word_q[24]$_DFF_P_/D
   hold/func/fast_1p32V_m40C   | 0.04175 ns, u_sequencer.result_data[24]$_DFFE_PN0P_/Q to u_ahb_regs.u_result_fifo.g_word[1].word_q[24]$_DFF_P_/D
   setup/shift/slow_1p08V_125C | 16.545 ns, scan_lockup_hclk_to_clk_smp_3_13/Q to u_capture_a.re_magnitude_q[10]$_DFFE_PN0P_/SCD
   hold/shift/fast_1p32V_m40C  | 0.041732 ns, u_sequencer.result_data[24]$_DFFE_PN0P_/Q to u_ahb_regs.u_result_fifo.g_word[1].word_q[24]$_DFF_P_/D

Clock latencies
---------------

.. code-block:: text

   sram_read     clk_core   8  planned -0.60/-0.29  offset -0.666/-0.314 ns (slow/fast)
   read_capture  clk_core 208  planned +0.25/+0.12  offset +0.200/+0.054 ns
   sram_write    clk_smp    8  planned -0.60/-0.29  offset -0.585/-0.255 ns
   clk_core  insertion 2.420  mean 2.145/0.957  skew 0.460/0.203 ns
   clk_smp   mean 2.149/0.942  skew 0.434/0.175 ns
   hclk      mean 2.251/0.969  skew 0.120/0.048 ns

Decision
--------

The smaller leaves alone meet the target of 57.5 mW. The registers' own
23.4 mW is now the largest group, and release 2.0 keeps this tree setting
and adds the clock gates (run 26).
