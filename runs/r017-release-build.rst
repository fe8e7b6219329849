Run 17: make signoff from an empty build at the release commit
==============================================================

``make signoff ROUTE_CORES=6 SIGNOFF_CORES=8 ECO_THREADS=6
SIGNOFF_RECORD=--record`` ran from an empty ``build/`` in a clean checkout of
commit ``8857e93``, with the specification's lock beside it. It built the
release layout, signed it off and wrote the views in 1 h 51 min.

.. image:: images/final_run17.png

.. code-block:: text

   [INFO FLW-9602] Hold uncertainty 0.27 ns on 8 clock pins for the repair
   [INFO FLW-9703] Hold repair in the shift mode added 22 hold cells
   [INFO FLW-9703] Hold repair in the functional mode added 2 hold cells
   PASS  gatesim      24 of 24 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  rtl          7 of 7 items passed, 1315 s
   SIGNOFF PASS bdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   skew_schedule: PASS, every group within 150 ps of its planned offset at the slow and fast corners
   clock_targets: PASS, insertion delay, mean latency, skew and clock slew within their limits
   hold_buffers: PASS, 556 hold buffers take 0.89% of the standard-cell area, budget 8.0%
   topmetal2: PASS, no TopMetal2 in the block
   FOUR_STATE PASS
   check: PASS
   SCAN_SHIFT PASS
   own-checks: PASS
   check-liberty: PASS slow typ fast
   check_lef: PASS, every TopMetal1 strap is an open supply pin shape and every connected signal pin has its antenna figures
   check_sdc_views: PASS, 255 paths and the worst slacks within 2% or 1 ps of sign-off in both modes at every corner
   scan_enable_arrival: PASS, scan_en reaches every SCE pin at the slow and fast corners
   view-checks: PASS
   signoff: PASS

The layout is run 16's: the two netlists are identical, and the DEF files
differ only in the header's date. The record that this run wrote equals
the one committed from run 16, and every sign-off figure is the same but the
simulation time.

Worst paths
-----------

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.59152 ns, hresetn to u_sync_core_from_hclk.stage[0]$_DFF_PN0_/D
   hold/func/slow_1p08V_125C  | 0.050724 ns, u_buffer_a.write_data_q[2]$_DFFE_PN0P_/Q to u_buffer_a.u_sram_p1_lo.u_macro/A_DIN[2]
   hold/func/typ_1p20V_25C    | 0.060095 ns, u_buffer_a.write_data_q[2]$_DFFE_PN0P_/Q to u_buffer_a.u_sram_p1_lo.u_macro/A_DIN[2]
   hold/func/fast_1p32V_m40C  | 0.047448 ns, u_sequencer.result_data[204]$_DFFE_PN0P_/Q to u_ahb_regs.u_result_fifo.g_word[0].word_q[204]$_DFF_PN0_/D
   setup/shift/slow_1p08V_125C | 16.24 ns, scan_lockup_clk_core_to_clk_core_2_11/Q to u_aligner.cordic_y[0]$_DFFE_PN0P_/SCD
   hold/shift/fast_1p32V_m40C | 0.047426 ns, u_sequencer.result_data[204]$_DFFE_PN0P_/Q to u_ahb_regs.u_result_fifo.g_word[0].word_q[204]$_DFF_PN0_/D

The worst functional setup path is the ``hresetn`` input into its
``clk_core`` synchronizer, which the functional constraints time from a 4 ns
input delay. Inside the block the worst setup slack is larger.

Clock latencies
---------------

.. code-block:: text

   sram_read     clk_core   8  planned -0.60/-0.29  offset -0.647/-0.304 ns (slow/fast)
   read_capture  clk_core 208  planned +0.25/+0.12  offset +0.227/+0.071 ns
   sram_write    clk_smp    8  planned -0.60/-0.29  offset -0.568/-0.251 ns
   clk_core  insertion 2.450/1.065  mean 2.117/0.946  skew 0.369/0.157 ns
   clk_smp   insertion 2.195/1.020  mean 2.088/0.926  skew 0.259/0.153 ns
   hclk      insertion 2.333/0.998  mean 2.268/0.976  skew 0.105/0.037 ns

Against run 10
--------------

=============================  ===================  ===================
Figure                         Run 10               Run 17
=============================  ===================  ===================
Die (um)                       2,847.84 x 1,436.40  2,872.80 x 1,436.40
Hold cells                     4,443 (6.67%)        556 (0.89%)
Placed cells                   66,706               62,493
Setup, slow                    +0.732 ns            +0.592 ns
Hold, fast, functional         +0.054 ns            +0.047 ns
Power, workload                64.4 mW              63.9 mW
IR drop                        0.108%               0.084%
Clock-pin slew, typical        134.8 ps             115.2 ps
Mutants caught, all / control  26/30, 17/20         27/30, 18/20
=============================  ===================  ===================
