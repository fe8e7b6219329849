Run 31: capture mode and the complete deck on the base of record
================================================================

``signoff run signoff/bdm_r2.toml --record`` ran on build A of run 30, the
base of record, at commit ``34c5bfa``, with 8 jobs and its own ``--out``
(``build/signoff/bdm-r2`` of that clone). The configuration now has the
capture mode and no longer leaves out the kit's extra DRC rules. The own
checks and views followed in the same clone.

Capture mode
------------

Sign-off timed ``constraints/bdm_capture.sdc`` at the slow, typical and fast
corners with the 5% derates, and every setup, hold, recovery, removal and
gating check passed. ``make capture-pairs`` then tabled each pair of clocks
on the same parasitics. No endpoint fails in any class at any corner, so
the findings call for no repair. Worst hold slack in ns, with the endpoints within 1 ns of failing in
parentheses; no endpoint fails:

====================  ==================================================  =============  =============  =============
Launch to capture     Endpoint group                                      Slow           Typical        Fast
====================  ==================================================  =============  =============  =============
clk_smp to clk_core   sequencer event fields, from event queue words      +0.531 (60)    +0.251 (80)    +0.099 (80)
clk_core to hclk      hrdata, from result queue words                     +0.613 (16)    +0.313 (32)    +0.125 (32)
hclk to clk_core      sequencer descriptor fields, from descriptor words  +1.093 (0)     +0.552 (13)    +0.274 (13)
clk_core to clk_smp   masked first stages only                            no hold check  no hold check  no hold check
clk_smp to hclk       masked first stages only                            no hold check  no hold check  no hold check
hclk to clk_smp       lockup latches into SCD                             +20.235 (0)    +20.017 (0)    +19.895 (0)
clk_core to clk_core  within the clock                                    +0.161         +0.085         +0.050
clk_smp to clk_smp    within the clock                                    +0.258         +0.146         +0.052
hclk to hclk          within the clock                                    +0.251         +0.114         +0.049
====================  ==================================================  =============  =============  =============

Every crossing's hold includes the 0.15 ns test-clock skew budget as
inter-clock uncertainty, so the worst crossing, an event word into
``u_sequencer.noise_b[9]`` at the fast corner, would still meet hold at a
port skew of 0.249 ns. Setup slack is at least 16.5 ns in every pair, and
the masked first stages meet their 40 ns bound by more than 32 ns. The
worst hold inside a clock (+0.050 ns, ``clk_core`` at fast) is the
functional mode's, since capture shares its paths.

``make capture-mask`` found 27 first stages from the timed paths, each with
its capture exception and no hold check from its source clock, and wrote
them with their chain and position. ``make capture-mask-bad`` ran the same
script on constraints whose first-stage search finds only the pointer
synchronizers, and it failed, as it must:

.. code-block:: text

   capture_mask: 27 synchronizer first stages in the netlist
   capture_mask: MISS first stage u_bank_control.u_sync_enable.stage[0]$_DFF_PN0_ has no capture exception
   ...
   capture_mask: FAIL the capture constraints and the netlist disagree
   capture-mask-bad: the check failed on the missing exceptions, as it must

Run 27's layout gave the same picture in a trial of the configuration:
worst crossing hold +0.103 ns at fast, no failing endpoint.

Complete DRC deck
-----------------

The drc check ran the kit's main rules and its six extra decks (front end;
latch-up rules LU.a, LU.c and LU.c1, LU.d and LU.d1; the metal, via, fill
and slot extras) on the streamed GDS of the base of record. Every deck
returned no marker:

=========================  =======
Deck                       Markers
=========================  =======
front end, back end        0
wells                      0
extra 0 (front end)        0
extra 1 (LU.a)             0
extra 2 (LU.d)             0
extra 3 (LU.d1)            0
extra 4 (LU.c, LU.c1)      0
extra 5 (metal and vias)   0
=========================  =======

The check took 4,179 s here, of which about 25 minutes were a pause of the
latch-up deck LU.d1 while run 32's mutants check ran, and 2,318 s in run
32. A trial on run 27's layout, with 3 jobs beside other runs, took 2,213 s
and also found no marker. The density rules were not run (``density`` is
not set), since the block carries no metal fill of its own. Neither check
found anything that calls for an ECO, so none was made.

Verdict
-------

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  slack        63 of 63 items passed, 402 s
   PASS  clocks       33 of 33 items passed, 677 s
   FAIL  mutants      1 of 2 items passed, 2116 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
   PASS  drc          3 of 3 items passed, 4179 s
   SIGNOFF FAIL bdm-r2 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, record

The mutants check failed because mutant 6 (``im_square_q`` never reset)
survived: its bounded proof that it changes no output ran past the check's
20 s processor limit while run 32's flow and sign-off shared the machine,
which the review table (R5-5) and the README list as a known weakness. The
same sources caught 26 of 30 in run 32, where mutant 6 was proved
equivalent. The own checks passed on this build.
