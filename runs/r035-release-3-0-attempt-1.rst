Run 35: release 3.0, first layout attempt
=========================================

The first layout of release 3.0's RTL, with the two-cycle read constrained
and the ``hresetn`` and ``rst_smp_n`` first stages at their pins, was built at
``ca88a57`` (the checkout moved to ``cf61df6``, which changes only ``doc/``
and ``tb/bdm_r20_check.sv``, during the clock-tree step):

.. code-block:: text

   make flow-place, then make signoff SIGNOFF_RECORD=--record   # flow variant r3

It was stopped in detailed routing, once the clock tree and global route had
shown the one failing path and its cause.

Placement
---------

61,654 placed cells (979,150 um2, 54.6% utilization), against 62,190 for
release 2.0's RTL in run 34. Every setup endpoint meets at the slow corner
with ideal clocks, worst +0.055 ns (``u_aligner.symbol_a_im[3]`` to
``dre_aim_low_6[18]``, the split rotation product), and 87 lie within 0.3 ns.
No buffer chain formed in the placement repair. The SRAM read paths have
over 6 ns to spare with the multicycle path, and the worst ``read_capture``
path is the bank-mux stage after it.

The port paths after placement:

.. code-block:: text

   +2.179  hresetn   -> hresetn_first_stage_buffer -> u_sync_core_from_hclk.stage[0]/D   (run 34: +1.671)
   +2.661  rst_smp_n -> rst_smp_n_first_stage_buffer -> u_sync_core_from_smp.stage[0]/D (run 34: +2.513)
   +0.787  dec_ready -> u_combiner.dec_data[30]/D
   +2.677  u_combiner.dec_valid -> dec_valid (worst decoder output)

Clock tree and global route
---------------------------

With ``sram_read`` at -0.30 ns the ``clk_core`` tree still took its fastest
root buffer, and its mean latency came out at 2.342 ns (2.248 ns at the same
step of release 2.0), because 5,959 unscheduled sinks (5,315) hang on the
same leaves. ``hclk`` was brought to that mean (2.348 ns). After the tree,
16 endpoints missed setup before repair and one after:

.. code-block:: text

   -0.147  hresetn -> u_sync_core_from_hclk.stage[0]/D   (after the tree)
   -0.229  the same, at global route with its parasitic estimate

The data path is 0.15 ns long. The rest is the mean ``hclk`` arrival that
the input delay counts from. Global routing had no overflow (Metal2 46.3%,
Metal3 37.1%, Metal4 12.0%, Metal5 5.6%), and every other endpoint met
within the repair's margin.

Fix
---

Commit ``166ba6e`` tunes the ``hclk`` tree to 0.35 ns before the
``clk_core`` mean. ``hclk`` was delayed to that mean only for the scan modes.
Capture-mode hold from ``hclk`` into ``clk_core`` had +0.274 ns at fast on
release 2.0 (run 31), against about 0.16 ns that the earlier tree takes
there. Runs 36 and 37 carry it.

.. image:: images/grt_r3_attempt1.png

The picture is the globally routed database, with the two first stages'
buffers marked in red at the south edge.
