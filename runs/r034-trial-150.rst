Run 34: release 2.0's RTL placed at 6.667 ns
============================================

Release 2.0's RTL was synthesized and placed at the 150 MHz grade's clock,
with scan, clock gates, the 5% derates and 0.2 ns of setup uncertainty, in a
flow variant of its own (``t150``). The build commit is ``4353b37``, whose
RTL is still release 2.0's and whose constraints are the grade's:

.. code-block:: text

   make flow-place FLOW_VARIANT=t150              # at 4353b37, 4 threads
   make flow-cts FLOW_VARIANT=t150                # the same, to see the tree
   make flow-paths FLOW_VARIANT=t150 BDM_SLACK_MAX=0.5

``scripts/trial_paths.tcl`` (``make flow-paths``) lists every setup endpoint
below a slack bound at the slow corner, with placement parasitics and ideal
clocks at the planned offsets. It sorts each endpoint by unit and by kind. A
path from or to a port is a port path, and one from or to a macro pin an
SRAM path. A register endpoint is a one-cycle loop when its register bank
reaches itself in one cycle by a path with under 1.0 ns of slack. A bank that
reaches itself only through its hold mux has 4 to 5.5 ns there, so its
endpoints count as feed-forward. Depth is the number of cells between the
two registers.

Placed timing
-------------

Synthesis mapped for 6,667 ps and gave 62,190 placed cells (953,422 um2,
54.0% utilization). Before the placement-stage setup repair, 185 endpoints
failed, worst -0.660 ns. The repair (0.1 ns margin, 119 cells resized and
107 buffers added, +0.1% area) left 32:

==================  ============  =========  =========  ==============  ==========
Unit                Kind          Failing    Worst      Within 0.5 ns   Depth
==================  ============  =========  =========  ==============  ==========
``u_aligner``       feed-forward  11         -0.179 ns  113             12 to 43
``u_buffer_a``      SRAM          21         -0.056 ns  104             0
``u_buffer_b``      SRAM          0          +0.031 ns  104             0
``u_correlator``    feed-forward  0          +0.044 ns  72              20 to 37
``u_aligner``       loop          0          +0.077 ns  8               43, 44
``u_peak_search``   feed-forward  0          +0.078 ns  13              26 to 39
``u_combiner``      feed-forward  0          +0.085 ns  113             32 to 44
``u_rotator``       feed-forward  0          +0.129 ns  14              29 to 36
``u_correlator``    port          0          +0.160 ns  2               1
``u_combiner``      loop          0          +0.179 ns  25              34, 35
``u_correlator``    loop          0          +0.228 ns  18              28 to 30
``u_peak_search``   loop          0          +0.405 ns  1               34
==================  ============  =========  =========  ==============  ==========

The worst endpoint of each kind, after the repair:

.. code-block:: text

   -0.179  aligner feed-forward  sine_3[1] -> im_sin_4[5]          (symbol rotation product, depth 41)
   -0.131  aligner feed-forward  cordic_y[1] -> inc_fine[6]        (tracking CORDIC result to phase step, 43)
   -0.056  buffer_a SRAM         u_sram_p1_hi B_DOUT[21] -> read_capture_q[21]
   +0.044  correlator            ref_re_q[3] -> product_re[88]      (lane product, 31)
   +0.077  aligner loop          cordic_y[1] -> u_cordic.y_value[31]   (CORDIC add and shift, loop 0.342)
   +0.085  combiner              difference_im_1[1] -> weighted_im_2[29]  (weighting product, 44)
   +0.179  combiner loop         w_b[1] -> remainder[19]            (divider step, loop 0.402)
   +0.228  correlator loop       product_im[76] -> accumulator_im[130]  (accumulator, loop 0.425)
   +0.405  peak_search loop      u_cordic.y_step[0] -> u_cordic.x_value[23]  (CORDIC, loop 0.420)

Before the repair the divider step was the worst loop (-0.294 ns at
``remainder[8]``) and the correlator's lane products the worst path
(-0.660 ns at ``product_re[14]``).

The SRAM read meets only with the 2.0 schedule's ideal offsets (macros
0.60 ns early and capture registers 0.25 ns late). The macro's clock-to-DOUT
is 7.04 ns at slow with the derate, more than the period, so no built tree
closes it in one cycle.

Port paths
----------

With ideal clocks every reset and decoder port path meets: ``hresetn`` to
its ``clk_core`` first stage +1.671 ns, ``rst_smp_n`` +2.513 ns, ``dec_ready``
+1.232 ns and the decoder outputs +2.41 ns or more. Once the tree is built,
the input delay counts from the mean ``hclk`` arrival, about 2.2 ns, while
``-ignore_clock_latency`` drops the capturing clock's latency. The tree step
of this run began its repair at -1.204 ns on
``u_sync_core_from_hclk.stage[0]`` and could not take it past -0.779 ns;
286 endpoints failed there. The same constraints on run 32's routed layout
give the path below (slow corner, sign-off's extraction):

.. code-block:: text

   2.227  hclk reference arrival (root delay cells and tree)
   4.000  input external delay      6.227
   0.647  hold19072 (dlygate4sd3_1)  6.892   hold cell on the hresetn net
   0.146  input33 (buf_1)            7.038
          u_sync_core_from_hclk.stage[0]/D  7.039 arrival
   6.667  max_delay - 0.338 setup    6.329 required      slack -0.710

The first stage shares the port's net with the ``hclk`` domain's removal
paths, whose hold repair put a 0.65 ns delay cell ahead of it. The same path
from ``rst_smp_n`` meets by +0.248 ns. These ports' budgets do not change
with ``clk_core``, so RTL pipelining can't help here.

What the RTL and flow changes answer
------------------------------------

* SRAM path: the interleaved two-cycle read, with a multicycle path from
  each macro's ``B_CLK`` to its own capture registers.
* Feed-forward paths in the aligner, correlator, combiner, peak search and
  rotator, within 0.5 ns after placement: pipeline registers where the
  cycle ledger allows.
* Loops in the aligner's and peak search's CORDIC, the combiner's divider
  step and the correlator accumulators: faster adders or a carry-save form,
  never an extra cycle.
* Port paths: the ``hresetn`` and ``rst_smp_n`` first stages beside their
  pins, taking the reset ahead of any buffer or delay cell, and a lower mean
  latency, since the reference arrival counts in full.

Not done here: routing, hold and the other modes. The picture shows the
placed trial, with the two first stages marked in red at the middle of the
south edge.

.. image:: images/place_trial150.png
