Run 29: why runs 26 and 27 built different layouts
==================================================

Runs 26 (``ee10d70``) and 27 (``b6b8904``) built release 2.0 from equal flow
inputs at equal thread counts, yet their layouts differ. The databases of
both runs were still on the machine, so they were compared stage by stage
with ``cmp``:

=========================  ===============
Database                   Runs 26 and 27
=========================  ===============
``1_2_yosys.v``            equal
``2_floorplan.odb``        equal
``3_3_place_gp.odb``       equal
``3_4_place_resized.odb``  equal
``3_5_place_dp.odb``       differ
``4_cts.odb`` and later    differ
=========================  ===============

The two ``3_5_place_dp.odb`` hold the same cells in the same places, and
only two cells differ in orientation: ``_151758_`` (``sg13g2_nor2_1``, R0 in
run 27 and MY in run 26) and ``u_bank_control.noise_b_q[1]$_DFF_PN0_``, which
drives its B input. Every line of the two step logs matches except the
second mirroring, which follows the setup repair in ``flow/place_repair.tcl``:

.. code-block:: text

   run 27  [INFO DPL-0020] Mirrored 19840 instances
           [INFO DPL-0022] HPWL after           2130820.5 u
   run 26  [INFO DPL-0020] Mirrored 19842 instances
           [INFO DPL-0022] HPWL after           2130831.9 u

The step was then run again from run 27's own ``3_4_place_resized.odb``,
with the same configuration and 4 threads, in scratch folders, varying only
the size of the process environment by one padding variable:

===================  ==================  ===================================
Extra environment    Second mirroring    ``3_5_place_dp.odb``
===================  ==================  ===================================
none (three runs)    19842 instances     equal to run 26's
700 bytes            19842 instances     equal to run 26's
3,000 bytes          19840 instances     equal to run 27's
9,001 bytes          19842 instances     equal to run 26's
===================  ==================  ===================================

``optimize_mirroring`` therefore visits the cells in an order that follows
their heap addresses, and the size of the environment that the Tcl
interpreter copies at start-up moves those addresses. Run 27 was started
with ``SIGNOFF_RECORD=--record`` and run 26 without it, and the flow's paths
differ between the two clones. Two connected cells whose flips tie in
wirelength then end in either orientation, and the clock tree, the repairs
at global routing (63,319 placed cells in run 27 against 63,320 in run 26)
and the routing follow. Release 1.1 rebuilt byte for byte in run 25
because no such tie arose in its placement.

Fix
---

Commit ``f1b8f24`` skips mirroring in both places: the flow's own call in
detailed placement is replaced in ``flow/place_detail_pre.tcl``, and the
call after the setup repair is removed from ``flow/place_repair.tcl``. The
same step then gave one database, ``b107fd44``, with no padding and with
3,000 and 9,001 bytes of padding. Mirroring had shortened the wirelength
by 0.1% and 1.7%. The whole flow was then built twice from empty folders
(run 30).
