Run 23: power of release 1.1 by group, unit and clock region
============================================================

Release 1.1 draws 63.886 mW on the workload, as signed off in run 21 (build
commit ``9ff413c``). Sign-off gives that figure per instance, at the typical
corner (1.20 V, 25 C) with the extracted parasitics of that corner and the
activity of the workload run, and splits it only into four totals. This run
split it further, as the baseline for release 2.0's power work. Nothing was
built. ``make power-groups`` at commit ``f04e9ae`` read run 21's routed
layout (``layout/final.odb``) and instance table (``power/instances.tsv``)
from its sign-off folder:

.. code-block:: text

   make power-groups POWER_RUN=<run 21's checkout>/build/signoff/bdm-eco1-base POWER_OUT=build/power/release-1-1

The script traces each clock from its port (``clk_core``, ``clk_smp``,
``hclk``) through buffers, inverters, delay cells and the 15 clock gates. A
cell reached this way is a tree cell, and a cell whose clock pin it reaches
is a register (the 6,709 scan flops and the 32 lockup latches) or a macro.
Delay cells outside the tree are the hold cells. Every other cell is logic,
apart from fill and antenna cells, which draw less than 0.0001 mW.

Power by group
--------------

==================  =======  ===============  ================  ==============  ==========  =======
Group               Cells    Internal (mW)    Switching (mW)    Leakage (mW)    Total (mW)  Share
==================  =======  ===============  ================  ==============  ==========  =======
Clock tree          2,256    20.267           9.639             0.0026          29.909      46.8%
Clock gates         15       0.020            0.002             0.0000          0.022       0.0%
Registers           6,741    22.679           0.870             0.0047          23.554      36.9%
Logic               53,091   2.785            5.280             0.0067          8.072       12.6%
Hold cells          558      0.067            0.020             0.0002          0.087       0.1%
Macros              8        2.217            0.022             0.0026          2.242       3.5%
Fill and antenna    387,240  0.000            0.000             0.0000          0.000       0.0%
Total               449,909  48.036           15.833            0.0168          63.886      100.0%
==================  =======  ===============  ================  ==============  ==========  =======

The tree and the gates give 29.931 mW, and the registers, the logic with
the hold cells, and the macros give 23.554, 8.159 and 2.242 mW. These equal
sign-off's ``clock_power_mw``, ``sequential_power_mw``,
``combinational_power_mw`` and ``macro_power_mw``, so the trace agrees with
sign-off's own split.

Power by unit
-------------

Registers, macros and gates belong to the unit in their name. Logic cells
lost the hierarchy in synthesis, so each one is given to the unit whose
registers, macros or gates it reaches through logic. A tree cell goes to
the unit whose sinks it clocks, and a dummy load goes with the cells on its
net. A cell that reaches several units is shared, but a top-level sink (a
lockup latch or a synchronizer) does not make it so. The totals below also
hold the units' hold cells and gates.

==================  =========  ==============  ===========  ================  ===========  ==========
Unit                Registers  Registers (mW)  Logic (mW)   Clock tree (mW)   Macros (mW)  Total (mW)
==================  =========  ==============  ===========  ================  ===========  ==========
``u_aligner``       1,472      6.897           1.115        6.505             \-           14.520
``u_correlator``    1,237      3.802           4.267        3.346             \-           11.426
Shared              \-         \-              0.155        9.460             \-           9.615
``u_peak_search``   603        2.905           0.160        2.001             \-           5.069
``u_combiner``      536        2.560           0.333        1.917             \-           4.810
``u_buffer_b``      238        1.104           0.230        1.403             1.067        3.810
``u_rotator``       234        1.605           1.117        0.990             \-           3.718
``u_buffer_a``      238        1.052           0.225        1.187             1.174        3.647
``u_sequencer``     306        1.372           0.005        0.835             \-           2.212
``u_capture_a``     226        0.692           0.150        0.473             \-           1.341
``u_capture_b``     226        0.678           0.215        0.342             \-           1.261
==================  =========  ==============  ===========  ================  ===========  ==========

The top level and ``u_ahb_regs`` take 0.921 mW each, ``u_bank_control``
0.440 mW and ``u_event_fifo`` 0.176 mW. The shared row holds 435 trunk cells
and 1,426 logic cells that reach several units.

Clock regions
-------------

A region is the part of a tree between a clock port or a gate's output and
the next gates or sinks. Its tree power leaves out the gate itself (0.0008
to 0.0047 mW a gate). Idle registers are those whose output never toggled in
the workload run.

===========================  ========  ==========  ===========  =========  =========  ==============  ==============
Region                       Clock     Tree cells  ``buf_16``   Tree (mW)  Registers  Registers (mW)  Idle registers
                                                   leaves
===========================  ========  ==========  ===========  =========  =========  ==============  ==============
``clk_core``, free-running   clk_core  1,152       524 of 552   23.403     3,581      17.621          359, 1.875 mW
``u_lane_clock_gate``        clk_core  298         149 of 149   3.136      710        3.113           0
``u_hold_clock_gate``        clk_core  138         71 of 71     0.012      367        0.232           0
``u_saved_clock_gate``       clk_core  25          16 of 16     0.001      97         0.159           0
``clk_smp``, free-running    clk_smp   260         119 of 121   3.060      806        2.217           114, 0.304 mW
``hclk``, free-running       hclk      36          16 of 16     0.296      81         0.163           3, 0.006 mW
===========================  ========  ==========  ===========  =========  =========  ==============  ==============

The other twelve gates each feed one FIFO word: four result words on
``clk_core`` (51 to 58 tree cells, 194 or 195 registers), four event words
on ``clk_smp`` (28 to 31 tree cells, 67 to 69 registers) and four descriptor
words on ``hclk`` (3 or 4 tree cells, 12 or 13 registers). None of them
takes more than 0.0001 mW in its tree or 0.0112 mW in its registers. Each
result word has 32 ``sg13g2_buf_16`` leaves.

The whole tree, by level:

==========  =====  =========  ====================================================================
Level       Cells  mW         Cells by master
==========  =====  =========  ====================================================================
Leaf        1,125  16.603     ``buf_16`` 1,095 (16.224 mW), ``buf_8`` 19, ``buf_4`` 6, ``buf_2`` 5
Trunk       579    11.603     ``buf_16`` 514 (11.255 mW), ``dlygate4sd2_1`` 31,
                              ``dlygate4sd1_1`` 15, ``dlygate4sd3_1`` 14, ``buf_8`` 2,
                              ``buf_1``, ``buf_2`` and ``buf_4`` 1 each
Dummy load  552    1.703      ``inv_1`` 179, ``inv_4`` 108, ``inv_2`` 92, ``buf_16`` 79 (0.999 mW),
                              ``buf_8`` 78 (0.527 mW), ``inv_8`` 7, ``buf_1`` 4, ``buf_2`` 3,
                              ``inv_16`` 2
==========  =====  =========  ====================================================================

A leaf drives registers or macro clock pins, and a trunk cell only other
tree cells or gates. The trunk's delay cells are the trims and root delays
of the planned branches (``*_trim*`` and ``*_root_delay*``).

.. code-block:: text

   power_groups: traced 3 clocks: 15 gates, 2256 tree cells, 6741 registers, 8 macros; sink pins CLK 6709, GATE_N 32, B_CLK 8, A_CLK 8
   power_groups: total 63.8857 mW, sign-off's power_mw 63.8857 mW, difference -0.0000 mW
   power_groups: clock network 29.931 mW, sign-off's clock_power_mw 29.931 mW
   power_groups: units by power: u_aligner 14.52, u_correlator 11.43, shared 9.61, u_peak_search 5.07, u_combiner 4.81, u_buffer_b 3.81 mW
   power_groups: tree leaf: 1125 cells, 16.603 mW; sg13g2_buf_16 1095, sg13g2_buf_8 19, sg13g2_buf_4 6, sg13g2_buf_2 5
   power_groups: tree leaves drive 6757 registers and macro pins, 6.0 a leaf
   power_groups: PASS the groups add up to sign-off's power within 0.01 mW

What the figures show for recovery
----------------------------------

The clock tree takes 29.909 mW, more than the registers (23.554 mW). Its
leaves alone take 16.603 mW, and 1,095 of the 1,125 leaves are
``sg13g2_buf_16``, each driving 6.0 sinks on average (the flow clusters at
most 8 sinks a leaf).
The ``buf_16`` trunk takes 11.255 mW. Leaf sizing is therefore the first
item to look at, weighed against the insertion-delay and skew targets.
The 552 dummy loads take 1.703 mW, of which the 79 ``buf_16`` and 78
``buf_8`` loads take 0.999 and 0.527 mW.

Most of the power sits behind free-running ``clk_core``: 23.403 mW of tree
and 17.621 mW of registers for 3,581 registers. ``u_aligner`` alone has
1,472 registers at 6.897 mW and 6.505 mW of tree, and ``u_peak_search``,
``u_combiner``, ``u_rotator`` and ``u_sequencer`` follow. None of them is
gated. Registers draw 22.679 mW of internal power against 0.870 mW of
switching power, and a register draws power even when its output never
toggles. On the free-running roots, 359 such registers on ``clk_core`` take
1.875 mW and 114 on ``clk_smp`` take 0.304 mW. They lie mainly in
``u_peak_search`` (134 registers, 0.697 mW), ``u_combiner`` (105,
0.547 mW), ``u_sequencer`` (84, 0.436 mW) and ``u_bank_control`` (55,
0.145 mW).

The existing gates hold their trees near zero while idle, as in the FIFO
words and behind ``u_hold_clock_gate``. The correlator's lane clock still
takes 3.136 mW of tree and 3.113 mW of registers, because the correlator
searches for most of each burst pair. The hold cells take 0.087 mW and the
macros 2.242 mW, so little can be recovered there.

The script fails on a bad input. With an instance table cut to 300,000 lines
in a copy of the run folder it stopped before writing any table, and with
``power_mw`` raised by 0.02 mW in a copied ``report.json`` it stopped at
the total:

.. code-block:: text

   power_groups: 299999 instances in build/power/bad-run-truncated/power/instances.tsv, 449909 in the layout
   power_groups: the table adds up to 63.8722 mW, sign-off's power_mw is 63.8857 mW
   power_groups: FAIL 149910 instances of the layout have no power in build/power/bad-run-truncated/power/instances.tsv (first FILLER_112_2874)

   power_groups: total 63.8857 mW, sign-off's power_mw 63.9057 mW, difference -0.0200 mW
   power_groups: FAIL the groups add up to 63.8857 mW, not to sign-off's 63.9057 mW

Not checked: the figures hold for one workload at the typical corner, and
sign-off counts no glitches. The logic's units come from connectivity, not
from the RTL. The idle count finds only registers that never toggled, so
registers that idle between bursts are not shown. Neither sample buffer has
a register that never toggled.
