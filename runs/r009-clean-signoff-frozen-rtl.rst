Run 9: make signoff from a clean checkout, frozen RTL
====================================================

``make signoff ROUTE_CORES=8 SIGNOFF_CORES=8`` ran in a fresh clone of
commit ``111c15a`` (RTL frozen at ``1a9e013``, variant ``base``) from
synthesis to the hand-off views in one invocation, in 1 hour 54 minutes:
the flow to GDS in 80 minutes (global route with repair 19, detailed route
24), sign-off in 25 minutes on 8 cores, then the project's own checks and
the views in 9. This commit has no ECO stage yet. The tree was the first
built with buffers only on clock pins.

.. image:: images/final_run9.png

Sign-off verdict: FAIL. Failed checks: slack, electrical; clocks failed
only on pending rows under which nothing fails any more.

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
Die                                         2,847.84 x 1,436.40 um
Cells, cell area, utilization               66,880, 1,080,836 um2, 57.2%
Setup WNS, slow, func                       -0.557 ns (96 endpoints, TNS -30.4 ns)
Hold WNS, func, slow / typical / fast       -0.088 / -0.039 / -0.017 ns
Hold WNS, shift, slow / typical / fast      +0.173 / +0.061 / -0.008 ns
Capacitance                                 2 pins over at slow (337 fF, limit 300)
Slew                                        1 pin over at fast (``A_DIN[13]``, 0.403 ns, limit 0.38)
Fanout, clock-pin slew                      none over
Power, workload                             63.3 mW
IR drop, fed along the TopMetal1 straps     0.093% (1.12 mV)
DRC (main rules), LVS, antennas, routing    pass
Bench on final netlist, equivalence, RTL    pass
Mutants                                     25 of 30 (83%), open
==========================================  ==============================

Own checks, all PASS: skew schedule (largest error 73 ps, ``sram_write`` at
slow), clk_core insertion delay 2.404 ns, mean latency 2.122 ns, skew 0.305
ns (clk_core, slow), hold buffers 6.40% of standard-cell area (4,237 delay
cells), no TopMetal2, the four-state check, the floorplan and scan check,
and the scan shift through all eight chains on the final netlist. The
views (GDS, LEF, Liberty for each corner, netlist, SPEF, both SDCs, pin
order, skew schedule) were written.

The setup miss is the bank-mux stage of beam B again, as in run 6. The
capture-select register and a ``nand2_2`` drive 179 and 393 fF of long wire
with 1.1 and 1.9 ns of slew:

.. code-block:: text

   u_buffer_b.capture_select_q[3]/Q (sg13g2_sdfrbpq_1)   178.8 fF  1.127  1.101   3.224
   place19609/X (sg13g2_buf_2)                           103.5 fF  0.341  0.645   3.869
   _178526_/Y (sg13g2_nand2_2)                           393.0 fF  1.919  1.446   5.711
   place16554/X (sg13g2_buf_1)                           185.3 fF  1.174  1.035   7.555
   u_aligner.fifo_entry[291]/D                                                   10.242
   slack (VIOLATED)                                                              -0.557

Repair at global route had left this stage at +0.143 ns with its 0.3 ns
margin, so the global-route estimates read these nets far lighter than
extraction does. Two changes follow: the bank-mux output is registered in
each sample buffer (run 10), and the ECO stage now repairs setup as well,
on sign-off's parasitics. The ECO of commit ``95dc798`` was tried on this
run's database (``build/eco-testA``, 3 threads, 60 minutes with three
detailed routes). It resized 9 drivers, buffered 2 nets, resized two cells
for setup and added 25 hold buffers. Sign-off's timing checks on the result
(``--only slack,electrical``, out ``build/signoff/eco-testA``) then found
no miss:

==========================================  ==============  ==============
Figure                                      Run 9           Run 9 with ECO
==========================================  ==============  ==============
Setup WNS, slow, func                       -0.557 ns       +0.111 ns
Hold WNS, func, slow / typical / fast       -0.088 / -0.039 +0.096 / +0.064
                                            / -0.017 ns     / +0.049 ns
Hold WNS, shift, fast                       -0.008 ns       +0.059 ns
Pins over slew or capacitance               3               0
==========================================  ==============  ==============

The other checks were not run on that database.

The hold misses are the write-data pins of beam A, now with clean
``A_CLK`` edges (0.05 ns of slew, hold time 0.94 ns). The path
``rst_smp_n`` to the first stage of its synchronizer misses hold in the
shift mode at fast by 8 ps. The ECO repairs both.
