Run 41: release 3.0 under the release bars
==========================================

``signoff run signoff/bdm_r3.toml --release`` ran on run 39's build at
``7b2423e``, into a folder of its own, in 24 min on 8 cores. It fails on
the mutants check alone, as expected while ``tb/pending`` lists it, since
the release bars allow nothing open.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1242 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)
           note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  drc          3 of 3 items passed, 733 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bdm-r3 (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

The draw, the survivors and the figures are those of run 39. At a release
only the design's own bench counts for mutants and coverage, and it alone
catches the same 22 of 30 and 18 of 20. The release run leaves out the
kit's extra DRC rules for a block of this size, which run 39 ran and
passed. Release 3.0 is therefore not signed off. The own check ``make
proof-survivors`` (``0329aef``) proves the eight survivors equal to the
RTL, four of them under the assumptions that the design review lists.
