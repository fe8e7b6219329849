Run 21: make signoff from an empty build, releases 1.0 and 1.1
==============================================================

``make signoff SIGNOFF_RECORD=--record`` ran from an empty ``build/`` in a
clean checkout of commit ``9ff413c``, with the default thread counts
(6 for routing and the ECOs, 8 for each sign-off run). It rebuilt release
1.0, carried release 1.1's patch into it as a functional ECO, and signed
off both side by side in 2 h 1 min.

.. image:: images/final_run21.png

The red circles mark release 1.1's 276 tie cells.

.. code-block:: text

   [INFO FLW-9703] Hold repair in the shift mode added 22 hold cells
   [INFO FLW-9703] Hold repair in the functional mode added 2 hold cells
   SIGNOFF PASS bdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own-checks: PASS
   view-checks: PASS
   signoff-release: PASS
   eco-changes: PASS 1092 pins tied to a constant, written to build/eco1/changes.txt
   [INFO FLW-9713] Tied 1092 pins to logic 1 and 0 to logic 0 through 276 tie cells
   [INFO FLW-9703] Hold repair in the shift mode added 2 hold cells
   [INFO FLW-9703] Hold repair in the functional mode added 0 hold cells
   [INFO FLW-9701] ECO touched 494 nets
   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS bdm-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   hold_buffers: PASS, 558 hold buffers take 0.89% of the standard-cell area, budget 8.0%
   FOUR_STATE PASS
   SCAN_SHIFT PASS
   own-checks: PASS
   bench-misses: PASS the runs that match run/test=window* fail, and only those
   view-checks: PASS
   signoff-eco1: PASS
   signoff: PASS

Release 1.0's layout equals run 17's: the netlists are identical and the
DEF files differ only in their date, and its record rows came out unchanged.
Release 1.1's layout equals run 19's, whose netlist is identical. The
four-state check ran on the patched RTL and passed, the scan shift ran
through all eight chains of the ECO's netlist, and the hold-cell count gave
the functional ECO its own row (2 cells). The patched bench failed on
release 1.0's RTL in its two window runs and in no other.

The mutants check caught 27 of 30 on release 1.0 and 26 of 30 on release
1.1 in this run, with mutant 5 set aside on 1.0 and a survivor on 1.1. The
two sign-off runs ran side by side, and the bounded proof that sets
mutant 5 aside was cut off in the second. The draws were the same, as R5-5
in the design review explains.

Worst paths of release 1.1
--------------------------

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.59213 ns, hresetn to u_sync_core_from_hclk.stage[0]$_DFF_PN0_/D
   hold/func/slow_1p08V_125C  | 0.049869 ns, u_buffer_a.write_data_q[2]$_DFFE_PN0P_/Q to u_buffer_a.u_sram_p1_lo.u_macro/A_DIN[2]
   hold/func/typ_1p20V_25C    | 0.059565 ns, u_buffer_a.write_data_q[2]$_DFFE_PN0P_/Q to u_buffer_a.u_sram_p1_lo.u_macro/A_DIN[2]
   hold/func/fast_1p32V_m40C  | 0.050538 ns, u_buffer_a.write_data_q[62]$_DFFE_PN0P_/Q to u_buffer_a.u_sram_p0_lo.u_macro/A_DIN[30]
   setup/shift/slow_1p08V_125C | 16.237 ns, scan_lockup_clk_core_to_clk_core_2_11/Q to u_aligner.cordic_y[0]$_DFFE_PN0P_/SCD
   hold/shift/fast_1p32V_m40C | 0.05279 ns, u_sequencer.cycles[15]$_DFF_PN0_/Q to u_ahb_regs.u_result_fifo.g_word[0].word_q[227]$_DFF_PN0_/SCD

Clock latencies of release 1.1
------------------------------

.. code-block:: text

   sram_read     clk_core   8  planned -0.60/-0.29  offset -0.647/-0.304 ns (slow/fast)
   read_capture  clk_core 208  planned +0.25/+0.12  offset +0.227/+0.071 ns
   sram_write    clk_smp    8  planned -0.60/-0.29  offset -0.568/-0.251 ns
   clk_core  insertion 2.451/1.065  mean 2.117/0.946  skew 0.368/0.157 ns
   clk_smp   insertion 2.194/1.019  mean 2.087/0.925  skew 0.259/0.153 ns
   hclk      insertion 2.334/0.998  mean 2.268/0.976  skew 0.106/0.036 ns

Release 1.1 against release 1.0
-------------------------------

=================================  ====================  ====================
Figure                             Release 1.0 (run 17)  Release 1.1 (run 21)
=================================  ====================  ====================
Cells added, removed, moved        \-                    278, 0, 0
Nets rerouted                      \-                    610
Placed cells                       62,493                62,771
Hold cells                         556 (0.89%)           558 (0.89%)
Setup, slow, functional            +0.592 ns             +0.592 ns
Hold, slow / typ / fast, func      +0.051 / +0.060 /     +0.050 / +0.060 /
                                   +0.047 ns             +0.051 ns
Hold, fast, shift                  +0.047 ns             +0.053 ns
Timed endpoints                    40,968                38,784
clk_core insertion delay, slow     2.450 ns              2.451 ns
Power, workload                    63.89 mW              63.89 mW
Static IR drop                     0.084%                0.084%
Mutants, whole draw / control      27 / 18               26 / 18
=================================  ====================  ====================
