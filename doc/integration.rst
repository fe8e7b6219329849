Integration notes
=================

These notes are for you if you place ``bdm`` in the receiver chip. The chip
carries four copies, one per pair of overlapping beams. Each copy is a
hardened block of 2,872.80 x 1,436.40 um, exactly 2:1, with every port on
its south edge.

Views
-----

``make signoff`` writes the hand-off views under ``build/handoff``:

=================  ==============================================================
View               Content
=================  ==============================================================
GDS                The block with fill, top cell ``bdm``
LEF                Abstract with pins, obstructions on Metal1 to Metal5 and TopMetal1
Liberty            ``bdm_slow.lib``, ``bdm_typ.lib`` and ``bdm_fast.lib``, functional mode
Netlist            The final Verilog netlist, scan included
SPEF               ``bdm_slow.spef``, ``bdm_typ.spef`` and ``bdm_fast.spef``
SDC                ``bdm_func.sdc`` and ``bdm_shift.sdc``
Pin order          One line per port: index, name, edge, position, layer
Skew schedule      Each scheduled group with its planned and achieved latency
=================  ==============================================================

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
  netlist, the SPEF views and ``bdm_shift.sdc``.

``make check-liberty`` checks each view against the block's own timing,
and ``make signoff`` runs it after writing the views. In one OpenSTA
session per corner it times the view in a wrapper, and then the netlist on
that corner's SPEF with the constraints that the view was written from,
less the derates. It compares setup and hold at sampled inputs of the
sample, AHB, decoder and scan ports, and clock-to-output at sampled
decoder, AHB and scan outputs. It fails where a figure differs by more
than 2% or 5 ps, whichever is larger, or exists on one side only.

On run 10's layout the check gave these results:

=============================  =======  =======  =======
Views                          Slow     Typical  Fast
=============================  =======  =======  =======
Written by this flow           Pass     Pass     Pass
Largest difference             1.9 ps   1.7 ps   1.5 ps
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

The block's supply pins are its TopMetal1 straps (``VDD`` and ``VSS``). The
block has no TopMetal2, so that layer is free for the chip's grid. The block
was checked for static IR drop with the chip's TopMetal2 straps assumed to
alternate ``VDD`` and ``VSS`` at a pitch of 150 um, crossing the block's
TopMetal1 straps. The block is fed only at those crossings, with the first
``VDD`` strap 75 um and the first ``VSS`` strap 150 um above the die's lower
edge, each repeating every 150 um (``signoff/feed_points.toml``). The drop
was 0.11% on ``VSS`` and 0.09% on ``VDD`` at the workload's 64.4 mW (run
10). The specification allows 2.5% drop per rail in total, so the chip's own
share must be added to the block's figure. When you place
TopMetal2 straps wider than 5 um side by side for over 50 um, keep them 5 um
apart (the kit's TM2.bR).

Clocks and resets
-----------------

``clk_core`` (120 MHz), ``clk_smp`` (60 MHz) and ``hclk`` (50 MHz) are
asynchronous to each other, and every crossing between them is inside the
block. In scan shift all three clocks come from the one test clock at
25 MHz and are timed as one clock. The Liberty views carry the clock
latencies of the block's own trees, so balance the chip's trees to the
clock pins of the views.

Each reset input (``rst_core_n``, ``rst_smp_n``, ``hresetn``) is asserted
asynchronously and must be held low for at least 80 ns. A reset on any one
of them resets the logic of all three domains, so the chip may reset the
clock domains independently. The AHB bus interface follows ``hresetn``
alone and answers ERROR while the rest is in reset. Its registers are
released by ``hresetn`` directly, so you must release ``hresetn`` from a
register on ``hclk``, within 4 ns of the rising edge, as the AHB protocol
and the functional constraints expect.

Keep all three clocks running while any reset input is low and for at least
5 cycles of each clock after the last reset input rises. The resets cross
between the domains through synchronizers, so a domain whose clock is
stopped misses a reset of another domain, and its queues and bank
ownership are then stale when its clock restarts.

Test
----

There are eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted
with ``scan_en`` and ``test_mode`` high. In ``test_mode`` every reset
synchronizer passes its reset input through, and the SRAMs are disabled. In
functional mode both ``scan_en`` and ``test_mode`` must be held low.
