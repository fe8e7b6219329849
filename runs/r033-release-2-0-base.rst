Run 33: release run of release 2.0's base of record
===================================================

``signoff run signoff/bdm_r2.toml --release`` ran on run 32's layout, in
run 32's ``build/`` and clone, after the clone was brought to commit
``bc7aa1e``, which names the base list under ``[[rebuilt]]`` and holds run
32's rows of ``runs/signoff.csv``. It used 8 jobs. A release allows nothing
open, checks the record, and leaves out the kit's extra DRC rules on a
block of over 10,000 cells, which run 32 ran.

The first attempt ran beside the CI rehearsal below, whose own mutants
check ran at the same time, and failed on mutants:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  slack        63 of 63 items passed, 728 s
   PASS  drc          3 of 3 items passed, 834 s
   FAIL  mutants      1 of 2 items passed, 1372 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)

Mutant 6 (``im_square_q`` never reset) survived again because its bounded
proof ran past the 20 s processor limit under load, as in run 31. The
attempt was stopped there, and the second ran alone on the machine, with
the same sources, layout and configuration:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  bench        17 of 17 items passed, 180 s
   PASS  drc          3 of 3 items passed, 638 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1230 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 56 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdm-r2: 32 passed; not applicable: frozen, levels

Every figure lay within 2% of run 32's rows, and nothing was open. The
mutants check caught 26 of 30 of the whole draw and 18 of 20 in control
logic, with mutant 6 proved equivalent this time. The power goal gave
31.92 mW against 57.5 mW. The second attempt took 26 minutes.

The rebuilt check compared ``build/base/r2.txt``, which ``make signoff``
wrote from run 32's final DEF and GDS, with ``flow/release_2_0_base.txt``
from run 30, and they are equal.

CI rehearsal
------------

``.ci/run`` ran in a clean clone of ``bc7aa1e`` with ``HOME`` unset and
passed in 844 s: the model self-test, the case and reference checks, the
four-state check, the bench, the lockstep comparison with release 1.1,
mutants (26 of 30), coverage, the flow through placement with the
floorplan, scan and spare-cell checks and their bad inputs, and the early
sign-off, whose constraint checks now cover the capture mode:

.. code-block:: text

   PASS  constrained  26 of 26 items passed, 44 s
   PASS  sdc          31 of 31 items passed, 45 s
   PASS  exceptions   3 of 3 items passed, 45 s
   ci: every check passed
