Run 44: release 3.0's fanout and antenna ECO
============================================

Run 43's sign-off failed two electrical items on the repaired layout: the
channel buffer ``clk_core_west_566_capture`` drove 16 leaf trim cells
against a fanout limit of 8, and ``ahb_hwdata[5]`` and ``ahb_hwdata[7]``
broke the Metal3 antenna ratio after the ECO's three rounds of diodes. This
run mends both in the ECO on run 43's routed database, which is unchanged:
synthesis to routing are run 43's, from the RTL of ``97c22c8``.

- ``flow/eco_fanout.tcl`` (new, ``a13f5ce`` and ``face286``) copies each
  buffer that drives more than eight loads, beside itself on its input net,
  and gives each copy a group of at most eight loads, cut along the axis of
  the loads' widest spread. It runs before sign-off's parasitics are read
  and before the hold repair.
- The ECO's antenna repair goes on while any net is left, six rounds at
  most, with a 20% ratio margin, and reports the nets left.

The first ECO with the split (``a13f5ce``) named the copy's output net like
the copy, and sign-off's netlist read refused it ("Cannot add cell
``\clk_core_west_566_capture_fanout_1`` because a signal with the same name
was already created"). ``face286`` names the net ``<cell>_net``. The ECO then
ran again from 13:25 to 14:41, ``make base-list`` wrote the base list of its
result (``7cbb0aa``), and ``make signoff SIGNOFF_RECORD=--record`` at
``3c3d5be`` took the ECO's result as it stood, since none of its inputs had
changed, and ran sign-off, the own checks and the views from 15:05. The
first sign-off attempt on this layout, at ``7cbb0aa``, was stopped after its
antenna and electrical checks failed only on their stale ``tb/pending``
rows ("nothing fails under the pending row bdm-r3:antenna:nets: remove the
row"), which ``3c3d5be`` removes.

.. code-block:: text

   [INFO FLW-9712] clk_core_west_566_capture_net: 16 loads shared over clk_core_west_566_capture and 1 copies
   [INFO FLW-9713] Split 1 nets over 8 loads with 1 buffer copies
   [INFO FLW-9704] Strengthened 3 clock drivers over 0.20 ns of slew at slow
   [INFO FLW-9706] Delayed 4 early gated branches
   [INFO FLW-9703] Hold repair in the shift mode added 64 hold cells
   [INFO FLW-9703] Hold repair in the functional mode added 0 hold cells
   [INFO FLW-9701] ECO touched 165 nets
   [INFO ANT-0002] Found 2 net violations.
   [INFO GRT-0015] Inserted 3 diodes.
   [INFO ANT-0002] Found 2 net violations.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-9714] No antenna violation left after 2 rounds of repair

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  placement    3 of 3 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  antenna      1 of 1 items passed, 297 s
   PASS  bench        17 of 17 items passed, 350 s
   PASS  crossings    9 of 9 items passed, 404 s
   PASS  grid         7 of 7 items passed, 496 s
   PASS  coverage     3 of 3 items passed, 608 s
   PASS  macros       7 of 7 items passed, 1018 s
   PASS  lvs          10 of 10 items passed, 1459 s
   PASS  parasitics   3 of 3 items passed, 1753 s
   PASS  electrical   28 of 28 items passed, 1754 s
   PASS  corners      15 of 15 items passed, 1756 s
   PASS  slack        63 of 63 items passed, 1756 s
   PASS  power        5 of 5 items passed, 2247 s
   PASS  constrained  26 of 26 items passed, 2467 s
   PASS  clocks       33 of 33 items passed, 2467 s
   PASS  exceptions   3 of 3 items passed, 2468 s
   PASS  sdc          31 of 31 items passed, 2468 s
   PASS  routing      6 of 6 items passed, 2942 s
   PASS  gatesim      24 of 24 items passed, 3184 s
   PASS  ir           2 of 2 items passed, 3619 s
   PASS  rtl          7 of 7 items passed, 4029 s
   OPEN  mutants      1 of 2 items passed, 4295 s
   PASS  drc          3 of 3 items passed, 4812 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 126 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bdm-r3 (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, record

The one open item is the mutants check: 23 of 30 caught against a bar of 26
and 18 of 20 in the control set, with the seven survivors of run 43 and its
'tool:' row in ``tb/pending``. ``make proof-survivors`` proves the seven
equal to the RTL. The lock check ran and passed in this run. The kit's
complete DRC deck passed, without the density rules. The faults check
passed on all four planted faults.

Timing
------

============================  ===========  ===========  ===========
Worst slack (ns)              slow         typical      fast
============================  ===========  ===========  ===========
Setup, functional             +0.374       +1.238       +1.706
Hold, functional              +0.168       +0.090       +0.045
Hold, scan shift              +0.168       +0.089       +0.045
Hold, scan capture            +0.168       +0.090       +0.014
============================  ===========  ===========  ===========

The worst functional setup path at slow ends at
``u_sync_core_from_smp.stage[0]/D`` (+0.374 ns), as in run 43. The worst
hold is in scan capture at fast, at ``u_sequencer.lag_low[0]/D``
(+0.014 ns), also as in run 43; in the functional and shift modes at fast
it is at ``u_peak_search.power_count[0]/SCD`` (+0.045 ns). The worst
recovery path at slow runs from ``u_reset_core.stage[1]`` through the reset
fan-out buffers to ``u_correlator.read_pointer[10]/RESET_B``.

==========================================  ======================  ======================
Figure                                      Run 43                  Run 44
==========================================  ======================  ======================
Antenna nets over the ratio                 2                       0
Pins over the fanout limit                  1 (16 loads)            0
Antenna diodes                              88                      83
Nets that the ECO rerouted                  162                     165
Setup, slow, functional                     +0.374 ns               +0.374 ns
Hold, fast, functional                      +0.041 ns               +0.045 ns
Hold, fast, scan capture                    +0.014 ns               +0.014 ns
Power, workload at 150 MHz                  38.84 mW                38.86 mW
Cell area                                   1,134,706 um2           1,134,724 um2
Static IR drop, VDD / VSS                   0.11% / 0.10%           0.11% / 0.10%
==========================================  ======================  ======================

The power is the sum of sign-off's instance powers on the workload at the
typical corner. The cell area is the flow's design area less the eight
macros.

Own checks and views
--------------------

The own checks passed (``own-checks: PASS``), each on this layout:

.. code-block:: text

   skew_schedule: ok   slow sram_read    offset -0.411 ns, planned -0.30 ns, off by 0.111 ns
   skew_schedule: ok   slow read_capture offset -0.038 ns, planned +0.00 ns, off by 0.038 ns
   skew_schedule: ok   slow sram_write   offset -0.677 ns, planned -0.60 ns, off by 0.077 ns
   skew_schedule: slow every clk_core: 6237 sinks, mean 2.0797 ns, least 1.6132 ns, greatest 2.2698 ns
   skew_schedule: slow every clk_smp: 1085 sinks, mean 2.3962 ns, least 1.5513 ns, greatest 2.5706 ns
   skew_schedule: slow every hclk: 132 sinks, mean 1.8121 ns, least 1.7762 ns, greatest 1.8899 ns
   clock_targets: ok   slow clk_core skew 0.487 ns over 6021 unscheduled sinks, limit 0.6 ns
   clock_targets: ok   slow clk_smp skew 0.342 ns over 1077 unscheduled sinks, limit 0.6 ns
   clock_targets: ok   slow hclk skew 0.114 ns over 132 unscheduled sinks, limit 0.6 ns
   hold_buffers: PASS, 557 hold buffers take 0.81% of the standard-cell area, budget 8.0%
   topmetal2: 0 shapes on TopMetal2 in all
   pin-outline: PASS 553 lines equal to release 1.1
   PROOF PASS sample_buffer: every property holds by k-induction
   PROOF PASS survivor 4: mutant equals the original (smtbmc z3, depth 3, 43 s), assuming environment of survivor_4_props.sv

On average the 208 capture registers, the copied channel's among them,
arrive 0.038 ns ahead of their planned offset at slow, and their latest
arrives at 2.1722 ns against 2.2698 ns for the latest ``clk_core``
register. The flow check, with the
floorplan utilization that ``tb/pending`` lists, the four-state check and
the scan shift passed. All seven survivor proofs passed.
The hand-off views passed their checks: the Liberty views of the three
corners within 2% or 5 ps of the block (80 figures each), the LEF with its
antenna figures, the SDC views on 390 paths within 2% or 1 ps of sign-off,
the ``scan_en`` arrival table and the capture mask of 27 first stages
(``view-checks: PASS``). ``make signoff`` then failed on the verdict alone:
``signoff-release: the verdict is OPEN, not PASS``.

The picture is the routed layout of this run, drawn by
``runs/images/picture.tcl``; red circles mark the copied channel buffer
(west of the core, beside ``clk_core_west_566_capture``) and the two new
diodes at ``input26/A`` and ``input28/A`` on the south edge.

.. image:: images/final_run44.png
