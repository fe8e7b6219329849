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
Liberty            One file per corner (slow, typical, fast), each written alone
Netlist            The final Verilog netlist, scan included
SPEF               Extracted parasitics, one file per corner
SDC                ``bdm_func.sdc`` and ``bdm_shift.sdc``
Pin order          One line per port: index, name, edge, position, layer
Skew schedule      Each scheduled group with its planned and achieved latency
=================  ==============================================================

Each Liberty view is written in a session of its own with one corner
loaded, because a session with several corners gives every view the slow
corner's clock-to-output times and hides hold misses at the chip level.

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
