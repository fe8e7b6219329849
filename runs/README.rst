Runs
====

Each run that decided something has a record beside this table. Figures are
at the slow corner (1.08 V, 125 C) unless a record says otherwise. WNS and TNS
are for ``clk_core``, the binding clock. DRC is the router's count of
markers; the kit's deck is reported in the records. A dash means the
figure was not measured at that stage. Run 6 gives the flow's own final
report, as its sign-off had not finished.

=====  ==================================  ===========  =========  =========  ========  ========  =====  ========================  ====================================
Run    Commit, variant                     Stage        WNS (ns)   TNS (ns)   Hold      Overflow  DRC    Cell area                 Record
=====  ==================================  ===========  =========  =========  ========  ========  =====  ========================  ====================================
1      ``33a2cd1``, ``base``               synthesis    \-         \-         \-        \-        \-     812,819 um2               :doc:`r001-first-synthesis`
2      ``33a2cd1``, ``base``               placement    -0.288     -1.559     \-        \-        \-     948,652 um2               :doc:`r002-first-placement`
3      ``6b16c2e``, ``cts5``               clock tree   +0.060     0          +0.036    \-        \-     1,010,154 um2             :doc:`r003-clock-tree`
4      ``6b16c2e``, ``boothroute``         routed       -0.464     \-         -0.090    0         0      \-                        :doc:`r004-trial-routes`
5      ``6b16c2e``, ``cts5route``          routed       -0.572     -26.09     -0.121    0         0      1,021,023 um2             :doc:`r005-routed-schedule`
6      ``4504b3a``, ``freeze``             routed       -1.59      -131.5     \-        0         0      1,016,510 um2             :doc:`r006-frozen-outline`
7      ``7634a8c``, ``route2``             routed       +0.056     0          -0.144    0         0      1,076,217 um2             :doc:`r007-route-with-margins`
8      ``a1680ad``, ``route3``             routed, ECO  +0.130     0          +0.018    0         0      1,076,228 um2             :doc:`r008-route3-and-eco`
9      ``111c15a``, ``base``               sign-off     -0.557     -30.4      -0.088    0         0      1,080,836 um2             :doc:`r009-clean-signoff-frozen-rtl`
10     ``dfa0b3a``, ``base_eco``           sign-off     +0.732     0          +0.052    0         0      1,087,468 um2             :doc:`r010-clean-signoff-registered-mux`
11     ``264da8c``, ``base_eco``           sign-off     +0.732     0          +0.052    0         0      1,087,468 um2             :doc:`r011-record-signoff`
12     ``f8e26e5``, ``base_eco``           sign-off     +0.732     0          +0.052    0         0      1,087,468 um2             :doc:`r012-make-signoff-pass`
13     ``ba6a87c``, on run 10              measurement  \-         \-         \-        \-        \-     \-                        :doc:`r013-hold-margins-measured`
14     ``b213544``+margins, ``base_eco``   ECO, timing  +0.659     0          +0.050    0         0      1,018,870 um2             :doc:`r014-two-to-one-class-margins`
15     ``ae41bb2``, ``base_eco``           sign-off     +0.592     0          +0.047    0         0      1,018,161 um2             :doc:`r015-clean-signoff-two-to-one`
16     ``8857e93``, ``base_eco``           sign-off     +0.592     0          +0.047    0         0      1,018,161 um2             :doc:`r016-signoff-fixed-checks`
17     ``8857e93``, ``base_eco``           sign-off     +0.592     0          +0.047    0         0      1,018,161 um2             :doc:`r017-release-build`
18     ``8857e93``, ``base_eco``           release      +0.592     0          +0.047    0         0      1,018,161 um2             :doc:`r018-release`
19     ``c981f1b``, ``base_eco1``          ECO, 1.1     +0.592     0          +0.050    0         0      1,020,197 um2             :doc:`r019-functional-eco-trial`
20     ``3666045``, decap fill on run 17   DRC          \-         \-         \-        \-        0      1,018,161 um2             :doc:`r020-decap-fill`
21     ``9ff413c``, ``base_eco1``          sign-off     +0.592     0          +0.050    0         0      1,020,197 um2             :doc:`r021-release-1-1-build`
22     ``9ff413c``, ``base_eco1``          release      +0.592     0          +0.050    0         0      1,020,197 um2             :doc:`r022-release-1-1`
23     ``f04e9ae``, on run 21              measurement  \-         \-         \-        \-        \-     \-                        :doc:`r023-power-baseline`
24     ``51907ff``, ``r2_eco``             sign-off     +0.745     0          +0.042    0         0      987,404 um2               :doc:`r024-small-clock-leaves`
25     ``620d360``, release tree, 1.1      sign-off     +0.592     0          +0.050    0         0      1,020,197 um2             :doc:`r025-release-1-1-target`
26     ``ee10d70``, ``r2_eco``             sign-off     +0.724     0          +0.042    0         0      1,015,645 um2             :doc:`r026-clock-gates`
27     ``b6b8904``, ``r2_eco``             sign-off     +0.766     0          +0.046    0         0      1,015,667 um2             :doc:`r027-release-2-0-build`
28     ``b6b8904``, ``r2_eco``             release      +0.766     0          +0.046    0         0      1,015,667 um2             :doc:`r028-release-2-0`
29     on runs 26 and 27                   placement    \-         \-         \-        \-        \-     \-                        :doc:`r029-mirroring-order`
30     ``f1b8f24``, ``r2_eco``, twice      ECO, GDS     \-         \-         \-        0         0      1,013,762 um2             :doc:`r030-two-builds`
31     ``34c5bfa``, on run 30              sign-off     +0.716     0          +0.050    0         0      1,013,762 um2             :doc:`r031-capture-and-complete-deck`
32     ``df783ab``, ``r2_eco``             sign-off     +0.716     0          +0.050    0         0      1,013,762 um2             :doc:`r032-release-2-0-base`
33     ``bc7aa1e``, on run 32              release      +0.716     0          +0.050    0         0      1,013,762 um2             :doc:`r033-release-2-0-base`
34     ``4353b37``, ``t150``               placement    -0.179     -1.322     \-        \-        \-     953,422 um2               :doc:`r034-trial-150`
35     ``ca88a57``, ``r3``                 pre-route    -0.229     \-         +0.050    0         \-     979,150 um2 (placed)      :doc:`r035-release-3-0-attempt-1`
36     ``259cbf1``, release tree, 2.0      sign-off     +0.716     0          +0.050    0         0      1,013,762 um2             :doc:`r036-release-2-0-rebuilt`
37     ``166ba6e``, ``r3_eco``             sign-off     +0.170     0          -0.051    0         0      1,090,874 um2             :doc:`r037-release-3-0-attempt-2`
38     ``d2ef19a``, ``r3_eco``             sign-off     +0.170     0          +0.052    0         0      1,091,013 um2             :doc:`r038-release-3-0-signoff`
39     ``7b2423e``, ``r3_eco``             sign-off     +0.170     0          +0.052    0         0      1,091,013 um2             :doc:`r039-release-3-0-clean-build`
40     ``259cbf1``, release tree, 2.0      sign-off     +0.716     0          +0.050    0         0      1,013,762 um2             :doc:`r040-release-2-0-rebuilt-again`
41     ``7b2423e``, on run 39              release      +0.170     0          +0.052    0         0      1,091,013 um2             :doc:`r041-release-3-0-release-bars`
42     ``2a32858``, on run 39              sign-off     +0.170     0          +0.052    0         0      1,091,013 um2             :doc:`r042-release-3-0-final-commit`
43     ``4169a34``, ``r3_eco``             sign-off     +0.374     0          +0.014    0         0      1,134,706 um2             :doc:`r043-release-3-0-repaired`
44     ``3c3d5be``, ``r3_eco``             sign-off     +0.374     0          +0.014    0         0      1,134,724 um2             :doc:`r044-release-3-0-eco`
45     ``eedf7b6``, ``r3_eco``             sign-off     +0.034     0          +0.049    0         0      1,097,988 um2             :doc:`r045-release-3-0-peak-amp-b`
46     ``71d8e3b``, ``r3_eco``             sign-off     +0.039     0          -0.081    0         0      \-                        :doc:`r046-release-3-0-gate-buffer`
47     ``e1a9e08``, ``r3_eco``             sign-off     +0.152     0          -0.002    0         0      \-                        :doc:`r047-release-3-0-staged-eco`
48     ``0d6d601``, ``r3_eco``             sign-off     +0.152     0          +0.049    0         0      1,098,213 um2             :doc:`r048-release-3-0-leftover-holds`
=====  ==================================  ===========  =========  =========  ========  ========  =====  ========================  ====================================
