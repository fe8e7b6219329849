Run 14: 2:1 die and hold margins by class
=========================================

The trial took the frozen RTL of commit ``b213544`` through the flow on the
2:1 die (2,872.80 x 1,436.40 um), with the hold margins of run 13 copied in
from commit ``092dc5a``: 0.05 ns after the tree and 0.08 ns after global
routing, with more on the SRAM and event-word clock pins. It ran in a clean
checkout to the ECO, and sign-off's timing and electrical checks were run
on the result. The bus fixes of R3-6 and R3-10 came later, so this layout is
a trial and not the hand-off.

.. image:: images/final_trial21.png

Hold cells
----------

The repair after global routing added 122 hold cells where run 10's had
added 3,800, and the ECO on extracted parasitics found 12 shift-mode and 29
functional endpoints to mend.

.. code-block:: text

   [INFO FLW-9602] Hold uncertainty 0.27 ns on 8 clock pins for the repair
   [INFO FLW-9602] Hold uncertainty 0.12 ns on 276 clock pins for the repair
   [INFO RSZ-0046] Found 210 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 122 hold buffers.
   ...
   worst slack min -0.105
   [INFO RSZ-0046] Found 29 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   [INFO FLW-9701] ECO touched 60 nets

===================  ===========  ===========
Step                 Run 10       Run 14
===================  ===========  ===========
Tree, shift mode     598          317
Tree, functional     8            25
Global route         3,800        122
ECO                  37           26
Total                4,443        490
Share of cell area   6.67%        0.79%
===================  ===========  ===========

By class, the 490 are 271 on scan-shift and lockup paths, 102 on the SRAM
write pins, 83 at ports, 33 on other registers and 1 on ``read_capture``
(``make hold-buffers`` on this run, which passes).

Runtime and timing
------------------

==================================  ============  ============
Figure                              Run 10        Run 14
==================================  ============  ============
Global route with repair            24.4 min      8.4 min
Detailed route                      36.8 min      24.6 min
Standard cells after global route   66,634        62,559
Cell area after global route        1,086,160 um2 1,018,200 um2
Setup WNS at global route           +0.261 ns     +0.124 ns
Overflow                            0             0
==================================  ============  ============

Sign-off's checks of parasitics, slack, clocks and electrical rules all
passed on the ECO's result:

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.65895 ns, u_correlator.ref_re_q[1]$_DFF_PN0_/Q to u_correlator.product_im[118]$_DFF_PN0_/D
   hold/func/slow_1p08V_125C  | 0.05541 ns, u_buffer_a.write_data_q[1]$_DFFE_PN0P_/Q to u_buffer_a.u_sram_p1_lo.u_macro/A_DIN[1]
   hold/func/fast_1p32V_m40C  | 0.04959 ns, u_sequencer.result_data[34]$_DFFE_PN0P_/Q to u_ahb_regs.u_result_fifo.g_word[0].word_q[34]$_DFF_PN0_/D
   hold/shift/fast_1p32V_m40C | 0.049575 ns, u_sequencer.result_data[34]$_DFFE_PN0P_/Q to u_ahb_regs.u_result_fifo.g_word[0].word_q[34]$_DFF_PN0_/D
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed

The lower margins cost no closure. Setup at global route read 0.14 ns less
than run 10's, which was not traced, and the extracted setup after the ECO
was +0.659 ns against run 10's +0.732 ns. The other sign-off checks (bench, equivalence,
crossings, DRC, LVS, IR drop) were not run on this trial.
