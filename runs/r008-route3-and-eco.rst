Run 8: whole sign-off on a routed trial, and the first ECO
=========================================================

Variant ``route3`` routes the scheduled tree of run 7 (the outline of the
first synthesis, die 2,870.40 x 1,447.74 um) with the tie nets split by
macro and by area (commit ``a1680ad``). Sign-off ran every check on it
(out ``build/signoff/bdm-route3``), with the kit's main DRC rules alone.
The ECO of commits ``7ca9259`` and ``6897b1e`` was then tried on its routed
database, and sign-off ran the timing checks on the result
(``--only slack,electrical,clocks``, out ``build/signoff/eco-test``).

.. image:: images/final_route3.png

Sign-off verdict on ``route3``: FAIL, with these checks short of a pass.

=============  ==============================================================
Check          Miss
=============  ==============================================================
slack          hold -0.192 / -0.064 / -0.011 ns at slow / typical / fast,
               34 / 14 / 5 endpoints, all SRAM ``A_DIN`` pins of beam A
electrical     5 pins over slew (``A_MEN``, ``A_WEN`` and address pins of
               ``u_buffer_a.u_sram_p0_lo``, 0.749 ns at slow, limit 0.595),
               4 clock buffers of the event queue with a fanout of 16
clocks         416 ps of slew at typical on 61 lockup-latch ``GATE_N`` pins
mutants        25 of 30 caught (83%, at least 85%)
record         no row in ``runs/signoff.csv``
=============  ==============================================================

Every other check passed: bench, gate-level simulation, coverage,
equivalence, crossings, placement, macros, grid, routing, antennas, power
(63.4 mW), IR drop (0.16%), the kit's DRC (main rules, 16 minutes, no
marker), LVS, parasitics and the SDC checks. A separate run of power and IR
drop with the chip's TopMetal2 crossings as feed points
(``signoff/feed_points.toml``, out ``build/signoff/ir-feed-test``) gave
0.164% (1.97 mV).

The hold misses come from the clock, not the data. The write branch of beam
A ended in a ``dlygate4sd3_1`` trim and a ``dlygate4sd2_1`` driver, so
``A_CLK`` had 0.243 ns of slew and arrived 0.25 ns later than its plan.
The macro's hold time grows with the data slew and at slow reads 0.98 ns:

.. code-block:: text

   clk_smp_west_577_trim/X (sg13g2_dlygate4sd3_1)     0.624   1.083
   clk_smp_west_577_driver/X (sg13g2_dlygate4sd2_1)   0.421   1.504
   u_buffer_a.u_sram_p1_hi.u_macro/A_CLK              0.001   1.506
                          library hold time           0.981   2.520
   u_buffer_a.u_sram_p1_hi.u_macro/A_DIN[8]  data arrival     2.327
                                             slack (VIOLATED) -0.192

Since commit ``111c15a`` every cell that drives clock pins is a buffer,
and the macro branches, capture leaves and lockup channels get one trim cell
more to keep their range. The same delay-cell drivers gave the lockup
latches their 416 ps of clock slew.

The first ECO used ``repair_design`` and made things worse: it split a
fanout net on the bank-mux path with a ``buf_1`` (setup -0.099 ns) and put a
long-wire repeater beside the driver of ``A_ADDR[6]`` (1.43 ns of slew). The
ECO now resizes the drivers of the nets that break a slew or capacitance
limit and repairs hold alone:

====================================  ===================  ===================
Figure                                route3               route3 with ECO
====================================  ===================  ===================
Setup WNS, slow, func                 +0.132 ns            +0.130 ns
Hold WNS, slow / typical / fast       -0.192 / -0.064 /    +0.126 / +0.102 /
                                      -0.011 ns            +0.071 ns
Hold WNS, shift, fast                 +0.014 ns            +0.018 ns
Pins over slew, slow                  5                    0
Clock buffers over fanout             4                    4
Clock-pin slew at typical             416 ps               416 ps
Cells added                           \-                   21 hold buffers,
                                                           1 diode,
                                                           4 drivers resized
Nets rerouted                         \-                   50
Detailed route violations             0                    0
====================================  ===================  ===================

The ECO took 35 minutes on 4 threads, most of it in three detailed routes
(one more for an antenna repair). The fanout and clock-slew misses belong to
the tree of run 7, which the ECO leaves alone. The runs that follow build
the tree with the new post-tree script. No function check was run on the
ECO database.
