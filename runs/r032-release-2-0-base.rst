Run 32: make signoff from an empty build, release 2.0's base of record
======================================================================

``make signoff SIGNOFF_RECORD=--record`` ran from an empty ``build/`` in a
clean clone of commit ``df783ab``, with the default thread counts (4 for
placement and the tree, 6 for routing and the ECO, 8 for sign-off), beside
run 31 for most of its length. It built release 2.0 to GDS with its timing
ECO, signed it off with ``signoff/bdm_r2.toml`` in the functional, scan
shift and scan capture modes with the kit's complete DRC deck, wrote the
configuration's rows of ``runs/signoff.csv``, and ran every own check and
the hand-off views with their checks, in 2 h 41 min.

.. image:: ../doc/layout.png

The red circles mark each spare group's flop, one for each of the 78
groups. The build's routed database, DEF and netlist are equal byte for
byte to both builds of run 30, and its base list (``build/base/r2.txt``) is
equal to ``flow/release_2_0_base.txt``.

.. code-block:: text

   [INFO FLW-0900] Mirroring skipped, since its result depends on memory layout.
   [INFO FLW-9703] Hold repair in the shift mode added 52 hold cells
   [INFO FLW-9703] Hold repair in the functional mode added 0 hold cells
   PASS  slack        63 of 63 items passed, 411 s
   PASS  clocks       33 of 33 items passed, 1394 s
   PASS  mutants      2 of 2 items passed, 2136 s
   PASS  drc          3 of 3 items passed, 2318 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bdm-r2: 30 passed; not applicable: frozen, rebuilt, levels, record
   skew_schedule: PASS, every group within 150 ps of its planned offset at the slow and fast corners
   clock_targets: PASS, insertion delay, mean latency, skew and clock slew within their limits
   hold_buffers: PASS, 645 hold buffers take 1.05% of the standard-cell area, budget 8.0%
   topmetal2: PASS, no TopMetal2 in the block
   FOUR_STATE PASS
   SCAN_SHIFT PASS
   pin-outline: PASS 553 lines equal to release 1.1
   check-liberty: PASS slow typ fast
   check_sdc_views: PASS, 390 paths and the worst slacks within 2% or 1 ps of sign-off in every mode at every corner
   capture_mask: PASS 27 first stages masked, each with its capture exception, written to build/handoff/r2/bdm_capture_mask.csv
   view-checks: PASS
   signoff: PASS

The rebuilt check was not applicable in this run, since ``df783ab`` does
not yet name the base list. Run 33 ran it on this build. The SDC views of
the capture mode were checked as the others are, 141 of the 390 paths
compared being capture paths, and the capture mask lists 27 flops.

Against run 27
--------------

=================================  ====================  ====================
Figure                             Run 27                Run 32
=================================  ====================  ====================
Power, workload, typical           32.27 mW              31.92 mW
Clock network power                10.79 mW              10.47 mW
Placed cells                       63,358                63,252
Cell area                          1,015,667 um2         1,013,762 um2
Hold cells                         703 (1.14%)           645 (1.05%)
Routed wire length                 2,842,258 um          2,838,158 um
Setup, slow, functional            +0.766 ns             +0.716 ns
Hold, slow / typical / fast        +0.189 / +0.107 /     +0.161 / +0.085 /
                                   +0.046 ns             +0.050 ns
Capture, worst hold                not timed             +0.050 ns (fast)
Skew, core / smp, slow             0.556 / 0.572 ns      0.525 / 0.490 ns
``clk_core`` insertion, slow       2.420 ns              2.374 ns
Mean ``clk_core`` latency, slow    2.120 ns              2.118 ns
Mean ``clk_smp`` latency, slow     2.387 ns              2.402 ns
Scheduled groups, worst distance   73 ps                 77 ps
Clock-pin slew, typical            110.5 ps              93.7 ps
Static IR drop                     0.088%                0.093%
Mutants, whole draw / control      26 of 30 / 18 of 20   26 of 30 / 18 of 20
DRC markers, main / extra rules    0 / not run           0 / 0
=================================  ====================  ====================

The skew margins grew to 75 ps on ``clk_core`` and 110 ps on ``clk_smp``,
from 44 and 28 ps, since the tree builder met a different placement. The
ECO added 52 hold cells in the shift mode and none in the functional mode.
