Run 7: route with the global-route fixes
========================================

Variant ``route2`` routes the first scheduled tree (variant ``booth``, the
outline of the first synthesis) with the global-routing hook of commit
``7634a8c``: tie nets split into groups of eight, the bracketed port
buffers renamed, and repair to margins of 0.3 ns setup, 0.2 ns hold, 40%
capacitance and 30% slew. Sign-off ran the timing and power checks on it
(``--only parasitics,electrical,slack,clocks,power,ir``, out
``build/signoff-route2-timing``).

.. image:: images/final_route2.png

======================================  ===========================  ===========================
Figure                                  Run 5                        Run 7
======================================  ===========================  ===========================
Setup WNS, slow, func                   -0.572 ns                    +0.056 ns
Hold WNS, slow / typical / fast, func   -0.121 / -0.044 / -0.015 ns  -0.144 / -0.042 / -0.006 ns
Hold WNS, shift, fast                   -0.013 ns                    +0.015 ns
Pins over slew, slow                    2,111                        25
Pins over capacitance, slow             38                           1
Nets without parasitics                 32                           0
Power (workload)                        not run                      63.4 mW
Static IR drop                          not run                      0.15% (1.8 mV)
Hold buffers, share of cell area        1.37%                        6.02%
Cells                                   62,907                       66,443
Detailed route violations               0                            0
======================================  ===========================  ===========================

The hold repair at global route added 3,496 delay cells, which bought back
setup and the shift-mode hold but left 24 endpoints of the SRAM write pins
short at slow by up to 0.144 ns. Those pins need about 1.0 ns of hold at
slow, and their write registers sit in the channels, so the next repair must
aim at them after extraction, by an ECO on the routed database.

The skew schedule on this layout, with sign-off's extracted parasitics
(``scripts/skew_schedule.tcl``), passes at both corners: ``sram_read``
-0.698 and -0.330 ns, ``read_capture`` +0.363 and +0.043 ns, ``sram_write``
-0.553 and -0.256 ns (plans -0.60/-0.29, +0.25/+0.12, -0.60/-0.29).
``read_capture`` is 113 ps from its plan at slow, inside the 150 ps
window but with little to spare; run 3's tree (``cts5``) holds it within
30 ps.

Still failing: the slew of 84 lockup-latch clock pins at typical (426 ps),
four gated-clock buffers of the event queue with a fanout of 16, 25 mask
pins of the SRAMs whose split tie nets still run long, and the hold misses
above. The IR figure feeds the block along its whole TopMetal1 straps, not
at the chip's crossing points. DRC, LVS and the function checks were not
part of this run.
