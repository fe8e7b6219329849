Run 16: make signoff passes on run 15's routed database
=======================================================

``make signoff SIGNOFF_RECORD=--record`` ran at commit ``8857e93`` in the
checkout of run 15, after the three fixes that run 15 called for. The flow
found synthesis to the routed database up to date. The ECO's stamp saw its
script changed and ran the ECO again, and sign-off, the own checks and the
views all ran, in 66 minutes:

.. code-block:: text

   flow-eco: flow/eco.tcl changed, flow/signoff.mk changed, rerunning
   [INFO FLW-9703] Hold repair in the shift mode added 22 hold cells
   [INFO FLW-9703] Hold repair in the functional mode added 2 hold cells
   [INFO FLW-9701] ECO touched 66 nets
   PASS  gatesim      24 of 24 items passed, 944 s
   SIGNOFF PASS bdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   hold_buffers: 6_0_eco.log: hold repair 1 added 22 hold cells, RSZ-0032 gives 17 after a restarted count
   hold_buffers: eco adds 24 hold cells, 6_0_eco.log reports 22 + 2
   hold_buffers: PASS, 556 hold buffers take 0.89% of the standard-cell area, budget 8.0%
   own-checks: PASS
   check-liberty: PASS slow typ fast
   check_lef: PASS, every TopMetal1 strap is an open supply pin shape and every connected signal pin has its antenna figures
   check_sdc_views: PASS, 255 paths and the worst slacks within 2% or 1 ps of sign-off in both modes at every corner
   view-checks: PASS
   signoff: PASS

The ECO, run again with only its log lines added, gave the same layout, and
sign-off's figures equal run 15's in every figure but the simulation time.
This run is the fallback for the release, because its routed database was
built from an empty ``build/`` at ``ae41bb2``, whose flow inputs up to the
routed database equal those of ``8857e93``. Run 17 builds the same commit
from an empty ``build/``.
