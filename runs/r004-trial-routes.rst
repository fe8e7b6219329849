Run 4: trial routes
===================

Two routes were run to learn the routing before the schedule was final, both
from the Booth netlist at commit ``6b16c2e`` with the global-routing
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above.

=============================  =====================  =====================
Figure                         ``routetry``           ``boothroute``
=============================  =====================  =====================
Clock tree                     stock, no schedule     first schedule (``booth``)
Global route overflow          0                      0
Layer usage, Metal2 to Metal5  43%, 35%, 10%, 6%      43%, 35%, 12%, 6%
Wire length                    3.90 m (estimate)      3.96 m (estimate)
Antenna after global route     82 to 0                117 to 0 (66 diodes)
Detailed route violations      0 (13,689 first pass)  0 (13,431 first pass)
Detailed route time            37 min on 4 cores      47.5 min on 3 cores
Setup WNS at global route      \-                     +0.033 ns
=============================  =====================  =====================

.. image:: images/congestion_boothroute.png

The congestion picture of ``boothroute`` shows the crowding at the centre of
the die (x 1,100 to 1,350 um, y 720 to 820 um), between the correlator and
the aligner, and no overflow anywhere.

Global antenna repair hung for over half an hour on the scan enable, which
reached 6,651 pins as one net. The functional SDC holds ``scan_en`` by case
analysis, so no repair before the clock tree had buffered it.
``flow/route_global.tcl`` now lifts the case analysis for one
``repair_design`` before global routing, which added 1,217 buffers.

The sign-off run on ``boothroute`` passed lock, design, size, structure,
bench, gate-level simulation, crossings, equivalence, the RTL comparison,
placement, antenna, routing, corners and LVS, and failed these:

=============  ===========================================================================
Check          Failure and cause
=============  ===========================================================================
parasitics     32 nets of the scan port buffers (``scan_in[k]_input_buffer``) lost their
               annotation, because the bracket in the instance name broke the SPEF names
electrical     The SRAMs' constant pins hang on one tie net of about 1,500 loads (13.5 ns
               slew); read-data and bank-select nets up to 493 fF; four gated-clock buffers
               with a fanout of 16
slack          Setup at slow -0.464 ns on 80 endpoints with extracted maximum RC; hold at
               slow -0.090 ns on an SRAM ``A_DIN``
clocks         Lockup latch ``GATE_N`` slew 416 ps at typical on 68 pins
power, ir      Stopped by the same SPEF names
=============  ===========================================================================

The flow's own final report had read +0.090 ns of setup with nominal RC,
so the flow's repair needs a margin for the maximum-RC extraction of
sign-off. The global-routing hook now splits the tie nets into groups of 8,
renames the bracketed port buffers, and repairs with margins (setup 0.3 ns,
hold 0.2 ns, capacitance 40%, slew 30%). Those fixes had not run on either
route above.
