Run 2: first placement of the full design
=========================================

The full design was placed on the planned floorplan (``make flow-place``,
variant ``base``, commit ``33a2cd1``): both macro columns with facing pairs,
every port on the south edge, the Metal1, Metal5 and TopMetal1 grid, every
register a scan flop and eight chains stitched after global placement.

.. image:: images/place_base.png

======================================  ==========================
Figure                                  Value
======================================  ==========================
Core                                    2,850.24 x 1,425.06 um
Die                                     2,870.40 x 1,447.74 um
Utilization at the floorplan            52.1%
Utilization placed                      53.0%
Placed cells                            62,501 (4,959 buffers)
Scan chains                             8 of 829 or 830 registers
Lockup latches                          32
Detailed placement violations           0
======================================  ==========================

Timing with ideal clocks and the planned SRAM clock offsets:

============  =========  =========  ===============================================================
Clock         WNS (ns)   TNS (ns)   Worst path
============  =========  =========  ===============================================================
clk_core      -0.288     -1.559     ``u_combiner.skid_valid`` to ``u_aligner.increment[13]``
clk_smp       +5.718     0          ``rst_core_n`` to ``u_sync_smp_from_core.stage[0]``
hclk          +2.697     0          ``ahb_haddr[2]`` to ``u_ahb_regs.hrdata[15]``
SRAM read     +1.092                ``u_buffer_b.u_sram_p1_lo`` ``B_DOUT[7]`` to ``read_capture_q[39]``
SRAM inputs   +5.019                ``u_buffer_a.read_enable_q[1]`` to ``B_MEN``
============  =========  =========  ===============================================================

The worst ``clk_core`` path is the decoder backpressure reaching the
aligner's NCO increment through eleven unsized gates::

   0.359    0.359 v u_combiner.skid_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.771    1.411 ^ _170421_/Y (sg13g2_inv_1)
   0.809    2.220 v _185082_/Y (sg13g2_nor2_1)
   1.054    3.274 ^ _185362_/Y (sg13g2_inv_1)
   ...
   0.310    7.957 v _223366_/Y (sg13g2_a22oi_1)
  -0.414    7.669   library setup time
           -0.288   slack (VIOLATED)

No timing repair ran before the clock tree in this run, so the cells on it
are minimum size. The SRAM read path meets with 1.09 ns to spare with the
planned offsets, which is the margin the skew schedule must deliver.

The placed cell count (62,501) is close to the 64,000 the specification
allows the level, before the clock tree and hold buffers. The next runs try
cheaper multiplier mapping in synthesis.

Unchecked in this run: the clock tree, routing, hold, IR drop, DRC and LVS.
