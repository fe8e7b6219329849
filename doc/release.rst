Releases
========

Release 3.0
-----------

Release 3.0 is the 150 MHz grade of ``bdm``: ``clk_core`` at 6.667 ns, with
``clk_smp``, ``hclk`` and both scan modes as in release 2.0. Its ports,
pins, pin order, outline and supply pins are those of releases 1.1 and 2.0,
its function is theirs with the three repairs below, and it keeps the eight macros in their columns, the clock gates,
the spare cells and the decoupling fill. Its limits are the locked
``signoff/bdm_150.limits.toml``, and its configuration is
``signoff/bdm_r3.toml`` (``bdm-r3``).

Trial of release 2.0's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 34 synthesized and placed release 2.0's RTL at 6.667 ns with scan, clock
gates, the 5% derates and 0.2 ns of setup uncertainty. After the placement
repair 32 endpoints failed and 587 lay within 0.5 ns:

==============  ==============================================  =========  ============
Kind            Worst path                                      Slack      Within 0.5 ns
==============  ==============================================  =========  ============
SRAM            ``B_DOUT`` to ``read_capture_q``                -0.056 ns  208
Feed-forward    aligner rotation product (41 cells)             -0.179 ns  325
One-cycle loop  aligner CORDIC add and shift                    +0.077 ns  52
Port            ``hresetn`` to its ``clk_core`` first stage     -0.78 ns   2
==============  ==============================================  =========  ============

The SRAM path meets only with ideal offsets, since the macro's
clock-to-output (7.04 ns at slow with the derate) exceeds the period. The
port path fails only once the tree is built, because its input delay counts
from the mean ``hclk`` arrival. Before the placement repair the worst paths
were the correlator's lane products (-0.660 ns) and the combiner's divider
step (-0.294 ns).

RTL changes
~~~~~~~~~~~

==============================================  ==============================================  ======  ===============================
Change                                          Reason (run 34 unless stated)                   Cycles  Gain
==============================================  ==============================================  ======  ===============================
Two-cycle read, macros interleaved by parity    SRAM path; R8-2                                 +2      over 6 ns on the read path
Pilot zero test from the CORDIC's start flag    ``cordic_y`` to ``inc_fine``, -0.131 ns         0       1.4 ns on that path (estimate)
Non-restoring divider and one-subtract root     Divider step loop, -0.294 ns before repair      0       0.4 ns (estimate)
Correlator lane products a stage ahead          Lane products, -0.660 ns before repair          +1      worst lane path +0.102 ns
Split rotation, weighting and square products   Feed-forward paths within 0.5 ns                0       worst +0.055 ns placed
==============================================  ==============================================  ======  ===============================

The divider, square-root and CORDIC steps keep one cycle an iteration, as
R8-1 asks, and no path has a multicycle exception except the SRAM read.
The read never waits on the workload, since every run of indices alternates
between the two macros of a pair. Placed, every endpoint of release 3.0's
RTL meets (+0.055 ns, run 35).

Function repairs
~~~~~~~~~~~~~~~~

Simulation of release 3.0's RTL at its ports found three faults, which
releases 1.0 to 2.0 share (R9-1 to R9-3 in the design review). The
specification, the reference model and its cases changed with the RTL, and
each fault has a case that fails on the RTL before the repair. The case
``missed_window`` holds ``amp_b`` to the correlation peak, so that a window
without beam B's copy gives beam B a small weight (R9-5).

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Fault
     - Repair
     - Case
   * - A start on the first or second ``clk_smp`` edge after the burst that fills the event queue opens a dropped burst and takes a number
     - The admission counts the waiting event and the ending burst's event as taken
     - ``queue_full_start``
   * - At a negative bank lag the pilot measures part of the residual frequency, and ``amp_b`` is scaled as if 128 products were summed
     - The pilot covers the 128 samples from ``n0 = max(0, -L)``, inside the bank, and ``amp_b`` divides the peak by the ``128 + L`` products in the bank
     - ``negative_lags``
   * - A weak beam A sets ``amp_b`` and beam B's weight to 0
     - ``amp_b`` divides the peak by beam A's rms, noise included, in place of ``amp_a``
     - ``weak_beam_a``, ``missed_window``

Results differ from release 2.0's in ``amp_b``, ``weight_a``, ``snr`` and
every combined symbol, and in ``inc_fine`` where ``L`` is negative. The
extra bench compares the other fields and the symbols' framing with release
2.0.

Cycle ledger
~~~~~~~~~~~~

A pair takes 5,557 core cycles against 5,524 in release 2.0 and the limit
of 5,600: one more in the search and one more in the stream for the
five-cycle read, one more in the search for the lane products, and 30 more
in the estimates, which take the root of ``mean_a`` and the product ``m *
r_a`` ahead of the ``amp_b`` division. The specification's throughput
section gives the ledger step by step, and the extra bench holds every
pair's word 7 to release 2.0's count plus 33.

Clock schedule
~~~~~~~~~~~~~~

The read data path has two cycles, so it needs no early macro clock and no
late capture. ``sram_read`` moves from -0.60 to -0.30 ns and serves the
macros' address and enable hold alone, ``read_capture`` keeps its own
ungated leaves at no offset, and ``sram_write`` stays at -0.60 ns for the
write hold. The ``hclk`` tree arrives 0.35 ns before the ``clk_core`` mean
(run 35). The specification's clock-tree section derives each offset and
target and gives the figures as built.

Sign-off
~~~~~~~~

Run 45 built the RTL of ``817f594`` to GDS from an empty build folder, and
run 48 mended that routed database with the four-stage ECO, each stage
timed on sign-off's extraction of the one before it: slow clock edges,
slew and fanout, then the branch delays, then hold repair in the shift
mode, then setup and hold repair in the functional mode with antennas and
fill. Its sign-off gives SIGNOFF OPEN: 30 checks pass, among them timing in
the functional, scan shift and scan capture modes at every corner,
antennas, fanout, the kit's complete DRC deck, LVS and the rebuilt check,
and the mutants check stands open on its 'tool:' row (23 of 30 against a
bar of 26), so release 3.0 is not signed off. The seven survivors change no
output, and ``make proof-survivors`` proves each equal to the RTL, two of
them under the assumptions that the design review lists. The clock targets
are met, with ``clk_smp`` at 0.471 ns of skew and ``sram_write`` 0.119 ns
from its planned offset at slow, and the hand-off views and the other own
checks passed.

=======================================  ===================  ===================
Figure                                   Release 3.0          Release 2.0
=======================================  ===================  ===================
Setup, slow, functional                  +0.152 ns            +0.716 ns
Hold, fast, functional / scan capture    +0.050 / +0.049 ns   +0.050 ns
Power on the workload                    37.83 mW (150 MHz)   31.92 mW (120 MHz)
Core cycles per pair                     5,557                5,524
Cell area                                1,098,213 um2        1,013,762 um2
Static IR drop                           0.11%                0.093%
=======================================  ===================  ===================

Before the repairs (run 38) power rose by a fifth over release 2.0, less
than the clock's quarter, because the macros draw less per access: clock
tree and gates 13.07 mW, registers 14.92 mW,
logic 8.72 mW and macros 1.40 mW, with 0.09 mW of leakage among them.

The last fixes came from run 37 and went into the constraints and the ECO:
no shift-mode hold check on D for the two pin-side first stages, weak clock
drivers strengthened, and early gated branches of ``clk_smp`` delayed.

Release 2.0
-----------

Release 2.0 is the power-recovery release of ``bdm``. Its function, ports,
pins, outline, supply pins and SDC budgets are those of release 1.1, and
every target of release 1.1 holds. It has a new netlist and a new layout,
and draws 31.92 mW on the workload where release 1.1 draws 63.89 mW, against
a target of at most 57.5 mW (10% below release 1.1). It also carries spare
cells for metal-only ECOs and decoupling fill. It carries the three
function faults that release 3.0 repairs (R9-1 to R9-3).

Base of record
~~~~~~~~~~~~~~

The layout that run 27 signed off cannot be rebuilt from its commit
``b6b8904``. The flow's mirroring step after the setup repair in placement
visits cells in an order that follows their heap addresses, so the size of
the process environment decided the orientation of two cells there, and the
clock tree, the repairs and the routing followed (run 29). Run 26 and run 27
built different layouts from equal inputs for that reason. Commit
``f1b8f24`` skips mirroring, and two builds from empty folders with
different paths and environments then gave the same routed database,
netlist and DEF, and GDS shapes equal on every layer (run 30).

That rebuilt layout is release 2.0's base of record. It replaces run 27's
layout in every view, and it was signed off again under ``bdm-r2`` (runs 31
and 32). ``flow/release_2_0_base.txt`` lists its instances with master,
place and orientation (fill and decoupling cells included), its pins, die
and core, and a digest of each GDS layer's shapes. ``scripts/base_list.py``
writes it (``make base-list``), and sign-off's rebuilt check holds every
later build to it.

Scan capture and the complete DRC deck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two checks that a chip team runs before tape-out were added to release
2.0's sign-off and run on the base of record (run 31). The capture cycles
of a scan test are timed in a mode of their own,
``constraints/bdm_capture.sdc``, at the slow, typical and fast corners. It
holds ``scan_en`` low and ``test_mode`` high, takes all three clocks from
the 25 MHz test clock, and adds a test-clock skew budget of 0.15 ns between
the clock ports, which the chip must meet, to every path between two
clocks. The 27 synchronizer first stages are masked by the test program and
listed in ``bdm_capture_mask.csv``, and their capture paths carry a bound
of one period and no hold check. No path fails in capture at any corner.
The worst path between clocks, an event-queue word read by the sequencer,
meets hold by 0.099 ns at the fast corner with the budget in. The kit's
complete DRC deck, the extra rules included, found no marker.

Neither check found anything to fix, so no ECO was made and there is no
release 2.1. Release 2.0's configuration gained the capture mode and the
complete deck, and the base of record is signed off with both.

Baseline
~~~~~~~~

Run 23 split release 1.1's 63.89 mW (run 21) by group, unit and clock
region. The clock tree took 29.9 mW, of which 16.2 mW was in 1,095
``sg13g2_buf_16`` leaves that drive six registers each on average, and the
registers took 23.6 mW, mostly the internal power of their clock pins. The
aligner, peak search, combiner, sequencer and rotator were clocked on every
cycle, although they are idle through most of a pair, and the logic (8.2
mW) and the macros (2.2 mW) were small beside them.

Changes
~~~~~~~

Each change was measured by sign-off's power check on the workload run, at
the typical corner with extracted parasitics:

=====================================================  ================  =========
Change                                                 Power             Run
=====================================================  ================  =========
Release 1.1                                            63.89 mW          21
Clock leaves of ``sg13g2_buf_4`` in place of           52.78 mW          24
``sg13g2_buf_16``, and decoupling fill
28 clock gates more (R5-4), spare cells (R5-2)         32.27 mW          26, 27
No mirroring in placement, base of record              31.92 mW          32
=====================================================  ================  =========

The tree builder now drives the register leaves with ``sg13g2_buf_4`` and
keeps ``sg13g2_buf_16`` at the root, and the scheduled branches are built as
before. This took the clock network from 29.9 to 19.0 mW.

The clock gates cover the aligner's pipeline, pilot results, queue entries
and CORDIC, the combiner's estimates and symbol pipeline, the rotator, the
peak search's squarer, power sum and CORDIC, the sequencer's event fields
and result record, the capture units' noise pipelines and write registers,
the sample buffers' write registers and the bank events. 6,408 of the 7,162
register bits are now gated, against 2,519 in release 1.1. Each enable is
formed from registers of its unit or of the sequencer and covers every edge
on which a register behind the gate changes, and the outputs equal release
1.1's on every edge of every bench run. The ``read_capture`` registers and
the macros' clock pins stay on the free-running clocks (R6-1). The
specification's clock-gating section gives each gate, its enable and its
share of a pair. This took the registers from 23.4 to 11.2 mW and the clock
network from 19.0 to 10.8 mW.

The SRAMs' enables were already asserted only on an access, so no change
was made there.

Power by group
~~~~~~~~~~~~~~

``make power-groups`` splits sign-off's figure. Release 1.1's figures are
from run 23, run 27's and the base of record's from their sign-off runs:

======================  ===========  ===========  ====================
Group                   Release 1.1  Run 27       Release 2.0 (run 32)
======================  ===========  ===========  ====================
Clock tree and gates    29.93 mW     10.79 mW     10.47 mW
Registers               23.55 mW     11.24 mW     11.24 mW
Logic and hold cells    8.16 mW      8.00 mW      7.97 mW
Macros                  2.24 mW      2.24 mW      2.24 mW
Total                   63.89 mW     32.27 mW     31.92 mW
======================  ===========  ===========  ====================

Leakage rose from 0.017 to 0.096 mW, 0.079 mW of it in the decoupling
cells. By unit, the aligner fell from 14.5 to 4.2 mW, the peak search from
5.1 to 0.6 mW, the combiner from 4.8 to 0.9 mW and the sequencer from 2.2 to
0.3 mW. The correlator (10.1 mW) and the two sample buffers (3.6 mW each)
are now the largest units. The correlator's lanes were already gated and
work through the search, and the buffers' read sides feed the
``read_capture`` group.

Spare cells and decoupling
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow places 78 groups of 14 spare cells after global placement, on a
202 um grid, so that every point of the standard-cell area has a group
within 150 um (R5-2). Each group holds two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one ``sg13g2_mux2_1``, one
``sg13g2_a21o_1``, one ``sg13g2_buf_2``, one ``sg13g2_dfrbpq_1``, three
``sg13g2_tielo`` and one ``sg13g2_tiehi``, 1,092 cells and 12,313 um2 in
all. Their inputs are tied low and their outputs are open. Every spare but
the flops is ``dont_touch``, and the flops are in no scan chain.
``make spare-locations`` writes each group's place from the layout, and
``doc/spare_cells.csv`` is that file for release 2.0's base of record (run 32).

The fill places the kit's decoupling cells first (R5-3). The base of
record holds 12,042 ``sg13g2_decap_4`` and 94,349 ``sg13g2_decap_8``,
1,285,704 um2 (run 27 held 12,204 and 94,106). From the kit's models (run
20), they give about 3.40 nF at the slow corner and 3.57 nF at the typical
corner. These are estimates, which leave out the well
junctions and the wiring. Dynamic drop was not analysed.

Sign-off
~~~~~~~~

Release 2.0 is signed off with ``signoff/bdm_r2.toml`` (name ``bdm-r2``),
which includes the locked limits, adds the goal ``power_mw`` at most 57.5,
keeps release 1.1's functional and shift modes, corners, port budgets,
crossings and exceptions, and adds the capture mode, the kit's complete DRC
deck and the rebuilt check on ``flow/release_2_0_base.txt``. ``make
signoff`` from an empty ``build/`` at commit ``df783ab`` (run 32) built the
base of record and gave SIGNOFF PASS, and every own check and view check
passed. ``signoff run signoff/bdm_r2.toml --release`` at commit ``bc7aa1e``
passed on the same layout with nothing open, the rebuilt check included
(run 33). Run 27's figures are those of the layout that the base of record
replaced:

================================  ====================  ====================  ====================
Figure                            Release 1.1 (run 21)  Run 27                Release 2.0 (run 32)
================================  ====================  ====================  ====================
Power, workload                   63.89 mW              32.27 mW              31.92 mW
Placed cells                      62,771                63,358                63,252
Cell area                         1,020,197 um2         1,015,667 um2         1,013,762 um2
Hold cells                        558 (0.89%)           703 (1.14%)           645 (1.05%)
Setup, slow, functional           +0.592 ns             +0.766 ns             +0.716 ns
Hold, worst of every corner       +0.050 ns             +0.046 ns             +0.050 ns
Capture, worst hold               not timed             not timed             +0.050 ns
clk_core insertion delay, slow    2.451 ns              2.420 ns              2.374 ns
Mean clk_core latency, slow       2.117 ns              2.120 ns              2.118 ns
Skew, unscheduled, slow           0.368 ns (clk_core)   0.572 ns (clk_smp)    0.525 ns (clk_core)
Scheduled groups, worst distance  49 ps                 73 ps                 77 ps
Static IR drop                    0.084%                0.088%                0.093%
DRC markers, extra rules          not run               not run               0
Bench cycles per pair             5,524                 5,524                 5,524
Mutants, whole draw / control     26 of 30 / 18 of 20   26 of 30 / 18 of 20   26 of 30 / 18 of 20
================================  ====================  ====================  ====================

The skew among unscheduled ``clk_core`` sinks is within 75 ps of its 0.6 ns
limit and that of ``clk_smp`` within 110 ps, since the gated branches are
balanced against the free ones only coarsely by the tree builder.

Views of release 2.0
~~~~~~~~~~~~~~~~~~~~

``make signoff`` writes release 2.0's views to ``build/handoff/r2`` and
checks them as release 1.0's (below). The SDC views of the capture mode are
checked as the others are (141 of the 390 paths compared in run 32), and
the capture mask is written by a check that fails where the capture
constraints and the netlist disagree. The own check ``pin-outline`` compares
the layout's die, core, pins, pin shapes, supply pins and pin order with
``flow/release_1_1_pins.txt``, which ``scripts/pin_outline.tcl`` wrote from
release 1.1's database, and they are equal. The integration notes say what
differs for the chip.

Releases 1.0 and 1.1 build from their commit ``9ff413c`` by ``make
release-1.0`` and ``make release-1.1`` (R6-3). Run 25 rebuilt both to run
21's netlists and database, with SIGNOFF PASS on each.

Release 1.1
-----------

Release 1.1 corrects one functional fault of release 1.0 (R5-1 in the
design review), and carries the three that release 3.0 repairs (R9-1 to
R9-3). A ``RESULT`` read on the first or second ``hclk`` edge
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
nothing open (run 18). It carries the three function faults that release
3.0 repairs (R9-1 to R9-3).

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
