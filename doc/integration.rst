Integration notes
=================

These notes are for you if you place ``bdm`` in the receiver chip. The chip
carries four copies, one per pair of overlapping beams. Each copy is a
hardened block of 2,872.80 x 1,436.40 um, exactly 2:1, with every port on
its south edge.

Release 3.0
-----------

Release 3.0 is the 150 MHz grade of ``bdm``. It runs ``clk_core`` at
6.667 ns from the chip PLL, with ``clk_smp`` (60 MHz), ``hclk`` (50 MHz)
and both scan modes (25 MHz) as before. Its registers, ports, pins, pin
order, outline and supply pins are those of releases 1.1 and 2.0, so either
grade fits the same slot. Its function differs from theirs in three repairs,
which the release notes list: a start that meets a full event queue, the
pilot at a negative bank lag, and ``amp_b`` taken at the correlation peak
over beam A's rms. A burst pair takes 5,557 core cycles (5,524 in release
2.0), 37.0 us at 150 MHz against 46.0 us at 120 MHz, so
bursts may fill up to 45% of each beam's sample stream.

What changes for the chip:

=========================  ==========================================================
Item                       Release 3.0 against release 2.0
=========================  ==========================================================
``clk_core``               6.667 ns, setup uncertainty 0.2 ns (8.333 and 0.25 ns)
``dec_*`` budget           2.64 ns in and out (3.3 ns), the same share of the period
``rst_core_n`` budget      1.333 ns (1.667 ns), a fifth of the ``clk_core`` period
SDC views                  New, with the two-cycle SRAM read as a multicycle path
                           from each macro's ``B_CLK`` to its own capture
                           registers, in the functional mode only
Liberty views              New, written from release 3.0's layout, with an earlier
                           ``hclk`` tree, which arrives 0.22 ns before ``clk_core``
                           at slow (run 48)
GDS, netlist, SPEF         New
=========================  ==========================================================

What does not change: the LEF, pins and their shapes, pin order, outline
and supply pins (``make pin-outline`` against ``flow/release_1_1_pins.txt``),
the ``smp_*``, ``ahb_*``, ``hresetn``, ``rst_smp_n`` and scan budgets, the
other clocks and both scan modes, the eight chains and the capture mask's
form. The decoder port and the result records differ from release 2.0's in
their timing and in the fields and symbols that the release notes list under
Function repairs.

Release 2.0
-----------

Release 2.0 replaces release 1.1 in the chip. Its function, ports and
registers are those of release 1.1, and it draws 31.92 mW on the workload
where release 1.1 draws 63.89 mW. It is a new netlist and a new layout on
the same outline. For the chip the two releases compare as follows:

====================  ===========================================================
View                  Release 2.0 against release 1.1
====================  ===========================================================
LEF, pin order        Equal: die, pins, their shapes, layers and order, and the
                      supply straps (``make pin-outline`` against
                      ``flow/release_1_1_pins.txt``)
SDC                   The same port budgets, modes and exceptions. Some ports
                      take another reference register on the new layout
GDS, netlist          New: 43 clock gates (15 before), clock leaves of
                      ``sg13g2_buf_4``, 1,092 spare cells, decoupling fill
SPEF, Liberty         New, written from release 2.0's layout (see below)
Power                 31.92 mW on the workload, typical corner (run 32)
====================  ===========================================================

Release 2.0's layout is the base of record of runs 30 and 32. It replaces
the layout of run 27, which cannot be rebuilt from its commit (see the
release note), so if you took release 2.0's views from run 27, take them
again: GDS, netlist, SPEF, Liberty and SDC views all change, while the LEF,
pins, pin order, outline, supply pins and port budgets stay as they were
(``make pin-outline``). Release 2.0 adds the views of the scan capture mode
(``bdm_capture_CORNER.sdc``) and the capture mask (``bdm_capture_mask.csv``),
and asks the chip to hold the test-clock skew between the three clock ports
within 0.15 ns in capture (see Test).

Time the chip again with release 2.0's views. The ``clk_smp`` tree arrives
later than in release 1.1 (mean latency 2.39 ns at slow, against 2.09 ns),
so the hold times of the sample ports grew and their setup times shrank.
Against release 1.1 (run 21) the Liberty views of release 2.0 (run 32)
differ as follows, by the change of largest size over each group of pins
(the worst value of each arc's tables):

=================================  ============================  ========  ========  ========
Arc                                Pins                          Slow      Typical   Fast
=================================  ============================  ========  ========  ========
Hold                               ``smp_*``                     +583 ps   +358 ps   +246 ps
Hold                               ``rst_smp_n``                 +1356 ps  +812 ps   +537 ps
Hold                               ``hresetn``                   +860 ps   +557 ps   +399 ps
Hold                               ``scan_*``                    +634 ps   +388 ps   +239 ps
Hold                               ``ahb_*``                     -378 ps   -214 ps   -139 ps
Setup                              ``ahb_*``                     -899 ps   -494 ps   -318 ps
Setup                              ``rst_core_n``                +930 ps   +574 ps   +391 ps
Clock-to-output                    ``ahb_*``                     +338 ps   +187 ps   +107 ps
Clock-to-output                    ``dec_*``                     +135 ps   -92 ps    -83 ps
Clock tree path, latest            ``clk_smp``                   +443 ps   +259 ps   +153 ps
=================================  ============================  ========  ========  ========

Against the views of run 27, the largest changes at the slow corner are in
the AHB inputs (setup -594 ps, hold +586 ps) and the scan inputs (hold -489
ps). The ``clk_smp`` tree path changed by under 2 ps.

Every arc still meets the port budgets of the specification, which
sign-off checks from the mean clock arrival at the registers. The resets'
arcs are those of their synchronizers' first stages.

The Liberty views also carry the lower internal power. The spare cells
and decoupling cells are ordinary cells of the netlist and GDS (see Spare
cells and Placement and supply). The views of release 2.0 are written under
``build/handoff/r2``. Releases 1.0 and 1.1 build from their own commit by
``make release-1.1``, with their views under
``build/release-1/tree/build/handoff``. The rest of these notes holds for
release 2.0 unless a figure names an earlier release.

Release 1.1
-----------

Release 1.1 replaced release 1.0 in the chip. It corrects the answer to a
``RESULT`` read in the two ``hclk`` cycles after a fall of ``rst_core_n`` or
``rst_smp_n`` (see Clocks and resets), and it was made as an ECO on release
1.0's routed database. For the chip the two releases differ as follows:

====================  ===========================================================
View                  Release 1.1 against release 1.0
====================  ===========================================================
LEF, pin order        Equal: pins, their shapes and order, outline, supply pins
                      and the TopMetal1 straps are unchanged
GDS, netlist          276 tie cells (``eco_tie_*``) and 2 hold cells added, the
                      reset pins of the 1,092 queue-word registers tied high,
                      610 nets rerouted, and no cell moved, removed or resized
SPEF, Liberty, SDC    Written again from the ECO database (see below). The SDC
                      views keep every port budget, and some ports take another
                      reference register, which sign-off picks on the new layout
====================  ===========================================================

Against release 1.0 the Liberty views of release 1.1 (run 21) differ as
follows. Time the chip again with release 1.1's views, because the hold
times of some inputs grew.

========================  ============================  ======  =======  ======
Arc                       Largest change, at the pin    Slow    Typical  Fast
========================  ============================  ======  =======  ======
Setup                     ``ahb_haddr``                 -49 ps  -26 ps   -14 ps
Hold                      ``ahb_hwdata``                +20 ps  +11 ps   +6 ps
Clock-to-output           ``scan_out``                  -16 ps  -9 ps    -5 ps
Clock tree path           ``hclk``, ``clk_smp``         1.2 ps  0.8 ps   0.6 ps
========================  ============================  ======  =======  ======

The views of release 1.1 are written under ``build/handoff/base_eco1`` and
those of release 1.0 under ``build/handoff/base``. Use release 1.1's
views together. The rest of these notes holds for both releases, and its
figures are those of release 1.0 unless a figure names release 1.1.

Views
-----

``make signoff`` writes the hand-off views of each release and then checks
them (``make view-checks``). The views of release 1.0 come from run 17, a
``make signoff`` from an empty ``build/`` at commit ``8857e93``, and those
of release 1.1 from run 21:

===================  ===============================================================================
View                 Content
===================  ===============================================================================
GDS                  The block with fill, top cell ``bdm``
LEF                  Abstract with antenna areas on its pins and TopMetal1 open at the supply straps
Liberty              ``bdm_slow.lib``, ``bdm_typ.lib`` and ``bdm_fast.lib``, functional mode, each written alone
Netlist              The final Verilog netlist, scan and the antenna diodes included
SPEF                 ``bdm_slow.spef``, ``bdm_typ.spef`` and ``bdm_fast.spef``
SDC                  ``bdm_func_CORNER.sdc`` (functional), ``bdm_shift_CORNER.sdc`` (scan shift) and ``bdm_capture_CORNER.sdc`` (scan capture)
Capture mask         ``bdm_capture_mask.csv``, the scan flops whose captured value a test must ignore
Pin order            One line per port: index, name, edge, position, layer
Skew schedule        Each scheduled group and each clock, planned and achieved at slow and fast
``scan_en`` arrival  Earliest and latest arrival of ``scan_en`` at the scan flops and clock gates
===================  ===============================================================================

The three SPEF files are sign-off's extraction of the final layout. They
come from one extraction, whose capacitance the slow file scales by 1.12
and the fast file by 0.88, with the resistance unchanged. The hand-off
stops if sign-off has not written all three. The SPEF files also name the
pins of the antenna diodes, which the netlist leaves out, so OpenSTA warns
of those pins (messages 1648 and 1650) and times the rest.

Liberty views
~~~~~~~~~~~~~

Each Liberty view is timed on the SPEF of its own corner, in a session of
its own with one corner loaded, because a session with several corners
gives every view the slow corner's clock-to-output times and hides hold
misses at the chip level.

The views are written from the functional constraints without the driving
cell that those set on every input. ``write_timing_model`` would count a
driving cell into every arc from its port, and a clock port's cell into
every arc of that clock, which is 54 to 59 ps at the slow corner. Your own
timing counts the chip's drivers up to the block's pins through the pin
capacitances of the views.

A view holds the following:

=======================  ===================================================
Arc                      Content
=======================  ===================================================
Setup and hold           One value per input edge against the capturing
                         clock pin, taken with an ideal edge at the input
Clock-to-output          The latest arrival, as a table over the load
Clock tree path          The earliest and latest latency of each clock
=======================  ===================================================

Note the following when you time the views:

* Use propagated clocks. With an ideal clock, OpenSTA takes the view's
  clock tree latency (about 2.2 ns at slow) out of the clock-to-output
  arcs.
* The views carry no on-chip variation, because ``write_timing_model``
  leaves the derates out. Apply your own derate to their arcs.
* The hold check on a path from the block's outputs reads the latest
  clock-to-output time. At the fast corner the earliest arrival is up to
  94 ps sooner (``scan_out[2]``, and 58 ps on ``dec_snr``), so keep that
  margin on hold or time those paths with the netlist and SPEF views.
* ``scan_en`` and ``test_mode`` have no arcs, because the views are of the
  functional mode, where both are held low. Time scan shift with the
  netlist, the SPEF views and the ``bdm_shift_*.sdc`` views.

``make check-liberty`` checks each view against the block's own timing,
and ``make signoff`` runs it after writing the views. In one OpenSTA
session per corner it times the view in a wrapper, and then the netlist on
that corner's SPEF with the constraints that the view was written from,
less the derates. It compares setup and hold at sampled inputs of the
sample, AHB, decoder and scan ports, and clock-to-output at sampled
decoder, AHB and scan outputs. It fails where a figure differs by more
than 2% or 5 ps, whichever is larger, or exists on one side only.

On the release layout (run 17) the views passed, and run 10's views, written
before these fixes, fail the check:

=============================  =======  =======  =======
Views                          Slow     Typical  Fast
=============================  =======  =======  =======
Run 17, largest difference     1.4 ps   1.5 ps   1.4 ps
Run 10's own views, failing    32 / 80  44 / 80  70 / 80
=============================  =======  =======  =======

Run 10's own views were timed on one typical SPEF with the driving cell
in, and they fail at every corner. At fast they gave ``dec_valid`` a
clock-to-output time of 1.303 ns against the block's 1.244 ns, which
would hide 59 ps of hold at the chip.

Placement and supply
--------------------

The north edge faces the pad ring and the east edge an ADC. Keep the block's
ports on the south edge facing the front-end column, in the order of the
pin-order view, which is the order of the front end from west to east.

Every release after 1.1 keeps release 1.1's outline, ports and pins. Its
die and core, every pin shape with its layer, the supply straps and the pin
order are kept in a list generated from its final layout
(``flow/release_1_1_pins.txt``), and ``make pin-outline``, one of the
project's own checks, fails on any line in which a new layout differs from
it.

The block's supply pins are its TopMetal1 straps (``VDD`` and ``VSS``). The
block has no TopMetal2, so that layer is free for the chip's grid. The block
was checked for static IR drop with the chip's TopMetal2 straps assumed to
alternate ``VDD`` and ``VSS`` at a pitch of 150 um, crossing the block's
TopMetal1 straps. The block is fed only at those crossings, with the first
``VDD`` strap 75 um and the first ``VSS`` strap 150 um above the die's lower
edge, each repeating every 150 um (``signoff/feed_points.toml``). The drop
was 0.084% on ``VSS`` and 0.082% on ``VDD`` at the workload's 63.9 mW (run
17). The specification allows 2.5% drop per rail in total, so the chip's own
share must be added to the block's figure. When you place
TopMetal2 straps wider than 5 um side by side for over 50 um, keep them 5 um
apart (the kit's TM2.bR).

From release 2.0 on, the block's fill places the kit's decoupling cells
first: 12,042 ``sg13g2_decap_4`` and 94,349 ``sg13g2_decap_8`` cells, about
3.40 nF at the slow corner and 3.57 nF at the typical corner, for about
0.08 mW of leakage (run 32). The capacitance is an estimate from the kit's models
(run 20), without the well junctions and the wiring. Only static drop was
analysed, 0.093% at the workload's 31.9 mW in release 2.0 (run 32), and
dynamic drop was not, although about a third of the block's power is drawn
by the clock network on the clock edges. The chip must analyse the block's
dynamic drop and provide any decoupling beyond the block's own. Releases
1.0 and 1.1 have plain fill and no decoupling capacitance.

Abstract
--------

Each signal pin of the abstract carries the antenna area that the block
puts on the pin's net, so that your antenna check counts it when a chip net
runs into the pin. An input carries ``ANTENNAGATEAREA``, the sum of the gate
areas on its net inside the block, and an output carries
``ANTENNADIFFAREA``, the diffusion area of its driver. Where the flow placed
an antenna diode on an input's net, its diffusion is listed too. The areas
are taken from the kit's cell LEFs on the routed database, and no diode was
added for them, so the layout is the one that sign-off checked. The block's
own metal on these nets is not listed. In the release layout (run 17) the
pins carry these areas:

===================================  =====================================  ===============================
Pins                                 Antenna area                           Cell on the net
===================================  =====================================  ===============================
``clk_core``, ``clk_smp``, ``hclk``  Gate 1.4508 um2                        ``sg13g2_buf_16``
82 other inputs                      Gate 0.1092 um2                        ``sg13g2_dlygate4sd3_1``
22 inputs                            Gate 0.1807 um2                        ``sg13g2_buf_1``
6 inputs                             Gate 0.3146 um2                        ``sg13g2_buf_4``
``ahb_hwdata[5:4]``, ``rst_smp_n``   Gate 0.1092 um2, diffusion 2.0154 um2  ``sg13g2_dlygate4sd3_1``, diode
86 outputs                           Diffusion 0.7086 um2                   ``sg13g2_buf_1``
``scan_out[7:0]``                    Diffusion 1.4136 um2                   ``sg13g2_buf_4``
===================================  =====================================  ===============================

The 28 unused inputs (``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_htrans[0]`` and ``ahb_hwdata[31:12]``) reach no gate inside the block
and carry no area.

The supply pins are the 75 TopMetal1 straps (37 ``VDD``, 38 ``VSS``), each
2.2 um wide and running the height of the core. The abstract obstructs the rest
of TopMetal1 over the block and leaves every strap open with 1.64 um, the
layer's spacing, around it, so that a TopVia2 from your TopMetal2 can land
anywhere on a strap. Route none of your own TopMetal1 across the block.

``make check-lef`` holds the abstract to the routed database. It fails
unless every TopMetal1 strap is a ``VDD`` or ``VSS`` pin shape with no
TopMetal1 obstruction within 1.64 um, and unless every signal pin whose net
reaches a gate or a driver inside the block carries its area. The abstract
as ``write_abstract_lef`` writes it fails on every strap, because it
obstructs the whole of TopMetal1.

Clocks and resets
-----------------

``clk_core`` (150 MHz, 120 MHz in release 2.0), ``clk_smp`` (60 MHz) and ``hclk`` (50 MHz) are
asynchronous to each other, and every crossing between them is inside the
block. In scan shift all three clocks come from the one test clock at
25 MHz and are timed as one clock. The Liberty views carry the clock
latencies of the block's own trees, so balance the chip's trees to the
clock pins of the views.

The block's own clock trees in release 3.0, measured on the extracted
parasitics of run 48, are as follows. Insertion delay is the latest arrival
at any sink, and mean latency and skew are over the sinks outside the skew
schedule. The ``hclk`` tree arrives 0.22 ns before the ``clk_core`` mean at
slow, where release 2.0 brought all three to one mean:

============  ==================  ==================  ==================
Clock         Insertion delay     Mean latency        Skew
              (slow, fast)        (slow, fast)        (slow, fast)
============  ==================  ==================  ==================
``clk_core``  2.312, 1.013 ns     2.103, 0.921 ns     0.444, 0.196 ns
``clk_smp``   2.713, 1.201 ns     2.495, 1.093 ns     0.471, 0.226 ns
``hclk``      1.934, 0.832 ns     1.883, 0.811 ns     0.083, 0.036 ns
============  ==================  ==================  ==================

The specification's section on the clock tree and skew schedule gives the
planned and achieved offset of each scheduled group. The skew schedule view
holds the same table for the layout that it was written from.

Hold buffers
------------

Release 3.0's layout (run 48) holds 646 hold cells, 0.96% of the standard
cells' area against a budget of 8%, which leaves about 7.0% for hold repair
in a later ECO. ``make hold-buffers`` counts them in each stage database and
matches them with each repair's report. Release 1.0's layout held 556
(``sg13g2_dlygate4sd3_1``, 0.89%), split by step and class as follows:

===================  ==========  ============  ==========  =====  ===============  =====
Step                 SRAM write  read_capture  Scan shift  Ports  Other registers  Total
===================  ==========  ============  ==========  =====  ===============  =====
Tree, shift mode     0           1             256         65     13               335
Tree, functional     36          0             0           0      0                36
Global route         51          0             93          14     3                161
ECO                  2           0             6           2      14               24
Total                89          1             355         81     30               556
===================  ==========  ============  ==========  =====  ===============  =====

A cell counts in the class of the endpoint that it reaches. Scan shift
includes the lockup latches.

Each reset input (``rst_core_n``, ``rst_smp_n``, ``hresetn``) is asserted
asynchronously and must be held low for at least 80 ns. A reset on any one
of them resets the logic of all three domains, so the chip may reset the
clock domains independently. The AHB bus interface follows ``hresetn``
alone and answers ERROR while the rest is in reset. Its registers are
released by ``hresetn`` directly, so you must release ``hresetn`` from a
register on ``hclk``, within 4 ns of the rising edge, as the AHB protocol
and the functional constraints expect.

A transfer that the bus samples on the first or second ``hclk`` edge after
``rst_core_n`` or ``rst_smp_n`` falls is answered as before the reset. In
release 1.1 a ``RESULT`` read there returns the record as it was queued.
Release 1.0 answered it OKAY with zeros, which the host could not tell from
a record, so a host driver for release 1.0 must not read ``RESULT`` in the
two ``hclk`` cycles after it pulls either reset.

Keep all three clocks running while any reset input is low and for at least
5 cycles of each clock after the last reset input rises. The resets cross
between the domains through synchronizers, so a domain whose clock is
stopped misses a reset of another domain, and its queues and bank
ownership are then stale when its clock restarts.

Constraints
-----------

==========================  ==========  ===========  =============  ==============================================================
Files                       Mode        ``scan_en``  ``test_mode``  Clocks
==========================  ==========  ===========  =============  ==============================================================
``bdm_func_CORNER.sdc``     Functional  0            0              ``clk_core`` 6.667 ns, ``clk_smp`` 16.666 ns, ``hclk`` 20.0 ns
``bdm_shift_CORNER.sdc``    Scan shift  1            1              All three 40.0 ns, from the one test clock
``bdm_capture_CORNER.sdc``  Capture     0            1              All three 40.0 ns, from the one test clock, 0.15 ns skew
==========================  ==========  ===========  =============  ==============================================================

Each file holds ``scan_en`` and ``test_mode`` at its mode's values by case
analysis, so the chip must hold both low in functional operation, both
high while shifting, and ``test_mode`` high with ``scan_en`` low in the
capture cycles of a scan test.

The files are the sign-off constraints as resolved on the block, one for
each mode and corner (``slow``, ``typ``, ``fast``): clocks and their
uncertainty, the 5% derate, the case analysis, the crossing exceptions and
the port delays. Each port delay counts from the clock pin of one named
register (``-reference_pin``), which stands for the mean clock arrival at
the registers. Sign-off picks that register anew at each corner, and no one
register stands within 5 ps for all three, so each corner has its own file
with sign-off's register for that corner. Use each file with the libraries
and SPEF of its own corner. Every input is driven by an ``sg13g2_buf_4`` and
every port loaded with 10 fF, as the block was timed. Replace these with
your own environment.

Read a file in a plain OpenSTA session with only the kit's libraries of its
corner (the standard cells' and the SRAM's, whose fast view is at -55 C),
the netlist view and that corner's SPEF. The netlist keeps the antenna
diodes, because the SPEF names their pins, and a netlist without them
breaks the RC trees of their nets when the SPEF is read.

``make check-sdc-views`` does exactly that in a fresh session for each mode
and corner, and times the worst paths that sign-off reports (five per path
group, setup and hold). It fails when a path's arrival, required time or
slack, or a worst slack, differs from sign-off's by more than 2% or 1 ps,
whichever is larger. With one file for all corners, the best register lay up
to 7.7 ps from sign-off's in run 15, and three hold paths at typical failed
the check.

Test
----

There are eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted
with ``scan_en`` and ``test_mode`` high from the one test clock at 25 MHz.
Chains 0 to 4 hold 839 scan flops and chains 5 to 7 hold 838, 6,709 in all,
and each chain has 4 lockup latches where it changes clock domain, so a
chain is 843 or 842 stages long and a load takes 843 test clock cycles. In
``test_mode`` every reset synchronizer passes its reset input through, and
the SRAMs are disabled. In functional mode both ``scan_en`` and
``test_mode`` must be held low.

A capture cycle runs with ``test_mode`` high and ``scan_en`` low, and the
three clocks again come from the test clock. Your test-clock tree feeds the
three clock ports, which lie within 877 um of each other on the south edge
(``clk_smp`` at 650.40 um, ``clk_core`` at 1,436.64 um and ``hclk`` at
1,527.36 um). Keep the skew between any two of them within 0.15 ns at every
corner in capture. The capture constraints add this budget to the
uncertainty of every path between two of the clocks, and every such path
meets setup and hold with it.

The first stages of the block's 27 synchronizers capture another clock's
register, or a reset input, at a moment that the port skew decides, so your
test program must mask what they capture. ``bdm_capture_mask.csv`` in the
hand-off views lists them, one line for each flop with its clock, the clocks
and start points that feed it, its chain and its position counted from the
chain's scan input. ``make capture-mask`` writes it from the final netlist
and the stitched chains, and stops where the capture constraints and the
netlist disagree on which flops are first stages. Their capture paths carry
``set_max_delay -ignore_clock_latency`` at the test-clock period and no
hold check.

The SRAMs' built-in self-test is tied off: every ``*_BIST_*`` pin of the
eight macros is held at its inactive level in the RTL, and the scan chains
do not reach the memory arrays. The block's test modes therefore do not
test the memories, and the chip's test plan must cover them in some other
way.

Both constraint files hold ``scan_en`` by case analysis, so neither times
its tree. The table gives its arrival at the ``SCE`` pins of the 6,709 scan
flops and 15 clock gates, counted from the block's ``scan_en`` pin on the
extracted parasitics of run 17, with the 5% derate and the pin driven by an
``sg13g2_buf_4`` (``make scan-enable-arrival``, which writes the
``scan_en`` arrival view):

======  ===========  ========  ========
Corner  ``scan_en``  Earliest  Latest
======  ===========  ========  ========
slow    rising       1.758 ns  5.364 ns
slow    falling      1.527 ns  4.681 ns
fast    rising       0.619 ns  1.891 ns
fast    falling      0.538 ns  1.623 ns
======  ===========  ========  ========

A change of ``scan_en`` must reach every ``SCE`` pin after the hold window
of the clock edge before it closes, and before the setup window of the edge
after it opens. The clocks reach the flops at most 2.45 ns after the
block's clock pins. If you change ``scan_en`` at the falling edge of the
25 MHz test clock, it reaches every ``SCE`` pin between 20.5 and 25.4 ns
after the rising edge before, which leaves more than 10 ns on both sides.
Add the chip's own delays from the tester to the block's pins.

Spare cells
-----------

From release 2.0 on, the block contains groups of spare cells, so that a
logic fix found after tape-out needs new metal and via masks for the block
alone. Each group holds two NAND2, two NOR2 and two inverters, a MUX2, an
A21O, a BUF2 and a resettable flop, with the tie cells that hold their
inputs low, and no point of the standard-cell area is more than 150 um from
a group. The specification's section on the floorplan gives the mix, the
grid and the names. Release 2.0's layout (run 32) has these figures:

================  ========================================
Quantity          Release 2.0
================  ========================================
Groups            78, on tiles of 202 x 202 um
Spare cells       1,092
Area              12,313 um2, 1.21% of the standard cells
Largest distance  143.6 um from any placed cell to the
                  centre of the nearest group
================  ========================================

To the chip the spares are ordinary cells of the netlist and GDS views.
Their inputs are tied, their outputs are open, and no port, timing arc or
constraint reaches them. The spare flops (``sg13g2_dfrbpq_1`` named
``spare_*``) are held in reset with their clock tied low, so they are in no
scan chain, and the chains keep their lengths. If your own netlist checks
expect every register to be a scan flop, exclude these by name.

``make spare-locations`` writes ``spare_locations.csv`` into the hand-off
folder from the final layout. It has one line per group with its name, the
mean position of its cells in um and the names of its cells (columns
``group``, ``x_um``, ``y_um`` and ``cells``). ``doc/spare_cells.csv`` is
that file for release 2.0 (run 32).

A metal-only ECO changes only the block's metal and via layers, and keeps
its outline, pins and abstract, which ``make pin-outline`` holds to release
1.1's list.
