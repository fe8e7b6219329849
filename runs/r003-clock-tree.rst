Run 3: clock trees with the skew schedule
=========================================

The clock trees were built with the schedule on the placed design of variant
``booth`` (commit ``6b16c2e``). Synthesis maps multipliers with Booth
encoding, which took the design from 57,508 to 53,184 logic cells and from
812,986 to 776,516 um2 with no loss of timing. Setup is repaired after
placement against the planned offsets. The tree step is
``flow/pre_cts.tcl``, the stock tree builder, then ``flow/post_cts.tcl``.

========================================  ==============  ==============
Figure (placement parasitics)             ``booth``       ``base``
========================================  ==============  ==============
Logic cells after synthesis               53,184          57,508
Placed cells                              58,506          62,501
Placed clk_core WNS before repair         -0.184 ns       -0.288 ns
Placed clk_core WNS after repair          +0.161 ns       +0.230 ns
========================================  ==============  ==============

The first tree (variant ``booth``) left the capture group spread over
0.46 ns, a clock net with a fanout of 16 and a fast-corner hold miss of
10 ps. Three changes followed: the capture registers were regrouped onto 32
leaf nets of at most 8 by channel, every tree net above fanout 8 was split,
and every delay cell was chosen by swapping candidates against the measured
arrival in two rounds around legalization. Variant ``cts5`` is the result.

Schedule on ``cts5`` (``scripts/skew_schedule.tcl``), offsets from the mean
arrival at the unscheduled registers of the same clock:

================  =====  ==================  ==================  ===============
Group             Sinks  Slow (plan)         Fast (plan)         Spread slow/fast
================  =====  ==================  ==================  ===============
``sram_read``     8      -0.623 (-0.60)      -0.261 (-0.29)      0.029 / 0.045
``read_capture``  208    +0.235 (+0.25)      +0.122 (+0.12)      0.131 / 0.119
``sram_write``    8      -0.610 (-0.60)      -0.300 (-0.29)      0.075 / 0.216
================  =====  ==================  ==================  ===============

Clock targets on ``cts5`` (``scripts/clock_targets.tcl``): mean clk_core
latency 2.268 ns (window 1.8 to 2.4 ns), insertion delay 2.551 ns (limit
2.7 ns), skew among unscheduled sinks 0.478 / 0.409 ns on clk_core,
0.496 / 0.480 ns on clk_smp and 0.095 / 0.031 ns on hclk (slow / fast, limit
0.6 ns). Hold buffers: 790, 1.28% of cell area.

Worst slack on ``cts5`` by clock (ns, TNS 0 everywhere):

=====================  ========  ========  ========
Check                  clk_core  clk_smp   hclk
=====================  ========  ========  ========
Setup, slow, func      +0.060    +3.031    +3.186
Setup, fast, func      +2.602    +5.033    +5.160
Hold, slow, func       +0.229    +0.120    +0.330
Hold, slow, shift      +0.229    +0.365    +0.330
Hold, fast, func       +0.036    +0.121    +0.124
Hold, fast, shift      +0.036    +0.111    +0.124
=====================  ========  ========  ========

Still open after this run: the capture group's spread of 0.13 ns against the
plan's balance of 0.1 ns (the offset check passes), no clock-path slew limit
in the SDC, and every figure above rests on placement parasitics. The
``cts5`` step was run from the ``booth`` placement, not end to end from a
clean checkout.
