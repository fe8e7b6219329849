Run 12: make signoff passes
===========================

``make signoff SIGNOFF_CORES=10`` ran at commit ``f8e26e5`` in the checkout
that had built run 10, with the specification lock beside it. Make found
every flow stage up to date, since no input of the flow had changed since
run 10, and only streamed the routed GDS again. The ECO stage was skipped,
because its GDS was newer than the routed database. Sign-off, the project's
own checks and the views then ran on run 10's layout, in 22 minutes.

.. code-block:: text

   flow-eco: .../results/ihp-sg13g2/bdm/base_eco/6_final.gds is newer than the routed database
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 219 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   skew_schedule: PASS, every group within 150 ps of its planned offset at the slow and fast corners
   clock_targets: PASS, insertion delay, mean latency, skew and clock slew within their limits
   hold_buffers: PASS, hold buffers take 6.67% of the standard-cell area, budget 8.0%
   topmetal2: PASS, no TopMetal2 in the block
   FOUR_STATE PASS
   check: PASS
   SCAN_SHIFT PASS
   own-checks: PASS
   signoff: PASS

``record`` compared the run's figures with ``runs/signoff.csv`` from run 11
and found all 16 within 2%. The figures are run 10's, because the layout,
RTL, constraints and testbench are the same files. The views were written
again to ``build/handoff/base``.

The layout of this run was built from a clean checkout in run 10, whose
flow inputs are the same as this commit's. A ``make signoff`` that starts
from an empty ``build/`` at this commit was not run in this session. It
takes about two and a half hours.
