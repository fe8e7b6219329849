Run 20: decoupling cells as fill on the release layout
======================================================

Review item R5-3 asked why the flow fills with plain fill cells
(``sg13g2_fill_1`` and ``sg13g2_fill_2``) while the platform's default adds
the kit's decoupling cells (``sg13g2_decap_4`` and ``sg13g2_decap_8``). The
flow's settings gave no reason. This run filled release 1.0's routed
database (run 17) with the platform's default list instead and judged the
result.

In one OpenROAD session the run read the database, removed the fill
(``remove_fillers``), placed ``filler_placement "sg13g2_decap_8
sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1"``, connected the supplies and
wrote the database. The flow's ``do-6_report`` and ``do-gds`` then wrote
the report and GDS, and ``signoff run signoff/bdm.toml --only drc`` judged
the GDS.

.. code-block:: text

   [INFO DPL-0001] Placed 139688 filler instances.
     sg13g2_decap_4        11915      86474.30 um2
     sg13g2_decap_8        94109    1195259.59 um2
   PASS  drc          3 of 3 items passed
           note: density was not checked
   SIGNOFF PARTIAL bdm (not signed off): 1 passed

Results
-------

The decoupling cells took 1,281,734 um2, 32% of the core and 93% of the
former fill area. Sign-off's DRC (the kit's main rules, 590 rules) found no
marker, as on the release layout, and the GDS matched the database. The
flow's final report gave 20 uW more leakage at the slow corner (80.3 to
100.4 uW, +25%), small beside the 63.9 mW of the workload.

The capacitance was estimated from the kit's models, since no figure per
cell was found in the kit's documents that the installed tools could read.
The cells' MOS gates (1.42 um2 in ``decap_4``, 2.84 um2 in ``decap_8``, all
1 um long) were simulated small-signal at 1 MHz on their bias point:

==============================  ===========  ===========  ===========
Corner                          ``decap_4``  ``decap_8``  All cells
==============================  ===========  ===========  ===========
Typical, 1.2 V, 25 C            17.9 fF      35.5 fF      3.55 nF
Slow, 1.08 V, 125 C             17.1 fF      33.8 fF      3.38 nF
==============================  ===========  ===========  ===========

The figures leave out the well junctions and the wiring, and are
estimates.

Decision
--------

Nothing seen here speaks against decoupling fill. DRC is clean and the
leakage cost is small. The released layouts keep plain fill because they
are frozen, and because no dynamic drop analysis was run that could weigh
3.4 nF against the block's switching current. The flow's settings now give
this reason, and the integration notes state that the block provides no
decoupling of its own. Not checked: layer density, the kit's extra rules,
and dynamic drop.
