Release 1.0
===========

Release 1.0 of ``bdm`` is the layout that ``make signoff`` built from an
empty ``build/`` at commit ``8857e93`` (run 17), on the 2:1 die of
2,872.80 x 1,436.40 um. Sign-off gave SIGNOFF PASS on it, every check of the
project's own and every check of the views passed, and
``signoff run signoff/bdm.toml --release`` passed on the same layout with
nothing open (run 18).

Views
-----

``make signoff`` writes the views to ``build/handoff/base`` and checks each
one in the same run. The integration notes describe how to use them.

=====================  =========================================  =============================================================
View                   Files                                      Check
=====================  =========================================  =============================================================
GDS                    ``bdm.gds``                                Sign-off's DRC (the kit's main rules) and LVS
LEF                    ``bdm.lef``                                ``check-lef``: every TopMetal1 strap an open supply pin
                                                                  shape, antenna areas on every connected signal pin
Liberty                ``bdm_slow.lib``, ``bdm_typ.lib``,         ``check-liberty``: setup, hold and clock-to-output within
                       ``bdm_fast.lib``                           2% or 5 ps of flat timing on the same SPEF
Netlist                ``bdm.v``                                  Written from the signed-off database, antenna diodes kept;
                                                                  timed by ``check-liberty`` and ``check-sdc-views``
SPEF                   ``bdm_slow.spef``, ``bdm_typ.spef``,       Sign-off's own extraction of the layout
                       ``bdm_fast.spef``
SDC                    ``bdm_func_slow.sdc`` and the other five   ``check-sdc-views``: sign-off's worst paths within 2% or
                       of both modes at three corners             1 ps in a plain timer with the kit's libraries alone
Pin order              ``bdm_pin_order.txt``                      Floorplan check (pin edge and order)
Skew schedule          ``skew_schedule.csv``                      ``skew-schedule``: every group within 150 ps of its offset
``scan_en`` arrival    ``scan_enable_arrival.csv``                ``scan-enable-arrival``: every ``SCE`` pin reached
=====================  =========================================  =============================================================

Not run
-------

- The kit's extra DRC rules. A release of over 10,000 cells runs the main
  rules alone, and two of the extra decks did not finish in two hours on an
  earlier layout of this die.
- A stricter antenna check of the chip's GDS across the block's pins. The
  LEF gives the areas that such a check needs.
- Timing of the capture cycles of a scan test (``test_mode`` high,
  ``scan_en`` low), which has no constraint file.
- A test of the SRAMs. Their built-in self-test is tied off, and the scan
  chains do not reach the arrays.
- The reset sweep on more than one seed, with resets during a search or
  combine stream or with a full queue.
