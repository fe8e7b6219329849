Run 1: first synthesis and the choice of LAGS
=============================================

The whole RTL at ``LAGS`` = 8 was synthesized by the flow (``make
flow-synth``, variant ``base``) for 8.333 ns at the slow corner, with
``ABC_AREA`` = 1 and the synthesis buffers removed.

=====================================  ==============  ================
Figure                                 Planned         Synthesized
=====================================  ==============  ================
Logic cells (no buffers, no ties)      28,500          57,478
Registers                              \-              6,635
Standard-cell area                     0.50 mm2        0.813 mm2
Standard-cell area after scan          \-              0.910 mm2
=====================================  ==============  ================

Per unit (generic synthesis of each unit alone) the correlator takes 13.4k
cells, the aligner 12.8k plus 2.4k for its CORDIC, the combiner 5.5k and the
peak search 5.0k. Most of the excess is multipliers. The kit has no
full-adder cell, so each 6x8 product of a correlator lane maps to about 300
cells, and the aligner gained four 13x12 products for the phase tracking.

``LAGS`` stays 8. At ``LAGS`` = 4 the correlator would drop to about 7.0k
cells, but the search alone takes 8,249 cycles, so a burst pair needs about
9,800 cycles, over the specification's limit of 9,500 cycles per pair and
over the 6,144 cycles in which pairs arrive at the rated load. At ``LAGS`` =
16 the correlator doubles. The bench measured 5,521 cycles per pair at
``LAGS`` = 8.

The cell count is within the specification's ceiling for synthesis (1.5 x
64,000 logic cells). The outline follows from 52% starting utilization with
this area (see run 2).
