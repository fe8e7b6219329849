Run 13: hold margins measured, hold cells traced
================================================

Run 10 carried 4,443 hold cells, 6.67% of the standard-cell area, against
about 1.4% in the plan. Two things were read on run 10's databases to find
out why: how far each repair's parasitic estimate lies from sign-off's
extraction, and which step added which hold cell. No layout was built.

Hold cells by step
------------------

``scripts/hold_buffers.tcl`` now counts the hold cells in each stage
database and matches them with the repair messages. The repair's own count
(RSZ-0032) was too low for the repair after global routing, because the
resizer sets its running count back to zero each time it backs out a buffer
that worsens setup or slew. The table of that repair in ``5_1_grt.log`` falls
from 2,717 buffers to 2 at iteration 3,200 and ends at 1,079, and the cells
of that repair are numbered ``hold21532`` to ``hold24252`` (2,721) and
``hold24254`` to ``hold25332`` (1,079). So 598 + 8 + 3,800 + 37 = 4,443,
and every hold cell of the database is accounted for.

.. code-block:: text

   Stage               SRAM write  read_capture  Scan shift  Ports  Other  Total  Share
   Tree, shift                  0             1         354     90    153    598  0.90%
   Tree, functional             8             0           0      0      0      8  0.01%
   Global route                24             0       3,521     43    212  3,800  5.71%
   ECO                         37             0           0      0      0     37  0.06%
   Total                       69             1       3,875    133    365  4,443  6.67%
   hold_buffers: PASS, 4443 hold buffers take 6.67% of the standard-cell area, budget 8.0%

The check is seen failing on a copy of the final database with one hold
buffer that no log reports (``make hold-buffers-bad``):

.. code-block:: text

   hold_buffers: eco adds 38 hold cells, 6_0_eco.log reports 0 + 37
   hold_buffers: FAIL eco adds hold cells that no repair in its log reports: 1 (hold25376)

Estimate against extraction
---------------------------

Each endpoint's hold slack was taken three ways on run 10: from sign-off's
extracted parasitics on the routed database (one corner a session, which
matched sign-off's own table within 0.1 ps), from a fresh global route of
``5_1_grt.odb``, and from placement parasitics. The error below is the
estimate's slack less the extracted slack, at the fast corner, over
endpoints with extracted slack under 0.3 ns. A positive error means the
estimate is optimistic.

=====================  =========  ===========================  ===========================
Class                  Endpoints  Global route, median / p95   Placement, median / p95
=====================  =========  ===========================  ===========================
SRAM write pins        258        +0.176 / +0.277 ns           +0.235 / +0.356 ns
SRAM read pins         22         +0.088 / +0.111 ns           +0.189 / +0.260 ns
Event queue words      264        +0.112 / +0.139 ns           +0.276 / +0.302 ns
read_capture           36         +0.013 / +0.052 ns           +0.008 / +0.073 ns
Scan shift (SCD)       2,655      +0.012 / +0.046 ns           +0.006 / +0.036 ns
Ports                  102        +0.022 / +0.075 ns           +0.063 / +0.119 ns
Other registers        3,579      +0.022 / +0.052 ns           +0.006 / +0.043 ns
=====================  =========  ===========================  ===========================

Global-route slack is optimistic, not pessimistic, so a margin is needed,
but a flat 0.2 ns was too little on the SRAM write pins (112 of them erred by
more) and about 0.12 ns more than the registers and scan paths needed. The
functional repair after global routing times the scan data pins too, so
most of its cells went onto about 2,600 scan-shift paths whose slack lay
just under 0.2 ns. At the fast corner the placement estimate puts the write
launch registers 0.35 ns and ``A_CLK`` 0.28 ns later than extraction does.

The global route of this measurement was not the flow's own: the flow's
guides can't be read back for estimates, so the route was run again on the
same netlist. Its worst hold was 0.126 ns where the flow's was 0.186 ns,
so the error on some SRAM pins may be off by up to about 0.07 ns. The
typical corner and setup were not measured.

Margins that follow
-------------------

======================  ==============  ==================
Class                   After the tree  After global route
======================  ==============  ==================
Registers, scan, ports  0.05 ns         0.08 ns
SRAM write pins         0.20 ns         0.30 ns
SRAM read pins          0.15 ns         0.15 ns
Event queue words       0.05 ns         0.15 ns
======================  ==============  ==================

The base margin is ``HOLD_SLACK_MARGIN``. The larger ones add a hold
uncertainty on the clock pins of the class (0.20 and 0.15 ns after the tree,
0.27 and 0.12 ns after global routing), which replaces the clock's 0.05 ns
for the repair and is removed before the stage's SDC is written
(``flow/post_cts.tcl``, ``flow/route_global.tcl`` and
``flow/route_global_post.tcl``). The last misses are left to the ECO on
extracted parasitics.
