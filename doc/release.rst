Releases
========

Release 1.1
-----------

Release 1.1 corrects one functional fault of release 1.0 (R5-1 in the
design review). A ``RESULT`` read on the first or second ``hclk`` edge
after ``rst_core_n`` or ``rst_smp_n`` fell was answered OKAY with zeros in
place of the queued record, because the writing side's reset cleared the
queue words before the reading side saw the reset. The words of all three
queues are now kept through a reset, and a read in that window returns the
record as it was queued, as the specification's reset section states.

The change is an ECO on release 1.0's routed database, which stays as it
was. The patch in ``eco/`` is applied to a copy of the sources and
synthesized with the release's settings. ``scripts/eco_changes.py`` finds
that the two netlists differ only in the reset pins of the 1,092 queue-word
registers, which the patched netlist ties high, and ``flow/eco_functional.tcl``
carries exactly those connections into the database. Each group of at most
eight such pins within 30 um gets a tie cell of its own, placed in a free
site with every release cell locked, and only the nets whose pins changed
are rerouted. Sign-off judges the result with ``signoff/bdm_eco1.toml``,
which includes the same locked limits and adds a ``[frozen]`` table on
release 1.0's database and goals on the frozen figures:

==================  =====  =====================================================
Figure              Goal   Derivation
==================  =====  =====================================================
``cells_moved``     0      The placement of release 1.0 is kept
``cells_removed``   0      The patch removes no logic
``cells_resized``   0      The patch changes no drive strength
``cells_added``     300    276 tie cells for 1,092 pins in groups of at most
                           eight within 30 um, and room for hold and antenna
                           cells
``nets_rerouted``   700    214 reset nets that lose pins and 276 tie nets, and
                           up to 40% more for neighbours that the router moves
==================  =====  =====================================================

The ``[frozen]`` table also keeps the ports, the pin shapes and their order,
the outline and the clock tree. The ECO repairs hold in both modes on the
release's extracted parasitics and antennas on the rerouted nets. It
reports slew and capacitance misses without repairing them, and none arose.

``make signoff`` from an empty ``build/`` at commit ``9ff413c`` (run 21)
rebuilt release 1.0 and then release 1.1, and gave SIGNOFF PASS on both.
Every check of the project's own and every check of the views passed on
both layouts. On release 1.1 the four-state check ran on the patched RTL,
the scan shift on the ECO's netlist, and the hold-cell count includes the
ECO's cells. The patched bench's window probe failed on release 1.0's RTL
in both of its runs and in no other. ``signoff run signoff/bdm_eco1.toml
--release`` passed on the same layout with nothing open (run 22).

==============================  ====================  ====================
Figure                          Release 1.0 (run 17)  Release 1.1 (run 21)
==============================  ====================  ====================
Cells added, removed, moved     \-                    278, 0, 0
Cells resized, nets rerouted    \-                    0, 610
Placed cells                    62,493                62,771
Hold cells                      556 (0.89%)           558 (0.89%)
Setup, slow, functional         +0.592 ns             +0.592 ns
Hold, worst of every corner     +0.047 ns             +0.050 ns
clk_core insertion delay, slow  2.450 ns              2.451 ns
Power, workload                 63.89 mW              63.89 mW
Static IR drop                  0.084%                0.084%
Bench cycles per pair           5,524                 5,524
Mutants, whole draw             27 of 30              26 of 30 (R5-5)
==============================  ====================  ====================

The event queue and the descriptor queue had the same cleared words as the
result queue, but the window probe showed nothing wrong at the ports with
either, because the side that reads them is reset within four of its own
edges, before it can act on a word. The fix is in the queue module, so it
covers all three.

``make signoff`` writes release 1.1's views to ``build/handoff/base_eco1``
and checks them as it checks release 1.0's (below). The LEF and the pin
order are equal to release 1.0's. The integration notes say what differs
for the chip. What release 1.0's note lists as not run was not run on
release 1.1 either.

Release 1.0
-----------

Release 1.0 of ``bdm`` is the layout that ``make signoff`` built from an
empty ``build/`` at commit ``8857e93`` (run 17), on the 2:1 die of
2,872.80 x 1,436.40 um. Sign-off gave SIGNOFF PASS on it, every check of the
project's own and every check of the views passed, and
``signoff run signoff/bdm.toml --release`` passed on the same layout with
nothing open (run 18).

Views of release 1.0
~~~~~~~~~~~~~~~~~~~~

``make signoff`` writes the views to ``build/handoff/base`` and checks each
one in the same run. The integration notes describe how to use them.

=====================  =========================================  =============================================================
View                   Files                                      Check
=====================  =========================================  =============================================================
GDS                    ``bdm.gds``                                Sign-off's DRC (the kit's main rules) and LVS
LEF                    ``bdm.lef``                                ``check-lef``: every TopMetal1 strap an open supply pin
                                                                  shape, antenna areas on every connected signal pin
Liberty                ``bdm_slow.lib``, ``bdm_typ.lib``,         ``check-liberty``: setup, hold and clock-to-output within
                       ``bdm_fast.lib``                           2% or 5 ps of flat timing on the same SPEF
Netlist                ``bdm.v``                                  Written from the signed-off database, antenna diodes kept;
                                                                  timed by ``check-liberty`` and ``check-sdc-views``
SPEF                   ``bdm_slow.spef``, ``bdm_typ.spef``,       Sign-off's own extraction of the layout
                       ``bdm_fast.spef``
SDC                    ``bdm_func_slow.sdc`` and the other five   ``check-sdc-views``: sign-off's worst paths within 2% or
                       of both modes at three corners             1 ps in a plain timer with the kit's libraries alone
Pin order              ``bdm_pin_order.txt``                      Floorplan check (pin edge and order)
Skew schedule          ``skew_schedule.csv``                      ``skew-schedule``: every group within 150 ps of its offset
``scan_en`` arrival    ``scan_enable_arrival.csv``                ``scan-enable-arrival``: every ``SCE`` pin reached
=====================  =========================================  =============================================================

Not run
~~~~~~~

- The kit's extra DRC rules. A release of over 10,000 cells runs the main
  rules alone, and two of the extra decks did not finish in two hours on an
  earlier layout of this die.
- A stricter antenna check of the chip's GDS across the block's pins. The
  LEF gives the areas that such a check needs.
- Timing of the capture cycles of a scan test (``test_mode`` high,
  ``scan_en`` low), which has no constraint file.
- A test of the SRAMs. Their built-in self-test is tied off, and the scan
  chains do not reach the arrays.
- The reset sweep on more than one seed, with resets during a search or
  combine stream or with a full queue.
