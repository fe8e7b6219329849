Run 5: first routed design with the skew schedule
=================================================

Variant ``cts5route`` routes the clock-tree database of run 3 (``cts5``,
commit ``6b16c2e``) with the global-routing hook as it stood before the
fixes of run 4, and the whole sign-off ran on the result
(``signoff run signoff/bdm.toml -D results=.../cts5route``, out
``build/signoff/bdm-cts5route``). The outline is the one of the first
synthesis (core 2,850.24 x 1,425.06 um), before the outline was derived
again from the Booth netlist.

.. image:: images/final_cts5route.png

============================  =======================================
Figure                        Value
============================  =======================================
Cells                         62,907
Detailed route violations     0
Antenna, router and sign-off  0
Wire length                   2.87 m, 422,014 vias, none on TopMetal2
Hold buffers                  858 delay cells, 1.37% of cell area
TopMetal2 shapes              none (``scripts/topmetal2.py``)
Scan shift, eight chains      pass (``tests/scan_shift/run.sh``)
============================  =======================================

Sign-off passed lock, design, size, structure, equivalence, placement,
crossings, coverage, antenna, bench, grid, macros, corners and LVS. It failed
these, each listed in ``signoff/pending``:

==========  ===================================================================================
Check       Result
==========  ===================================================================================
slack       Setup -0.572 ns at slow, 80 of 13,784 endpoints. Hold -0.121 ns at slow on SRAM
            ``A_DIN`` (29 endpoints), -0.044 ns at typical, -0.015 ns at fast, and -0.013 ns in
            shift at fast on ``scan_in[7]``
electrical  2,111 pins over the slew limit and 38 over capacitance at slow
parasitics  32 nets unannotated, the scan port buffers with bracketed names
power, ir   Stopped by the same names
==========  ===================================================================================

The worst setup path is the bank-mux stage of beam B, from the bank select
to the aligner's input queue, slowed by a minimum buffer on a long wire::

   1.2648    3.3809 ^ u_buffer_b.capture_select_q[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.7858    4.1667 ^ place19255/X (sg13g2_buf_1)
   1.6344    6.0595 v place18355/X (sg13g2_buf_1)          429 fF
   ...
   0.2596   10.2932 ^ _180229_/Y (sg13g2_a21oi_1)
                     u_aligner.fifo_entry[338]$_DFFE_PN0P_/D
  -0.3600    9.7212   library setup time
            -0.572    slack (VIOLATED)

The flow's own final report read -0.01 ns on the same layout with nominal
RC, so the flow's repair met timing against lighter parasitics than the
maximum-RC extraction of sign-off. The hold misses are the macro write pins
of DR-6, whose 1.0 ns hold at slow the early ``sram_write`` branch and the
repair did not fully cover once extracted. The slew misses are the SRAMs'
constant inputs on one tie net. The global-routing hook now repairs with
margins of 0.3 ns setup and 0.2 ns hold, splits the tie nets and renames
the port buffers; that route (variant ``route2``, from the ``booth`` tree)
and the route of the frozen outline (variant ``freeze``) were still running
at the end of this run.

The flow's IR picture shows a hot spot beside beam B's column, where the
rows between the halos draw from the nearest TopMetal1 straps:

.. image:: images/ir_cts5route.png

Not yet read in this run: DRC (still running), clocks, power and IR.
