Run 6: the frozen outline, routed
=================================

Variant ``freeze`` runs the whole flow from synthesis to GDS on the outline
derived from the Booth netlist (core 2,827.68 x 1,413.72 um, 52.0%), with
the clock and repair hooks of run 3 and the global-routing hook as committed
before the fixes of runs 4 and 5 (commit ``4504b3a``, RTL frozen at
``1a9e013``). It is the first run whose
every stage came from one flow invocation.

.. image:: images/final_freeze.png

====================================  ========================
Figure                                Value
====================================  ========================
Cells                                 62,826
Detailed route violations             0
Antenna violations after repair       0
clk_core WNS at the tree (estimate)   -3.59 ns
clk_core WNS at global route          0.00 ns
clk_core WNS, flow's final report     -1.59 ns (TNS -131.5 ns)
IR estimate of the flow, VDD / VSS    32.5 / 60.6 mV
====================================  ========================

The skew schedule on the routed layout, with the flow's own parasitics
(``scripts/skew_schedule.tcl``), passes at both corners:

================  =====  ==========  ===========  ==========  ===========
Group             Sinks  Slow (ns)   Plan (ns)    Fast (ns)   Plan (ns)
================  =====  ==========  ===========  ==========  ===========
``sram_read``     8      -0.663      -0.60        -0.312      -0.29
``read_capture``  208    +0.231      +0.25        +0.078      +0.12
``sram_write``    8      -0.547      -0.60        -0.254      -0.29
================  =====  ==========  ===========  ==========  ===========

Clock targets (``scripts/clock_targets.tcl``) pass: mean clk_core latency
2.065 ns, insertion delay 2.452 ns, skew among unscheduled sinks 0.360 ns on
clk_core, 0.329 ns on clk_smp and 0.143 ns on hclk at slow.

The worst setup path is the same bank-mux stage as in run 5, from
``u_buffer_b.capture_select_q[3]`` to ``u_aligner.fifo_entry``, now
-1.59 ns. On the smaller outline the aligner sits further from beam B's
column, and the stage holds the bank mux, the rounding to 12 bits and a wire
across a third of the die. Repair at global route closed it against the
global-route estimate only. The cause is structural: the stage that the
schedule shortens by 0.25 ns for the read path also carries the longest
wire. The fix is to register the bank-mux output inside each sample buffer,
which makes the read latency four cycles, and to let every reader allow for
it. That is an RTL change after freeze, and this run is its reason.

The sign-off run on this layout (out ``build/signoff/bdm-freeze``) had not
finished at the landing.
