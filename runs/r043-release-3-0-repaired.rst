Run 43: release 3.0 with the function repairs
=============================================

The repaired RTL (R9-1 to R9-3) needs a new layout. Synthesis, floorplan,
placement, clock tree and routing ran from an empty build folder on the RTL,
constraints and flow of ``97c22c8``, from 05:50 to 08:34 beside the bench,
mutants and CI runs. The checkout then moved to ``4169a34``, which
changes none of those stages' inputs, and ``make signoff
SIGNOFF_RECORD=--record`` ran the ECO, the base list, sign-off, the own
checks and the views from 08:35. The ECO re-ran as a whole because its inputs
include ``design.json`` and every sign-off configuration.

.. code-block:: text

   [INFO FLW-9704] Strengthened 3 clock drivers over 0.20 ns of slew at slow
   [INFO FLW-9706] Delayed 4 early gated branches
   [INFO FLW-9703] Hold repair in the shift mode added 64 hold cells
   [INFO FLW-9703] Hold repair in the functional mode added 0 hold cells
   [INFO FLW-9701] ECO touched 162 nets
   [INFO GRT-0015] Inserted 8 diodes.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO GRT-0015] Inserted 1 diodes.
   FAIL  rebuilt      0 of 1 items passed, 0 s
           fail flow/release_3_0_base.txt: differs from build/base/r3.txt
   PASS  structure    7 of 7 items passed, 47 s
           note: unread inputs that are listed: 28
   FAIL  antenna      0 of 1 items passed, 229 s
           fail nets: 2 nets break an antenna rule: ahb_hwdata[7] on Metal3 at input28/A (ratio 548.59, at most 200.00), ahb_hwdata[5] on Metal3 at input26/A (ratio 569.18, at most 200.00)
   FAIL  electrical   19 of 28 items passed, 569 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_core_west_566_capture/X 16 (at most 8)
   PASS  slack        63 of 63 items passed, 620 s
   PASS  power        5 of 5 items passed, 1268 s
   PASS  lvs          10 of 10 items passed, 1766 s
   PASS  routing      6 of 6 items passed, 2860 s
   PASS  gatesim      24 of 24 items passed, 3066 s
   PASS  ir           2 of 2 items passed, 3271 s
   PASS  rtl          7 of 7 items passed, 4157 s
   OPEN  mutants      1 of 2 items passed, 4307 s
   PASS  drc          3 of 3 items passed, 4927 s
   PASS  goals        3 of 3 items passed, 0 s

Placement to routing
--------------------

The floorplan holds 962,844 um2 of standard cells after scan, 54.2% of the
fixed core against 53.3% for release 3.0 before the repairs, and the placed
design 55.8%. Global routing had no overflow (Metal2 47.7%, Metal3 39.1%),
and the flow's own timing after routing left a worst setup slack of +0.43 ns.
The floorplan check fails on the utilization, which now stands in
``tb/pending`` under ``floorplan-utilization``.

Findings
--------

The rebuilt check compares the routed layout with the committed base list,
which was still release 3.0's before the repairs. The list that this run
wrote is now ``flow/release_3_0_base.txt``, and ``signoff run --only
rebuilt`` on this build passes against it (``PASS  rebuilt      1 of 1 items passed``). No rebuild from an
empty folder has been compared with it yet.

The structure check passes with the unread-input entry that names bits 12
to 31 of ``ahb_hwdata`` one by one (28 unread inputs listed: 3 of
``ahb_hburst``, 4 of ``ahb_hprot``, ``ahb_htrans[0]`` and 20 of write data).

Two nets, ``ahb_hwdata[5]`` and ``ahb_hwdata[7]``, run on Metal3 from their
south pins to their input buffers and break the cumulative area ratio of
200. The ECO repairs antennas in at most three rounds of diodes and
rerouting, and each round left one net (8, 1 and 1 diodes inserted). The
mend is a diode at each of those buffer inputs, by ECO.

The channel buffer ``clk_core_west_566_capture`` drives 16 leaf trim cells,
one for each cluster of up to eight capture registers, against a fanout
limit of 8. ``flow/post_cts.tcl`` hangs each capture register on its nearest
channel, and the repaired layout places 16 clusters nearest that one. The
mend is a second channel buffer for the leaves beyond eight.

Both misses now stand in ``tb/pending``. Timing met in every mode at every
corner.

==========================================  ======================  ======================
Figure                                      Run 39 (before)         Run 43 (repaired)
==========================================  ======================  ======================
Setup, slow, functional                     +0.170 ns               +0.374 ns
Hold, fast, functional                      +0.052 ns               +0.041 ns
Hold, fast, scan capture                    \-                      +0.014 ns
Core cycles per pair                        5,527                   5,522
Power, workload at 150 MHz                  38.11 mW                38.84 mW
Cell area                                   1,091,013 um2           1,134,706 um2
Floorplan utilization                       53.3%                   54.2%
Static IR drop, VDD                         0.105%                  0.11%
Antenna nets over the ratio                 0                       2
Pins over the fanout limit                  0                       1
Mutants, all and control                    22 and 18               23 and 18
==========================================  ======================  ======================

The worst functional setup path at slow ends at a first stage of
``u_sync_core_from_smp`` (+0.374 ns). The worst hold, +0.014 ns, is in scan
capture at fast, at ``u_sequencer.lag_low[0]``. The power is the sum of
sign-off's instance powers on the workload. The hold figures in the first
column are the worst of all modes.

Not finished when this record was written: the faults and record checks,
and with them the verdict and ``runs/signoff.csv``, the own checks and the
views. The kit's complete DRC deck passed (``PASS  drc          3 of 3 items
passed, 4927 s``). The mutants check caught
23 of 30 and 18 of 20, with the seven survivors that ``make
proof-survivors`` proves equal to the RTL.

Not covered by this run: the lock check, which sign-off finds only beside
the checkout's own parent folder (N/A here, run from a worktree); it passed
from the checkout with ``signoff run --only lock`` (``PASS  lock         2 of 2 items passed``).

.. image:: images/final_run43.png
