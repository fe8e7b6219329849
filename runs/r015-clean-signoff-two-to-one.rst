Run 15: make signoff on the 2:1 die, three misses
=================================================

``make signoff SIGNOFF_RECORD=--record`` ran from an empty ``build/`` in a
clean checkout of commit ``ae41bb2``: the 2:1 die, the hold margins by
class, the bus fixes of R3-6 and R3-10, the reworked bench and the new
views. It took 2 h 1 min. Synthesis to the routed database took 78 minutes
(global route 6.8 minutes), and sign-off's RTL comparison alone took 26.

.. image:: images/final_run15.png

The layout met every timing, electrical and physical check, and three
checks failed, each with a cause outside the layout:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 639 s
           fail synth/test=workload,case=workload: fails from ones: BENCH FAIL dec_valid is not low while rst_core_n is low, after: [0.000 us]
   SIGNOFF FAIL bdm (not signed off): 28 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults, record
   hold_buffers: eco adds 24 hold cells, 6_0_eco.log reports 17 + 2
   hold_buffers: FAIL eco adds hold cells that no repair in its log reports: 5 (hold21614, hold21615, hold21616, hold21621, hold21622)
   check_sdc_views: MISS func typ_1p20V_25C min hclk: ahb_hwdata[0] to u_ahb_regs.u_desc_fifo.g_word[3].word_q[0]$_DFF_PN0_/D, arrival 1.5138 (1.5193), required 1.3209 (1.3209), slack 0.1929 (0.1984) ns
   check_sdc_views: FAIL, 3 of 255 paths and the worst slacks differ from sign-off by more than 2% or 5 ps

Causes and fixes
----------------

*Gate-level simulation.* Every netlist run from a start of all ones failed
at time 0, before the reset had acted. The bench's test of stopped clocks
(R3-9) forced the clock variables, and with a force on them the runs from
all ones saw a falling clock edge at time 0, where the decoder check looked
at ``dec_valid``. The generators now hold a stopped clock low themselves.
With that bench, the gate-level runs on this run's netlists passed, 24 of
24 (``--only lock,design,bench,gatesim``).

*Hold-buffer check.* The ECO's shift-mode repair backed out ``hold21594``
after 5 cells and restarted its count, so RSZ-0032 gave 17 of its 22 cells.
Its table had only a first and a final row, so the check could not see the
restart. The ECO now counts the hold cells that each repair adds to the
database (FLW-9703), and the check uses that figure. On this run's
databases the check then accounts for all 556 hold cells.

*SDC view check.* One file served all three corners, while sign-off takes
the port delays' reference register anew at each corner. On this layout the
best single register lay 6.1 ps (``hclk``) and 7.7 ps (``clk_smp``) from
sign-off's at some corner, beyond the check's 5 ps. The views are now one
file per mode and corner, each with sign-off's register, and on this
layout all 255 paths agree exactly.

Figures
-------

==========================================  ====================================
Figure                                      Run 15
==========================================  ====================================
Setup, slow, functional                     +0.592 ns (``hresetn`` to its ``clk_core`` synchronizer)
Hold, slow / typical / fast, functional     +0.051 / +0.060 / +0.047 ns
Hold, fast, shift                           +0.047 ns
Placed cells, hold cells                    62,493, 556 (0.89% of the cell area)
Synthesized logic cells                     52,649
Power, workload                             63.9 mW
IR drop at the chip's feed points           0.084%
Clock-pin slew, typical                     115.2 ps
Mutants, all / control                      27 of 30, 18 of 20
Line and branch coverage                    99.4%, 98.1%
Throughput                                  5,524 cycles per pair
==========================================  ====================================

The clock latencies at the slow corner, from ``make skew-schedule``:

.. code-block:: text

   sram_read     clk_core   8  planned -0.60  latency 1.470  mean 2.117  offset -0.647
   read_capture  clk_core 208  planned +0.25  latency 2.344  mean 2.117  offset +0.227
   sram_write    clk_smp    8  planned -0.60  latency 1.520  mean 2.088  offset -0.568
   clk_core  insertion 2.450  skew 0.369     clk_smp  insertion 2.195  skew 0.259     hclk  insertion 2.333  skew 0.105

The record that ``--record`` wrote in this run's checkout is not kept,
since the verdict was FAIL.
