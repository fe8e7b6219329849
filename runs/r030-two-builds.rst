Run 30: release 2.0 built twice without mirroring
=================================================

Two clones of commit ``f1b8f24`` ran ``make flow-eco`` side by side from
empty ``build/`` folders: one at ``/var/cache/r2-base-a`` with the plain
environment, the other at ``/var/cache/r2-base-bb-longer-path`` with a
5,000-byte variable added to it. Both used the release runs' thread counts
(4 for placement and the tree, 6 for routing and the ECO, 8 for sign-off's
extraction), beside other runs.

===================================  ====================================
File                                 The two builds
===================================  ====================================
``3_5_place_dp.odb``                 equal, and equal to run 29's step
``4_cts.odb``                        equal
``5_1_grt.odb``                      differ in 18 MB of the file's bytes
``route.guide``                      equal
``5_2_route.odb``, ``6_final.*``     equal
``r2_eco/6_final.odb``, DEF, ``.v``  equal
``r2_eco/6_final.gds``               equal but for the GDS header's dates
``build/base/r2.txt``                equal
===================================  ====================================

The two ``5_1_grt.odb`` hold the same instances, places, orientations,
nets and connections, and the guides that the router writes are equal, so
the global router stores some table in an order of its own there without
changing the routing. Every later database was equal. The flow's own SPEF
differs only in its ``*DATE`` line, which nothing reads, since sign-off
extracts its own.

``make base-list`` wrote the base list of each build (``scripts/base_list.py``
on the final DEF and GDS), and the two lists were equal. The list of build A
was committed as ``flow/release_2_0_base.txt`` in ``34c5bfa``, and
``signoff/bdm_r2.toml`` names it under ``[[rebuilt]]``. Sign-off's rebuilt
check passed on build A and failed on run 27's layout:

.. code-block:: text

   build A   PASS  rebuilt      1 of 1 items passed, 0 s
   run 27    FAIL  rebuilt      0 of 1 items passed, 0 s
                     fail flow/release_2_0_base.txt: differs from build/base/r2.txt

The layout that run 27 signed off therefore cannot be rebuilt from its
commit, since the mirroring that chose it depended on memory layout. The
rebuilt layout differs from it as follows:

=========================  =========  =================
Quantity                   Run 27     Rebuilt (run 30)
=========================  =========  =================
Instances                  203,502    203,414
Decoupling cells           106,310    106,391
Plain fill cells           33,826     33,763
Spare cells                1,092      1,092
GDS layers that differ     \-         19 of 34
=========================  =========  =================

The 15 GDS layers that keep their digest are 8/29, 10/2, 10/25, 10/29,
30/2, 30/25, 30/29, 50/2 and 50/25 (the block's pins and labels among
them), 125/0 and 126/0, 126/2 and 126/25 (TopVia1 and TopMetal1 of the
supply grid), and 16/0 and 25/0. The rebuilt layout is release 2.0's base
of record, and it was signed off again under ``bdm-r2`` (runs 31 and 32).
